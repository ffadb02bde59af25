-- Drongo-CE reorder buffer and drain pipeline, one clock edge per firing of "clock"

const
  STREAMS: 1;
  TAGS: 4;
  SKID: 9;             -- entries in each bank's write skid
  BANK_RULE: false;    -- the design's bank choice; false picks freely
  EARLY_MARK: true;    -- presence set on entry to an empty skid
  MAX_BEATS: 2;        -- beats of a chunk
  MAX_FIRST_BANK: 1;   -- 0 puts every first beat in bank 0
  DEPTH: 2;            -- skid depth that the run must reach
  PROGRESS: true;      -- false leaves the liveness property to other runs

type
  Stream: 0..STREAMS-1;
  Tag: scalarset(TAGS);
  TagCount: 0..TAGS;
  Bank: 0..1;
  Beat: 0..1;
  BeatCount: 0..2;

  TagEntry: record
    held: boolean;
    stream: Stream;
    beats: 1..2;
    first_bank: Bank;       -- source address bit 6 of the first beat
    present: array [Beat] of boolean;
    arrived: BeatCount;     -- beats taken on R
    read: BeatCount;        -- beats read by the drain
  end;

  BeatRef: record
    valid: boolean;
    tag: Tag;
    beat: Beat;
  end;

  Window: record
    present: array [Beat] of boolean;
  end;

  StreamEntry: record
    chunks: array [0..TAGS-1] of Tag;
    count: TagCount;
    drained: TagCount;      -- chunks whose every beat has been granted
    head_beat: Beat;
    head: Window;
    next: Window;
    request: boolean;
  end;

  GrantEntry: record
    valid: boolean;
    tag: Tag;
    beat: Beat;
    bank: Bank;
  end;

  Skid: record
    entries: array [0..SKID-1] of BeatRef;
    count: 0..SKID;
  end;

  SplitInput: record
    valid: boolean;
    tag: Tag;
    beats: 1..2;
    first_bank: Bank;
    stream: Stream;
  end;

  Stage: enum { PICK_R, PICK_SPLIT, CLOCK };

  BankBeats: array [Bank] of BeatRef;
  Flops: array [Tag] of array [Beat] of boolean;

var
  -- inputs of the cycle, picked one at a time before the clock edge
  stage: Stage;
  r_input: BeatRef;
  split_input: SplitInput;

  phase: Bank;                              -- bank the drain may read this cycle
  plan1: Bank;                              -- bank the grant of this cycle may read next cycle
  plan2: Bank;                              -- bank of the requests prepared this cycle
  tags: array [Tag] of TagEntry;
  streams: array [Stream] of StreamEntry;
  -- a slot is undefined while it holds no data of the tag's current chunk
  banks: array [Bank] of array [Tag] of boolean;
  skids: array [Bank] of Skid;
  r_register: BeatRef;
  r_ready: boolean;
  grant: GrantEntry;
  asks_q: boolean;                          -- three requests, outside a run of one bank

function bank_of(t: Tag; k: Beat): Bank;
begin
  if k = 0 then return tags[t].first_bank; endif;
  return 1 - tags[t].first_bank;
end;

function head_valid(s: Stream): boolean;
begin
  return streams[s].drained < streams[s].count;
end;

function next_valid(s: Stream): boolean;
begin
  return streams[s].drained + 1 < streams[s].count;
end;

procedure pop_skid(b: Bank);
begin
  for i: 0..SKID-2 do
    if i + 1 < skids[b].count then
      skids[b].entries[i] := skids[b].entries[i + 1];
    endif;
  endfor;
  skids[b].count := skids[b].count - 1;
  undefine skids[b].entries[skids[b].count];
  skids[b].entries[skids[b].count].valid := false;
end;

procedure push_skid(b: Bank; entry: BeatRef);
begin
  assert skids[b].count < SKID "write skid overflow";
  skids[b].entries[skids[b].count] := entry;
  skids[b].count := skids[b].count + 1;
end;

function marked(marks: BankBeats; t: Tag; k: Beat): boolean;
begin
  return exists b: Bank do
    marks[b].valid & marks[b].tag = t & marks[b].beat = k
  endexists;
end;

-- The design repeats the prepared bank when the other skid, as it stands after
-- this cycle, is fuller and either one beat short of full or asks_q is set.
function rule_bank(): Bank;
var other: Bank;
begin
  other := 1 - plan2;
  if plan1 != plan2
     & skids[other].count > skids[plan2].count
     & (skids[other].count >= SKID - 1 | asks_q) then
    return plan2;
  endif;
  return other;
end;

procedure load_window(var window: Window; t: Tag; flops: Flops);
begin
  for k: Beat do
    window.present[k] := flops[t][k];
  endfor;
end;

procedure clear_window(var window: Window);
begin
  for k: Beat do
    window.present[k] := false;
  endfor;
end;

startstate
begin
  stage := PICK_R;
  undefine r_input;
  r_input.valid := false;
  undefine split_input;
  split_input.valid := false;
  phase := 0;
  plan1 := 1;
  plan2 := 0;
  undefine tags;
  undefine banks;
  for t: Tag do
    tags[t].held := false;
  endfor;
  undefine streams;
  for s: Stream do
    streams[s].count := 0;
    streams[s].drained := 0;
    streams[s].head_beat := 0;
    streams[s].request := false;
  endfor;
  undefine skids;
  for b: Bank do
    skids[b].count := 0;
    for i: 0..SKID-1 do
      skids[b].entries[i].valid := false;
    endfor;
  endfor;
  undefine r_register;
  r_register.valid := false;
  r_ready := true;
  undefine grant;
  grant.valid := false;
  asks_q := false;
end;

-- inputs of the cycle

ruleset t: Tag do
  rule "R beat offered"
    stage = PICK_R & r_ready & tags[t].held & tags[t].arrived < tags[t].beats
  ==>
  begin
    r_input.valid := true;
    r_input.tag := t;
    r_input.beat := tags[t].arrived;
    stage := PICK_SPLIT;
  end;
end;

rule "no R beat"
  stage = PICK_R
==>
begin
  stage := PICK_SPLIT;
end;

ruleset t: Tag; beats: 1..MAX_BEATS; first_bank: 0..MAX_FIRST_BANK; s: Stream do
  rule "chunk split"
    stage = PICK_SPLIT & !tags[t].held & streams[s].count < TAGS
  ==>
  begin
    split_input.valid := true;
    split_input.tag := t;
    split_input.beats := beats;
    split_input.first_bank := first_bank;
    split_input.stream := s;
    stage := CLOCK;
  end;
end;

rule "no chunk split"
  stage = PICK_SPLIT
==>
begin
  stage := CLOCK;
end;

-- The clock edge. Its own parameters are a retirement (retire, retire_stream)
-- and the arbiter's pick among the registered requests (granted, pick).
ruleset retire: boolean; retire_stream: Stream; granted: boolean; pick: Stream; choice: Bank do
rule "clock"
  stage = CLOCK
  & (BANK_RULE -> choice = 0)
  & (!BANK_RULE -> !(plan1 = plan2 & choice = plan2))
  & (retire -> (streams[retire_stream].drained > 0
                & tags[streams[retire_stream].chunks[0]].read
                  = tags[streams[retire_stream].chunks[0]].beats))
  & (!retire -> retire_stream = 0)
  & (granted -> streams[pick].request)
  & (!granted -> (pick = 0 & forall s: Stream do !streams[s].request endforall))
==>
var
  flops: Flops;
  writes: BankBeats;
  marks: BankBeats;
  reading: boolean;
  busy: array [Bank] of boolean;
  skid_empty: array [Bank] of boolean;
  skid_write: array [Bank] of boolean;
  r_placed: boolean;
  t: Tag;
  k: Beat;
  b: Bank;
  split_stream: Stream;
  loaded: boolean;
  next_grant: GrantEntry;
  asks: 0..STREAMS;
  next_bank: Bank;
begin
  -- registered requests, for asks_q
  asks := 0;
  for s: Stream do
    if streams[s].request then asks := asks + 1; endif;
  endfor;

  -- presence flops as they stand at the start of the cycle
  for u: Tag do
    for j: Beat do
      flops[u][j] := tags[u].held & tags[u].present[j];
    endfor;
  endfor;

  -- drain read, addressed by last cycle's registered grant
  reading := grant.valid;
  if grant.valid then
    t := grant.tag;
    k := grant.beat;
    assert grant.bank = phase "drain reads the bank of the other phase";
    assert tags[t].held & tags[t].present[k] "drain reads a slot whose beat is not present";
    assert !isundefined(banks[grant.bank][t]) "drain reads an older chunk's data";
    tags[t].read := tags[t].read + 1;
  endif;

  -- bank writes: skid first, then the R register, never the bank being read
  undefine writes;
  undefine marks;
  for c: Bank do
    busy[c] := reading & grant.bank = c;
    skid_empty[c] := skids[c].count = 0;
    skid_write[c] := false;
    writes[c].valid := false;
  endfor;
  r_placed := false;
  for c: Bank do
    if !busy[c] then
      if skids[c].count > 0 then
        skid_write[c] := true;
        writes[c] := skids[c].entries[0];
        pop_skid(c);
      elsif r_register.valid & bank_of(r_register.tag, r_register.beat) = c then
        writes[c] := r_register;
        r_placed := true;
      endif;
    endif;
    marks[c] := writes[c];
  endfor;

  -- A beat that finds its skid empty at the start of the cycle is marked at once.
  -- Its bank is being read. If the bank is read again next cycle, the cycle after
  -- reads the other bank, and the requests prepared now are for that one, so
  -- the skid writes the beat before any read that the mark allows.
  if r_register.valid & !r_placed then
    b := bank_of(r_register.tag, r_register.beat);
    cover "a beat enters an empty skid while its bank is read" skid_empty[b];
    cover "a beat marked on entering an empty skid waits through a second read"
      BANK_RULE | (skid_empty[b] & plan1 = b);
    if EARLY_MARK & skid_empty[b] then
      marks[b] := r_register;
    endif;
    push_skid(b, r_register);
  endif;

  for c: Bank do
    if writes[c].valid then
      t := writes[c].tag;
      k := writes[c].beat;
      assert !busy[c] "bank asked for a read and a write in one cycle";
      assert tags[t].held & bank_of(t, k) = c "beat written to the wrong bank";
      banks[c][t] := true;
      cover "a beat lands while its chunk is third or later in its stream"
        exists i: 0..TAGS-1 do
          i >= streams[tags[t].stream].drained + 2 & i < streams[tags[t].stream].count
          & streams[tags[t].stream].chunks[i] = t
        endexists;
    endif;
    if marks[c].valid then
      tags[marks[c].tag].present[marks[c].beat] := true;
    endif;
  endfor;

  -- arbiter: the registered grant and the stream's pointer update
  undefine next_grant;
  next_grant.valid := false;
  loaded := false;
  if granted then
    t := streams[pick].chunks[streams[pick].drained];
    k := streams[pick].head_beat;
    b := bank_of(t, k);
    assert streams[pick].head.present[k] "grant for a beat that is not present";
    assert b = plan1 "grant for the bank of the wrong phase";
    cover "the drain grants the bank that it reads in this cycle"
      BANK_RULE | (reading & grant.bank = b);
    -- only the early mark lets a beat be granted before its bank write
    cover "a beat is granted in the cycle its skid writes it"
      !EARLY_MARK | (skid_write[b] & writes[b].tag = t & writes[b].beat = k);
    next_grant.valid := true;
    next_grant.tag := t;
    next_grant.beat := k;
    next_grant.bank := b;
    if k + 1 < tags[t].beats then
      streams[pick].head_beat := k + 1;
    else
      streams[pick].drained := streams[pick].drained + 1;
      streams[pick].head_beat := 0;
      if head_valid(pick) then
        streams[pick].head := streams[pick].next;
      else
        undefine streams[pick].head;
      endif;
      if next_valid(pick) then
        -- the new next chunk is loaded from the flops a cycle before it can be head
        load_window(streams[pick].next, streams[pick].chunks[streams[pick].drained + 1], flops);
        loaded := true;
      else
        undefine streams[pick].next;
      endif;
    endif;
  endif;
  grant := next_grant;

  -- retirement frees the tag; its slots no longer hold a live chunk
  if retire then
    t := streams[retire_stream].chunks[0];
    for i: 0..TAGS-2 do
      if i + 1 < streams[retire_stream].count then
        streams[retire_stream].chunks[i] := streams[retire_stream].chunks[i + 1];
      endif;
    endfor;
    streams[retire_stream].count := streams[retire_stream].count - 1;
    undefine streams[retire_stream].chunks[streams[retire_stream].count];
    streams[retire_stream].drained := streams[retire_stream].drained - 1;
    undefine tags[t];
    tags[t].held := false;
    for c: Bank do
      undefine banks[c][t];
    endfor;
  endif;

  -- splitter: a new chunk takes the tag, presence is cleared and its AR leaves
  if split_input.valid then
    t := split_input.tag;
    split_stream := split_input.stream;
    tags[t].held := true;
    tags[t].stream := split_stream;
    tags[t].beats := split_input.beats;
    tags[t].first_bank := split_input.first_bank;
    tags[t].present[0] := false;
    tags[t].present[1] := false;
    tags[t].arrived := 0;
    tags[t].read := 0;
    streams[split_stream].chunks[streams[split_stream].count] := t;
    if streams[split_stream].count = streams[split_stream].drained then
      clear_window(streams[split_stream].head);
    elsif streams[split_stream].count = streams[split_stream].drained + 1 then
      clear_window(streams[split_stream].next);
    endif;
    streams[split_stream].count := streams[split_stream].count + 1;
  endif;

  -- window compare with this cycle's marks, then the request register
  for s: Stream do
    if head_valid(s) then
      t := streams[s].chunks[streams[s].drained];
      for j: Beat do
        if marked(marks, t, j) then streams[s].head.present[j] := true; endif;
      endfor;
      k := streams[s].head_beat;
      -- a grant next cycle reads the cycle after, in the bank prepared now
      streams[s].request := streams[s].head.present[k] & bank_of(t, k) = plan2;
    else
      streams[s].request := false;
    endif;
    if next_valid(s) then
      t := streams[s].chunks[streams[s].drained + 1];
      for j: Beat do
        if marked(marks, t, j) then
          cover "the window takes a beat marked in the cycle it loads" loaded & s = pick;
          streams[s].next.present[j] := true;
        endif;
      endfor;
    endif;
  endfor;

  -- R handshake into the R register
  r_register := r_input;
  if r_input.valid then
    tags[r_input.tag].arrived := tags[r_input.tag].arrived + 1;
  endif;
  undefine r_input;
  r_input.valid := false;
  undefine split_input;
  split_input.valid := false;
  stage := PICK_R;

  -- The drain never reads one bank three cycles running, so a skid that is not
  -- empty writes a beat within three cycles. axi_rready needs room for the beat
  -- taken now, and for one more while the bank may be read twice running.
  r_ready := forall c: Bank do
               skids[c].count + (r_register.valid ? 1 : 0) + ((plan1 = c & plan2 = c) ? 1 : 0) <= SKID
             endforall;
  if BANK_RULE then
    next_bank := rule_bank();
    asks_q := asks >= 3 & plan1 != plan2;
  else
    next_bank := choice;
  endif;
  assert !(plan1 = plan2 & next_bank = plan2) "one bank read three cycles running";
  -- a run whose skids reach SKID - 1 must see the design repeat a bank for it
  cover "the bank choice repeats a bank for a skid one beat short of full"
    !BANK_RULE | DEPTH < SKID - 1
    | (next_bank = plan2 & skids[1 - plan2].count = SKID - 1);
  phase := plan1;
  plan1 := plan2;
  plan2 := next_bank;
end;
end;

-- properties

invariant "the drain window agrees with the presence flops"
  forall s: Stream do
    (head_valid(s)
     -> forall j: Beat do
          j < tags[streams[s].chunks[streams[s].drained]].beats
          -> streams[s].head.present[j] = tags[streams[s].chunks[streams[s].drained]].present[j]
        endforall)
    & (next_valid(s)
       -> forall j: Beat do
            j < tags[streams[s].chunks[streams[s].drained + 1]].beats
            -> streams[s].next.present[j] = tags[streams[s].chunks[streams[s].drained + 1]].present[j]
          endforall)
  endforall;

invariant "a present beat is in its bank or is written within two cycles"
  forall t: Tag do
    tags[t].held
    -> forall j: Beat do
         j < tags[t].beats & tags[t].present[j]
         -> (!isundefined(banks[bank_of(t, j)][t])
             | (skids[bank_of(t, j)].count > 0
                & skids[bank_of(t, j)].entries[0].tag = t
                & skids[bank_of(t, j)].entries[0].beat = j
                & (bank_of(t, j) != phase | bank_of(t, j) != plan1)))
       endforall
  endforall;

invariant "every held tag sits once in its stream's chunk list"
  forall t: Tag do
    tags[t].held
    -> exists i: 0..TAGS-1 do
         i < streams[tags[t].stream].count & streams[tags[t].stream].chunks[i] = t
       endexists
  endforall;

cover "the head beat waits in a skid while its slot holds no data"
  exists c: Bank do
    exists i: 0..SKID-1 do
      i < skids[c].count
      & streams[tags[skids[c].entries[i].tag].stream].drained
        < streams[tags[skids[c].entries[i].tag].stream].count
      & streams[tags[skids[c].entries[i].tag].stream].chunks[
          streams[tags[skids[c].entries[i].tag].stream].drained] = skids[c].entries[i].tag
      & streams[tags[skids[c].entries[i].tag].stream].head_beat = skids[c].entries[i].beat
    endexists
  endexists;

cover "a skid holds DEPTH beats"
  exists c: Bank do skids[c].count >= DEPTH endexists;

-- a run that fills a skid must also see axi_rready low
cover "axi_rready falls when a skid fills"
  DEPTH < SKID | !r_ready;

liveness "every chunk can drain and retire"
  !PROGRESS | forall t: Tag do !tags[t].held endforall;
