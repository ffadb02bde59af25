Drongo-CE verification
======================

The top-level testbench, ``drongo_ce_tb``, drives ``drongo_ce`` through its
ports alone and checks every port against a reference model written from
*Drongo-CE interface*. It stands in for the block's four neighbours: the
descriptor source on the west, the MMU on the north, the fabric hub's AXI4
port on the south and the register ring. The design is instantiated once, as
``dut``, with its default parameters (a build for another stream count
passes ``NUM_STREAMS``, see *Running*), and ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

Testbench structure
-------------------

One process samples every ``clk`` port at each rising edge, before the design's
registers change, and hands the values to the models in a fixed order. The
models compute what they drive next, and a second process applies it a fifth
of a period after the edge (0.2 ns at 1 GHz). The ring agent does the same on
``ring_clk``, whose inputs change 1 ns after its edge. Only the two resets
change at other times.

Inputs must not change at the edge itself. The design has flops on gated
clocks, and a clock-gate cell delivers its edge a delta cycle after ``clk`` in
simulation, so such a flop would take a value that the testbench drove at the
same edge. With nonblocking assignments at the edge, a core reset once showed
one descriptor taken twice, and ``full_tables`` saw a descriptor accepted in a
cycle in which ``desc_valid`` was low at the port.

Every model draws from its own generator, seeded from ``+seed=N`` (default 1),
so a run repeats exactly and does not depend on ``$urandom``.

Every run reads ``ID`` as soon as both resets have ended. If bits 7:0 differ
from the testbench's ``NUM_STREAMS`` (6 unless the build sets another, in
``drongo_ce_tb_pkg``), the run
stops at once with ``BENCH FAIL`` and a message that gives both values, since
every later check would fail for that reason alone. The ring agent repeats the
check on every later read of ``ID``. Stream masks and per-stream loops all
derive from ``NUM_STREAMS``.

=========================  ===================  ====================================================
file                       class or module      role
=========================  ===================  ====================================================
drongo_ce_tb.sv            ``drongo_ce_tb``     clocks, resets, port sampling, reset checks, shared tasks
drongo_ce_tests.svh        (tasks)              the runs
drongo_ce_scenarios.svh    (tasks)              the directed phases of the model scenarios
drongo_ce_tb_pkg.sv        package              shared types and the classes below
ref_model.svh              ``RefModel``         page map, expected image, chunking, scoreboard
ref_records.svh            ``Copy`` and others  one copy, chunk and destination write each
axi_memory.svh             ``AxiMemory``        AXI4 subordinate with a sparse memory
mmu_model.svh              ``MmuModel``         translations, faults, fault records, replays
desc_source.svh            ``DescSource``       descriptor source with valid gaps
ring_agent.svh             ``RingAgent``        flit driver, pass-through checker, register model
rng.svh                    ``Rng``              seeded generator
run.sh                     (script)             builds with Verilator and runs every run
=========================  ===================  ====================================================

Models
~~~~~~

The memory holds 64-byte blocks in an associative array. A block never
written holds a pattern derived from its physical address, so any read has
known data. Reads take a random latency per burst and come back in one of four
orders: random interleaving of beats of all ready bursts, runs of eight (the
first beats of up to eight ready bursts, then their second beats), strict AR
order with gaps, and reversed groups. In random order a burst's second beat
can be made ready up to a set number of cycles after its first. Write
responses follow AW order per ID after a random latency, or oldest first
across IDs. RRESP and BRESP errors, and random ready on AR, AW and W, are set
per run. The memory also keeps, for every copy, the source blocks that its
chunks have read, and fails an AR that reads one of them again. This judges
the read-once rule without the reference model's choice of reader.

The MMU maps each virtual page to a scattered physical page that stays fixed
for the run. It answers in random order after a random latency, and can fault
a request by rate, by page, or as the first chunk of a stream. It fills bits
11:0 of every physical address with noise, since the block must take the page
offset from the virtual address. Faulted tags are replayed a random time after
their record has arrived, unless a run holds a stream's replays back. It also
sends stray responses (to faulted tags, to translated tags before their read,
and to any tag while the block is idle), duplicate responses right after a
real one, and stray and duplicate replays. A replay to a tag whose record is
still unsent is sent only in a cycle in which ``mmu_flt_ready`` is low, so
the outcome never depends on the order of two events in one edge. A run can
give the MMU a deadline: an answer that has waited that long goes out ahead of
the random pick, oldest first, so that random order still keeps every answer
within a bound.

The descriptor source fills the reserved bits and ``sem_va[2:0]`` with noise.
The ring agent sends flits for this node, flits for later nodes and flits
already served, and fills the fields of idle slots with noise.

Reference model
~~~~~~~~~~~~~~~

At acceptance each descriptor is cut into chunks and destination writes
exactly as *Operation and ordering* describes, and the expected image is
updated, so chained copies see the bytes of the copies before them. The
scoreboard then follows each chunk's tag through translation, read, write and
retirement, and checks:

- translation requests of a stream in cutting order, with the chunk's stream
  and VAs, on a tag that is free; a replayed request with the stored stream
  and VAs; at most 256 - 3 x (``NUM_STREAMS`` - 1) tags, 241 with six
  streams, held by one stream;
- no tag taken beyond a stream's own reserve while the free tags left would
  not cover the reserves of the other streams with work (*Tags*, below);
- with ``TAG_SHARE`` enabled as a check, no new tag for a stream with a
  pending fault while it already holds ``TAG_SHARE`` tags;
- the fence rule at the first request of a fenced copy;
- one AR per data chunk after its translation, with the source block's PA and
  exactly the beats that the chunk reads. Where a destination page boundary
  falls inside a source beat, the model picks the chunk that reads it by the
  rule of *AXI4 manager*, and the other chunk's AR leaves that beat out, or
  is not expected at all when the chunk lies wholly inside the beat;
- a read error on a shared source beat charged to the chunk that read it
  alone, with the other chunk's bytes from that beat no longer judged;
- per stream, every AW in order with the expected PA, every W with exactly the
  expected strobes and bytes, and no W before the R beats it carries;
- every release's AW and W after the B of every write of its copy, with the
  payload and status (bit 0 read error, bit 1 write error) at ``sem_pa[5:3]``;
- every fault record field by field, exactly one per faulted translation and
  one per chunk with an AXI error, sent after its cause, and the tag not
  reused before that record has left;
- replays accepted or dropped, and stray responses, as the register counts
  say;
- AW never more than 72 beats ahead of W, strobes one run of bytes, and every
  AXI4 and MMU output held stable while valid and not ready;
- ``axi_rready`` falling only when some reorder skid may have fewer than two
  free entries (below);
- at the end, the memory against the expected image, and no block written
  outside a destination or semaphore.

Registers are read through the ring. A status or counter value must be one
that the model held at some cycle from 16 ``ring_clk`` cycles (plus eight
``clk`` cycles of pipeline) before the flit arrived until it left. For the
free tag and slot counts the model knows a range, not a value: tags requested
and not yet freed as a lower bound, and every chunk not yet freed as an upper
bound. At the end of each run the block is idle and every register must match
the model exactly.

Tags
~~~~

*Tags* gives a stream with work a reserve of 3 tags less those it holds, and
an idle stream none. The model counts a stream as having work from the sixth
cycle after the handshake of a descriptor that gives it work until every tag
of its copies is free again. For each new tag it checks that a stream holding
3 or more did not take it while the free tags left would not cover the other
streams' reserves. The cut that took the tag is not seen at the ports, so the
take fails only if the rule forbade it in every cycle in which the cut can
have been. That is from the stream's seventh request before this one, since
at most five chunks wait for the request port, and from 16 cycles before the
request while ``mmu_req_ready`` has been high and no replay has been
requested for 64 cycles. The model counts a tag from its request and frees it
no later than the block does, so its free count is never below the block's.
Each run prints how many new tags were judged.

The phase ``reserve_for_new_work`` of ``full_tables`` drives the case that the
random runs seldom reach. Stream 0 fills its 241 tags behind held
translations, and stream 1 must then take the 15 left, since the idle streams
keep no reserve. Stream 2 gets a 4 KiB copy with no tag free and must take
none. Stream 1's translations are then let go, and as its chunks retire, the
first three frees must go to stream 2's reserve before stream 1 takes more.
Both copies must retire within 6,000 cycles. With 8 and 12 streams the limit
is 235 and 223 tags, and stream 1 takes 21 and 33.

The phase ``reserve_chain`` of ``unserviced`` drives the case that sets the
reserve at three. With ``TAG_SHARE`` at 256, stream 0 gets a 64 KiB copy whose
first chunk faults and is not replayed, so it stops at its limit and leaves
exactly 3 free tags for each other stream. Each other stream then copies 48
bytes from source page offset 0x070 to destination page offset 0xFE0. The copy
is cut into P (16 bytes, up to the 128-byte source boundary), E (16 bytes, up
to the page end, inside the copy's last source beat, so it has no read) and L
(the last 16 bytes, which reads that beat). P's last block is written by E's
operation, which drains L's beat, so the stream must hold three tags at once.
Every other stream must retire its copy within the bound below, while stream
0 still holds its limit, has retired nothing and reads as faulted in
``STREAM_FAULT``. Stream 0 is then replayed and the run ends with its usual
checks. As checks of the case itself, each copy must have been cut into P, E
without a read and L, and each stream must have held three tags at once.

The bound counts from the cycle in which the descriptors are handed to the
source. It adds up the steps seen at the ports, each at its longest under the
phase's settings, and takes every queue as if all the chains went through it
one item a cycle. With *n* = ``NUM_STREAMS`` - 1 other streams there are 3\ *n*
chunks, 2\ *n* reads and 2\ *n* writes:

==========================================================  ======================  ===========
step                                                        cycles                  six streams
==========================================================  ======================  ===========
descriptors, one a cycle                                    *n*                     5
work from the sixth cycle (*Tags*), then one cut a cycle    6 + 3\ *n*              21
(specification, *Streams, tags and slots*)
translation requests, one a cycle                           3\ *n*                  15
translation (8 to 30 cycles in the phase)                   30                      30
response taking effect (*Translation port*)                 4                       4
responses, one a cycle                                      3\ *n*                  15
ARs, one a cycle                                            2\ *n*                  10
read (first beat 20 to 80 cycles after the AR)              80                      80
R beats, one a cycle                                        2\ *n*                  10
R beat to W at the head (*Rates and latencies*)             9                       9
W beats, one a cycle                                        2\ *n*                  10
B (4 to 40 cycles after the W beat)                         40                      40
credit steps, 2 cycles after the B and then one in every    2 + 3 (*n* + 1)         20
``NUM_STREAMS`` cycles for each of a stream's three chunks
retirement, 3 cycles after the step and 2 more for each     3 + 2 (3\ *n* - 1)      31
chunk retiring in between
total                                                       25\ *n* + 175           300
==========================================================  ======================  ===========

The bound is 300 cycles with six streams, 350 with eight and 450 with twelve.
On the RTL with a reserve of 2 and a limit of 246 tags, 10 tags are left for
the five other streams, each takes P and E, and none can take a tag for L
until stream 0 is replayed, so the phase fails. The other streams took 158 to
192 cycles on seeds 1 to 8 at six streams, and 174 to 198 at eight and 197 to
230 at twelve on seeds 1 to 4 (``tb/run.sh``, ``reserve_chain_cycles``, RTL of
commit aa23259).

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asserted from time 0 for long enough to act
from any start state, and nothing is judged before that. For a core reset in
mid-traffic, ``rst_n`` falls between two edges, and the testbench checks:

- every AXI4 and MMU valid and ready output low just after the fall, and at
  every edge until the fourth edge after the rise;
- ``desc_ready`` low from the third edge after the fall (it falls on the
  second) until the fourth edge after the rise, and changing only on a clock
  edge;
- a descriptor taken at the fifth edge after the rise, and ``axi_bready`` and
  ``mmu_rpl_ready`` high at every edge from then on.

The memory and MMU models drop their valids with ``rst_n`` and forget every
outstanding transaction, as the fabric hub and MMU do. Copies not retired at
the reset are lost, and their destination bytes are no longer judged.

For a ring reset, a flit that arrives from the second edge after the fall to
the third edge after the rise must not leave, and ``ring_out_valid`` is low
in its slot. Flits on the first edge after the fall and on the fourth after
the rise may go either way. ``CONTROL`` and ``TAG_SHARE`` must read their
reset values afterwards, and the copies in flight must complete.

Runs
----

Each run is selected with ``+test=NAME``; ``+period_ns`` sets the ``clk``
period and ``ring_clk`` runs at 5 ns with a phase offset of 1.37 ns. Every run
has a watchdog, ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first
reason, and prints ``FIGURE cycles``. The runs ``latency``, ``faults``,
``unserviced``, ``full_tables``, ``reorder`` and ``fence`` also hold directed
phases, described in *Directed scenarios* and *Phases for faults seen at the
ports* below (``shared_block_latency`` in *Readings of the interface*).

============  ==================================================================  ============================
run           what it does and checks                                             review findings
============  ==================================================================  ============================
workload      All six streams with three copies of 4 to 16 KiB outstanding each,  R1, R4, S4, R13, R14,
              64-byte aligned, 30% with a release. R beats of different IDs       the 3 KiB point, full
              interleaved at random (below). Prints ``read_beats_pct`` and        rate with four streams
              ``write_beats_pct`` over a fixed window and fails below 98% on
              either. It also gives the activity for power. Then the
              full-rate phase ``four`` (*Full-rate phases*).
latency       One stream, aligned copies, translations and reads in order with    pipeline of the
              gaps, W and AW always ready. Fails if a chunk at the head of its    specification's *Drain*
              stream reaches W later than *Rates and latencies* allows, as
              judged in *Readings of the interface*. Prints
              ``latency_max_cycles``. Then the phases ``page_split_latency``
              and ``shared_block_latency``.
misaligned    Copies from 1 byte up at random alignments, page crossings, zero    R3, full rate with
              lengths, the top of the VA space and the top PA page, random        shared source beats
              AWREADY and WREADY, judged on correctness. Then the full-rate
              phase (below), which must write in at least 98% of the window's
              cycles (``misaligned_write_beats_pct``). Then six page split
              bursts (below) on streams 4 and 1 must leave W idle in at most
              42 cycles in all (``page_split_w_gaps``). Last, five full-rate
              windows of copies whose destination pages end inside source
              beats (*Full-rate phases*).
faults        Translation faults by rate and by page, re-faults of replays,       S3, AXI4 errors,
              stray and duplicate responses and replays, RRESP and BRESP errors,  stray replays
              descriptors for missing streams, ``mmu_flt_ready`` low for up to
              700 cycles at a time. Every record and every counter is checked.
              It is the only run with random BRESP errors.
unserviced    Stream 0 starts a 48 KiB copy with 300-cycle translations; its      R9, S1
              first chunk faults and is not replayed, and it must stop taking
              tags at ``TAG_SHARE``. The other five streams then run two 4 KiB
              copies each and must finish within a quarter of full rate plus
              2,000 cycles (``unserviced_other_write_beats_pct``); stream 0 is
              then replayed and completes. Then, with ``TAG_SHARE`` at 0 and
              then 1, streams 1 and 2 each fault on a one-chunk copy and start
              a 4 KiB copy while the fault is held, and must reach exactly 2
              tags, since values below 2 act as 2. Then the phases
              ``slots_exhausted`` and ``reserve_chain`` (*Tags*): with
              stream 0 stuck at its limit, every other stream copies 48
              bytes that need three tags at once and must retire them
              within 300 cycles (six streams) while stream 0 still waits.
full_tables   Stream 0, with its translations held, gets six 8 KiB copies and     S1
              must reach exactly 241 tags; the others still complete, and all
              256 tags are in use at once. With every translation held, 256
              copies take every slot and ``desc_ready`` stays low for 300
              cycles; then everything drains. ``desc_ready`` is checked against
              the slot count throughout. Then the phases ``reserve_carry`` and
              ``reserve_for_new_work``.
reorder       One stream with reversed and interleaved returns; then every        R2, R4, S4
              stream with 128-byte aligned sources returned in runs of eight, so
              that eight beats in a row hit one bank; then reversed groups of 16
              on streams 0, 1, 4 and 5.
reset_core    Core reset twice in mid-traffic, the second time with fault         R5, R6, S5
              records waiting, with the checks of *Resets*. The ring keeps
              ``CONTROL`` and ``TAG_SHARE``, and traffic after each reset must
              complete.
reset_ring    Ring reset in mid-traffic with flits arriving; checks of *Resets*,  ring reset
              snapshots judged again once the ring is back, traffic undisturbed.
ring          Every address, writes to read-only and unused addresses, two        the lesser ring points
              ``TAG_SHARE`` writes in a row whose second (4) must rule the core
              (stream 1 with a held fault may not pass 4 tags), ``HOLD_ON_MISS``
              set on a 4 KiB copy of stream 2 with 60-cycle translations (in
              Rev A the bit has no effect and the stream must have two or more
              translations outstanding at once), counters under traffic.
long_latency  Read latency 400 to 900 cycles. Judged on correctness only; prints  R14
              ``long_read_beats_pct``.
fence         Chains X to Y to Z on every stream with ``fence`` on the later      S2
              copies (Z must hold X's bytes), a fenced copy with only a release,
              and pairs without fence, where only completion is judged.
============  ==================================================================  ============================

The steady window of the rate phases of ``misaligned`` and ``long_latency``
opens once every stream has issued 64 writes (32 in ``long_latency``) and
closes when the source's last descriptor is accepted. The source keeps two
copies outstanding per stream, so every stream is busy through the whole
window. The figures count cycles with an R handshake and cycles with a W
handshake in it.

``workload`` measures full rate with the R beats of different IDs
interleaved at random, which the interface allows (*AXI4 manager*). In each
cycle the memory sends one beat of a burst picked at random among those with
a beat ready. The rest keeps to the conditions of *Rates and latencies*:

===========================  ===================================================
condition                    in ``workload``
===========================  ===================================================
copies of 4 KiB or more      4,096 to 16,384 bytes, 64-byte aligned, three
                             outstanding on each stream
at least four streams        all six
MMU within 64 cycles         8 to 60 cycles, in random order, with a deadline
                             of 60 cycles (*Models*)
reads within 256 cycles      first beat ready 20 to 240 cycles after its AR,
                             the second up to 10 cycles after the first
B within 128 cycles          10 to 90 cycles after the W beat, oldest first
no back-pressure             every ready high, no descriptor gaps
===========================  ===================================================

The window is 20,000 cycles and opens after 3,000 cycles of traffic. The run
prints the longest translation, read and write-response times, and fails as a
testbench fault if a translation took more than 64 cycles or a write response
more than 128. A burst that is ready can wait longer for R while other bursts
are picked, which the interface does not count, so the read time is printed
and not judged.

The full-rate phase of ``misaligned`` keeps to the conditions under which
*Drongo-CE interface* (*Rates and latencies*) promises full rate, and nothing
beyond them:

===========================  ===================================================
condition                    in the phase
===========================  ===================================================
copies of 4 KiB or more      4,096 to 16,384 bytes, any length in between
at least four streams        all six, two copies outstanding on each
MMU within 64 cycles         8 to 56 cycles, the oldest ready request answered
                             first
reads within 256 cycles      each burst ready 24 to 224 cycles after its AR,
                             first beats in runs of eight
B within 128 cycles          8 to 112 cycles after the W beat, the oldest ready
                             response first
no back-pressure             ARREADY, AWREADY, WREADY and ``mmu_req_ready`` held
                             high, no descriptor gaps
===========================  ===================================================

Every copy has a release, and neither offset is 64-byte aligned, with the
source and destination at different offsets inside their blocks (for example
a source at 0x...0A3 and a destination at 0x...17E). The run prints the
longest translation, read and write-response times it saw, and it fails as a
testbench fault if a translation took more than 64 cycles or a write response
more than 128, since the figure would then not be judged under the stated
conditions. A read burst is always ready within its bound, but its beats can
wait longer for the R channel while the block keeps that channel busy, so the
read time is printed and not judged.

To show where W beats are lost, the window report also counts the W-idle
cycles in which the next write of some stream had had all its source beats
(or, for a release, the B of every earlier write of its copy) for 10 cycles
or more, and gives the longest W gap. ``+debug_w_idle`` prints every W-idle
cycle of the window with the state of each stream's next write.

Full-rate phases
~~~~~~~~~~~~~~~~

Two cases that *Rates and latencies* covers are measured as closing phases of
existing runs, since the sign-off takes at most twelve runs in a bench:
four active streams with the others idle (the phase ``four`` of
``workload``), and copies in which a destination page ends inside a source
beat on every page (five windows at the end of ``misaligned``). They keep the
traffic of ``workload`` except where the table below says otherwise: three
copies outstanding on each active stream, 30% of them with a release,
translations of 8 to 60 cycles in random order, each read's first beat ready
20 to 240 cycles after its AR and the second up to 10 cycles after the first,
B responses oldest first 10 to 90 cycles after the W beat, and every ready
high. The active streams are drawn at random from the build's
``NUM_STREAMS``. Idle streams keep no reserve (*Tags*), so four streams may
use every tag.

Each window is 20,000 cycles and opens after 3,000 cycles of traffic. It
counts the cycles with an R handshake and those with a W handshake, fails
below 98% on either, and fails as a testbench fault if a translation took
more than 64 cycles or a write response more than 128 since the window
before. Every phase starts from an idle block, and ``four`` keeps the
six-stream figures ``read_beats_pct`` and ``write_beats_pct`` of
``workload`` as they were.

==================  =======  ===================================  ======================  =================================
window              streams  copies                               R return order          other conditions
==================  =======  ===================================  ======================  =================================
four                4        4 to 16 KiB, 64-byte aligned         random interleave       first beat up to 246 cycles
                                                                                          after AR, B up to 118 after W
split_six           6        4,096 to 16,384 bytes, random        random interleave
                             byte offsets
split_wready        6        as split_six, continued              random interleave       opens 2,000 cycles after
                                                                                          ``axi_wready`` rises from
                                                                                          1,166 cycles low
split_four          4        as split_six                         random interleave
split_fixed_oldest  6        4,096 bytes, source offset 20 and    oldest first
                             destination offset 120 (modulo 128)
split_fixed_random  6        as split_fixed_oldest, continued     random interleave       opens 3,000 cycles after the
                                                                                          switch of order
==================  =======  ===================================  ======================  =================================

The figures are ``NAME_read_beats_pct`` and ``NAME_write_beats_pct`` for
each window. ``four`` also prints ``four_rvalid_low_cycles`` (no R beat
offered), ``four_rready_low_cycles`` (a beat offered and not taken) and
``four_tags_mean``, the mean count of tags requested and not yet freed. In
random interleave the memory sends, each cycle, a beat of a burst picked at
random among those with a beat ready. Oldest first sends the ready beat of
the burst whose AR came first, so a burst that is not yet ready does not hold
back the others.

The reads and write responses of ``four`` are slower than those of
``workload`` but stay inside the conditions of *Rates and latencies*. A
read's second beat is ready at most 246 + 10 = 256 cycles after its AR, and
waiting for a busy R channel is not counted there. A B is ready at most 118
cycles after its W beat, and the wait for the B channel, which the interface
does count, is judged: the window fails as a testbench fault if any write
response took more than 128 cycles.

Results
^^^^^^^

At ``NUM_STREAMS`` 6 (``tb/run.sh``, seeds 1 to 8, RTL of commit aa23259)
every window reached 98% on R and W, and all twelve runs passed on every
seed. The return order of each window is that of the table above: ``four``,
``split_six``, ``split_wready``, ``split_four`` and ``split_fixed_random``
interleave R at random, and ``split_fixed_oldest`` returns oldest first.

=====  ============  ============  ============  ============  ==================  ==================
seed   four          split_six     split_wready  split_four    split_fixed_oldest  split_fixed_random
=====  ============  ============  ============  ============  ==================  ==================
1      98.67, 98.85  99.17, 99.36  99.41, 99.50  98.91, 99.16  98.34, 98.59        98.19, 98.52
2      98.74, 98.88  99.33, 99.46  99.28, 99.45  98.96, 99.19  98.25, 98.53        98.28, 98.72
3      98.52, 98.67  99.33, 99.58  99.28, 99.47  99.28, 99.41  98.28, 98.75        98.25, 98.64
4      98.68, 99.00  99.38, 99.54  99.25, 99.39  99.16, 99.25  98.33, 98.55        98.04, 98.61
5      98.42, 98.67  99.27, 99.47  99.24, 99.47  99.03, 99.21  98.31, 98.78        98.20, 98.60
6      98.66, 98.80  99.36, 99.60  99.36, 99.54  99.14, 99.33  98.26, 98.62        98.28, 98.70
7      99.05, 99.20  99.41, 99.47  99.26, 99.53  99.08, 99.22  98.35, 98.66        98.14, 98.62
8      98.89, 99.23  99.28, 99.50  99.32, 99.58  98.78, 98.96  98.25, 98.69        98.19, 98.55
=====  ============  ============  ============  ============  ==================  ==================

Each cell gives R and W in percent of the window's cycles. In ``four``
``axi_rvalid`` was low in 186 to 315 cycles and ``axi_rready`` low with a
beat offered in 2 to 10, with 249.9 tags in use on average. The six-stream
figures of ``workload`` were R 99.53 to 99.69% and W 99.77 to 99.88%.
``split_fixed_random`` is the closest to the bound on every seed, since its
copies put a destination page boundary inside a source beat on every page and
its R beats interleave at random. Over seeds 1 to 8 it spans 98.04 to 98.28%
on R. With skids of seven and the repeat at six (commit 406d675) the same
window gave 97.87 to 98.09% and failed on seeds 2 to 6, and ``four`` gave
98.02 to 98.82%.

At ``NUM_STREAMS`` 8 and 12 (``workload``, ``misaligned``, ``unserviced`` and
``full_tables``, seeds 1 to 4) every window reached 98%, and ``workload``,
``unserviced`` and ``full_tables`` passed on every draw. At 8 streams
``misaligned`` failed the page split bound on seeds 2 and 4, as it did with
skids of seven (*Mutation testing*). ``workload`` gave R 99.58 to 99.67% at 8
and 99.67 to 99.80% at 12. R and W in percent:

===========  =====  ============  ============  ============  ============  ==================  ==================
NUM_STREAMS  seed   four          split_six     split_wready  split_four    split_fixed_oldest  split_fixed_random
===========  =====  ============  ============  ============  ============  ==================  ==================
8            1      99.03, 99.09  99.32, 99.50  99.40, 99.52  99.14, 99.28  98.39, 98.65        98.21, 98.61
8            2      98.92, 99.03  99.35, 99.47  99.22, 99.42  98.81, 99.02  98.29, 98.72        98.03, 98.57
8            3      98.55, 98.72  99.28, 99.49  99.35, 99.50  99.16, 99.31  98.23, 98.64        98.14, 98.53
8            4      99.22, 99.43  99.25, 99.53  99.23, 99.42  99.09, 99.21  98.33, 98.56        98.14, 98.69
12           1      98.70, 98.82  99.33, 99.50  99.35, 99.58  99.16, 99.20  98.28, 98.50        98.09, 98.53
12           2      99.10, 99.22  99.28, 99.43  99.35, 99.55  98.86, 99.00  98.38, 98.64        98.15, 98.50
12           3      98.39, 98.55  99.41, 99.56  99.33, 99.49  98.77, 98.98  98.30, 98.67        98.14, 98.60
12           4      98.47, 98.51  99.31, 99.50  99.36, 99.50  99.17, 99.41  98.33, 98.71        98.17, 98.60
===========  =====  ============  ============  ============  ============  ==================  ==================

The active streams are drawn from the build's ``NUM_STREAMS``, so each size
draws other traffic. ``four`` held 249.9 tags on average in every draw, with
``axi_rvalid`` low in 149 to 317 cycles. ``split_fixed_random`` is again the
closest to the bound, 98.03 to 98.21% on R; with skids of seven it missed on
five of these eight draws.

With the phases folded in, ``workload`` runs about 51,000 cycles and
``misaligned`` about 151,000. The twelve runs of ``tb/run.sh`` took 25.7 s on
seed 1 (``NUM_STREAMS`` 6), ``workload`` 5.2 s and ``misaligned`` 14.1 s of
it, with the layout and the sign-off command sharing the machine.

Directed scenarios
------------------

The protocol models wrote ten scenarios as port sequences (*Drongo-CE directed
scenarios from the protocol models*, in the test cases). Each one is a directed
phase inside an existing run. It starts on an idle block once the earlier
traffic has drained, with the run's random faults, errors and strays off. A
phase prints ``SCENARIO NAME PASS`` or ``SCENARIO NAME FAIL:`` with the first
reason, and a failing phase fails its run. A phase fails on its own checks and
also on any scoreboard error raised while it runs, so every check of the
reference model applies to it as well.

The models that stand in for the neighbours take directed commands for these
phases. The MMU holds the response of a chosen chunk, faults a chosen chunk a
given number of times, holds a stream's replays and sends replays on demand.
The memory holds a stream's write responses, answers the write to a chosen
block with an error (and can leave such a write unstored), and returns R beats
of chosen chunks in a fixed order, with idle cycles where asked, once every
one of them has its AR. Chunks are named by stream and number in the
reference model, so a phase can point at A1 before its descriptor is taken.
Counters are read once the ring's snapshot is sure to include the events
before the read (24 ``ring_clk`` cycles later).

=======================  ===========  =======================================================
scenario                 run          what the phase drives and checks
=======================  ===========  =======================================================
reserve_carry            full_tables  ``TAG_SHARE`` at 256; stream 0's 64 KiB copy with A0's
                                      response held until ``TAGS_FREE`` reads 15 (241 held),
                                      then A0 faults and is not replayed. Stream 1's 512-byte
                                      copy (offsets 0x10 and 0x30, six chunks) must be
                                      translated, read and retired with release status 0,
                                      while stream 0 stays at 241 tags without a write. After
                                      the replay stream 0 completes.
slots_exhausted          unserviced   Stream 0 opens 32 copies behind a held fault, stream 1
                                      one more: ``desc_ready`` high throughout,
                                      ``SLOTS_FREE`` 223 while stream 1's translation is
                                      held, and stream 1's copy retires while stream 0
                                      waits. Then 256 copies on stream 0: ``SLOTS_FREE``
                                      reads 0, ``desc_ready`` is low with stream 1's
                                      descriptor at the port, and it is taken only after the
                                      replay, once a copy of stream 0 has retired.
fence_after_write_error  fence        A 128-byte copy whose first destination write is
                                      answered SLVERR and not stored, then a fenced copy of
                                      its destination: no AR of the second copy before the B
                                      of the first copy's release, status 0x02 in the first
                                      release and 0 in the second, one write error record
                                      for the first copy's chunk, and the second copy holds
                                      the old bytes of the failed block.
duplicate_replay         faults       A0 faults twice. Two replays on back-to-back cycles
                                      give one request, ``COUNT_REPLAYS`` and
                                      ``COUNT_REPLAY_DROPS`` up by 1; after the second
                                      record one replay is accepted and the copy completes.
replay_before_record     faults       ``mmu_flt_ready`` low: a replay while A0's record is
                                      held is dropped (``COUNT_REPLAY_DROPS`` up by 1) and
                                      gives no request. Once ready rises, exactly one record
                                      leaves, and one replay gives exactly one request.
release_after_replay     faults       A1 faults and A0's write responses are held: no W
                                      beat of A1 and no release AW. After the replay, A1's
                                      writes and their B come before the release's AW and W,
                                      and ``COUNT_COPIES`` reads unchanged while the
                                      release's B (100 cycles) is out and up by 1 after it.
stray_response           faults       One stray response while the block is idle and a
                                      duplicate right after A0's response:
                                      ``COUNT_STRAY_RSP`` up by 2, ``COUNT_COPIES`` by 1,
                                      and one AR for A0's tag.
skid_presence            reorder      Two rounds of four 64-byte copies, each source beat in
                                      bank 1, so the second round reuses tags that hold the
                                      first round's data. The second round's R beats come
                                      back to back, A0, A3, A2, A1, from the cycle after the
                                      last AR; every W must carry second-round bytes.
early_return_bypass      reorder      A0 in bank 1, A1 to A3 in bank 0, R beats A0, A2, three
                                      idle cycles, A1, A3: A2 must leave on W at most 2
                                      cycles after A1.
skid_fill                reorder      Four streams with 16 KiB copies from offset 0x40,
                                      returned in runs of eight to one bank while every
                                      stream drains: W order per stream, and the skid watch
                                      below. It prints how often ``axi_rready`` fell.
=======================  ===========  =======================================================

Three expectations of the scenarios concern state inside the design: the
reorder buffer read of a (bank, tag) only after a write since the tag was
given out, the skid never overflowing, and A2's beat written to its bank in
the cycle that A0 is granted. The sign-off rules keep the testbench at the
ports, so they are judged there instead. A reorder buffer slot read before
its beat was written shows as wrong W data, or as a W beat before the R beat
that carries its bytes, and the scoreboard checks both for every write. A skid
overflow loses or overwrites a beat, which shows the same way or as a copy
that never retires. The bank write cycle in ``early_return_bypass`` has no
port of its own, so only the W bound is judged.

The skid watch runs in every run. From the R handshakes and the bank of each
beat (bit 6 of the address, alternating within a burst) it keeps the set of
states that the two skids and the drain's bank plan could be in, following
the bank choice and the ready rule of the specification (*Reorder buffer* and
*Bank choice* under *Drain*). A state holds both skid counts, the bank planned
for this cycle's read, ``request_bank_q`` and ``prepare_bank_q``. A beat
enters its bank a cycle after its R handshake. The drain's own choices are
not seen at the ports, so each cycle of each state branches on whether the
drain reads the planned bank or nothing, and on ``asks_q`` wherever the last
cycle's two bank registers differed. Every state predicts ``axi_rready`` for
the next cycle, and states whose prediction differs from the port are
dropped. The run fails when no state is left, which means that
``axi_rready`` fell with room in every skid. A ready that never falls is not
seen this way, because a drain that reads nothing keeps every skid nearly
empty. The skid then overflows, and the scoreboard, the rate checks and the
watchdog find it.

A bound per skid over every schedule that reads a bank at most twice running
would not do, because such a schedule can always fill a skid that the real
drain keeps low. A copy of the RTL with skids of seven whose ``axi_rready``
falls one beat early failed 11 of the 12 runs on the watch. The set of states
has at most 600 members (ten counts per skid and six plans), so it costs
little.
``skid_fill`` prints the largest count that any kept state held.

``+phases_only`` skips the random part of the runs with directed phases, so
that the phases run alone on an idle block.

Where a scenario's wording differs from *Drongo-CE interface* or
*Drongo-CE specification*, the phases follow those documents:

- The skids have nine entries (specification, *Reorder buffer*), not the six
  of the drain model, and ``axi_rready`` is judged against nine. A bank is
  repeated without ``asks_q`` when the other skid holds eight beats (*Bank
  choice*).
- An AW may lead its W beat, so "no write past A0's" in
  ``release_after_replay`` is judged on W beats and on the release's AW.
- The interface does not say whether a write answered with an error has
  stored its bytes. In ``fence_after_write_error`` the memory leaves it
  unstored, so "D as it stood" is D's old contents.
- With six streams, 256 / ``NUM_STREAMS`` is 42 copies, so the 32 copies of
  ``slots_exhausted`` keep within the rule.

Phases for faults seen at the ports
-----------------------------------

Five faults of the block were seen at the ports with six streams. Four have
a directed phase that reproduces them, and the fifth, the rate lost when R
beats of different IDs interleave at random, is measured by ``workload``
(*Runs*). The phases keep the rules of *Directed scenarios*.

=======================  ===========  =======================================================
phase                    run          what the phase drives and checks
=======================  ===========  =======================================================
stray_before_reuse       faults       ARREADY is held low behind six translated chunks of
                                      another stream, so that translation responses wait
                                      inside the block. Part 1: a chunk of stream 2 faults,
                                      its record leaves, a good response for its tag with a
                                      source page that no copy uses is taken, and then the
                                      replay, whose answer the MMU holds. Part 2: the same
                                      for the lowest free tag, which the first chunk of a
                                      1 KiB copy on stream 1 then takes. ARREADY rises, and
                                      no AR may leave for the tag in the next 200 cycles,
                                      while the answer is held. After the answer exactly
                                      one AR with the chunk's own page and offset, and
                                      ``COUNT_STRAY_RSP`` up by 2.
write_error_codes        fence        Stream 1 copies 5,120 bytes from source offset 0xE80
                                      to destination offset 0xA30 with a release.
                                      Translations take 1 to 10 cycles, reads 1 to 20, and B
                                      comes 1 to 8 cycles after the W beat. Every write that
                                      holds a single chunk's bytes is answered SLVERR for an
                                      even chunk and DECERR for an odd one, the writes shared
                                      by two chunks OKAY. Each chunk with a failed write
                                      gets one kind 2 record with its own response, no other
                                      chunk gets a record, and the release status is 0x02.
fence_records_held       fence        ``mmu_flt_ready`` is low throughout. Two copies of
                                      stream 5 retire with a write error record each still
                                      waiting. Then copy A (31 bytes, with a release, its
                                      read answered SLVERR) and copy B with ``fence``. B's
                                      first request must come within 200 cycles of the B of
                                      A's release write, and ``COUNT_COPIES`` must have
                                      counted all three copies.
page_split_latency       latency      Stream 1 copies 253 bytes from a page-aligned source to
                                      destination offset 0xF9E, so the page ends 98 bytes
                                      into the copy, inside the bank 1 beat at source offset
                                      0x40: chunk A holds bytes 0 to 97, B 98 to 127 and C
                                      the rest. Every ready is high and translations take 1
                                      cycle. A reads the shared beat and B has no read.
                                      R beats: A's two back to back, and C's two 9 cycles
                                      later in rounds 0 and 1, 15 cycles later in rounds 2
                                      and 3. The page's last block must reach W within 9
                                      cycles of A's read of the shared beat. C's first
                                      write with bytes of its last beat is held to 9 cycles
                                      where C is at the head, which it must be in rounds 2
                                      and 3. Rounds 4 and 5 copy 200 bytes to offset 0xFE0,
                                      so the page ends inside a bank 0 beat that A reads.
                                      B reads only its second beat, 5 cycles after A's, and
                                      the page's last block must reach W within 9 cycles of
                                      A's read. Rounds 6 and 7 repeat rounds 2 and 3 with
                                      B's translation response held until 6 cycles after
                                      A's read, and the page's last block must reach W
                                      within 9 cycles of the last cycle in which that
                                      response can take effect. Each pair of rounds starts
                                      once from an even edge and once from an odd one.
=======================  ===========  =======================================================

A translation response is judged against its tag as it stood when the
response was accepted. With ARREADY low the block's response queue stops, so
a stray waits inside the block while its tag is replayed (part 1) or given out
(part 2), and the rule is tested only if the tag is requested again before the
block acts on the stray. The phase checks that it was, and fails as a
testbench fault otherwise. The stray carries the destination page of the chunk
that will own the tag, so a block that takes the stray reads from the wrong
page but still writes to its own. Part 1 goes first. A block that takes the
free tag's stray also keeps the chunk flags of the tag's last owner, writes to
that owner's page and soon reaches the run's limit of 20 errors.

In ``write_error_codes`` the failed writes are chosen from the reference
model's chunking while the copy's translations are held, so that none of its
writes has left yet. Here a chunk with two failed writes (the first and the
last) has the same response on both, so it is the random BRESP errors of
``faults`` that tell the record of the first failed write from that of a later
one (*Readings of the interface*).

The interface gives no bound on the time from the retirement of the earlier
copies to a fenced copy's first request. ``fence_records_held`` allows 200
cycles, well above the 11 cycles that the RTL takes on seeds 1 to 8
(*Results of the phases*).

The specification (*Drain*) drains a bank 1 source beat that a destination
page splits as one operation from the earlier chunk's slot. The next chunk
lies inside the beat and has no read, and the operation reads that chunk's
page address, so it waits for the chunk's translation instead of a beat.
*Rates and latencies* therefore counts the page's last block from the later
of the beat's R handshake and the cycle in which that translation response
takes effect. Rounds 6 and 7 hold B's response back so that it is the later
one. On seeds 1 to 8 the block left W 11 and 12 cycles after the response's
handshake, 7 and 8 cycles after the last cycle in which the response can take
effect. A split in bank 0 reads the whole
beat from the first chunk's slot and does not wait. On an idle block the
drain alternates the banks, and only one of the two alignments of the beats
to that turn showed the fault. Earlier traffic may have shifted the turn, so
the memory starts the planned beats on an edge of chosen parity and each pair
of rounds tries both.

Results of the phases
~~~~~~~~~~~~~~~~~~~~~

Every phase passes on seeds 1 to 8 (``tb/run.sh``, ``NUM_STREAMS`` 6), with
the same figures on each seed, and the phases of ``unserviced`` and
``full_tables`` also pass at 8 and 12 streams on seeds 1 to 4. In
``stray_before_reuse`` no AR left for tag 0 (faulted, its record sent) or tag
5 (free) while the MMU held the answer. In ``write_error_codes`` 42 of the 82
writes failed, over 42 chunks, and each of them got its own record. In ``fence_records_held`` copy B's first request came
11 cycles after the B of A's release, with 3 records waiting. In
``page_split_latency`` the page's last block left W 9 cycles after A's read of
the shared beat from the even edge and 8 from the odd one in rounds 0 to 5, and
7 and 8 cycles after the last cycle in which B's response can take effect in
rounds 6 and 7.

Each phase was seen to fail on an RTL that had the fault it reproduces, with
these first reasons on seed 1:

=======================  ==============================================================
phase or run             first reason on the RTL with the fault (seed 1)
=======================  ==============================================================
stray_before_reuse       AR with ARID 0 and ARADDR 0x21cf78c48000, in the stray's page,
                         while the MMU still held the answer to the tag's replayed
                         request. Part 2 fails the same way on tag 5, and the run then
                         stops at 20 errors.
write_error_codes        chunk 7 of the copy: a record with response 2 (SLVERR), while
                         its own failed write answered DECERR (14 such records).
fence_records_held       no translation request of copy B within 200 cycles of the B of
                         A's release write, with 3 error records waiting. B's first
                         request came 357 cycles after that B, once ``mmu_flt_ready``
                         rose.
page_split_latency       from the even edge, the page's last block 10 cycles after B's
                         read (9 from the odd edge). The copy's last block came 12 and
                         11 cycles after C's last beat, and that check fails too.
workload                 R beats in 95.03% and W beats in 95.50% of the window's
                         20,000 cycles. ``axi_rready`` was low with a beat waiting in
                         938 of those cycles and R idle in 57.
=======================  ==============================================================

The phases' other checks were each seen to fail on a copy of the RTL with the
faults above repaired and a single change planted: strays no longer counted
(``COUNT_STRAY_RSP`` in ``stray_before_reuse``), copies no longer counted
(``COUNT_COPIES`` in ``fence_records_held``), the two status bits of a release
swapped (the statuses in ``write_error_codes`` and ``fence_records_held``),
and a record for chunk 12 of stream 1 alone, a chunk without a failed write,
in ``write_error_codes``.

The bench keeps to the sign-off's rules (nothing reaches inside the design, no
DPI, no file written, twelve runs), which its design and bench checks
(``signoff run signoff/drongo_ce.toml --only design,bench``) enforce.

Read-once checks
~~~~~~~~~~~~~~~~

*AXI4 manager* has every source beat read once. The RTL does so, and the
reference model's AR prediction and the memory's second-read check pass in
every run on seeds 1 to 8 (``NUM_STREAMS`` 6). An RTL that reads a shared beat
for both chunks fails every run with copies whose destination page ends inside
a source beat, on the AR of the chunk that should leave the beat out. On seed
1 these are ``latency``, ``misaligned``, ``faults``, ``unserviced``,
``reorder``, ``reset_core``, ``reset_ring``, ``ring`` and ``fence``, while
``workload``, ``full_tables`` and ``long_latency`` copy aligned blocks only and
pass. A typical first reason (seed 1) is

.. code-block:: text

   AR on id 78: addr 0x222bd03c4e80 len 1, expected 0x222bd03c4ec0 len 0 for
   stream 3 chunk 17 (copy 12, tag 78, src_va 0x1cdeb845aaebd, dst_va
   0x1f5ff4af2e000, 67 bytes); its first source beat is read by the chunk
   before it

and the memory's own check fails chunk 16's AR, which came later, as a second
read of source block 0x222bd03c4e80. In ``latency`` the page's last block of
``page_split_latency`` then comes 26 to 37 cycles after A's read, because such
an RTL waits for B's read of the same beat, which the phase does not plan.

Readings of the interface
-------------------------

Where *Drongo-CE interface* leaves a choice, the testbench judges as below.

- Translation requests of one stream leave in cutting order (replays aside).
- A read covers exactly the 64-byte blocks that the chunk spans, less a
  shared source beat that the chunk on the other side of the page boundary
  reads.
- A write error marks every chunk with bytes in that write, so a write shared
  by two chunks gives a record for each.
- A descriptor with ``length`` 0 and ``release`` clear is not counted in
  ``COUNT_COPIES``.
- A write flit for this node leaves with its data unchanged, and ring flits
  are served in arrival order, so a read sees every earlier write.
- ``TAG_SHARE`` reads back the nine bits written, even below 2.
- ``COUNT_REPLAY_WAIT`` is judged only as 0 before the first accepted
  replay.
- The core leaves reset on the fourth edge after ``rst_n`` rises, so its
  first transfer is at the fifth edge.
- A translation response is judged against its tag as it stood when the
  response was accepted.
- Where several writes of a chunk fail, its record carries the response of the
  first of them in write order.

The delay from a copy's retirement to its free slot and ``desc_ready``, the
meaning of ``STREAM_AT_MMU`` and a release chunk's VAs are judged as
*Drongo-CE interface* states them (sections *Descriptor port*, *Registers*
and *Translation port*), with one check looser than the interface. A slot
counts as free from the ninth edge after the last tag of its copy was freed,
and slots freed more recently are not judged.

Latency bound
~~~~~~~~~~~~~

The reference model judges the 9-cycle bound of *Rates and latencies* from
the R and W handshakes of each stream (``judge_latency`` and
``latency_exemption``):

- A chunk is at the head when every earlier chunk of its stream had its last
  R beat at least 3 cycles before the chunk's own last beat, and the writes
  before the chunk's first write had all left on W by the cycle after that
  beat. A write that the chunk shares with the previous chunk is its own, not
  an earlier write.
- The write judged is the first with bytes of the chunk's last source beat,
  counted from that beat's R handshake.
- A later source beat that the write's block also needs is already present
  when its R handshake came before the chunk's last beat, and it adds one
  cycle to the limit. When it came after, the write has no bound from this
  chunk.
- A source beat that a destination page splits is read once, and its one R
  handshake completes both chunks. Where the beat has bit 6 set and the
  earlier chunk reads it, the block that ends the page counts from the later
  of that handshake and the last cycle in which the next chunk's translation
  response can take effect. That cycle is 4 after the response's handshake,
  plus one for each cycle from the handshake on in which the ports show a
  possible wait (*Translation port*): ``axi_arvalid`` high with
  ``axi_arready`` low, or the cycle after, and four translation faults
  waiting for their records. The drain's reads of the chunk table are not
  seen at the ports, so every page-start chunk that is translated and whose
  first write had not left by the handshake adds one cycle, the most that
  its first operation's read can cost.
- A chunk is not judged if, in any cycle from its last beat to its W,
  ``axi_awvalid`` or ``axi_wvalid`` was high with its ready low, or another
  stream's next write had all its source beats (for a release, the B of every
  earlier write of its copy).

Only ``latency`` sets the limit. It runs one stream at a time with every
ready high, so the last rule never excuses a chunk there. On seed 1 the
run judged 282 chunks, longest 9 cycles and mean 8.52, and left out 86 with
an earlier write still on its way, 11 with an earlier chunk's data too late
and 2 whose write waited for a later beat. Seeds 2 to 8 judged 285 to 305
chunks, each with a longest time of 9 cycles.

``shared_block_latency`` drives the later-beat rule on stream 1. A 144-byte
copy from source offset 0x070 to a block-aligned destination gives chunk A
the last 16 bytes of a bank 1 beat, and A's write also needs 48 bytes of B's
first beat. In rounds 0 and 1 B's beats come 4 and 3 cycles before A's, and A
must reach W within 10 cycles (9 and 10 seen). In rounds 2 and 3 B's first
beat comes 2 cycles after A's, so A has no bound, and B, at the head, must
reach W within 9 cycles of its last beat at its own first write with bytes of
that beat (9 and 8 seen). A's write then came 11 and 10 cycles after A's
beat, so a reading that counts a beat as present once it arrives before the
W could otherwise leave would fail the RTL here.

A copy of the RTL with one more register between the merge and the write
stage, kept in a build folder, fails ``latency`` at its first judged chunk
(W 10 cycles after the R beat, limit 9). With ``+phases_only`` both phases
fail as well, the page's last block 10 cycles after B's read and A's shared
write 11 cycles after A's beat.

``+latency_limit=N`` sets the limit in any run. With 9, on seeds 1 to 8
(``NUM_STREAMS`` 6, RTL of commit aa23259), the rule finds one to six chunks
at the head 10 or 11 cycles late in ``reorder`` on seeds 1, 2, 4, 6, 7 and 8,
and one chunk each in ``fence`` on seed 1 (10 cycles) and ``unserviced`` on
seed 4 (13). The other runs have none. The chunks of ``reorder`` were not
traced on this RTL. On every earlier RTL since release 1.0 such chunks came
after an R beat taken in each of the cycles up to the chunk's last beat,
beats that compete for a bank's write port and skid and that the interface's
conditions leave out.

The chunk of ``unserviced`` is chunk 68 of stream 4 (tag 249), in the phase
``reserve_chain``. Its copy moves 48 bytes from source offset 0x070 to
destination offset 0xfe0, so a page boundary splits the copy's last source
beat (bank 0) between chunk 69, which lies inside it, and chunk 70, which
reads it. Write 130 carries the page's last 32 bytes, 16 of chunk 68's beat
and 16 of that last beat, so its bound is 10 cycles. A monitor of the drain
added to a copy of the testbench outside the repository (RTL of commit
aa23259, seed 4) shows where the 3 extra cycles go. No other stream asked in
these cycles.

=======  ==========================================================
cycle    event
=======  ==========================================================
23416    R beat of chunk 70 (tag 253)
23425    R beat of chunk 68, which completes it
23426    stream 4 asks and is granted
23427    chunk 68's operation (16 bytes into the carry, no block)
23428    window shifts: chunk 69 is head, the next place is empty
23429    chunk 70 enters the window as next, its bank 0 beat present
23430    request bank is 1, so the borrowed operation cannot ask
23431    request bank 0: stream 4 asks and is granted
23432    chunk 69's operation, borrowing chunk 70's beat
23438    write 130 on W
=======  ==========================================================

A chunk that borrows its beat needs the presence of the chunk after it, but
the window holds only the head and the next chunk and loads a chunk only when
one leaves. So the borrowing chunk waits for the window load and then for its
bank's turn, and a copy that ends this way can reach W 3 cycles after the
bound. The interface's bound does not make an exception for this case, so
this is a miss of the design against it, open until the window loads the
chunk after next ahead of time or the interface states the case. The 12-cycle
chunk of ``fence`` on
seed 6, seen with skids of seven, no longer appears, and the one on seed 1
has not been traced. These cases are open, and the bound is judged in
``latency`` alone until the interface settles them.

Running
-------

``tb/run.sh`` builds the testbench with Verilator into ``build/tb`` (or
``TB_BUILD``) and runs every run, or those named on its command line, with
``SEED`` and ``THREADS`` (default 3) taken from the environment. It prints each
run's verdict, figures and run time, and keeps the logs in ``logs`` below the
build folder. It builds the kit's clock-gate cell from the behavioural model
that the unit benches use (``tests/unit/icg_model.sv``). The sign-off run
brings its own models of kit cells.

``NUM_STREAMS`` (6 to 12, default 6) sets the stream count of the build. For a
count other than 6 the script defines ``TB_NUM_STREAMS``, which sets the
package's ``NUM_STREAMS`` and passes it to ``dut``, and builds into the
folder name with ``_streamsN`` added (``build/tb_streams8``), so builds of
different counts can stand side by side. Without the define the testbench
instantiates ``dut`` with its default parameters, as the sign-off requires,
and CI and ``design.json`` stay at 6. The full-rate phases were measured at 8
and 12, and the other runs are not judged there (``faults``, for one, sends its
descriptors for missing streams to ``NUM_STREAMS`` + 6, which the 4-bit field
wraps at 12).

Two limits of Verilator 5.046 shape the code. Per-stream arrays have 16
entries, the range of the stream field, because pushes to a queue in an array
of another size than a power of two are lost. And a plain read of a class
member in the sampling process can be moved ahead of an earlier method call,
so every value that the process reads after a model's step comes back from a
method call.

A few plusargs help to find the cause of a failure and change nothing else:

=========================  =====================================================
plusarg                    prints
=========================  =====================================================
``+trace_from=N``          every port, once a cycle, from cycle N, for
``+trace_cycles=M``        M cycles
``+debug_tag=N``           every event on tag N
``+debug_copies``          every accepted copy
``+debug_replays``         every replay with the tag's state
``+debug_w_idle``          every W-idle cycle of a rate window, with each
                           stream's next write and how long it has been ready
``+phases_only``           only the directed phases of their six runs
=========================  =====================================================

Mutation testing
----------------

The sign-off mutant check runs every run against single-bit changes of the
RTL. A surviving mutant is answered with a better test, never with a change
to the design. The survivors of the last full check and their status are
listed below.

=====================================  ===============================================
mutant                                 status
=====================================  ===============================================
``ring_registers.sv``, the clamp of    Cannot be caught. The splitter clamps
``TAG_SHARE`` to at least 2 becomes    ``TAG_SHARE`` to at least 2 again, and the
a clamp to 0                           synchronized value has no other load, so 0
                                       and 2 give the same share. ``unserviced``
                                       now checks the rule itself and fails when
                                       both clamps are changed.
``splitter.sv``, bit 8 of a stream's   Cannot be caught. A stream holds at most
at-MMU count stuck at 0                256 - 3 x 5 = 241 tags, so its at-MMU count
                                       never reaches 256 and bit 8 is never set.
``drain_stream.sv``, the update of     Caught by ``misaligned`` through its page
stream 4's ``in_chunk_q`` inverted     split bursts, in the sign-off check as well.
=====================================  ===============================================

Both survivors mark redundant logic, which stays because the RTL is frozen
and a mutant is never removed by changing the design. The ring side's clamp
of ``TAG_SHARE`` repeats the splitter's, and costs the compare of
``tag_share_q`` with 2 and the constant mux in front of the nine data flops of
its handshake, about a dozen gates (an estimate from the RTL, since synthesis
spreads them over the cone). Bit 8 of the at-MMU counts costs six flops
(``u_split.at_mmu_count_q`` bits 8, 17, 26, 35, 44 and 53 of the final
netlist) and the carry into each of them.

The third mutant leaves ``in_chunk_q`` at 0 through a copy's data
operations, so the cursor takes every operation as the first of its chunk.
Data and addresses stay correct. What changes is the merge of a bank 1
source beat that a destination page boundary splits in the middle of a copy
(*Drongo-CE specification*, section *Drain*). The mutant drains it in two
operations, as for a copy that starts in that beat, and each extra operation
costs the W channel a cycle or two. The merge exists for the full-rate figure
on W, so the test measures W gaps with the drain as the only limit.

Each page split burst holds AWREADY and WREADY low, gives streams 4 and 1 a
15 KiB copy with source page offset 100 and destination page offset 3, and
lets W go after 2,000 cycles, once every chunk has been read. The offsets
put each of the three destination page boundaries 33 bytes into a bank 1
source beat. The bound of 42 lies between two populations measured over six
bursts on seeds 1 to 8 with the drain's earlier bank choice, which repeated a
bank without ``asks_q`` at four beats: 26 to 38 cycles for the design and 46
to 64 for a copy of the RTL with the mutant applied to stream 4. A single
stream is not enough, because it drains at about one operation every two
cycles and hides the extra operation.

With the present bank choice, which repeats a bank without ``asks_q`` only at
eight beats of a nine-beat skid, the bursts leave W idle in 30, 28, 39, 39,
36, 41, 36 and 33 cycles on seeds 1 to 8 (``misaligned``, ``NUM_STREAMS`` 6,
``tb/run.sh``), all within the bound. At 8 streams they take 38, 43, 38 and
43 cycles on seeds 1 to 4, so ``misaligned`` fails for the bound on seeds 2
and 4, and at 12 streams 40, 41, 38 and 36. With the simulator (``make
revb-bench``, seeds 1 to 16) it fails for it on seeds 10, 11 and 12 (44, 45
and 44 cycles). The design's spread, 27 to 45 cycles, comes within a cycle of
the mutant's earlier one, and the mutant has not been measured with the
present bank choice, so the bound stays at 42 and its misses stay listed until
both populations are measured again.

A monitor of the drain added to a copy of the testbench outside the repository
(RTL of commit aa23259, seed 6, 41 cycles in all) followed the first two
bursts, which left W idle in 12 cycles. Each idle W cycle was traced back to
the drain cycle, five before it in the monitor's count, that issued no
operation or none that completed a block:

=====  ==============================================================
idle   drain cycle without an operation
=====  ==============================================================
6      the tail of a burst, after stream 1's copy had ended: stream 4
       alone drains a chunk's two beats in two cycles and then waits
       two for its window to take the next chunk
2      the start of the burst
2      a split operation on stream 1 ended two chunks at once and
       emptied its window, while stream 4's next beat lay in the
       bank that was not read
2      stream 1 was taking its next chunk into its window, and
       stream 4 held a present head beat before a chunk inside a
       split beat and did not ask (not traced further)
=====  ==============================================================

Half of the idle cycles come from the tail, whose length depends on how far
one stream's copy runs ahead of the other's, and that varies from draw to
draw. The bound therefore measures the merge together with the tail, which
is why the design's spread reaches it. Both the tail and the window refill
after a split operation come from the drain window, which holds only the head
and the next chunk and takes in one chunk a cycle once one leaves. The same
refill delays the chunk of ``unserviced`` in *Latency bound*.

Draw with seed 2
~~~~~~~~~~~~~~~~

A second draw (``--seed 2``), on the RTL of release 1.0, caught 28 of 30 mutants over all modules and 19
of 20 in control logic, on Rev A and on Rev B alike, with the same three
survivors on both. Two of them now fail a new phase, and the third changes
nothing but the cycle of an internal read:

=====================================  ===============================================
mutant                                 status
=====================================  ===============================================
``ring_registers.sv``,                 Caught by ``reset_core``, phase
``core_up_seen_q`` stuck at 1 in       ``share_after_core_reset``: stream 3 must hold
``core_up_rise``, so ``TAG_SHARE`` is  exactly ``TAG_SHARE`` (90) tags behind a held
not sent again after a core reset      fault after the run's two core resets.
``completion.sv``, bit 1 of the end    Caught by ``fence``, phase
of a new write error range not         ``write_error_ranges``: eight failed writes
written at place 1 of stream 2's list  per stream, each with its own range, must give
                                       records for exactly their chunks and release
                                       status 0x02.
``rr_arbiter.sv``, the intake's read   Not caught. It moves a descriptor read by a
arbiter keeps the fault log ahead of   cycle or two, which the interface leaves free.
the drain after a fault log read
=====================================  ===============================================

The ring side sends ``TAG_SHARE`` to the core again when it sees the core come
out of reset, on the rise of the synchronized core-up bit. The mutant never
sees that rise, so after a core reset alone the core keeps its reset value of
64 while the register still reads the ring's value. ``reset_core`` writes 90
before its resets and read it back afterwards, which the ring side answers from
its own flops, and the run did not judge the share rule. The new phase
closes the run on an idle block. It clears ``HOLD_ON_MISS``, which in Rev B
would stop the stream at one tag, and turns on the reference model's share
rule. Stream 3 then starts a 24 KiB copy whose first chunk faults and whose
replay is held, and 300 cycles after it reaches the share it must hold exactly
90 tags. The design held 90 on seeds 1 to 8 (``tb/run.sh``). A copy of the
RTL with the mutant held 64 and failed the run. ``CONTROL`` needs no such resend, because
``HOLD_ON_MISS`` crosses as a level through a synchronizer.

Completion then kept a stream's failed writes as up to four ranges of chunk
numbers with their response, in four places used in turn. A failed write added
a range at the next place, from its first chunk to one past its last, unless
it joined the last range. Failed writes are now marked per tag (*Drongo-CE
specification*, *Drain*), and the phase below still checks that each failed
write gives records for exactly its chunks. The mutant keeps bit 1 of the end at place 1 of
stream 2 from before, so that range ends two chunks late or early, and a
one-chunk range even wraps to 255 chunks. The random BRESP errors of
``faults`` give each stream only a few ranges, and in the sign-off's runs none
of them met the stale bit. In ``write_error_ranges`` every stream copies 1 KiB
inside one destination page in each of eight rounds, with one failed write
(SLVERR or DECERR) per copy, and two good data chunks and a release follow each
range. The failed write is chosen from the reference model's chunking so that
its range ends at a multiple of 4 in the first four rounds and at 2 more in the
last four. Ranges four apart share a place, so every place of every stream
takes both values of bit 1, whatever place the phase starts at. The scoreboard
fails a record for a chunk outside a range, a missing record keeps a tag and
hangs the run, and the phase also checks the records of the failed chunks and
the release status. The mutant failed the run on seeds 1 to 4, with records
for good chunks or a wrong release status.

The descriptor memory's port serves the intake's write first and then the
reads of the splitter, the drain and the fault log in round-robin order. The
mutant changes the one precedence bit between the drain and the fault log
after a fault log read, so the fault log stays ahead until the drain has been
served. The order then differs only when both ask in the same cycle, the
splitter does not, and no read came between. Each reader holds its request
until it is served, and after a read the drain asks again 4 cycles later at
the earliest and the fault log 8, so every reader is still served within two
other reads. The drain loads its next copy a cycle or two later and the fault
log sends its record a cycle earlier. The interface fixes neither the order
of records of different tags nor when a copy's descriptor is read, so a check
at the ports would have to fix a cycle that the specification leaves free. A
copy of the RTL with a counter found the case 7 times in ``faults`` (seed 1)
and never in the other runs. With the mutant ``faults`` takes 15,924 cycles
instead of 15,844, with a different interleaving, and passes, as do the other
runs. Only an assertion on the arbiter's grants inside the block could
catch it, and the sign-off's rules keep the bench from reaching inside the
design, so it stays a survivor, which the sign-off's bars allow for.

With the two phases the same draw on Rev A (``signoff run
signoff/drongo_ce.toml --only bench,coverage,mutants --seed 2``) caught 29 of
30 mutants over all modules and 20 of 20 in control logic, with the intake
arbiter's mutant as the only survivor. Lines reached 99.9% (1,845 of 1,846)
and branches 98.6% (775 of 786), and the twelve runs took 6.6 s together in
Verilator, with ``fence`` at 0.34 s and ``reset_core`` at 0.27 s. The default
draw (``--only bench,mutants``) still passes, with 28 of 30 caught over all
modules and 20 of 20 in control logic. Its two survivors are the redundant
``TAG_SHARE`` clamp and bit 8 of the at-MMU count in the table above.

On Rev B both new phases pass with the simulator, since ``reset_core`` and
``fence`` pass ``make revb-bench`` on seeds 1 to 16. The same draw on the Rev
B tree (``signoff run signoff/drongo_ce_revb.toml --only bench,coverage,mutants
--seed 2``) also caught 29 of 30 and 20 of 20, with the same survivor. Lines
reached 99.8% (1,843 of 1,846) and branches 98.6% (775 of 786), and the
twelve runs took 10.6 s together in Verilator.

On the repaired RTL (commit 8a6d3b5) and the bench of commit 1953c25 the same
draw (``signoff run signoff/LEVEL.toml --only mutants --seed 2 -j 3``) again
caught 29 of 30 mutants over all modules and 20 of 20 in control logic on
both revisions, with the intake arbiter's mutant the only survivor (run
record *Sign-off of the repaired layout*).

On the RTL of the nine-beat skids (commit aa23259) and the bench of commit
b373d28 the same draw caught 29 of 30 and 20 of 20 on Rev B, with the intake
arbiter's mutant the only survivor, but 28 of 30 and 19 of 20 on Rev A, with
two more survivors that Rev B's ``faults`` catches (run record *Sign-off of
the nine-beat skids*). Both pass the sign-off's bars, and both want a better
Rev A test:

=====================================  ===============================================
mutant                                 status
=====================================  ===============================================
``tag_table.sv``, the release flag     Survives on Rev A, caught by Rev B's
of tag 112 (group 7, tag 0) inverted   ``faults``. Not yet studied.
when that tag is cut
``drain_stream.sv``, stream 4's        Survives on Rev A, caught by Rev B's
``entry_borrow_q`` written in the      ``faults``. Not yet studied.
cycles in which its entry is not
pushed
=====================================  ===============================================

Faults planted for the directed phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed phases were run against copies of the RTL with one fault
planted by hand, kept in a build folder. The table gives, for seed 1,
the phases that fail when run alone (``+phases_only``) and the parts of the
twelve runs that already failed before the phases.

=========================================  =======================  ==========================================
fault                                      failing phases           earlier parts that fail
=========================================  =======================  ==========================================
``fault_log.sv``: a replay accepted while  duplicate_replay         none (``faults`` fails only in its phases)
one is pending for the tag                 (``COUNT_REPLAYS`` +2)
``splitter.sv``: a stream holding one tag  reserve_carry (stream 1  the all-tags check of ``full_tables``
keeps no reserve                           never retires)
``reorder_buffer.sv``: bank 1 presence     skid_presence,           every run
not cleared when a tag is given out        early_return_bypass
``reorder_buffer.sv``: ``axi_rready``      skid_fill (skid watch)   the skid watch, in 11 of the 12 runs
falls with two entries used
``fault_log.sv``: a replay accepted once   replay_before_record     the random stray replays of ``faults``
the record is built, before it is sent
``splitter.sv``: a fenced copy starts      fence_after_write_error  the fenced chains of ``fence``
with one tag of its stream still held
``translation.sv``: a response right       stray_response           ``faults`` and ``reset_ring``
behind one for the same tag is taken
``drain_stream.sv``: a window load misses  skid_fill (hangs)        most runs (hang)
a beat committed from a skid
``drain_stream.sv``: a release is ready    release_after_replay,    the scoreboard's release order, in all 12
once translated, before retirement         duplicate_replay,        runs
reaches it                                 replay_before_record
=========================================  =======================  ==========================================

No fault has been found yet that ``early_return_bypass`` catches where the
other runs do not. A window load that misses a direct commit hangs most runs
and ``slots_exhausted``, yet that phase passes on it. The release fault is
caught by ``release_after_replay`` (A1's write B after the release's AW), but
the scoreboard's release order check finds it first in every run.

Rev B
-----

The Rev B bench is this testbench with ``eco/revb_bench.patch`` applied.
``make revb-src`` applies it and the RTL patch to the committed sources in
``build/revb_src/`` and writes that tree's ``design.json``, which lists the
same twelve runs as Rev A's, because the sign-off allows a bench no more. The
checks of the two changes are expectations of the reference model and two
phases that close existing runs, so the sign-off's bench, coverage and mutant
checks run them. Every Rev A run must still pass on Rev B. The patch adds
``drongo_ce_revb.svh`` with the phases and the measurement below, and the
expectations to the reference model and the ring run.

=============================  ============  ==============================================
check                          run           what it asserts
=============================  ============  ==============================================
``ID``                         ring          bits 15:8 read 1, as in Rev A
``COUNT_REPLAY_WAIT``          every run     every read gives 0, including the idle read
                                             at the end of the run
``HOLD_ON_MISS`` on stream 2   ring          with the bit set, the 4 KiB copy with
                                             60-cycle translations never has two
                                             translations outstanding at once
phase ``replay_first``         faults        no drain grant to a stream with a fresh head
                                             while a stream with a replayed head asks for
                                             the bank of that cycle, the replayed chunk's
                                             write within its own path and its bound,
                                             every beat present within its bound, and a
                                             replayed head written ahead of a fresh head
                                             on a reused replay tag
phase ``hold_on_miss``         ring          with the bit set, no translation request for
                                             a stream that has another chunk at the MMU
                                             or faulted
=============================  ============  ==============================================

Each phase starts on an idle block, once the run's own traffic and directed
phases have drained, with the random faults, errors and strays off and the
pages that fault by address forgotten. It prints ``SCENARIO NAME PASS`` or
``SCENARIO NAME FAIL:`` as the directed phases do, and its run ends with the
run's usual final checks. ``+test=replay_first`` and ``+test=hold_on_miss``
run a phase alone after the start-up.

Replay first
~~~~~~~~~~~~

The phase sets ``TAG_SHARE`` to 40 and keeps two 64-byte aligned copies of 4
to 16 KiB outstanding on every stream, 30% of them with a release. Reads
return in random order with random gaps on R, read latency is 20 to 100 cycles
and translations take 8 to 40. AWREADY and WREADY stay high. After 1,500
cycles it runs 18 rounds. Each round faults one chunk, four or more ahead of
the last request, in each of four streams: the victim, which takes each
stream in turn, and three others drawn at random. Their replays are held for 300 cycles while the streams'
backlogs fill. The three others are then replayed and written first, so that
their backlogs keep the drain busy, and then the victim, the only replay in
flight.

Each grant is judged at the AW of its beat, which leaves 6 cycles after the
grant while AWREADY is high. Every write of the phase is one drain operation,
so the AW of a data write gives the grant's cycle and, from bit 6 of the
beat's source address, the bank that the drain read in the next cycle. A
release reads no bank, and its cycle's bank is known only where the data
grants of the two cycles before it were of one bank, since a bank is read at
most twice running. Other releases are not judged.

From these reads and the R handshakes the bench follows both reorder skids
cycle by cycle as the RTL does, 5 cycles behind the ports, from the idle block
at the phase's start. A beat that finds its skid empty is present a cycle
after its R handshake, and any other beat when the skid writes it, which it
does in every cycle in which the drain does not read the bank. The bench
records for each beat the beats that it found in the skid and the cycle from
which it was present, and checks that cycle against the first row of the
table in *Drongo-CE specification*, section *Rev B*. As a check of the bench
itself, every data grant must come at least a cycle after its beat was
present, which fails if the grant does not lead the AW by exactly 6 cycles,
and neither skid may hold more than 9 beats.

A stream surely asks for the bank of a grant cycle when its next write is not
the first of its copy and carries a beat of that bank, the beat has been
present for 3 cycles or more, its previous grant is 3 cycles old or more, and
it has at most 50 writes without a B. A grant to a stream whose oldest chunk
not yet written is fresh, while a stream whose oldest such chunk is replayed
surely asks for the bank of that cycle, fails the run. Later violations are
counted and noted, so that the phase still ends with its figures.

The victim's time from the R handshake that completes its chunk to the W of
its last byte is held to its own path and to the specification's bound for
the larger skid count that its beats found (9 to 28 cycles). Its own path
grants each beat at most 3 cycles after the beat was present and the second
beat at most 2 cycles after the first, and W follows by 6 cycles. A victim that
was not at the head of its stream when its data came is not measured. As checks
of the bench itself, at least 9 of the 18 victims must be measured, at least
90% of the grants judged, and replayed heads must have won at least 50 grants
against a waiting fresh head.

The skid model's checks were each seen to fail on seed 1 on a bad input. With
the presence bound for one beat ahead lowered from 6 to 4 cycles, ``faults``
fails on a beat present 5 cycles after its R handshake behind one beat. With
the R-to-W bound for empty skids lowered from 9 to 8, it fails on a replayed
head written 9 cycles after its data. Two more checks were made with skids of
five entries and have not been repeated on skids of seven or nine. The bench's own
check failed with every read taken a cycle later than its AW gives, and a
monitor outside the bench, which read the reorder buffer's skid counts, found
them equal to the model's on every cycle of the phase (seed 1,
``+test=replay_first``).

The phase closes with ten rounds in which a fresh chunk of stream B takes the
tag of a replay just written and is held at translation while W is stalled
behind a filler stream. A replayed chunk at the head of stream C then gets its
data, and the fresh chunk after it, both from bank 0, and when W runs again the
replayed chunk must be written first, although B follows the filler in
round-robin order. A copy of the Rev B RTL with the replayed event held at 1,
which marks whatever chunk takes the last replayed tag as a replay, failed all
ten rounds on seeds 1 to 4 with Verilator, while the rest of ``faults`` and the
other eleven runs passed on seed 1. With the simulator the same copy fails
``faults`` long before the phase, on the drain's assertions and then the
watchdog, because the tag has no reset and its unknown value reaches the
replayed flags.

Hold on miss
~~~~~~~~~~~~

The phase sets ``TAG_SHARE`` back to 64 (the ``ring`` run leaves it at 4)
and keeps two copies of mixed lengths and alignments outstanding on every
stream, with translations of 20 to 60 cycles, faults on 8% of them, re-faults
on 15% of replays and replays 10 to 150 cycles after the record. It then
steps ``HOLD_ON_MISS`` through clear, set, cleared by a write, set again and
cleared by a ring reset alone, which ``CONTROL`` must show as 0.

While the bit is clear, at least four streams must have two or more
translations outstanding at once, so the phase sees the splitter run ahead of
the MMU. Once the bit is written, read back and 64 cycles have passed, every
translation request from then on is judged, and so is every replayed request
of a chunk first requested since then. The stream may have no other chunk at
the MMU or faulted. Every stream must still have 4 chunks or more translated
in each set period (2,500 and 1,500 cycles), at least 50 requests must be
judged in each, and at least 10 of all judged requests must follow a faulted
chunk of the same stream.

Measurement with the bit set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``workload_hold`` runs the traffic that ``workload`` had before its reads
were interleaved at random (reads in runs of eight, two copies outstanding on
each stream, each with a release) with ``HOLD_ON_MISS`` set and every request
judged by the hold's rule. It is not in ``design.json`` and has no bound. It prints ``hold_read_beats_pct`` and ``hold_write_beats_pct``
over the steady window, which the specification's section *Rev B* quotes.

Figures
~~~~~~~

``make revb-bench`` gave these figures on seed 1, with the figures of the same
bench on the Rev A RTL from ``make revb-bench-on-reva``:

=====================================================  =========================  =========================
figure (run, seed 1)                                   Rev B                      Rev A RTL
=====================================================  =========================  =========================
replayed chunks measured (``faults``)                  18                         18
R to W of a replayed head, longest (``faults``)        13 cycles                  17 cycles
R to W of a replayed head, mean (``faults``)           9.00 cycles                10.78 cycles
longest wait beyond the own path (``faults``)          0                          4 cycles
grants against the replay-first rule (``faults``)      0 of 16,887                10 of 17,675
latest presence after R, 0 to 9 ahead (``faults``)     1/5/6/8/10/12/14/15/16/-   1/4/6/8/10/12/13/-/-/-
requests judged with the bit set (``ring``)            420                        1,648
requests against the hold's rule (``ring``)            0                          1,567
most translations outstanding with the bit clear,      14 to 17                   14 to 18
by stream (``ring``)
R and W beats, % of cycles (``workload_hold``)         27.39, 27.56               not run
R and W beats, % of cycles (``workload``, six          99.62, 99.81               not run
streams)
R and W beats, % of cycles (``workload``, ``four``)    98.69, 99.02               not run
=====================================================  =========================  =========================

A dash means that no beat found that many beats in its skid. The longest R
to W on Rev B, 13 cycles, is the chunk of round 8, whose second beat found two
beats in its skid, so its bound is 18. Every run and ``workload_hold`` pass on
seed 1. Every ``split_*`` window of ``misaligned`` reaches 98%
(``split_fixed_random`` R 98.15%), and the page split bursts leave W idle in
39 cycles.

``make revb-bench`` was run on seeds 1 to 16 and ``make revb-bench-on-reva``
on seeds 1 to 8 (RTL of commit aa23259, skids of nine). ``faults`` and
``ring`` passed on Rev B on every seed. The phase measured 17 or 18 victims a
seed, the longest R to W of a replayed head was 12 to 18 cycles, no replayed
head waited beyond its own path, and 372 to 427 requests were judged with the
bit set. The longest, 18 cycles on seed 7, was behind four beats, with a bound
of 21. A beat that found its skid empty was present 1 cycle after its R
handshake, the bound, on every seed. Behind 1 to 9 beats the latest presence
over all seeds was 5, 6, 8, 10, 12, 14, 16, 17 and 17 cycles, inside the
table's 6, 9, 11, 12, 14, 16, 18, 19 and 19. On the Rev A RTL, ``faults``
failed on seeds 1 to 8 with 10 to 50 grants against the rule, and ``ring`` on
its hold, with 1,567 to 1,896 requests against it.

The sign-off's bench step builds with Verilator, which orders events within a
cycle differently, and runs the twelve runs of the Rev B tree on seed 1.

Over seeds 1 to 16 the runs fail only in ``misaligned``:

==========================================  ==============================  ==========================
miss (``make revb-bench``, seeds 1 to 16)   seeds                           figure
==========================================  ==============================  ==========================
``split_fixed_random`` of ``misaligned``,   4                               R 97.97%
below 98% on R
page split bursts of ``misaligned``, W      10, 11 and 12                   44, 45 and 44 cycles
idle above 42 cycles
==========================================  ==============================  ==========================

On the other seeds ``split_fixed_random`` gave 98.00 to 98.25% and the page
split bursts 27 to 42 cycles. ``four`` reached 98% on every seed (R 98.05 to
99.22%, W 98.36 to 99.33%), and ``latency`` passed on every seed. With skids
of seven the same bench missed ``split_fixed_random`` on eight of the sixteen
seeds (R 97.82 to 98.00%).

The misses are Rev A's as well. Rev A's own bench on the Rev A RTL of commit
aa23259, built by the simulator from the same sources as ``make revb-bench``
(``misaligned``, seeds 1 to 16), gives the same figures: ``split_fixed_random``
R 97.97% on seed 4 and the page split bursts 44, 45 and 44 cycles on seeds 10
to 12, with 98.00 to 98.25% and 27 to 42 cycles on the other seeds. Under
Verilator the same bench gives 98.04% on seed 4, because the two simulators
order events within a cycle differently and so draw different traffic from
one seed. Change (a) and change (b) leave these windows as they are, since no
chunk faults there and the hold bit stays clear.

Running
~~~~~~~

``make revb-bench`` runs every run of the Rev B tree's ``design.json`` and then
``workload_hold`` with the simulator, and fails on a run without ``BENCH PASS``,
a phase without ``SCENARIO NAME PASS``, a ``workload`` figure below 98%, or a
``workload_hold`` figure missing. ``make revb-bench-on-reva`` runs ``faults``
and ``ring`` of the Rev B bench on the Rev A RTL. Each must fail in its phase
and in its named checks (the replay-first grant, the reused replay tag and
the idle ``COUNT_REPLAY_WAIT`` for ``faults``, the stream 2 copy and the hold's rule
for ``ring``), and every error must be one of the Rev B expectations, so that
the Rev A part of each run is seen to pass on Rev A. The target fails on a run
that passes, on an error of any other kind, and on a run that counts more
errors than it prints.

Sign-off checks
~~~~~~~~~~~~~~~

The sign-off's function checks (design, bench, coverage and mutants) on the
Rev B tree's ``design.json`` passed. The twelve runs took 7.4 s together in
Verilator, ``faults`` the longest at 1.5 s. Lines reached 99.8% (1,843 of
1,846) and branches 98.6% (775 of 786). Two of the three lines not reached are
the increment of ``COUNT_REPLAY_WAIT`` in ``drain.sv``, which Rev B can never
reach, since a fresh head is granted only while no replayed head asks. The
mutant check caught 28 of 30 mutants over all modules and 20 of 20 in control
logic. The two survivors are those of Rev A's check (*Mutation testing*
above), the ``TAG_SHARE`` clamp and bit 8 of a stream's at-MMU count. In Rev B
that count also feeds the hold, but a stream still holds at most 241 tags, so
bit 8 is never set.

Changes planted in the Rev B RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant check on Rev B's sources drew no mutant in the two
changed lines, so four changes were planted by hand in copies of the patched
RTL and run with the twelve runs on seed 1:

=============================================  =================================================
change                                         runs that fail
=============================================  =================================================
``drain.sv``: the mask on fresh requests       all twelve (hangs and watchdogs)
inverted
``drain.sv``: stream 3 asks whatever the       ``faults``, ``reset_core``, ``reset_ring`` and
replayed heads do                              ``ring``, each on ``COUNT_REPLAY_WAIT``
``splitter.sv``: the hold acts while           all but ``latency``, ``reset_core``,
``HOLD_ON_MISS`` is clear                      ``reset_ring``, ``long_latency`` and ``fence``
``splitter.sv``: stream 2 is never held        ``ring``, on the stream 2 copy and in its phase
=============================================  =================================================

Note that the grant rule of ``replay_first`` found no violation for the
second change. Its rule for "surely asks" is strict, so it sees only some of
the bad grants. Run alone on the Rev A RTL (``+test=replay_first``, seed 1),
the phase finds 23 violations, while ``COUNT_REPLAY_WAIT`` reads 72 at its
end and 82 once the block is idle. The change is caught because the counter must stay 0, and in ``faults`` also by
the R-to-W bound (a victim 11 cycles after its data with empty skids, seed 1).
The counter reads the same head flags as the arbiter, so a fault in those
flags would be left to the grant rule and the R-to-W bound.

Gate-level checks
-----------------

Two checks run on the netlist that layout writes, with the kit's cell models
and no delays. They take the placed netlist by default, and CI runs both on
it. The routed one is given as ``make scan-shift reset-x
SCAN_NETLIST=build/pnr/drongo_ce.final.v`` (``make own-checks`` does so).

``make scan-shift`` first traces each chain in the netlist, from
``scan_out[i]`` back to ``scan_in[i]`` through buffers and inverters, and
finds its length, polarity and clock. A chain inverts once per flop, because
the scan flop has only QN. The trace fails on a cut chain or a loop, on a scan
flop that is on no chain or on two, on a chain that mixes clocks, and on a
chain flop behind a clock gate whose ``SE`` is not driven by ``scan_en``. The
testbench then holds ``test_mode`` and ``scan_en`` at 1 and the resets
asserted, runs both clock ports at 100 MHz, and shifts a pseudo-random stream
longer than any chain through all sixteen chains at once. Every ``scan_out``
bit is compared with the input delayed by the traced length and corrected for
the traced polarity, and a chain fails on any mismatch or undefined bit. The
check covers shift only: capture, at-speed testing and timing are not
covered. ``make scan-shift-bad`` swaps two SI links in chain 3 and ties one
flop's ``SE`` low in chain 7, and must see the check fail on both. The first
run of this check found the clock gates that synthesis inferred with their
test enable tied low, which stopped 13,366 chain flops in shift; the layout
now connects them to ``scan_en``.

``make reset-x`` starts the netlist with every flop at X, holds ``test_mode``
and ``scan_en`` at 0 and every data and handshake input at 0, and runs both
clocks. Both resets are held for 40 ``ring_clk`` cycles and then released.
After 100 more ``ring_clk`` cycles the control outputs are sampled on every
``clk`` cycle for 200 cycles, and any X or Z fails the check:

==============================  ==============================================
group                           outputs
==============================  ==============================================
descriptor and MMU              ``desc_ready``, ``mmu_req_valid``,
                                ``mmu_rsp_ready``, ``mmu_flt_valid``,
                                ``mmu_rpl_ready``
AXI4                            ``axi_arvalid``, ``axi_rready``,
                                ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``,
                                ``axi_bready``
register ring                   ``ring_out_valid``, ``ring_out_done``,
                                ``ring_out_write``
==============================  ==============================================

Payload buses are only counted, since they may stay X while their valid is
low, and the memory outputs are X until written. The check does not cover the
outputs while reset is asserted, or any traffic. ``make reset-x-bad`` feeds the
flop behind ``desc_ready`` from its own output, which removes its reset, and
must see the check fail.
