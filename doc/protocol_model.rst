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
Every verifier runs with 4 threads and a limit of 300 s, and keeps its states
unpacked (``--pack-state off``), which runs a little faster at the cost of
memory (about 500 MB for ``drain``). A run fails on a failed assertion or
invariant, a violated liveness property, a cover that was never hit, a
time-out or a missing tool. One run can be started alone
(``make model-drain``), and its constants changed from the command line, for
example ``make model-messages model_messages_SET="SLOTS=2"``.

================  =======  ========================================================  ==========  =====
run               model    size                                                      states      time
================  =======  ========================================================  ==========  =====
messages          message  2 streams, 3 tags, reserve 1, one AXI error               920,955     56 s
messages_stray    message  as above, no AXI error, one stray MMU message             1,045,308   62 s
messages_carry    message  one copy a stream, 4 tags, reserve 2, misaligned copies,  770,196     58 s
                           one-beat reads, one AXI error
messages_idle     message  3 streams, one copy each, 4 tags, reserve 1, one-beat     1,597,864   197 s
                           reads, no AXI error
drain             drain    1 stream, 4 tags, 9-entry skids, free bank pick, no       6,218,010   93 s
                           liveness property
drain_rule        drain    as ``drain``, with the design's bank choice and the       1,742,830   78 s
                           liveness property
drain_streams     drain    2 streams, 3 tags, 9-entry skids, free bank pick          1,846,144   105 s
drain_deep        drain    1 stream, 7 tags, 9-entry skids, free bank pick, every    599,445     151 s
                           chunk one beat in bank 0
drain_skid2       drain    1 stream, 6 tags, 2-entry skids, free bank pick, every    118,398     12 s
                           chunk one beat in bank 0
drain_rule_skid3  drain    1 stream, 7 tags, 3-entry skids, the design's bank        154,950     37 s
                           choice, every chunk one beat in bank 0
================  =======  ========================================================  ==========  =====

The times are the verifiers' own, on 4 threads. The four drain runs with
9-entry skids were run again after the skids grew to nine (``make
model-drain model-drain_rule model-drain_streams model-drain_deep``, beside a
layout run) and reached the same states as with seven; the other rows are from
one earlier ``make model`` run, in which the message model took 373 s and the
drain model 466 s. Most of a drain
run is rumur's final liveness pass, which runs on one thread (in
``drain_deep`` the search itself takes under 30 s). Generating and compiling
the ten verifiers adds about 130 s, so the whole target takes about 16
minutes. The machine was shared with other work during that run. On it the
``drain`` run of 5-entry skids with the liveness property, as it was before,
gave no result within 300 s either, with 4.4 million of its 6.2 million
liveness constraints still open.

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
still leave one to share. ``TAG_SHARE`` is 2, its smallest legal value. The
most tags one stream may hold, ``LIMIT``, is scaled to the model as in the
design, ``TAGS`` - ``RESERVE`` x (``STREAMS`` - 1), which gives 2 in the 3-tag
runs.

The block follows these rules:

- The splitter cuts chunks in order and gives each a free tag. A stream has
  work from its first descriptor until its last copy has retired and its last
  tag is free, and only a stream with work keeps a reserve, ``RESERVE`` less
  the tags it holds. A stream may take a tag only while it holds fewer than
  ``LIMIT`` tags and the free tags left after it cover the reserves of the
  other streams, and a stream with a faulted chunk not yet translated again
  may take one only while it holds fewer than ``TAG_SHARE`` tags. A fenced
  copy waits at the splitter, holding no tag, until every earlier copy of its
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

In the block a stream's work counts from the sixth cycle after its
descriptor's handshake, and the stream cuts no chunk before then. The model
gives the stream work in the step that accepts the descriptor. Nothing is lost
by that, because a tag that another stream takes in those cycles is one that
it could also have taken just before the descriptor, and the host may post
the descriptor at any point.

With two streams the rule gives exactly the grants of the earlier rule, in
which every stream kept its reserve whether or not it had work. A stream below
``LIMIT`` leaves at least ``RESERVE`` tags for the other stream either way, so
the three 2-stream runs reach the same states as before. The difference needs
a third stream: two streams can then hold every tag while the third is idle,
and a copy for the third finds no tag free. The ``messages_idle`` run has three
streams with one copy each, 4 tags, a reserve of 1 (``LIMIT`` 2), one-beat
reads and no AXI error. A cover shows that a stream takes up work while the
free tags do not cover the reserves. The stream must then wait for the others'
retirements, and the progress property shows that it gets its tags, also
while one of the other streams has its replays withheld and keeps its 2 tags.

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
tags                                          the tags outside any one stream cover a reserve
                                              for every other stream (no stream holds more
                                              than ``LIMIT``), and no stream takes a tag
                                              beyond its own reserve while the free tags do
                                              not cover every reserve (assertion at each
                                              split)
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
finish while stream 0 waits. In ``messages_idle`` it also covers an idle
stream that gets a copy after the other streams have taken every tag. The
earlier invariant that every stream can still reach its reserve no longer
holds as a state property, since a new stream's reserve may wait for
retirements. The tag invariant above is what makes that wait end: a stream
whose replays never come holds at most ``LIMIT`` tags, and the others'
reserves fit into the rest.

Drain model
-----------

The drain model (``model/drain.m``) is cycle accurate. One firing of the rule
``clock`` is one clock edge. Two rules before it pick the cycle's inputs: an R
beat (any tag with a beat still to come) and a new chunk (any free tag, one or
two beats, either first bank). The clock rule itself picks whether the oldest
drained chunk of a stream retires, which requesting stream the arbiter grants
and which bank the requests of the next cycle are for. Two constants narrow
the new chunks for the deep runs: ``MAX_BEATS`` = 1 gives one-beat chunks and
``MAX_FIRST_BANK`` = 0 puts every first beat in bank 0.

The model contains the following.

- The reorder buffer as two banks with one slot per tag. The bank of a beat is
  bit 6 of its source address, so a two-beat chunk has one beat in each bank.
- Per-tag presence bits, one per beat. A beat is marked present in the cycle it
  is written into its bank, or already in the cycle it enters an empty skid.
  The bits are cleared when the tag is given out again.
- The R register and a write skid of ``SKID`` entries per bank (7 in the
  specification). A skid writes its oldest beat whenever its bank is not read,
  and a beat from the R register joins the skid when its bank is being read or
  its skid is not empty. ``axi_rready`` is a register that is high only while
  each skid's count plus the beat being taken is at most ``SKID``. While the
  skid's bank may be read in both of the next two cycles (``plan1`` and
  ``plan2`` both name it), the count must leave room for one beat more.
- The bank choice. ``plan2`` holds the bank of the requests prepared in this
  cycle, and ``plan1`` the bank that this cycle's grant may read in the next
  cycle. At every clock edge ``phase``, the bank read in the cycle, takes
  ``plan1``, ``plan1`` takes ``plan2``, and ``plan2`` takes the bank that the
  clock rule picks. With ``BANK_RULE`` false the pick is free, except
  that a bank that ``plan1`` and ``plan2`` both name is never picked, so no
  bank is read three cycles running. Every choice of the design is among
  these, so a run with the free pick checks the safety properties for the
  design's choice as well. With ``BANK_RULE`` true the model picks as the
  design does (*Drongo-CE specification*, section *Bank choice*): the bank of
  ``plan2`` is picked again when ``plan1`` differs from it and the other skid,
  as it stands after the cycle's write and R beat, holds more beats than this
  bank's skid and either holds ``SKID`` - 1 beats or ``asks_q`` is set. Any
  other cycle picks the other bank. ``asks_q`` is set when three or more
  streams asked in a cycle outside a run of one bank, so it stays clear with
  the one or two streams of these runs. The bank being read comes from the
  grant register, and writes go to the other bank, or to both when the drain
  reads nothing.
- Each stream's window of head and next chunk with their presence. A chunk's
  presence is loaded from the flops when it enters the next position, one cycle
  before it can become head, and ORed with the marks of the same cycle.
- The request vector as a register, masked before the register by ``plan2``,
  the bank that a grant in the next cycle would read, and the grant as a
  register carrying the tag and beat that form the bank address in the
  following cycle.

Translation is left out, so a chunk's AR leaves in the cycle it is split.

Early presence mark
~~~~~~~~~~~~~~~~~~~

A beat is marked present as soon as it enters an empty skid, before it is in
its bank. Without this the in-order path took 10 to 11 cycles (see
*Drongo-CE specification*, section *Reorder buffer*). It is safe because no
bank is read three cycles running. A beat finds its skid empty and still goes
into it only when the drain reads its bank in that cycle. If the drain reads
the other bank in the next cycle, the skid writes the beat then, and the
earliest read that the mark allows comes two cycles after the mark. If the
drain reads the same bank again, the cycle after that reads the other bank,
and the requests prepared in the cycle of the mark are for that other bank.
The skid writes the beat in that cycle, and the earliest read of the beat
comes three cycles after the mark. Either way the write comes first.

For example, the beat of tag 3 leaves the R register in cycle 10 while the
drain reads bank 0, the beat's bank. The skid of bank 0 is empty, so the beat
is marked in cycle 10 and the head window sees it in the same cycle. If the
requests of cycle 10 are for bank 0, the request is registered at the end of
cycle 10, the grant follows in cycle 11 and the read in cycle 12. The drain
then reads bank 1 in cycle 11, and the skid writes the beat in that cycle.

Now let the drain read bank 0 again in cycle 11. Bank 0 was read in cycles
10 and 11, so cycle 12 reads bank 1, and the requests of cycle 10 are for
bank 1. Tag 3 asks in cycle 11 at the earliest, is granted in cycle 12 and is
read in cycle 13. The skid writes the beat in cycle 12, while the drain reads
bank 1.

A beat that joins a skid behind other beats is marked only when it is
written, because its bank can be read again before the skid reaches it. The
older rule, in which every beat waits for its bank write, is kept behind the
constant ``EARLY_MARK`` (false gives the older rule). It passes with
5,499,546 states at the ``drain`` size.

The model follows the rule in these points:

- The beats marked in a cycle, not only the beats written, set the presence
  flops and feed the window compare.
- The skids have the specified 9 entries in every run except
  ``drain_skid2`` and ``drain_rule_skid3``, with the ready rule above. The
  ready rule and the repeat threshold are written in terms of ``SKID``, as
  nine and eight are in the design.
- The write side takes the bank being read from the grant register, as the
  RTL does. Assertions check that every grant is for ``plan1`` and every read
  for ``phase``.
- The invariant on presence allows the lag: a present beat is in its bank, or
  it is the oldest beat of its skid and its bank is not read in both of the
  next two cycles.
- Two covers show the cases of the bank choice in the runs with the free
  pick: a beat marked on entering its empty skid whose bank is read again in
  the next cycle, and a grant for the bank being read, which makes a second
  read running. With the design's choice a third cover shows a repeated bank
  in every run whose skids can reach ``SKID`` - 1 beats.

==================================================  ==========================================
property                                            how it is checked
==================================================  ==========================================
no read of an absent beat                           assertion at every bank read
no read of an older chunk's data                    a slot is undefined from the moment its tag
                                                    is freed until the new chunk writes it, and
                                                    a read of it fails
one access per bank per cycle                       assertion at every bank write, and
                                                    assertions that every grant and every
                                                    read is for the bank chosen for it
no missed early return                              invariant that each window agrees with the
                                                    presence flops
presence leads the data by at most two cycles       invariant that a present beat is in its
                                                    bank, or is the oldest beat of its skid
                                                    and its bank is not read in both of the
                                                    next two cycles
no bank read three cycles running                   excluded from the free pick, and an
                                                    assertion on the design's choice
no skid overflow                                    assertion when a beat joins a skid
no deadlock (liveness)                              from every state, every chunk can drain and
                                                    retire
==================================================  ==========================================

The covers below show that the hard cases occur. The counts are those of the
``drain`` run.

===================================================================  ==========
cover                                                                hits
===================================================================  ==========
a beat enters an empty skid while its bank is read                   271,356
a beat marked on entering an empty skid waits through a second read  107,736
the drain grants the bank that it reads in this cycle                45,764
a beat is granted in the cycle its skid writes it                    97,098
a beat lands while its chunk is third or later in its stream         1,743,512
the window takes a beat marked in the cycle it loads                 194,494
the head beat waits in a skid while its slot holds no data           488,100
a skid holds ``DEPTH`` beats                                         72,676
the bank choice repeats a bank for a skid one beat short of full     6,750 (in ``drain_rule_skid3``)
axi_rready falls when a skid fills                                   (only when ``DEPTH`` = ``SKID``)
===================================================================  ==========

Skid depth
~~~~~~~~~~

A skid grows only in a cycle in which its bank is read and a beat for that
bank arrives, and the drain never reads one bank three cycles running. Every
beat that waits and every beat read meanwhile holds a tag of its own, so the
tags bound the depth. Each run sets ``DEPTH``, the depth that a cover must see,
to the deepest skid that the run can reach (one more fails the cover). A run
with ``DEPTH`` = ``SKID`` must also see ``axi_rready`` low.

================  =============  ===================
run               deepest skid   axi_rready low
================  =============  ===================
drain             2              never
drain_rule        2              never
drain_streams     1              never
drain_deep        5              never
drain_skid2       2 (full)       6,925 states
drain_rule_skid3  3 (full)       516 states
================  =============  ===================

With free inputs 4 tags fill a skid to two beats, with the early mark and
without it. For example, the drain reads bank 0 in two cycles running and a
beat for bank 0 arrives in each. ``drain_deep`` favours one bank. Every chunk
is one beat in bank 0, so the drain reads bank 0 in at most two cycles of
three while R can bring a beat every cycle. With 7 tags a skid reaches five
of its nine entries, and ``axi_rready`` never falls. With 8 tags the search
of the 5-entry model took 2.8 million states and 273 s, and its liveness pass
had not finished after 30 minutes.

The design's choice fills a skid more slowly, because it reads the banks in
turn until a skid holds ``SKID`` - 1 beats. With one-beat chunks in bank 0 and
7-entry skids, 8 tags reach five beats (588,567 states, 78 s), and 9 tags gave
no result within 300 s (3 threads beside another run). No run therefore
reaches the specified depth of nine, the repeat at eight or ``axi_rready`` low
at that depth. Because the ready rule, the threshold and the overflow argument
are written in ``SKID`` and do not depend on its value, they are checked at a
smaller depth: ``drain_skid2`` checks the ready rule with the free pick at two
entries, and ``drain_rule_skid3`` checks the design's choice at three entries
with the repeat at two, where a skid fills, the design repeats a bank and
``axi_rready`` falls. The same run with four entries and 8 tags gave no
result within 250 s.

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
  evenly between two streams with work and never shared. The 5-tag run, in
  which one tag is shared, had not finished after 15 minutes.
- Two streams with 4 tags in the drain model. That run had searched about 35
  million states when it reached the limit of 300 s, so the two-stream run
  uses 3 tags.
- Skids of more than five beats, and so the repeat at eight beats and
  ``axi_rready`` low at the specified depth of nine (see *Skid depth*). They
  are checked at two and three entries. Skids deeper than two with two-beat
  chunks or with both banks in use are not reached either. These are left to
  the testbench.
- The repeat for a second stream asking (``asks_q``). It needs three streams
  asking at once, and no drain run has more than two, so only the repeat at
  ``SKID`` - 1 beats is checked.
- Liveness with the free pick at the ``drain`` size. With the liveness
  property the run took 307 s here (6,218,010 states, the search 69 s and the
  one-thread liveness pass the rest), past the limit, so ``drain`` runs with
  ``PROGRESS`` false. ``drain_rule`` checks liveness at the same size with the
  design's choice, which is what the block does, and ``drain_streams`` checks
  it with the free pick at 2 streams and 3 tags.
- The tag rule with three streams only at a reserve of 1, with one copy a
  stream, no fence and no AXI error (``messages_idle``). Three streams with a
  reserve of 2 need 7 tags. The same three streams with two-beat reads and one
  AXI error had searched 10.5 million states when the limit was reached.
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

With two streams the tag rule of *Drongo-CE interface*, *Tags*, grants
exactly what the earlier rule did (see *Message model*), so the 2-stream runs
cannot tell them apart. With three streams the earlier rule, in which idle
streams keep their reserve, never lets a stream take up work without its
reserve free (the cover of ``messages_idle`` is not hit), and the new rule
does. No run with the new tag rule or the 7-entry skids gave a
counterexample.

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

Presence set on entry to any skid, not only an empty one, fails the presence
invariant at once. With that invariant removed the drain reads a slot that the
skid has not yet written, and finds the previous chunk's data. The invariant
also fails when the mark looks at the skid after this cycle's write instead of
at the start of the cycle. A skid that writes its last beat and takes a new one
in the same cycle then looks empty, but its bank can be read in the next two
cycles.

The early mark rests on the rule that no bank is read three cycles running.
With that limit removed from the clock rule, the presence invariant fails. With that invariant removed as well, the drain
reads an unwritten slot. The same change with ``EARLY_MARK`` false passes
(7,571,184 states in 299 s, just inside the limit), because then no beat is
present before its write.

The ready rule needs the beat being taken and, while a bank may be read twice
running, one entry more. A register that leaves out either lets a beat
overflow a full skid.

Decisions for the specification
-------------------------------

The models had to fix the following, and the specification must state them.

#. Tags. A stream with work has a reserve of 2 tags in the message model,
   because a chunk whose last bytes share a destination block with the next
   chunk retires only after that next chunk has been drained. A reserve of 1
   hangs (see above). An idle stream keeps none, and no stream holds more
   than ``TAGS`` - ``RESERVE`` x (``STREAMS`` - 1) tags, so a stream whose
   faults are not serviced still leaves a reserve for every other stream.
   The design's reserve is 3 (256 - 3 x (``NUM_STREAMS`` - 1) for the cap),
   because the design reads a source beat that a destination page splits
   only once, and a chunk inside the copy's last source beat then drains that
   beat from the next chunk's slot, so three chunks of a stream can need tags
   together (*Drongo-CE specification*, section *Streams, tags and slots*).
   The message model reads each chunk's beats for itself and does not model
   that borrowing, so it does not check the third tag; the testbench's
   ``unserviced`` run does, with the case that showed it.
#. Fence. A fenced copy is held at the splitter, taking no tag, until every
   earlier copy of its stream has retired, whatever their responses were.
   *Drongo-CE interface* states this only as the first translation request.
#. Descriptor slots. The host keeps at most 256 / ``NUM_STREAMS`` copies
   outstanding on each stream (32 at 8 streams). Otherwise a stream whose
   faults are not serviced can take every slot and hold ``desc_ready`` low for
   all streams.
#. Read errors. A chunk whose read returned an error is still drained and
   written in stream order, its bytes strobed with undefined data, so the carry
   and the write order are kept. The copy's status reports the error.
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
#. Presence. A beat's presence bit is set in the cycle the beat is written
   into its bank, or in the cycle it enters an empty skid, and cleared when the
   tag is given out again. The early mark is safe only because the drain never
   reads one bank three cycles running. Clearing at retirement would do as well,
   because no beat can arrive for a free tag.
#. Skids. Each skid holds nine beats and writes its oldest beat first. A
   beat joins the skid whenever its skid is not empty, even if the bank is
   free that cycle. ``axi_rready`` is a register, high only while each skid's
   count plus the beat being taken is at most nine, or eight while the drain
   may read that bank in both of the next two cycles. A bank is repeated
   without a second stream asking only when the other skid holds eight beats.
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
scratch copy of the model and was not kept.

=============================================================  ================  ======================================================================
plant                                                          run               printed
=============================================================  ================  ======================================================================
presence set when a beat enters a skid that is not empty       drain_deep        ``invariant "a present beat is in its bank or is written within two cycles" failed``
same, with that invariant removed                              drain_deep        ``Assertion failed: ... drain reads an older chunk's data``
presence set when the skid is empty after this cycle's write   drain             ``invariant "a present beat is in its bank or is written within two cycles" failed``
one bank read three cycles running                             drain             ``invariant "a present beat is in its bank or is written within two cycles" failed``
same, with the presence invariant removed                      drain             ``Assertion failed: ... drain reads an older chunk's data``
``axi_rready`` without the beat being taken                    drain_skid2       ``Assertion failed: ... write skid overflow``
``axi_rready`` without the entry for a bank read twice         drain_skid2       ``Assertion failed: ... write skid overflow``
window loaded without the same cycle's marks                   drain             ``invariant "the drain window agrees with the presence flops" failed``
request not masked by ``plan2``                                drain             ``Assertion failed: ... grant for the bank of the wrong phase``
replay accepted before the record is sent                      messages_stray    ``Assertion failed: ... second unsent record for one tag``
release written before the earlier chunks retire               messages          ``Assertion failed: ... release issued with writes awaiting B``
reserve of 1 with misaligned copies (a size, not a plant)      messages_carry    ``liveness property "every stream whose replays come finishes its copies" violated``
``LIMIT`` one higher (3 tags for one stream of two)            messages          ``invariant "the tags outside any one stream cover every other stream's reserve" failed``
same, with that invariant removed                              messages          ``liveness property "every stream whose replays come finishes its copies" violated``
a tag beyond the reserve at free tags equal to the reserves    messages_idle     ``Assertion failed: ... tag taken beyond its stream's reserve while a reserve is not covered``
idle streams keep their reserve (the earlier rule)             messages_idle     ``cover "a stream takes up work while the free tags do not cover the reserves" not hit``
design's choice without the test that ``plan1`` differs        drain_rule_skid3  ``Assertion failed: ... one bank read three cycles running``
design's choice repeating only at ``SKID`` beats               drain_rule_skid3  ``cover "the bank choice repeats a bank for a skid one beat short of full" not hit``
no retirement, with the design's choice                        drain_rule        ``liveness property "every chunk can drain and retire" violated``
``DEPTH`` 6 in ``drain_deep``                                  drain_deep        ``cover "a skid holds DEPTH beats" not hit``
=============================================================  ================  ======================================================================

The directed testbench scenarios that follow from these cases are kept in the
test cases as *Drongo-CE directed scenarios from the protocol models*.
