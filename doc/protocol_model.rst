Protocol models
===============

Drongo-CE keeps going past a faulted chunk, so its correctness rests on a few
rules: how tags are handed out and freed, when a fault record is sent and a
replay is taken, and in which order writes, retirements and semaphore releases
happen. Two small Murphi models check these rules, written ahead of the RTL of
the replay and ordering units. The message model works on the messages
that cross the ports. The drain model follows the reorder buffer, its skids and
the drain arbiter cycle by cycle. Both are checked exhaustively by rumur.

Running the models
------------------

``make model`` builds and runs every model from the repository root. It needs
rumur (Debian package ``rumur``) and is not part of CI. Each run is a source
model in ``model/`` with some constants changed. The run's model, the C
verifier (compiled with ``-O2 -mcx16``) and its log go to ``build/model/``.
Every verifier runs with 4 threads and a limit of 300 s. A run fails on a
failed assertion or invariant, a violated liveness property, a cover that was
never hit, a time-out or a missing tool. One run can be started alone
(``make model-drain``), and its constants changed from the command line, for
example ``make model-messages model_messages_SET="SLOTS=2"``.

================  =======  ========================================================  ==========  =====
run               model    size                                                      states      time
================  =======  ========================================================  ==========  =====
messages          message  2 streams, 3 tags, reserve 1, one AXI error               920,955     52 s
messages_stray    message  as above, no AXI error, one stray MMU message             1,045,308   57 s
messages_carry    message  one copy a stream, 4 tags, reserve 2, misaligned copies,  770,196     59 s
                           one-beat reads, one AXI error
drain             drain    1 stream, 4 tags, 2-entry skids                           1,447,562   47 s
drain_skid6       drain    1 stream, 4 tags, 6-entry skids                           1,658,396   60 s
drain_streams     drain    2 streams, 3 tags, 2-entry skids                          511,596     15 s
================  =======  ========================================================  ==========  =====

The times are the verifiers' own, on 4 threads, so the message model takes
168 s and the drain model 122 s. Generating and compiling the six verifiers
adds about a minute, and the whole target takes about six minutes.

Message model
-------------

The model (``model/messages.m``) has four actors: the host, the block, the MMU
and the AXI4 subordinate. They exchange descriptors, translation requests and
responses, fault records, replays, AR and R beats, writes (AW and W as one
message), B responses and release writes. A message that its receiver does
not expect in its current state fails an assertion, except where the
interface says the block drops and counts it.

In the default run stream 0 carries two copies and stream 1 one copy. Every
copy has two data chunks and a release chunk, and every data chunk is read in
two beats. The three copies fit the three descriptor slots, so the host never
waits. The second copy of stream 0 may have ``fence`` set. A stream's reserve
is 1 in the 3-tag runs, because 3 tags cannot give two streams 2 each and
still leave one to share. ``TAG_SHARE`` is 2, its smallest legal value.

The block follows these rules:

- The splitter cuts chunks in order and gives each a free tag. A stream may
  take a tag only if the free tags left after it cover every other stream's
  unmet reserve, and a stream with a faulted chunk not yet translated again may
  take one only while it holds fewer than ``TAG_SHARE`` tags. A fenced copy
  waits at the splitter, holding no tag, until every earlier copy of its
  stream has retired.
- Every chunk, the release chunk included, is translated. The MMU answers
  requests in any order, each with a good translation or a fault. A stray
  response is dropped and counted.
- A fault leaves one record in the tag's entry of the fault buffer. Records of
  different tags leave in any order. A replay is accepted only when the tag is
  faulted, its record has been sent and no replay is pending. The accepted
  replay is held as a bit and re-issues the request later.
- A good response of a data chunk sends its AR. R beats of one tag come in
  order, beats of different tags interleave freely, and any beat may carry an
  error.
- The drain writes each stream's chunks in order. A data chunk is written once
  its read is complete. A release chunk is written once it is the oldest chunk
  of its stream, which means every earlier chunk of its copy has retired.
- B responses of a stream return in order. A chunk retires, in stream order,
  on the B of the write that carries its last byte. A chunk with an AXI error
  queues an error record and keeps its tag until that record has been sent.

In the ``messages_carry`` run a copy may be misaligned, so a write holds the
last bytes of one chunk and the first bytes of the next. The write issued when
chunk *j* drains then ends chunk *j* - 1, and the last data chunk is ended by a
flush write. A chunk therefore cannot retire before the next chunk of its copy
has been read. An error on a write shared by two chunks marks both, and each
logs its own record.

Memory holds a version number for every chunk's source and destination. The
first copy of a stream moves version 1 from its source to a middle buffer, and
the second copy moves the middle buffer on. In every run the MMU may withhold
all replays of one stream, chosen at the start, while it answers every other
record with exactly one replay.

============================================  ==============================================
property                                      how it is checked
============================================  ==============================================
tag ownership                                 every held tag sits once in its own stream's
                                              chunk list, and every R beat, B response and
                                              record finds the chunk that issued it
data                                          each destination chunk is written once, with
                                              the data of its own source chunk
fence                                         a fenced copy reads only blocks whose earlier
                                              write has had its B
release order                                 the release leaves with no write of its stream
                                              awaiting B and with the copy's true status
records                                       at most one unsent record per tag, none lost
                                              when a tag is freed, and every replay the MMU
                                              owes can be accepted
stray messages                                the MMU model never sends a stray response or
                                              replay in normal operation
progress (liveness)                           from every state, each stream whose replays are
                                              not withheld can still finish all its copies
============================================  ==============================================

The progress property covers deadlock and the isolation of streams. A run in
which the MMU withholds stream 0's replays passes only if stream 1 can still
finish while stream 0 waits.

Drain model
-----------

The drain model (``model/drain.m``) is cycle accurate. One firing of the rule
``clock`` is one clock edge. Two rules before it pick the cycle's inputs: an R
beat (any tag with a beat still to come) and a new chunk (any free tag, one or
two beats, either first bank). The clock rule itself picks whether the oldest
drained chunk of a stream retires and which requesting stream the arbiter
grants.

The model contains the following.

- The reorder buffer as two banks with one slot per tag. The bank of a beat is
  bit 6 of its source address, so a two-beat chunk has one beat in each bank.
- Per-tag presence bits, one per beat, set only in the cycle the beat is
  written into its bank and cleared when the tag is given out again.
- The R register and a write skid per bank. The skid's oldest beat is written
  first, and a beat from the R register joins the skid when its bank is being
  read or its skid is not empty. ``axi_rready`` is a register that falls when a
  skid has fewer than two free entries.
- The global phase. The drain reads bank 0 in even cycles and bank 1 in odd
  cycles, and writes go to the other bank, or to both when the drain reads
  nothing.
- Each stream's window of head and next chunk with their presence. A chunk's
  presence is loaded from the flops when it enters the next position, one cycle
  before it can become head, and ORed with the writes of the same cycle.
- The request vector as a register, masked before the register by the bank
  that a grant in the next cycle would read, and the grant as a register
  carrying the tag and beat that form the bank address in the following cycle.

Translation is left out, so a chunk's AR leaves in the cycle it is split.

==================================================  ==========================================
property                                            how it is checked
==================================================  ==========================================
no read of an absent beat                           assertion at every bank read
no read of an older chunk's data                    a slot is undefined from the moment its tag
                                                    is freed until the new chunk writes it, and
                                                    a read of it fails
one access per bank per cycle                       assertion at every bank write, and the
                                                    drain reads only its phase's bank
no missed early return                              invariant that each window agrees with the
                                                    presence flops
presence follows the data                           invariant that a present beat is in its bank
no skid overflow                                    assertion when a beat joins a skid
no deadlock (liveness)                              from every state, every chunk can drain and
                                                    retire
==================================================  ==========================================

Three covers show that the hard cases occur. In the ``drain`` run a beat lands
while its chunk is third or later in its stream (185,498 times), the window
takes a beat committed in the very cycle it loads (16,604 times), and the
head beat waits in a skid while its slot still holds nothing of its chunk
(27,054 times).

What the models leave out
-------------------------

- Addresses and lengths. A data chunk is two read beats (one in
  ``messages_carry``), and its bytes are written by one write, plus the carry
  rule above for misaligned copies. The misaligned run has one copy a stream,
  so it does not combine the carry with a fence.
- The chunk table's two halves, the fault buffer's finder, the descriptor
  queue, the write staging memory and W back-pressure, the rotator, the
  register ring, resets and the Rev B changes.
- Rates. At these sizes ``TAG_SHARE`` changes only the order in which states
  are reached, not which states are reached (``TAG_SHARE`` = 1 gives the same
  state count), so its purpose, a fair share of the rate, is left to the
  testbench.
- Reserve 2 with sharing. With 4 tags and a reserve of 2 the tags are split
  evenly and never shared. The 5-tag run, in which one tag is shared, had not
  finished after 15 minutes.
- Two streams with 4 tags in the drain model (11,405,628 states in 438 s).
  The two-stream run uses 3 tags.
- Skid depth. In the ``drain`` and ``drain_streams`` runs no skid ever held
  more than one beat, even with ``axi_rready`` held high, because so few tags
  never put enough beats in flight for one bank. The skid depth and the
  ``axi_rready`` threshold are checked only by the testbench.
- The host in the passing runs never posts more copies than there are free
  descriptor slots.

Findings
--------

The passing runs above follow the specified rules. The findings below come
from runs that changed one rule or size to see where the rules stop holding.

A reserve of 1 hangs a misaligned copy. With 3 tags, stream 1 faults on its
second data chunk and its release chunk (both held, replays withheld), so it
holds 2 tags. Stream 0 then starts a misaligned copy. Its first chunk drains
but cannot retire until the second chunk is written, and the second chunk
cannot get a tag. The liveness property is violated. With the specified
reserve of 2 the same case passes (``messages_carry``), which confirms the
reason given in *Drongo-CE specification*, section *Streams, tags and slots*.

The descriptor slots are shared with no per-stream limit. With 2 slots,
stream 0 takes both for its two copies, its first chunk faults and its
replays are withheld, and stream 1's descriptor can never be accepted. In the
block ``desc_ready`` then stays low for every stream, so one unserviced fault
stops the others after all. The port cannot skip a descriptor that waits, so a
per-stream limit inside the block would not help, and the rule has to be
given to the host.

The first run failed on our own fence check, which expected a fenced copy to
read the data that the earlier copy wrote. The earlier copy's write had
returned an error, so the fenced copy read the old contents. The block was
right: a fence waits for the earlier copy to retire, not for its writes to
succeed, and the earlier release reports the error. The check now asks only
that every earlier write has had its B.

A replay sent outside the protocol (a duplicate, say) for a tag whose record
has been sent is accepted and re-issues the translation. The MMU's own replay
for that record then arrives while the tag is at the MMU and is dropped and
counted, or, if the new translation faulted and its record has left, is
accepted for the new record. No tag, record or data is lost in either case.

A release chunk takes its tag when it is split, so a stream whose replays are
withheld also holds its release chunk's tag.

With presence set at skid entry, the 2-entry skids of the ``drain`` run never
let the drain read stale data, because ``axi_rready`` falls as soon as a skid
holds a beat. Only the presence invariants fail. With the 6-entry skids of the
specification the drain reads the previous chunk's data from the slot. The
rule that presence is set at the bank write matters most because the skids
are deep.

Decisions for the specification
-------------------------------

The models had to fix the following, and the specification must state them.

#. Tags. Every stream has a reserve of 2 tags, because a chunk whose last
   bytes share a destination block with the next chunk retires only after
   that next chunk has been drained. A reserve of 1 hangs (see above).
#. Fence. A fenced copy is held at the splitter, taking no tag, until every
   earlier copy of its stream has retired, whatever their responses were.
   *Drongo-CE interface* states this only as the first translation request.
#. Descriptor slots. The host keeps at most 256 / ``NUM_STREAMS`` copies
   outstanding on each stream (32 at 8 streams). Otherwise a stream whose
   faults are not serviced can take every slot and hold ``desc_ready`` low for
   all streams.
#. Read errors. A chunk whose read returned an error is still drained and
   written in stream order, with no strobes for its bytes, so the carry and the
   write order are kept and the destination keeps its old contents. The
   copy's status reports the error.
#. Write errors. A write error marks every chunk with bytes in that write, as
   *Drongo-CE interface* states, and each such chunk logs one record when it
   retires. The model follows this rule and found no record beyond one per tag.
#. Records. Re-issuing a replayed translation never clears an unsent record,
   and a replay is accepted only after the tag's record has left. This keeps
   the fault buffer at one unsent record per tag.
#. Replays. A replay carries only a tag, so the block cannot tell a duplicate
   from the MMU's own replay. A duplicate that arrives after the record has
   left is accepted, and the MMU's replay is then dropped and counts in
   ``COUNT_REPLAY_DROPS``. This is not an error of the block.
#. Release. The release chunk takes its tag at split, like any chunk, and is
   written only when it is the oldest chunk of its stream.
#. Presence. A beat's presence bit is set only in the cycle the beat is
   written into its bank, and cleared when the tag is given out again. Clearing
   at retirement would do as well, because no beat can arrive for a free tag.
#. Skids. The skid's oldest beat is written first, and a beat joins the skid
   whenever its skid is not empty, even if the bank is free that cycle.
#. Requests. The request register holds, for each stream, whether its head
   beat is present and lies in the bank that will be read two cycles later
   (grant in the next cycle, read in the one after). The grant register
   carries the tag and beat, so the bank address needs no arbiter logic.
#. Chunk table. While building the drain model we noted that a page-start
   chunk can enter its stream's window while it is still at the MMU or
   faulted. The drain must therefore read the chunk table's write half for
   such a chunk only once its translation is done, and must not grant its
   first beat before that read. The models do not contain the chunk table, so
   this rule is not checked by them.

Planted bugs
------------

Each check was seen to fail once on a planted bug. The plant was made in a
copy under ``build/model/`` and was not kept.

==========================================================  ===============  ==================================================================
plant                                                       run              printed
==========================================================  ===============  ==================================================================
presence set when a beat enters the skid                    drain            ``invariant "the drain window agrees with the presence flops" failed``
same, with both presence invariants removed                 drain_skid6      ``Assertion failed: ... drain reads an older chunk's data``
window loaded without the same cycle's writes               drain            ``invariant "the drain window agrees with the presence flops" failed``
request not masked by bank                                  drain            ``Assertion failed: ... grant for the bank of the wrong phase``
replay accepted before the record is sent                   messages_stray   ``Assertion failed: ... second unsent record for one tag``
release written before the earlier chunks retire            messages         ``Assertion failed: ... release issued with writes awaiting B``
reserve of 1 with misaligned copies (a size, not a plant)   messages_carry   ``liveness property "every stream whose replays come finishes its copies" violated``
==========================================================  ===============  ==================================================================

The directed testbench scenarios that follow from these cases are kept in the
test cases as *Drongo-CE directed scenarios from the protocol models*.
