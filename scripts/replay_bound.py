#!/usr/bin/env python3
"""Rev B replay bound: worst cycles from R to presence, grant and W of a replayed head chunk, by skid count."""
import argparse
import sys

GRANT_TO_W = 6
AGE_CAP = 8
NONE = -1

# Skids and bank plan at the start of a cycle: (skid counts, request_bank_q,
# prepare_bank_q, asks_q, axi_rready, bank of the beat in the R register,
# bank that the drain reads).
RESET = ((0, 0), 1, 0, 0, 1, NONE, NONE)


class Rules:
    def __init__(self, depth, repeat_at, mutant):
        self.depth = depth
        self.repeat_at = repeat_at
        self.mutant = mutant
        self.cycles = {}


def choices(background, our_request, our_take):
    """Each (R beat taken, three requests registered, data grant) open in this cycle."""
    if our_take is not None:
        takes = [our_take]
    elif background[4]:
        takes = [NONE, 0, 1]
    else:
        takes = [NONE]
    grants = [True] if our_request else [False, True]
    for take in takes:
        for three in (False, True):
            for grant in grants:
                yield take, three, grant


def step(rules, background, take, three, grant):
    key = (background, take, three, grant)
    if key not in rules.cycles:
        rules.cycles[key] = one_cycle(rules, background, take, three, grant)
    return rules.cycles[key]


def one_cycle(rules, background, take, three, grant):
    count, request_bank, prepare_bank, asks_q, _, beat, read = background

    # skid writes and the R beat
    busy = [read == b for b in (0, 1)]
    to_bank = [beat == b for b in (0, 1)]
    skid_busy = [count[b] != 0 for b in (0, 1)]
    pop = [skid_busy[b] and not busy[b] for b in (0, 1)]
    direct = [to_bank[b] and not skid_busy[b] and not busy[b] for b in (0, 1)]
    push = [to_bank[b] and not direct[b] for b in (0, 1)]
    kept = [count[b] - int(pop[b]) for b in (0, 1)]
    after = [kept[b] + int(push[b]) for b in (0, 1)]
    if max(after) > rules.depth:
        raise OverflowError(f"a beat joins a full skid of {rules.depth} from {background}")

    # presence marks
    if rules.mutant == "no-early-mark":
        commit_direct = direct
    else:
        commit_direct = [to_bank[b] and not skid_busy[b] for b in (0, 1)]

    # bank choice
    outside_run = request_bank != prepare_bank
    other = 1 - prepare_bank
    repeat = (outside_run and after[other] > after[prepare_bank]
              and (after[other] >= rules.repeat_at or asks_q == 1))
    next_prepare = prepare_bank if repeat else other
    if rules.mutant == "asks-in-run":
        next_asks = int(three)
    else:
        next_asks = int(three and outside_run)

    # ready rule
    taken = int(take != NONE)
    room = True
    for b in (0, 1):
        twice = int(request_bank == b and prepare_bank == b)
        if after[b] + taken + twice > rules.depth:
            room = False

    following = ((after[0], after[1]), prepare_bank, next_prepare, next_asks, int(room), take,
                 request_bank if grant else NONE)
    events = (count, pop, direct, kept, commit_direct, request_bank, prepare_bank)
    return following, events


# A beat of the chunk is (place, ahead, present, found): place 0 not yet on R,
# 1 in the R register, 2 in its skid behind `ahead` beats, 3 written, and found
# the skid count that it met. The chunk is (banks, beats, next operation,
# request registered, beat read in this cycle, what the next operation waits
# from, cycles waited).
def chunk_step(chunk, events, taken_beat):
    count, pop, direct, kept, commit_direct, request_bank, prepare_bank = events
    banks, beats, operation, request, reading, wait_from, waited = chunk
    if reading != NONE and beats[reading][0] != 3:
        raise AssertionError(f"beat {reading} is read before it is written, in {chunk}")

    marks = []
    new_beats = []
    for k, (place, ahead, present, found) in enumerate(beats):
        bank = banks[k]
        marked = False
        if place == 1:
            found = count[bank]
            marked = commit_direct[bank]
            if direct[bank]:
                place, ahead = 3, 0
            else:
                place, ahead = 2, kept[bank]
        elif place == 2 and pop[bank]:
            if ahead == 0:
                place = 3
                marked = True
            else:
                ahead -= 1
        elif place == 0 and taken_beat == k:
            place = 1
        if marked and not present:
            present = True
            marks.append(k)
        new_beats.append((place, ahead, present, found))

    # An operation waits from its beat's mark, or from the grant before it
    # when its beat was present earlier.
    granted = NONE
    ended_wait = None
    next_reading = NONE
    if operation < len(banks) and operation in marks and wait_from is None:
        wait_from, waited = "present", 0
    if request:
        if banks[operation] != request_bank:
            raise AssertionError(f"grant for the bank that the requests are not for, in {chunk}")
        granted = operation
        ended_wait = (wait_from, waited)
        next_reading = operation
        operation += 1
        wait_from, waited = None, 0
        if operation < len(banks) and operation in marks:
            wait_from = "present"
        elif operation < len(banks) and new_beats[operation][2]:
            wait_from = "grant"
    if wait_from is not None:
        waited = min(waited + 1, AGE_CAP)

    next_request = (operation < len(banks) and new_beats[operation][2]
                    and banks[operation] == prepare_bank)
    next_chunk = (banks, tuple(new_beats), operation, next_request, next_reading, wait_from, waited)
    return next_chunk, marks, granted, ended_wait


def reachable_backgrounds(rules):
    seen = {RESET}
    frontier = [RESET]
    while frontier:
        new = []
        for background in frontier:
            for choice in choices(background, False, None):
                following, _ = step(rules, background, *choice)
                if following not in seen:
                    seen.add(following)
                    new.append(following)
        frontier = new
    return seen


def chunk_starts(rules, backgrounds, banks):
    """States in which the chunk's last beat can be taken on R."""
    fresh = tuple((0, 0, False, NONE) for _ in banks)
    idle = (banks, fresh, 0, False, NONE, None, 0)
    if len(banks) == 1:
        return {(background, idle) for background in backgrounds if background[4]}

    # first beat on R, then any cycles before the second
    seen = set()
    frontier = []
    for background in backgrounds:
        if not background[4]:
            continue
        for choice in choices(background, False, banks[0]):
            following, events = step(rules, background, *choice)
            state = (following, chunk_step(idle, events, 0)[0])
            if state not in seen:
                seen.add(state)
                frontier.append(state)
    while frontier:
        new = []
        for background, chunk in frontier:
            for choice in choices(background, chunk[3], None):
                following, events = step(rules, background, *choice)
                state = (following, chunk_step(chunk, events, NONE)[0])
                if state not in seen:
                    seen.add(state)
                    new.append(state)
        frontier = new
    return {state for state in seen if state[0][4]}


class Search:
    """Latest last grant, and latest presence of a lone beat, from each state.

    A lone beat's stream asks for nothing before the beat is present, so it
    leaves the drain's reads free, and its latest presence holds for every
    beat."""

    def __init__(self, rules, banks):
        self.rules = rules
        self.banks = banks
        self.last = len(banks) - 1
        self.memo = {}
        self.open = set()
        self.present_to_grant = 0
        self.grant_to_grant = 0

    def latest(self, background, chunk, our_take=None):
        key = (background, chunk, our_take)
        if key in self.memo:
            return self.memo[key]
        if key in self.open:
            raise RuntimeError(f"a chunk can wait without end, from {key}")
        self.open.add(key)
        taken_beat = self.last if our_take is not None else NONE
        grant_row = {}
        present_row = {}
        best = {}
        for choice in choices(background, chunk[3], our_take):
            following, events = step(self.rules, background, *choice)
            next_chunk, marks, granted, ended_wait = chunk_step(chunk, events, taken_beat)
            if ended_wait is not None:
                kind, cycles = ended_wait
                if kind == "grant":
                    self.grant_to_grant = max(self.grant_to_grant, cycles)
                else:
                    self.present_to_grant = max(self.present_to_grant, cycles)
            if self.last == 0 and marks:
                own = next_chunk[1][0][3]
                present_row[own] = max(present_row.get(own, -1), 0)
            if granted == self.last:
                found = max(beat[3] for beat in next_chunk[1])
                if grant_row.get(found, -1) < 0:
                    grant_row[found] = 0
                    best[found] = (choice, None)
                continue
            later_grants, later_present, _ = self.latest(following, next_chunk)
            for found, cycles in later_grants.items():
                if grant_row.get(found, -1) < cycles + 1:
                    grant_row[found] = cycles + 1
                    best[found] = (choice, (following, next_chunk))
            for found, cycles in later_present.items():
                present_row[found] = max(present_row.get(found, -1), cycles + 1)
        self.open.remove(key)
        self.memo[key] = (grant_row, present_row, best)
        return self.memo[key]

    def witness(self, background, chunk, found):
        """Cycle-by-cycle lines of a latest path for skid count found, from cycle 0."""
        lines = []
        our_take = self.banks[self.last]
        cycle = 0
        while True:
            choice, following = self.latest(background, chunk, our_take)[2][found]
            take, three, grant = choice
            count, request_bank, prepare_bank, asks_q, ready, _, read = background
            _, events = step(self.rules, background, *choice)
            taken_beat = self.last if our_take is not None else NONE
            granted = chunk_step(chunk, events, taken_beat)[2]
            beats = " ".join(f"{'-RsW'[place]}{ahead if place == 2 else ''}{'p' if present else ''}"
                             for place, ahead, present, _ in chunk[1])
            lines.append(f"{cycle:5}  {count[0]},{count[1]}  {'-' if read == NONE else read:>4}  "
                         f"{request_bank:12}  {prepare_bank:12}  {asks_q:6}  {ready:6}  "
                         f"{'-' if take == NONE else take:>7}  {int(three):5}  {beats:10}  "
                         f"{int(chunk[3]):7}  {'-' if granted == NONE else granted:>5}")
            if following is None:
                return lines
            background, chunk = following
            our_take = None
            cycle += 1


def derive(rules, trace=None):
    backgrounds = reachable_backgrounds(rules)
    present_row = {}
    grant_row = {}
    present_to_grant = 0
    grant_to_grant = 0
    witness = None
    for banks in ((0,), (1,), (0, 1), (1, 0)):
        search = Search(rules, banks)
        for background, chunk in chunk_starts(rules, backgrounds, banks):
            grants, present, _ = search.latest(background, chunk, banks[-1])
            for found, cycles in present.items():
                present_row[found] = max(present_row.get(found, -1), cycles)
            for found, cycles in grants.items():
                if cycles > grant_row.get(found, -1):
                    grant_row[found] = cycles
                    if found == trace:
                        witness = search.witness(background, chunk, found)
        present_to_grant = max(present_to_grant, search.present_to_grant)
        grant_to_grant = max(grant_to_grant, search.grant_to_grant)
    return len(backgrounds), present_row, grant_row, present_to_grant, grant_to_grant, witness


def table(counts, present_row, grant_row):
    width = 35
    rule = "=" * width + "  ===" * len(counts)

    def row(label, values):
        return (f"{label:{width}}" + "".join(f"  {value:<3}" for value in values)).rstrip()

    return [rule, row("beats ahead in the skid, *s*", counts), rule,
            row("beat present, cycle", [present_row.get(s, "") for s in counts]),
            row("last beat granted, cycle", [grant_row.get(s, "") for s in counts]),
            row("write of the last byte, cycle",
                [grant_row[s] + GRANT_TO_W if s in grant_row else "" for s in counts]),
            rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=9, help="skid entries per bank")
    parser.add_argument("--repeat-at", type=int, default=8, help="skid count that repeats a bank without asks_q")
    parser.add_argument("--mutant", choices=["none", "no-early-mark", "asks-in-run"], default="none")
    parser.add_argument("--expect-present", help="expected beat-present row from s = 0, comma separated")
    parser.add_argument("--expect-grant", help="expected last-grant row from s = 0, comma separated")
    parser.add_argument("--trace", type=int, help="print a latest path for this skid count")
    args = parser.parse_args()

    rules = Rules(args.depth, args.repeat_at, args.mutant)
    states, present_row, grant_row, present_to_grant, grant_to_grant, witness = derive(rules, args.trace)
    counts = list(range(max(set(present_row) | set(grant_row)) + 1))
    print(f"skids of {args.depth}, repeat without asks_q at {args.repeat_at}, mutant {args.mutant}, "
          f"{states} skid and bank plan states reachable from reset")
    print(f"present to grant at most {present_to_grant} cycles, second beat granted at most "
          f"{grant_to_grant} cycles after the first")
    print()
    print("\n".join(table(counts, present_row, grant_row)))
    if witness:
        print()
        print(f"latest last grant behind {args.trace} beats (place: R register, s skid, W written; p present):")
        print("cycle  skids  read  request_bank  prepare_bank  asks_q  rready  R taken  three  "
              "beats       request  grant")
        print("\n".join(witness))

    failed = False
    for name, expected, row in (("beat present", args.expect_present, present_row),
                                ("last beat granted", args.expect_grant, grant_row)):
        if expected is None:
            continue
        derived = [row.get(s) for s in counts]
        if derived != [int(value) for value in expected.split(",")]:
            print(f"replay_bound: {name} row {derived} is not the expected {expected}", file=sys.stderr)
            failed = True
    if args.trace is not None and not witness:
        print(f"replay_bound: no chunk meets {args.trace} beats in its skid", file=sys.stderr)
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
