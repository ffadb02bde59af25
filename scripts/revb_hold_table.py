#!/usr/bin/env python3
"""Hold slack at FF before and after Rev B on the endpoints its nets reach."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "endpoint\thold_slack_ps":
        sys.exit(f"revb_hold_table: {path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2:
            sys.exit(f"revb_hold_table: {path}:{number}: unparsed line: {line}")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            slacks[fields[0]] = None
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--min-ps", type=float, required=True)
    parser.add_argument("--rows", type=int, default=15)
    args = parser.parse_args()

    before = read_slacks(args.before)
    after = read_slacks(args.after)
    failures = []
    missing = sorted(set(before) ^ set(after))
    if missing:
        failures.append(f"{len(missing)} endpoints timed in one revision only: {', '.join(missing[:5])}")
    if not after:
        failures.append("no endpoint")
    rows = []
    for name in sorted(set(before) & set(after)):
        if after[name] is None or before[name] is None:
            failures.append(f"{name} is untimed")
            continue
        rows.append((after[name], before[name], name))
        if after[name] < args.min_ps:
            failures.append(f"{name}: hold slack {after[name]:.1f} ps at FF, below {args.min_ps:g}")
    rows.sort()

    print(f"Rev B hold at FF: {len(rows)} endpoints reached by the changed nets, worst first")
    print(f"{'before ps':>9} {'after ps':>9} {'change':>7}  endpoint")
    for slack_after, slack_before, name in rows[:args.rows]:
        print(f"{slack_before:9.1f} {slack_after:9.1f} {slack_after - slack_before:7.1f}  {name}")
    if rows:
        worst_before = min(row[1] for row in rows)
        worst_after = rows[0][0]
        largest = min(rows, key=lambda row: row[0] - row[1])
        print(f"worst before {worst_before:.1f} ps, after {worst_after:.1f} ps; "
              f"largest loss {largest[1] - largest[0]:.1f} ps at {largest[2]}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"revb_hold: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
