Drongo-CE specification
=======================

Drongo-CE is the fault-replay copy queue of one GPU copy engine. Copy
descriptors arrive from the west. Each copy is cut into chunks of up to 128
bytes, the chunks are translated by the MMU on the north edge, read over a
512-bit AXI4 manager on the south edge, realigned, and written back through the
same port in stream order. A chunk whose translation faults is logged and
replayed later while the rest of its stream goes on. The block is one flat
level, ``drongo_ce``, closed on ASAP7 at 1.0 GHz with spare cells (Rev A) and
then respun metal-only (Rev B).

What is seen at the ports and registers is fixed in *Drongo-CE interface*.
This page explains how the block does it, and derives its sizes, clocks and
floorplan.

Data flow
---------

A chunk goes through these steps, each in its own unit:

#. **Descriptor intake** registers the descriptor, takes a free slot from a
   256-bit free map, writes the descriptor into the descriptor memory and links
   the slot to its stream's queue.
#. **Splitter.** Each stream has a split cursor (source and destination VA,
   bytes left). The splitter picks one eligible stream a cycle, round-robin,
   cuts the next chunk, takes a tag, writes the chunk table's request half and
   queues a translation request.
#. **Translation** sends requests (replays first) and takes responses. A
   response is judged as it enters the response queue, against its tag as it
   stood when the response was taken: the first response for a waiting tag
   ends the wait, and any other is a stray. A good response of a chunk with a
   read queues an AR straight from the source PA; a chunk that starts a
   destination page also writes its destination PA into the chunk table's
   write half. A faulted response hands the tag to the fault log.
#. **Fault log** builds the 128-bit record into the fault buffer at the tag's
   address, sends it on ``mmu_flt_``, takes replays and re-issues the
   translation from the stored record.
#. **Read issue** sends ARs (``ARID`` = tag) and takes R beats into the reorder
   buffer through a small skid per bank.
#. **Drain** keeps, for every stream, a window of its head and next chunks with
   their beat presence, grants one stream a cycle and reads the head beat.
#. **Align** rotates the beat by the copy's source-to-destination offset,
   merges it with the stream's carry and forms one destination block.
#. **Write staging** passes the block to W on a flop path and issues its AW; it
   parks beats in the staging memory only while W is back-pressured.
#. **Completion** credits B responses to the chunks of their writes, marks
   failed writes on the chunks' tags, retires chunks in stream order, frees
   tags and descriptor slots, and makes a release chunk ready once every
   earlier chunk of its copy has retired.

The register ring node, with its crossings to ``clk``, sits beside the intake
on the west edge.

Memories
--------

Every memory sits behind a wrapper (``sram_256x128``, ``sram_256x64``,
``sram_64x256``), so the RTL never names a macro. The three macros ship
typical timing only: sign-off derates them by 10%, and every figure that rests
on them is an estimate. Their pins lie on one edge (M4), and clock to output is
218 ps before derating.

=================  ===================  =====  ===============================================  ==========
memory             macro                count  arrangement                                      area um2
=================  ===================  =====  ===============================================  ==========
reorder buffer     ``fakeram_256x128``  8      2 banks x 4 lanes of 128 bits, address = tag     11,236
descriptors        ``fakeram_256x128``  2      256 slots of 256 bits                            2,809
chunk table        ``fakeram_256x64``   2      request half and write half, addressed apart     1,404
fault buffer       ``fakeram_256x64``   2      256 records of 128 bits, address = tag           1,404
write staging      ``fakeram7_64x256``  2      64 beats of 512 bits                             3,112
=================  ===================  =====  ===============================================  ==========

The 16 macros take 19,966 um2. Every macro is single-ported, so each has one
owner that arbitrates its accesses, and no macro is ever asked for two
accesses in one cycle (the testbench asserts this at every wrapper).

Reorder buffer
~~~~~~~~~~~~~~

A chunk reads at most two source beats, each a 64-byte source block, and none
when it lies inside a beat that the chunk beside it reads (*Drain*). The bank
of a beat is bit 6 of its source address, so the beats of a stream alternate
between the banks, and the slot address is the tag. A bank is written from R
and read by the drain. The drain chooses the bank of each read two cycles
ahead (*Bank choice* under *Drain*), and a stream may ask for its head beat
only for the chosen bank. R writes go to the bank that the drain does not read
in that cycle, or to either bank when the drain reads nothing. A beat whose
bank is being read, or whose skid holds older beats, waits in that bank's skid
until the bank is free.

At full rate each cycle brings one R beat and one drain read, so the two bank
ports have no spare cycle between them. A beat that arrives for the bank being
read joins its skid while the other skid writes one beat, which moves one beat
of backlog from one skid to the other. The backlog as a whole shrinks only in
cycles without a read or without an R beat. With the banks read in a fixed
turn, each skid's count follows a random walk when IDs interleave at random,
and full skids hold R well below full rate. The drain therefore reads the
bank with the emptier skid a second time when another stream asks for it, or
when the fuller skid is about to fill (*Bank choice*), so that the fuller
skid gets the writes. A bank is never read three cycles running, so a skid
that is not empty writes a beat at least once in any three cycles. Each skid
holds nine beats, and ``axi_rready`` is a register, high only while each
skid's count after this cycle plus the beat being taken is at most nine, or
at most eight if the drain may read that bank in both of the next two cycles.

Presence is a bit per tag and bank, in flops, since the two beats of a chunk
lie in different banks. A beat is marked present in the cycle it is written
into its bank, or already in the cycle it enters an empty skid, which happens
only while the drain reads its bank. The skid writes the beat in the next
cycle if the drain reads the other bank then. If the drain reads the same bank
again, it reads the other bank in the cycle after, and the requests prepared in
the cycle of the mark are for that other bank, so the beat is written before
any read that its presence allows. The drain therefore never reads a slot
before its data is there, and never finds the previous owner's data. Without
the early mark the in-order path took 10 to 11 cycles. The early mark rests on
the drain never reading one bank three cycles running. Presence is cleared
when the tag is given out again.

Chunk table
~~~~~~~~~~~

One 128-bit entry read and written at split, at response and at drain would
need 1.5 to 2 accesses a cycle at one chunk every two cycles. The table is
therefore two single-ported macros, addressed apart:

- The request half holds the chunk's descriptor slot and the copy's bytes left
  at the chunk, from which the chunk's offset is the copy's length less that
  count. It is written at split and read only when the chunk faults or logs an
  AXI error, to rebuild the chunk's VAs for the record.
- The write half holds the destination PA. It is written at the response of a
  chunk that starts a destination page (the copy's first chunk, a chunk at a 4
  KiB destination boundary, and every release chunk), and read by the drain in
  the cycle after it grants the first operation of such a chunk. That read has
  priority, and a translation write waits for it. The page reaches the align
  stage one cycle after the beat, which is still in time for the merge. A
  chunk with a read is translated before its beat can be present, but a chunk
  without one is not, so a drain operation that reads such a chunk's page
  waits for the chunk's translation flag instead.

Each half then sees well under one access a cycle. The source PA goes from the
response straight into the AR queue.

Fault buffer
~~~~~~~~~~~~

The fault buffer is addressed by tag and holds at most one unsent record per
tag, with a 256-bit map of unsent records. A pipelined finder picks the next
record to send. The stored record also carries the chunk's VAs, so an accepted
replay rebuilds its translation request by reading the record back. Because a
tag's error record must leave before the tag is freed, and a replay is accepted
only after the tag's fault record has left, no tag ever needs two records and
the buffer cannot overflow.

Write staging
~~~~~~~~~~~~~

Beats reach W through the W register and a three-beat flop FIFO. Once that
path is full, the staging memory takes every arriving beat until it is empty
again. The memory is written only in a cycle in which a beat arrives and read
only in a cycle in which none does, so it never has to write and read in one
cycle, and the beat order is kept. The stage raises ``hold``, which stops the
drain's grant in the same cycle, when its backlog (beats held plus grants of the
last five cycles, the depth of the pipeline from grant to stage) would pass six,
or while the memory would not drain before the next granted beat lands. Byte
strobes are kept as a first and last byte (every destination block is written
as one run of bytes), stored in unstrobed bytes of each row with two flag flops.
The AW of each beat is issued as the beat enters the write path, from a
ten-entry queue, so the memory holds only data. With both readies high W
follows the arrivals with no bubble; under random back-pressure with a partly
loaded drain the stage gives up a few percent of the rate to stay small: it
synthesizes alone to about 5,700 cells, where a flop skid for the beats past
the grant took 16,400.

Streams, tags and slots
-----------------------

Each stream has a split cursor, a drain cursor and a retire pointer, all in
flops. Their state is the main area term and grows with ``NUM_STREAMS``.

- The split cursor holds the current copy's source and destination VA, bytes
  left, descriptor slot, offset and flags.
- The drain cursor holds the copy that the drain is working through: source
  and destination offsets, bytes left, the rotation (destination minus source,
  modulo 64), payload, the destination page's PA, and the alignment carry (512
  data bits, first and last valid byte, and the count of chunks whose last byte
  it holds).
- The drain window holds the head and next tags with their presence and chunk
  flags.
- The retire side holds the retire pointer, B counts, and the copy's error
  status.

A stream's chunks are linked in split order by a 256 x 8-bit next-tag array,
and its copies by a 256 x 8-bit next-slot array. A per-stream queue of up to
four descriptor slots holds the copies that have been started but not retired,
so the drain and completion find each copy's descriptor without a lookup.

Tags are held from split to retirement. A stream has work while a copy of it
waits in its queue, is loaded into its split cursor or is being cut, or while
it holds a tag. A stream with work keeps a reserve of 3 tags less the tags it
holds, and an idle stream keeps none. The splitter gives a stream a tag only
if the free tags left after it still cover the other streams' reserves, only
while the stream holds fewer than 256 - 3 x (``NUM_STREAMS`` - 1) tags, and,
for a stream with a pending fault, only while it holds fewer than
``TAG_SHARE`` tags.

The limit per stream keeps one stream from taking every tag before its first
fault is known: a stream alone cuts a chunk every two cycles, so with a long
page walk it would otherwise hold all 256 tags by the time the fault arrives,
and a stream that got a copy later would find none. Under the limit, the
tags outside a stuck stream are enough for 3 per other stream, and those
streams' retirements return them. The reserve is three because a stream may
need three chunks at once to drain one. A chunk whose last bytes share a
destination block with the next chunk retires only after that next chunk has
been drained, and where a destination page ends inside the copy's last source
beat, a chunk that lies inside that beat has no read and drains the beat from
the next chunk's slot. For example, a 48-byte copy from source page offset
0x070 to destination page offset 0xFE0 is cut into P (to the 128-byte source
boundary), E (to the page end, inside the last source beat, no read) and L
(the rest, which reads that beat). P's last block is written by E's operation,
which waits for L's beat, so P, E and L must hold tags together. With a
reserve of 2 and every other tag held by a stream stuck on a fault, five such
copies stopped with two tags each. Idle streams keep no reserve,
so four active streams can use all 256 tags, as the full rate needs
(*Bank choice*).

The splitter keeps the margin, the free tags less the reserves, in a signed
register. A free raises it a cycle late, and a stream that gets work lowers
it by 3, which can take it below zero for the few cycles until retirements
cover the new reserve, and no stream takes a tag beyond its own reserve
meanwhile. The work flag is a register set from the stream's queue count,
its load state, its cursor and its held count, and each stream has a flop
that is set while it is below the limit, so eligibility stays a register
prepared from flops. Counting from the descriptor's handshake, the port
register, the queue count, the work flag, the margin and the eligibility
register each take a cycle, so a chunk cut from the sixth cycle on leaves
the new reserve.

Each split cursor works out the next chunk's read a cycle ahead, together
with its length, and the cut stage writes it into the tag table: whether the
chunk has a read, its first source block and whether it takes two beats.
Where a chunk ends at a destination page boundary inside a source beat, the
two chunks share that beat and only one reads it. The later chunk reads it
when the beat is the copy's last, or when the copy starts in it and the beat
lies in bank 1; the earlier chunk's read then stops one beat short. Otherwise
the earlier chunk reads it, and the cursor marks the later chunk, whose read
then starts at its bank 1 beat. A later chunk that ends in the shared bank 1
beat has no read. A chunk without a read sends no AR and never waits for room
in the AR queue. Read issue reports no read error for it at retirement,
because its tag's response register still holds the previous owner's.

The splitter keeps one set of adders. The picked stream's cursor advances in
the cut stage, so a stream is picked at most once every three cycles, and one
stream alone cuts about 43 bytes a cycle; the full rate of the interface
assumes at least four active streams. A fenced copy waits at the splitter,
holding no tag, until every earlier chunk of its stream has retired. A chunk
with an AXI error has retired once completion has handed its record to the
fault log, although it keeps its tag until the record is sent, so a record
that waits for ``mmu_flt_ready`` does not hold the fence. The fenced copy
waits for the earlier copies to retire, not for their writes to succeed: a
failed write is reported by the earlier copy's release.

Full rate needs 256 tags to cover a chunk's round trip at one chunk every two
cycles: 512 cycles of translation, read, drain and write response. The rates
stated in *Drongo-CE interface*, section *Rates and latencies*, are chosen
inside that bound. The round trip includes the wait at the drain behind a
stream's earlier chunks, which grows whenever the drain loses a cycle.

Drain
-----

The drain arbiter grants one stream a cycle. A stream asks for its head beat
when the beat is present and belongs to the bank chosen for the read, for a flush
when its copy's last partial block is still in the carry after the copy's last
data operation, and for a release
when its head is a translated release chunk and equals its retire pointer (every
earlier chunk of the copy has retired). Flushes and releases read no bank.

A source beat that a destination page boundary splits between two chunks is
read by one of them, by the splitter's rule (*Streams, tags and slots*). The
drain cursor makes the same choice when it reaches the beat: the later chunk
has the beat when it is the copy's last beat, or when it lies in bank 1 and
begins a chunk, which only the copy's first chunk can do there.

Where the earlier chunk has the beat, the beat is drained in one operation from
that chunk's slot. The operation emits the block that ends the page with the
first page's address and leaves the rest of the beat in the carry, where it
starts the first block of the next page. In bank 0 the next chunk runs on into
its bank 1 beat, the only one it reads, and that operation reads the new page.
In bank 1 the next chunk lies inside the beat and has no read, so the
operation ends both chunks and reads the next chunk's page address for the
stream's later blocks. It waits for that chunk's translation, which writes the
address, instead of for a beat.

Where the later chunk has the beat, the beat keeps two operations. The first
emits the page's last block for the earlier chunk and borrows the beat from
the next chunk's slot once it is present. It also waits for the earlier
chunk's translation, which none of that chunk's beats shows when the chunk
lies inside the beat. The second is the later chunk's own. The borrowed slot
is safe to read because the later chunk retires after the earlier one, so its
tag cannot be given out again before the operation has read it. Neither a
bank 1 merge nor a borrowed beat is prepared in the cycle of a grant that ends
the head, as the chunk after the new head is not yet in the window, and the
stream waits a cycle. A read error on the shared beat is recorded only for the
chunk that read it, and the other chunk's bytes from that beat are undefined.

A copy's last data operation that completes no block emits the final partial
block itself, so no flush follows it. Without these merges a misaligned copy
needs more drain operations than W beats, and the bench's misaligned copies
could reach at most 97.90% on W.

The loop of request, grant and next request reads only flops. The request
vector is a register, and each stream prepares its next request, and its
head-is-replay flag, for both outcomes of the grant, so the grant only selects;
a commit in the same cycle to the bank that the requests are for is folded in
last. The grant
loads the tag, bank and kind that address the reorder buffer in the next cycle,
so the address path carries no arbiter logic, and goes to a register of its
own: the rest of the operation, the queue pop and the window shift that it
causes are taken from that register in the next cycle. Each stream queues up
to three operations, filled from the registered queue, so the grant never
reaches the cursor arithmetic. The round-robin order is kept in registers, one
bit per pair of streams, so a grant is a single AND-OR of the requests. Each
stream's window loads the presence of a tag entering it one cycle before that
tag can become head, and compares it with the marks of the same cycle, so an
early return is never missed and no 256-entry lookup sits in the loop.

Completion keeps, per stream, a 64-entry queue of the writes issued, each with
its retire code (which chunks end in its block) and, once its B has returned,
its response. A credit step takes one answered write a cycle, round-robin over
the streams, and credits the chunks that it ends one a cycle, following the
stream's chunk links from the tag of its oldest chunk not yet credited, so a
write that ends two chunks takes two cycles. A write that ends no chunk moves
no pointer, so it is taken in the same cycle as the next answered write of its
stream, which keeps the step ahead of one write a cycle (a misaligned chunk
has a middle write that ends nothing). A failed write marks its
response on the tag of every chunk with a byte in its block (the chunks that
it ends and the one that runs on past it), and the first failed write of a
chunk keeps its mark. The marks are per tag, so any number of failed writes
can wait for retirement, which trails the B responses by hundreds of cycles
while error records are built one at a time. A stream asks the drain for a
beat only while it has at most 60 operations between the grant and the credit
step. A stream holds one release at a time. A chunk whose read returned an error is still written
in order; its destination bytes are undefined, and its record and the copy's
status report the error.

In-order beat path, no contention (cycle 0 is the R handshake):

=====  ==================================================
cycle  step
=====  ==================================================
0      R handshake
1      R register to reorder buffer write; presence set
2      grant (3 if cycle 1 prepared requests for the other bank)
3      registered read address at the macro
4      bank mux register
5      rotator, first three byte-shift stages
6      rotator, last three stages, merge with the carry
7      W register
8      ``axi_wvalid`` high (9 at most)
=====  ==================================================

Bank choice
~~~~~~~~~~~

Requests prepared in one cycle are granted in the next and read the reorder
buffer in the cycle after, so the drain fixes the bank of a read two cycles
ahead. Three registers hold the choice:

==================  ==================================================================
register            holds
==================  ==================================================================
``prepare_bank_q``  the bank of the requests prepared in this cycle, read two cycles
                    later
``request_bank_q``  the bank of the registered requests, read in the next cycle
``asks_q``          the last cycle registered three or more requests, and its two bank
                    registers differed
==================  ==================================================================

Each cycle ``request_bank_q`` takes ``prepare_bank_q``, and ``prepare_bank_q``
changes to the other bank unless the bank is repeated. It is repeated when the
two registers differ, and the other bank's skid, as it stands after this
cycle's write and R beat, holds more beats than this bank's skid and either
holds eight beats or ``asks_q`` is set. The banks therefore alternate while the
skids are even, and one bank is read twice in a row to give the other skid two
writes. A repeated read needs a second stream that asks for the bank, and three
requests for the bank read next leave two after its grant, so ``asks_q`` keeps
most repeated reads from going unused. A skid of eight repeats the bank without
that test, one beat before it fills. The choice reads only registers and the
skid counts, so it stays off the arbiter loop, and it adds one load to each
bit of ``req_q``.

Once the tags are all in use, most of them wait at the drain behind their
streams' earlier chunks, and the drain's reads set the rate of the whole
block. A repeated read that no stream asks for costs the drain a cycle, and
with four active streams a second stream asks for the repeated bank less
often than with six. We therefore repeat without ``asks_q`` only near the top
of the skid and make the skids deep enough for that: each skid entry holds a
512-bit beat and its tag, 520 flops, so the two skids of nine beats take
9,360 flops. Seven beats with the repeat at six were enough for aligned
copies, as the tables below show, but not for copies whose destination pages
end inside source beats with reads interleaved at random, where every page
adds a chunk and the tags run out sooner. In the bench's window
``split_fixed_random`` (*Drongo-CE verification*, *Full-rate phases*) skids of
seven gave R beats in 97.87 to 98.09% of the cycles on seeds 1 to 8, and
skids of nine give 98.04 to 98.28%.

The table gives the rate with beats of different IDs returned at random among
those ready, with the traffic of the run ``workload`` on the streams named
(seeds 1 to 16 of each row), measured on the RTL of commit 1938153, before
the read-once rule, the reserve of three and the skids of nine, with a copy of ``workload`` made
for the measurement. The bench's own full-rate phases on the present RTL are
in *Drongo-CE verification*, section *Full-rate phases*. Each active stream kept three aligned copies of
4 to 16 KiB outstanding, 30% of them with a release, translations took 8 to 60 cycles,
read data came 20 to 240 cycles after AR with the second beat up to 10
cycles after the first, B came oldest first 10 to 90 cycles after W, and
every ready was high. The other streams were idle. The window is 20,000
cycles after 3,000 cycles of warm-up, and its cycles with ``axi_rvalid`` low
are those in which the subordinate had no beat ready.

=================  ==============  ==============  ===========  ===========  =========
active streams     R beats, %      W beats, %      ``rready``   ``rvalid``   tags in
                                                   low, cycles  low, cycles  use, mean
=================  ==============  ==============  ===========  ===========  =========
4 of 6, 8 or 12    98.61 to 99.21  98.80 to 99.38  42 to 74     93 to 213    249.9
6 of 6             99.26 to 99.50  99.52 to 99.70  20 to 45     68 to 112    249.9
8 of 8             99.39 to 99.63  99.61 to 99.81  15 to 34     59 to 88     249.9
12 of 12           99.55 to 99.67  99.72 to 99.92  3 to 20      53 to 76     249.9
=================  ==============  ==============  ===========  ===========  =========

Four active streams give the same figures, seed by seed, at every
``NUM_STREAMS``, because idle streams keep no reserve. Depth and threshold go
together, as the same traffic on four of six streams shows with the other
choices:

==========  ==============  ==============  ==============  ===========  ===========
skid depth  repeat without  R beats, %      W beats, %      ``rready``   ``rvalid``
            ``asks_q`` at                                   low, cycles  low, cycles
==========  ==============  ==============  ==============  ===========  ===========
7           6 beats         98.61 to 99.21  98.80 to 99.38  42 to 74     93 to 213
5           4 beats         97.86 to 98.39  98.06 to 98.53  154 to 203   152 to 245
7           4 beats         97.61 to 98.33  97.88 to 98.53  0 to 1       334 to 477
==========  ==============  ==============  ==============  ===========  ===========

Skids of seven with the repeat at four keep ``axi_rready`` high, but the
unused repeats cost the drain about 300 cycles, and the tags then wait at the
drain, so the subordinate runs out of beats instead. With the repeat at six,
what remains is mostly that same wait (``axi_rvalid`` low), fed by the
unused repeats that are left (about 90 cycles with four streams) and the
drain cycles of releases, with a full skid now and then.

Rev B preparation
-----------------

Each Rev B change must fit 30 spare gates with no cell added, moved or resized,
so Rev A already carries the signals it needs, as registers or kept nets that
serve a Rev A purpose.

Change (a) gives precedence in the drain to a stream whose oldest pending
chunk is a replay. Rev A presents at the start of the drain cycle, as flop
outputs with drivers sized for their Rev B loads: the request vector, each
stream's head-is-replay flag, the request vector masked by those flags, the OR
of that masked vector and its complement. In Rev A they drive
``COUNT_REPLAY_WAIT``. The change is one AO22 per stream in front of the
arbiter (masked request and OR, or request and complement) and an inverter, 9
gates at 8 streams.

Change (b) stops a stream at the splitter while any earlier chunk of it is at
the MMU or faulted, when ``CONTROL.HOLD_ON_MISS`` is set. Rev A keeps per
stream a flag that is set while any chunk of the stream is at the MMU or
faulted (``STREAM_AT_MMU``; it counts from the cut stage, a cycle after the
pick, and a stream is not eligible in the two cycles after its pick, so the
flag is set before its next pick), the splitter's eligibility vector as a register,
and ``HOLD_ON_MISS`` synchronized to ``clk`` by a synchronizer that stands
beside the splitter with its last stage sized for the change's load. Holding
on the fault flag alone would act only after the MMU answered, by when many
later chunks have passed. The change is about one AOI22 and one inverter per
stream, 16 gates at 8 streams.

At least ``NUM_STREAMS`` + 2 spare groups lie within 15 um of the drain
arbiter, and as many within 15 um of the splitter, with low-Vt cells. Both
changes are tried as netlist edits on the first routed database before RTL
freeze, and Rev A then keeps the dry run's cost plus 100 ps of setup slack at
every endpoint that the changed nets reach. The first dry run on a routed block
cost 118.7 ps in the drain and 117.6 ps in the splitter, so the layout keeps
219 ps and 218 ps on the paths from those loops' flops (it had kept 300 ps and
150 ps before that figure existed). On the final block the changes cost 76.9 ps
and 130.9 ps, and the loops keep 474.5 ps and 356.8 ps, above both costs plus
100 ps (run record *Rev B dry run*).

Rev B
-----

Rev B makes the two changes above from spare gates and new wires alone. The
RTL change is ``eco/revb.patch`` (``drain.sv`` and ``splitter.sv``), and
``make revb-src`` builds the patched tree with its bench in
``build/revb_src/``. Nothing else changes, and ``ID`` reads the same as in
Rev A (*Drongo-CE interface*, *Rev A and Rev B*).

Change (a), replay first. While any stream whose head chunk is a replay asks
the drain, the arbiter takes only the requests of such streams (the masked
request vector); otherwise it takes them all. A stream whose oldest chunk not
yet drained is a replayed chunk is thus granted ahead of every stream with a
fresh head, and such streams share the grant round-robin among themselves. No
such stream waits while a fresh one is served, so ``COUNT_REPLAY_WAIT`` stays 0.

The change bounds the time from a serviced fault's data to its write. Take a
replayed chunk at the head of its stream, with AWREADY and WREADY high, its
stream below the drain's 60 operations in flight, and no other stream's head a
replay. A beat that finds its bank's skid empty is present in the reorder
buffer one cycle after its R handshake (written at once, or marked on entering
the skid). Behind *s* beats it is present once the skid has written them and
it, and the skid writes in every cycle in which the drain does not read its
bank. A present beat is granted in the first cycle whose requests are for its
bank, whatever the fresh streams ask, so at most 3 cycles later, because a bank
is read at most twice running, and a chunk's second beat at most 2 cycles after
its first. W follows the grant by 6 cycles.

The table gives the worst case for each *s* over every order of R beats,
grants and request counts that the bank choice and ``axi_rready`` allow. It is
generated by ``scripts/replay_bound.py``, which follows the skid counts,
``request_bank_q``, ``prepare_bank_q``, ``asks_q``, the ready rule and the
chunk's requests cycle by cycle as the RTL does, and searches every such order
from reset. In its first row *s* is the beat's own count and cycle 0 its R
handshake. In the other rows *s* is the larger count that the chunk's beats
found in their skids, and cycle 0 is the R handshake that completes the chunk.
The table covers a replayed chunk that reads its own beats. A replayed chunk
without a read of its own (*Drongo-CE interface*, *AXI4 manager*) also waits
for its translation flag after the replay, and no bound is derived for it:

===================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
beats ahead in the skid, *s*         0    1    2    3    4    5    6    7    8    9
===================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
beat present, cycle                  1    6    9    11   12   14   16   18   19   19
last beat granted, cycle             3    9    12   14   15   17   19   21   22   22
write of the last byte, cycle        9    15   18   20   21   23   25   27   28   28
===================================  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

A bank is read twice running only when the other skid ends the cycle fuller.
With empty skids a repeat against the beat would be chosen in cycle 1 and need
``asks_q``, which is set then only if the drain reads the other bank in cycle 1,
so the beat was written at once and its skid is empty. The beat is therefore
granted at most 2 cycles after it is present, as in the in-order path. Behind
other beats the worst case repeats the other bank just as the beat is written,
because a later beat of its bank has arrived and three streams asked. Behind
four beats, for example, the beat joins its skid in cycle 2, and the drain
reads the beat's bank in cycles 1, 3, 5, 7, 8, 10 and 11, the reads in cycles
8 and 11 being repeats for the other skid, which was fuller when three streams
asked. The skid therefore writes in cycles 2, 4, 6, 9 and 12, the last of
these writes being the beat itself, and the grant comes in cycle 15, so the
write leaves in cycle 21 (``scripts/replay_bound.py --trace 4``). Each
other stream with a replayed head asking for the same bank may take one grant
of that bank ahead of each beat, 3 cycles more. In Rev A the chunk also waits
its round-robin turn: up to N - 1 = 5 other grants of its bank, up to 15
cycles, for each beat.

The phase ``replay_first`` of the Rev B bench, which closes the run ``faults``
on an idle block, faults one chunk on each of four streams (aligned copies on
all six) and holds the replays while the streams' backlogs fill. Three of them
are replayed first, so that their backlogs keep the drain busy, then the
fourth, alone in flight, whose R-to-W time is measured. The bench finds every
drain grant from the AW of its beat, which leaves 6 cycles after the grant
while AWREADY is high, and with it the bank that the drain read after the
grant. From these reads and the R beats it follows both skids as the RTL does,
so it knows the cycle in which each beat became present. The fourth chunk's
time is held to its own path (each beat granted within 3 cycles of its
presence, the second within 2 cycles of the first) and to the table, and every
beat's presence to the table's first row. A grant to a fresh head while a
replayed head surely asked for the bank of that cycle fails the run. The same
run on the Rev A RTL gives Rev A's figures:

==========================================  =============  ===================
run ``faults``, phase ``replay_first``,     Rev B          Rev A RTL
seed 1
==========================================  =============  ===================
replayed chunks measured                    18             16
R to W, longest (mean), cycles              13 (9.22)      24 (12.62)
chunks that waited beyond their own path    0              7, up to 10 cycles
grants to a fresh head while a replayed     0 of 17,480    17 of 15,922
head asked
``COUNT_REPLAY_WAIT`` at the phase's end    0              137 (since reset)
==========================================  =============  ===================

On seeds 1 to 16 Rev B's longest time was 11 to 16 cycles, each chunk within
its own path and the table. The longest, on seed 7, was a chunk behind three
beats. Every beat was present within the table's first row. The Rev A RTL
failed the run on every seed tried (1 to 8, with 9 to 41 grants against the
rule).
``make revb-bench-on-reva`` runs ``faults`` and ``ring`` of the Rev B bench on
the Rev A RTL and passes only when each fails for its change.

Change (b), hold on miss. With ``CONTROL.HOLD_ON_MISS`` set, the splitter's
pick arbiter takes the eligibility vector less the streams whose at-MMU flag
is set, so a stream with a chunk at the MMU or faulted has no further chunk
cut until that chunk is translated, after its replay if it faulted. The flag
counts from the cut stage and a stream is not eligible in the two cycles after
its pick, so no second chunk passes before it is set. With the bit clear the
splitter is Rev A's. The phase ``hold_on_miss`` of the Rev B bench, which
closes the run ``ring``, sets the bit in mid-traffic, clears it, sets it again
and returns it to 0 by a ring reset alone. It judges every translation request
while the bit is set. On seed 1 that was 406 requests, none with an earlier
chunk of its stream at the MMU or faulted, against 1,447 such requests on the
Rev A RTL. With the bit clear, and after the ring reset, each stream had 11 to
20 translations outstanding at once.

With the bit set each stream has one chunk in flight to the MMU, so it moves
one chunk of at most two beats per translation round trip. In the workload's
traffic a translation answers 35 cycles after its request on average (8 to 60
cycles at the MMU), and the stream's next request follows the response by 7
cycles, so each stream moves two beats about every 42 cycles and six streams
fill about 28% of the cycles, less the chunks that page and copy ends cut
short. The measurement ``workload_hold`` of the Rev B bench, the workload's
traffic with the bit set, had an R beat in 27.39% of the steady window's cycles
and a W beat in 27.56% (``make revb-bench``, seed 1), against 98.56% and 98.70%
for ``workload`` on Rev B. Full rate therefore holds only with the bit clear.

Clocks, resets and test
-----------------------

=============  =========  ========  =============================================
clock          port       period    use
=============  =========  ========  =============================================
``clk``        ``clk``    1.000 ns  the core; one PCIe 5.0 x16 direction is
                                    64 GB/s, 64 bytes a cycle at 1.0 GHz
``ring_clk``   ring_clk   5.000 ns  register ring, asynchronous to ``clk``
=============  =========  ========  =============================================

In scan shift both clock ports carry the 100 MHz shift clock, and the clock
names stay ``clk`` and ``ring_clk``.

Each reset input goes through a reset synchronizer in its own domain. Its first
two flops assert at once and release on the clock (DFFASRHQNx1, kept out of the
scan chains and held inactive in ``test_mode``); their output gates the AXI4 and
MMU valid and ready outputs, which must fall as soon as the reset input does.
Two further plain flops give the synchronous reset that the logic uses, because
no ASAP7 scan flop has an asynchronous reset, and that also gates
``desc_ready``: the descriptor source is not reset with the core, so its ready
must change only on a clock edge. A third plain flop, loaded like the second,
holds the AXI4 and MMU gates until the core leaves reset and drives nothing
else, so the gates stay off the synchronous reset tree. The reset is ORed into every clock-gate
enable, so a gated register still resets.

Ring registers reach ``clk`` through two-flop synchronizers (single bits) or a
request and acknowledge handshake that qualifies held data (multi-bit values).
A register written again before its handshake completes keeps a dirty bit and
is sent again. Status and counters travel the other way as one snapshot, taken
by the core whenever the previous one has been acknowledged.

Full scan uses 16 chains, 15 on ``clk`` and 1 on ``ring_clk``, so no chain
crosses a domain and none ends on a synchronizer's first stage. Clock gates
(ICG behind the ``clock_gate`` wrapper) take ``scan_en`` as their test enable.
Spare flops join the chain of their nearest clock leaf.

Size
----

The first synthesis of the full RTL gave 113,920 cells at eight streams and
105,876 at six, a fixed part of about 79,500 cells and about 4,400 a stream.
``NUM_STREAMS`` is therefore 6, the smallest allowed value. The planned size of
48,000 cells was corrected from that synthesis to about 101,000 cells at six
streams, and the cell ceiling is twice the planned size, 202,000 cells, which
the cell report reads from the locked limits. After the write staging unit lost
its flop skid, synthesis gave 101,518 cells (RTL of commit 0fdd316, frozen for
release 1.0). The present RTL gives 117,227 cells, 39,852 of them flops
(``make synth-check``, RTL of commit aa23259): the per-stream write queues'
responses and the per-tag write error marks of the earlier repairs, and 4,160
flops for four more beats in each reorder skid for full rate. The plan's own
state explains the size: 256 tags of flags and links, 256 next-slot links,
the reorder skids (two banks of nine 512-bit beats), the per-tag presence bits and six stream carries come to about 34,000
flops, and an ASAP7 flop has only an inverted output, which costs about 12,400
inverters.

Floorplan
---------

The outline follows from the synthesized area (commit 0fdd316, printed by the
floorplan stage) and from what the layout adds to it. Utilization is judged on
the routed block, and the first routed run showed the clock tree, hold buffers
and repair growing the cells and spares by 11% over the scan netlist (22,645
um2 routed against 20,400), so the core is sized for that:

===========================================  ===========
item                                         area um2
===========================================  ===========
standard cells, 101,230                      17,476
scan flops in place of 34,288 plain flops    2,500
spare groups (261 on the grid, 16 in the     424
low-Vt clusters)
tree, hold buffers and repair, 11%           2,244
taps (about 13 a row, 842 rows)              319
16 macros                                    19,966
total                                        42,929
===========================================  ===========

At 52% utilization the core is 82,555 um2, so at an aspect of 1.6 it is
363.5 x 227.3 um, long side east-west (die 367.8 x 231.7 um). The routed block
then read 51.8% (run record *Outline*). That outline stays fixed at RTL freeze,
and the die (85,228 um2) is within 0.3% of the ceiling of 85,500 um2, so a
larger RTL fills the same core. The present RTL, with its skids of nine
beats, places at 54.0% and routes at 57.00% (``make check-floorplan`` and
``make utilization`` on the layout of commit aa23259, run record *Skids of
nine beats*), above the 52% that the core was sized for; that stays open. The reorder-buffer lanes stand along the south edge,
lanes 0 and 1 in the south-west and 2 and 3 in the south-east: each lane pairs
its bank 0 macro (mirrored) and bank 1 macro with their pins facing a 16 um
channel, and the backs of neighbouring lanes abut. The two staging macros sit
in the south centre with their pins facing outward, the rotator and merge above
them. The descriptor memories stand in the north-west beside the ``desc_``
pins, and the chunk table and fault buffer along the north edge near the MMU
pins. Every macro's y is a multiple of 2.16 um from the core's edge, so its M4
pins lie on routing tracks. The ``axi_rdata`` pins of each lane lie under that lane, and the write
data pins in byte order in the middle of the south edge. The layout scripts
and their settings are described in the layout flow's own notes.

Drongo-CE is a single flat level with no hardened partition, so its timing at
sign-off is the flat timing of the whole block, and no timing model of a part
enters it.

Budgets at SS, 0.63 V, 100 C
----------------------------

===================  ===========================================================
item                 figure
===================  ===========================================================
period               1000 ps, less 30 ps uncertainty, 5% derate on cells and nets
port budgets         AXI4 400 ps, descriptor 450 ps, MMU 500 ps, ring 2 ns, from
                     the mean clock arrival; every port is registered next to its
                     pin, behind one buffer at the pin
Rev B reserve        the Rev B dry run's cost plus 100 ps of setup slack, at
                     every endpoint that the changed nets reach; the layout
                     bounds the loops at 219 ps (drain) and 218 ps (splitter)
cells                48,000 planned at ``NUM_STREAMS`` = 8, counted at synthesis
SLVT                 at most 32% of cells
clock tree           insertion at most 350 ps, skew within 80 ps, over every
                     register and the 16 macro clock pins
IR drop              2% of 0.63 V (12.6 mV) per rail
throughput           98% of cycles with a read beat and with a write beat over
                     the workload's steady window
===================  ===========================================================
