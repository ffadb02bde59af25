-- Drongo-CE copy queue, message-level model of tags, faults, replays and writes

const
  STREAMS: 2;
  TAGS: 3;
  COPIES: 2;           -- copies on stream 0
  OTHER_COPIES: 1;     -- copies on every other stream
  DATA_CHUNKS: 2;      -- data chunks per copy, then the release chunk
  BEATS: 2;            -- read beats per data chunk
  SLOTS: 3;            -- descriptor slots shared by the streams
  RESERVE: 1;          -- tags reserved for every stream with work
  LIMIT: TAGS - RESERVE * (STREAMS - 1);   -- tags one stream may hold
  TAG_SHARE: 2;        -- tag limit for a stream with a pending fault
  MISALIGNED: false;   -- allow copies whose chunks share destination blocks
  ERROR_BUDGET: 1;     -- AXI error responses in one run
  STRAY_BUDGET: 0;     -- replays the MMU sends outside the protocol
  WRITE_DEPTH: 4;      -- writes awaiting B per stream

type
  Stream: 0..STREAMS-1;
  StreamOrNone: 0..STREAMS;
  Tag: scalarset(TAGS);
  TagCount: 0..TAGS;
  Copy: 0..COPIES-1;
  CopyCount: 0..COPIES;
  Chunk: 0..DATA_CHUNKS;
  Position: 0..COPIES * (DATA_CHUNKS + 1);
  Location: 0..STREAMS * (COPIES + 1) * DATA_CHUNKS - 1;
  Version: 0..1;
  Slot: 0..SLOTS;

  Translation: enum { AT_MMU, FAULTED, TRANSLATED };
  RecordState: enum { NO_RECORD, FAULT_QUEUED, FAULT_SENT, ERROR_QUEUED };
  ReadState: enum { NO_READ, READING, READ_DONE };

  TagEntry: record
    held: boolean;
    stream: Stream;
    copy: Copy;
    chunk: Chunk;
    translation: Translation;
    fault_pending: boolean;
    log: RecordState;
    replay: boolean;
    read: ReadState;
    beats: 0..BEATS;
    data_location: Location;
    data_version: Version;
    read_error: boolean;
    write_error: boolean;
    acked: boolean;
    retired: boolean;
  end;

  WriteEntry: record
    tag: Tag;
    copy: Copy;
    chunk: Chunk;
    retires: boolean;
    release: boolean;
    shared: boolean;        -- also carries the first bytes of the next chunk
    next: Tag;
    masked: boolean;
    data_location: Location;
    data_version: Version;
  end;

  Status: record
    read_error: boolean;
    write_error: boolean;
  end;

  StreamEntry: record
    accepted: CopyCount;
    completed: CopyCount;
    split: Position;
    fence: array [Copy] of boolean;
    misaligned: array [Copy] of boolean;
    status: array [Copy] of Status;
    expected: array [Copy] of Status;
    chunks: array [0..TAGS-1] of Tag;
    count: TagCount;
    drained: TagCount;
    writes: array [0..WRITE_DEPTH-1] of WriteEntry;
    write_count: 0..WRITE_DEPTH;
  end;

  ReadRequest: record
    valid: boolean;
    location: Location;
    left: 0..BEATS;
  end;

var
  tags: array [Tag] of TagEntry;
  streams: array [Stream] of StreamEntry;
  memory: array [Location] of Version;
  landed: array [Location] of boolean;
  settled: array [Location] of boolean;

  -- AXI4 subordinate
  reads: array [Tag] of ReadRequest;
  errors_used: 0..ERROR_BUDGET;

  -- MMU
  mmu_request: array [Tag] of boolean;
  mmu_owed: array [Tag] of boolean;
  mmu_owed_stream: array [Tag] of Stream;
  withheld: StreamOrNone;
  stray_sent: 0..STRAY_BUDGET;

  -- block counters
  stray_responses: 0..1;
  replay_drops: 0..STRAY_BUDGET;

-- addresses

function source_location(s: Stream; c: Copy; j: Chunk): Location;
begin
  return s * (COPIES + 1) * DATA_CHUNKS + c * DATA_CHUNKS + j;
end;

function destination_location(s: Stream; c: Copy; j: Chunk): Location;
begin
  return s * (COPIES + 1) * DATA_CHUNKS + (c + 1) * DATA_CHUNKS + j;
end;

function copies(s: Stream): CopyCount;
begin
  if s = 0 then return COPIES; endif;
  return OTHER_COPIES;
end;

-- tag accounting

function held_by(s: Stream): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do
    if tags[t].held & tags[t].stream = s then n := n + 1; endif;
  endfor;
  return n;
end;

function free_tags(): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: Tag do
    if !tags[t].held then n := n + 1; endif;
  endfor;
  return n;
end;

-- A stream has work from its descriptor until its last copy has retired and
-- its last tag is free. Only a stream with work keeps a reserve.
function has_work(s: Stream): boolean;
begin
  return streams[s].accepted > streams[s].completed | held_by(s) > 0;
end;

function reserve_of(s: Stream): TagCount;
begin
  if has_work(s) & held_by(s) < RESERVE then return RESERVE - held_by(s); endif;
  return 0;
end;

function unmet_reserve(s: Stream): TagCount;
var n: TagCount;
begin
  n := 0;
  for other: Stream do
    if other != s then n := n + reserve_of(other); endif;
  endfor;
  return n;
end;

-- free tags less every reserve, below zero after a stream takes up work
-- while the others hold the tags
function margin(): -TAGS * STREAMS..TAGS;
var n: -TAGS * STREAMS..TAGS;
begin
  n := free_tags();
  for s: Stream do
    n := n - reserve_of(s);
  endfor;
  return n;
end;

function fault_pending(s: Stream): boolean;
begin
  return exists t: Tag do
    tags[t].held & tags[t].stream = s & tags[t].fault_pending
  endexists;
end;

function may_take_tag(s: Stream): boolean;
begin
  if free_tags() = 0 then return false; endif;
  if free_tags() - 1 < unmet_reserve(s) then return false; endif;
  if held_by(s) >= LIMIT then return false; endif;
  if fault_pending(s) & held_by(s) >= TAG_SHARE then return false; endif;
  return true;
end;

function slots_used(): Slot;
var n: Slot;
begin
  n := 0;
  for s: Stream do
    n := n + streams[s].accepted - streams[s].completed;
  endfor;
  return n;
end;

procedure free_tag(t: Tag);
begin
  undefine tags[t];
  tags[t].held := false;
end;

-- fault records, one unsent record per tag

procedure queue_record(t: Tag; state: RecordState);
begin
  assert tags[t].log = NO_RECORD "second unsent record for one tag";
  tags[t].log := state;
end;

-- translation response at the block

procedure take_response(t: Tag; ok: boolean);
var s: Stream; c: Copy; j: Chunk;
begin
  if !tags[t].held | tags[t].retired | tags[t].translation != AT_MMU then
    if stray_responses = 0 then stray_responses := 1; endif;
    return;
  endif;

  s := tags[t].stream;
  c := tags[t].copy;
  j := tags[t].chunk;
  if ok then
    tags[t].translation := TRANSLATED;
    tags[t].fault_pending := false;
    if j < DATA_CHUNKS then
      assert !streams[s].fence[c] | streams[s].completed = c
        "fenced copy reads before the earlier copy has retired";
      assert !reads[t].valid "second read outstanding on one tag";
      tags[t].read := READING;
      tags[t].beats := 0;
      reads[t].valid := true;
      reads[t].location := source_location(s, c, j);
      reads[t].left := BEATS;
    endif;
  else
    tags[t].translation := FAULTED;
    tags[t].fault_pending := true;
    queue_record(t, FAULT_QUEUED);
  endif;
end;

-- replay at the block

procedure take_replay(t: Tag);
begin
  if tags[t].held & !tags[t].retired & tags[t].translation = FAULTED
     & tags[t].log = FAULT_SENT & !tags[t].replay then
    tags[t].replay := true;
  else
    assert replay_drops < stray_sent "replay dropped in normal operation";
    replay_drops := replay_drops + 1;
  endif;
end;

-- write queue

procedure push_write(s: Stream; t: Tag; retires: boolean; release: boolean; data: Tag);
var n: 0..WRITE_DEPTH;
begin
  n := streams[s].write_count;
  assert n < WRITE_DEPTH "write queue overflow";
  streams[s].writes[n].tag := t;
  streams[s].writes[n].copy := tags[t].copy;
  streams[s].writes[n].chunk := tags[t].chunk;
  streams[s].writes[n].retires := retires;
  streams[s].writes[n].release := release;
  streams[s].writes[n].shared := false;
  if !release & retires then
    streams[s].writes[n].masked := tags[data].read_error;
    streams[s].writes[n].data_location := tags[data].data_location;
    streams[s].writes[n].data_version := tags[data].data_version;
  endif;
  streams[s].write_count := n + 1;
end;

procedure pop_write(s: Stream);
begin
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < streams[s].write_count then
      streams[s].writes[i] := streams[s].writes[i + 1];
    endif;
  endfor;
  streams[s].write_count := streams[s].write_count - 1;
  undefine streams[s].writes[streams[s].write_count];
end;

procedure pop_chunk(s: Stream);
begin
  for i: 0..TAGS-2 do
    if i + 1 < streams[s].count then
      streams[s].chunks[i] := streams[s].chunks[i + 1];
    endif;
  endfor;
  streams[s].count := streams[s].count - 1;
  undefine streams[s].chunks[streams[s].count];
end;

-- The MMU may withhold every replay of one stream, chosen at the start.
ruleset hold: StreamOrNone do
startstate
begin
  undefine tags;
  for t: Tag do
    tags[t].held := false;
    undefine reads[t];
    reads[t].valid := false;
    mmu_request[t] := false;
    mmu_owed[t] := false;
    undefine mmu_owed_stream[t];
  endfor;

  undefine streams;
  for s: Stream do
    streams[s].accepted := 0;
    streams[s].completed := 0;
    streams[s].split := 0;
    streams[s].count := 0;
    streams[s].drained := 0;
    streams[s].write_count := 0;
  endfor;

  for l: Location do
    memory[l] := 0;
    landed[l] := false;
    settled[l] := false;
  endfor;
  for s: Stream do
    for j: 0..DATA_CHUNKS-1 do
      memory[source_location(s, 0, j)] := 1;
    endfor;
  endfor;

  errors_used := 0;
  withheld := hold;
  stray_sent := 0;
  stray_responses := 0;
  replay_drops := 0;
end;
end;

-- host and descriptor intake

ruleset s: Stream; fence: boolean; misaligned: boolean do
  rule "descriptor"
    streams[s].accepted < copies(s)
    & slots_used() < SLOTS
    & (!fence | streams[s].accepted > 0)
    & (!misaligned | MISALIGNED)
  ==>
  var c: Copy;
  begin
    c := streams[s].accepted;
    streams[s].fence[c] := fence;
    streams[s].misaligned[c] := misaligned;
    streams[s].status[c].read_error := false;
    streams[s].status[c].write_error := false;
    streams[s].expected[c].read_error := false;
    streams[s].expected[c].write_error := false;
    streams[s].accepted := c + 1;
  end;
end;

-- splitter

ruleset s: Stream; t: Tag do
  rule "split a chunk"
    streams[s].split < streams[s].accepted * (DATA_CHUNKS + 1)
    & !tags[t].held
    & may_take_tag(s)
    & (streams[s].split % (DATA_CHUNKS + 1) != 0
       | !streams[s].fence[streams[s].split / (DATA_CHUNKS + 1)]
       | streams[s].completed = streams[s].split / (DATA_CHUNKS + 1))
  ==>
  var c: Copy; j: Chunk; beyond: boolean;
  begin
    c := streams[s].split / (DATA_CHUNKS + 1);
    j := streams[s].split % (DATA_CHUNKS + 1);
    streams[s].split := streams[s].split + 1;
    beyond := held_by(s) >= RESERVE;

    tags[t].held := true;
    tags[t].stream := s;
    tags[t].copy := c;
    tags[t].chunk := j;
    tags[t].translation := AT_MMU;
    tags[t].fault_pending := false;
    tags[t].log := NO_RECORD;
    tags[t].replay := false;
    tags[t].read := NO_READ;
    tags[t].read_error := false;
    tags[t].write_error := false;
    tags[t].acked := false;
    tags[t].retired := false;

    assert !mmu_request[t] "second translation request on one tag";
    mmu_request[t] := true;

    streams[s].chunks[streams[s].count] := t;
    streams[s].count := streams[s].count + 1;

    assert !beyond | margin() >= 0
      "tag taken beyond its stream's reserve while a reserve is not covered";
  end;
end;

-- MMU

ruleset t: Tag; ok: boolean do
  rule "MMU answers a translation"
    mmu_request[t]
  ==>
  begin
    mmu_request[t] := false;
    take_response(t, ok);
  end;
end;

ruleset t: Tag do
  rule "MMU replays a tag"
    mmu_owed[t] & withheld != mmu_owed_stream[t]
  ==>
  begin
    mmu_owed[t] := false;
    undefine mmu_owed_stream[t];
    take_replay(t);
  end;

  rule "MMU sends a replay outside the protocol"
    stray_sent < STRAY_BUDGET
  ==>
  begin
    stray_sent := stray_sent + 1;
    take_replay(t);
  end;
end;

ruleset t: Tag; ok: boolean do
  rule "MMU answers a tag that it was not asked about"
    stray_sent < STRAY_BUDGET & !mmu_request[t]
  ==>
  begin
    stray_sent := stray_sent + 1;
    take_response(t, ok);
    assert stray_responses = 1 "stray translation response taken";
  end;
end;

-- fault log

ruleset t: Tag do
  rule "send a fault record"
    tags[t].held & (tags[t].log = FAULT_QUEUED | tags[t].log = ERROR_QUEUED)
  ==>
  begin
    if tags[t].log = FAULT_QUEUED then
      assert tags[t].translation = FAULTED "fault record for a tag that is not faulted";
      assert !mmu_owed[t] | stray_sent > 0 "MMU holds two fault records for one tag";
      tags[t].log := FAULT_SENT;
      mmu_owed[t] := true;
      mmu_owed_stream[t] := tags[t].stream;
    else
      assert tags[t].retired "error record before the chunk retired";
      free_tag(t);
    endif;
  end;

  rule "re-issue a replayed translation"
    tags[t].held & tags[t].replay
  ==>
  begin
    tags[t].translation := AT_MMU;
    if tags[t].log = FAULT_SENT then tags[t].log := NO_RECORD; endif;
    tags[t].replay := false;
    assert !mmu_request[t] "second translation request on one tag";
    mmu_request[t] := true;
  end;
end;

-- AXI4 read data

ruleset t: Tag; failed: boolean do
  rule "R beat"
    reads[t].valid & (!failed | errors_used < ERROR_BUDGET)
  ==>
  var location: Location;
  begin
    location := reads[t].location;
    reads[t].left := reads[t].left - 1;
    if reads[t].left = 0 then
      undefine reads[t];
      reads[t].valid := false;
    endif;

    assert tags[t].held & !tags[t].retired & tags[t].read = READING
      "read beat for a tag with no read outstanding";
    assert location = source_location(tags[t].stream, tags[t].copy, tags[t].chunk)
      "read data lands on a tag that its chunk does not own";
    assert !streams[tags[t].stream].fence[tags[t].copy] | settled[location]
      "fenced copy reads a block that the earlier copy is still writing";
    tags[t].data_location := location;
    tags[t].data_version := memory[location];
    tags[t].beats := tags[t].beats + 1;
    if failed then
      errors_used := errors_used + 1;
      tags[t].read_error := true;
      streams[tags[t].stream].expected[tags[t].copy].read_error := true;
    endif;
    if tags[t].beats = BEATS then
      tags[t].read := READ_DONE;
      undefine tags[t].beats;
    endif;
  end;
end;

-- drain, in stream order

function drain_ready(s: Stream): boolean;
var t: Tag;
begin
  if streams[s].drained >= streams[s].count then return false; endif;
  t := streams[s].chunks[streams[s].drained];
  if tags[t].translation != TRANSLATED then return false; endif;
  if tags[t].chunk = DATA_CHUNKS then
    -- the release goes only once every earlier chunk of its copy has retired
    return streams[s].drained = 0;
  endif;
  return tags[t].read = READ_DONE;
end;

ruleset s: Stream do
  rule "drain the next chunk"
    drain_ready(s)
  ==>
  var t: Tag; previous: Tag; c: Copy; j: Chunk;
  begin
    t := streams[s].chunks[streams[s].drained];
    c := tags[t].copy;
    j := tags[t].chunk;

    if j = DATA_CHUNKS then
      assert streams[s].write_count = 0 "release issued with writes awaiting B";
      assert streams[s].status[c].read_error = streams[s].expected[c].read_error
           & streams[s].status[c].write_error = streams[s].expected[c].write_error
        "release reports the wrong status";
      push_write(s, t, true, true, t);
    elsif !streams[s].misaligned[c] then
      push_write(s, t, true, false, t);
    else
      -- the block that takes this chunk's first bytes also ends the previous chunk
      if j = 0 then
        push_write(s, t, false, false, t);
      else
        previous := streams[s].chunks[streams[s].drained - 1];
        assert tags[previous].copy = c & tags[previous].chunk = j - 1
          "carry holds the wrong chunk";
        push_write(s, previous, true, false, previous);
        streams[s].writes[streams[s].write_count - 1].shared := true;
        streams[s].writes[streams[s].write_count - 1].next := t;
      endif;
      if j = DATA_CHUNKS - 1 then
        push_write(s, t, true, false, t);
      endif;
    endif;
    streams[s].drained := streams[s].drained + 1;
  end;
end;

-- AXI4 write responses, in order per stream

ruleset s: Stream; failed: boolean do
  rule "B response"
    streams[s].write_count > 0 & (!failed | errors_used < ERROR_BUDGET)
  ==>
  var t: Tag; next: Tag; destination: Location;
  begin
    t := streams[s].writes[0].tag;
    assert tags[t].held & !tags[t].retired & tags[t].stream = s
           & tags[t].copy = streams[s].writes[0].copy
           & tags[t].chunk = streams[s].writes[0].chunk
      "write response lands on a tag that its chunk does not own";

    if failed then
      errors_used := errors_used + 1;
      tags[t].write_error := true;
      streams[s].expected[tags[t].copy].write_error := true;
      if streams[s].writes[0].shared then
        next := streams[s].writes[0].next;
        assert tags[next].held & tags[next].stream = s & tags[next].copy = tags[t].copy
               & tags[next].chunk = tags[t].chunk + 1
          "write response lands on a tag that its chunk does not own";
        tags[next].write_error := true;
      endif;
    endif;

    if streams[s].writes[0].retires then
      tags[t].acked := true;
      if !streams[s].writes[0].release then
        settled[destination_location(s, tags[t].copy, tags[t].chunk)] := true;
      endif;
      if !streams[s].writes[0].release & !streams[s].writes[0].masked & !failed then
        destination := destination_location(s, tags[t].copy, tags[t].chunk);
        assert streams[s].writes[0].data_location
               = source_location(s, tags[t].copy, tags[t].chunk)
          "destination written with another chunk's data";
        assert !landed[destination] "destination chunk written twice";
        memory[destination] := streams[s].writes[0].data_version;
        landed[destination] := true;
      endif;
    endif;
    pop_write(s);
  end;
end;

-- completion, in stream order

ruleset s: Stream do
  rule "retire the oldest chunk"
    streams[s].count > 0 & tags[streams[s].chunks[0]].acked
  ==>
  var t: Tag; c: Copy; j: Chunk;
  begin
    t := streams[s].chunks[0];
    c := tags[t].copy;
    j := tags[t].chunk;
    assert streams[s].drained > 0 "chunk retired before it was drained";

    if j < DATA_CHUNKS then
      assert tags[t].read = READ_DONE & !reads[t].valid "chunk retired with a read outstanding";
      assert tags[t].read_error | tags[t].write_error
             | landed[destination_location(s, c, j)]
        "chunk retired before its data landed";
      streams[s].status[c].read_error := streams[s].status[c].read_error | tags[t].read_error;
      streams[s].status[c].write_error := streams[s].status[c].write_error | tags[t].write_error;
    else
      streams[s].completed := streams[s].completed + 1;
      undefine streams[s].fence[c];
      undefine streams[s].misaligned[c];
      undefine streams[s].status[c];
      undefine streams[s].expected[c];
    endif;

    pop_chunk(s);
    streams[s].drained := streams[s].drained - 1;

    if tags[t].read_error | tags[t].write_error then
      tags[t].retired := true;
      queue_record(t, ERROR_QUEUED);
    else
      assert tags[t].log = NO_RECORD "tag freed with a record unsent";
      free_tag(t);
    endif;
  end;
end;

-- properties

invariant "every held tag sits once in its own stream's chunk list"
  forall t: Tag do
    tags[t].held & !tags[t].retired
    -> exists i: 0..TAGS-1 do
         i < streams[tags[t].stream].count & streams[tags[t].stream].chunks[i] = t
       endexists
  endforall
  & forall s: Stream do
      forall i: 0..TAGS-1 do
        i < streams[s].count
        -> (tags[streams[s].chunks[i]].held & !tags[streams[s].chunks[i]].retired
            & tags[streams[s].chunks[i]].stream = s
            & forall k: 0..TAGS-1 do
                k < streams[s].count & k != i -> streams[s].chunks[k] != streams[s].chunks[i]
              endforall)
      endforall
    endforall;

invariant "chunks sit in split order"
  forall s: Stream do
    forall i: 0..TAGS-2 do
      i + 1 < streams[s].count
      -> tags[streams[s].chunks[i]].copy * (DATA_CHUNKS + 1) + tags[streams[s].chunks[i]].chunk + 1
         = tags[streams[s].chunks[i + 1]].copy * (DATA_CHUNKS + 1) + tags[streams[s].chunks[i + 1]].chunk
    endforall
  endforall;

invariant "the tags outside any one stream cover every other stream's reserve"
  forall s: Stream do
    TAGS - held_by(s) >= RESERVE * (STREAMS - 1)
  endforall;

-- Only with three streams or more can the others hold the tags that a new
-- stream's reserve needs.
cover "a stream takes up work while the free tags do not cover the reserves"
  STREAMS < 3 | margin() < 0;

invariant "the MMU never answers a tag that is not waiting"
  stray_sent = 0 -> stray_responses = 0;

invariant "every replay the MMU owes can be accepted"
  stray_sent = 0
  -> forall t: Tag do
       mmu_owed[t]
       -> (tags[t].held & tags[t].translation = FAULTED & tags[t].log = FAULT_SENT
           & !tags[t].replay)
     endforall;

invariant "a translation at the MMU belongs to a waiting tag"
  forall t: Tag do
    mmu_request[t] -> (tags[t].held & tags[t].translation = AT_MMU)
  endforall;

liveness "every stream whose replays come finishes its copies"
  forall s: Stream do
    withheld = s | streams[s].completed = copies(s)
  endforall;
