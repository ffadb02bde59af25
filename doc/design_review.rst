Drongo-CE design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and later a second time on the same basis. The
repairs of the translation, completion, fence, drain and reorder buffer were
reviewed a third time, from the specification and the interface, with the RTL
at hand to check a case, and the full-rate repairs a fourth time on the same
basis. Each
finding below was worked through as a concrete case, and the plan was changed
where the case held. Severity is given by section for the first review and by column for the
second. The last column names the bench run (``+test=NAME`` of the
top-level testbench), the assertion or the flow run that shows the fix.

First review, serious findings
------------------------------

====  ============================================================  ===========================================================  ====================================
id    failing case                                                  fix                                                          covered by
====  ============================================================  ===========================================================  ====================================
R1    A 128-bit chunk-table entry on two single-ported macros,      Two halves addressed apart: the request half is written at   ``workload`` (98% read and write);
      written at split and at response and read at drain, needs     split and read only after a fault or AXI error; the write    the wrappers' assertion that no
      1.5 to 2 accesses a cycle; the rate tops out at 50 to 67%.    half holds the destination PA, written at the response and   macro is asked for a read and a
                                                                    read by the drain only for chunks that start a page.         write in one cycle
R2    Presence snooped only at head and next misses a third         Presence per tag and bank in flops, set when the beat is     ``reorder`` (reversed and
      chunk's early return, and a beat still in the write skid is   written into its bank, or as it enters an empty skid whose   interleaved returns, skid
      taken for present, so the drain reads the slot's previous     bank the drain cannot read next cycle; the window loads it   collisions); the drain pipeline
      data.                                                         a cycle ahead and compares with the same cycle's marks.      model (*Protocol models*)
R3    Single-ported staging that writes every beat and reads it     Beats pass to W on a flop path; the staging memory takes     ``misaligned`` (random WREADY,
      back needs two accesses a cycle after one cycle of            beats only under back-pressure, is written only when a beat  then 98% on W with WREADY high)
      back-pressure, halving W for good.                            arrives and read only when none does; the drain holds while 
                                                                    it would not empty in time.
R4    Bank = beat index: eight first beats in a row all go to       Bank = source address bit 6 and a drain that chooses its     ``workload`` (runs of eight),
      bank 0 against a drain that alternates banks, holding R at    read bank from the skids (see S4 and T5 below).              ``reorder``
      about 80%.
R5    A core reset alone in mid-traffic: a stale R beat lands on    ``rst_n`` also resets the fabric hub's port and the MMU's    ``reset_core``
      a reused tag, a stale B retires a new chunk, and the hub      side of the MMU ports, as AXI4 resets both ends together.
      pairs a new W with an old AW.                                 The integration notes and the bench models follow it.
R6    A synchronous reset through a two-flop synchronizer leaves    The synchronizer asserts at once for the AXI4 and MMU        ``reset_core``: no handshake on
      ready high for up to three cycles after ``rst_n`` falls, so   ports; the logic and ``desc_ready`` enter reset together on  those ports from the reset edge,
      descriptors are accepted and then wiped.                      a clock edge (see S5).                                       none on ``desc_`` from the second
                                                                                                                                 edge, until release
R7    Change (b) keyed on the fault flag acts only after the MMU    Rev A keeps a per-stream flag set while any chunk of the     ``ring`` (the bit is stored and
      answers, by when up to 100 later chunks have passed.          stream is at the MMU or faulted; change (b) masks            ignored in Rev A; the same run
                                                                    eligibility with it.                                         checks the hold when the ID reads
                                                                                                                                 Rev B); Rev B bench run with a
                                                                                                                                 fault storm (with the Rev B patch)
R8    Change (a) built from scattered spares costs 300 to 430 ps    The spare mux is AO22x1 with the group's inverter; Rev A     ``make loop-margin`` (the Rev A
      against a 250 ps reserve; the grant also forms the macro      presents the change's inputs as sized flops, registers the   reserve on both loops); Rev B dry
      address.                                                      grant before the address, keeps ``NUM_STREAMS`` + 2          run on the first routed database
                                                                    low-Vt spare groups within 15 um, and reserves the dry       (gate count and slack)
                                                                    run's cost plus 100 ps.
R9    With one fault on stream 0 and eight streams running, the     A ring register, ``TAG_SHARE`` (reset 64), caps the tags     ``unserviced``
      stream takes all 256 tags within about 4 us and stops the     of a stream with a pending fault.
      others until the replay.
====  ============================================================  ===========================================================  ====================================

First review, moderate findings
-------------------------------

====  ============================================================  ===========================================================  ====================================
id    failing case                                                  fix                                                          covered by
====  ============================================================  ===========================================================  ====================================
R10   With the IR source model unstated, a point source per bump    Bump grid stated (50 um per rail, 16 um pads), each bump     sign-off ``ir`` on the routed
      50 um apart read 2.7% against 2%.                             fed as points under its pad, mesh up to M9.                  design
R11   A hand-built M7 trunk kept from the tree builder leaves       The tree builder roots at the pin, with clock wire           own insertion and skew script over
      gated branches unbalanced (84 ps against 80).                 estimated on M5.                                             registers and macro clock pins
R12   The reserved bit's synchronizer at the ring node is about     The synchronizer stands beside the splitter, last stage      Rev B dry run, slew on the
      215 um from the splitter; an x1 flop then gives about 400     sized for the change's load.                                 changed nets
      ps of slew against 320.
R13   A release chunk has no read beat, so a drain that waits for   A release is ready once it is its stream's oldest            every run ends copies with a
      a present beat never drains it.                               unretired chunk and is translated.                           release; the scoreboard checks the
                                                                                                                                 order
R14   300 cycles of read, 200 of write response and 20 of           The interface states the latencies for which full rate       ``workload``; ``long_latency``
      translation exceed the 512 cycles that 256 tags cover at      holds, and the bench models stay inside them.                reports its rate
      full rate.
R15   Staging strobes, addresses and IDs for 64 beats are about     Strobes kept as first and last byte; AW issued as the beat   first synthesis cell count
      7,000 flops that no budget counts.                            enters the write path, so no address is staged.
====  ============================================================  ===========================================================  ====================================

First review, lesser points
---------------------------

===============================================================  ===========================================================  ====================================
case                                                             fix                                                          covered by
===============================================================  ===========================================================  ====================================
A ring register written again before its handshake completes     A dirty bit sends it again; the core ends with the last      ``ring`` (two writes in a row)
was lost.                                                        value.
Ring reads return in the same flit.                              Status and counters come from ring-side snapshots no older   ``ring``
                                                                 than 16 ``ring_clk`` cycles.
A register behind a closed clock gate missed the synchronous     The reset is ORed into every clock-gate enable.              gate-level runs from random starts
reset.
An ICG with its test enable held at 1 passes no edge in          The flow's constraints leave ``scan_en`` free.               sign-off ``timing`` in both modes
OpenSTA.
AXI4 error responses had no path.                                One record of its own kind at retirement, and a status bit   ``faults``
                                                                 in the copy's release.
A replay for a tag that is not waiting had no rule.              Dropped and counted; the replay port never waits on the      ``faults`` (stray replays)
                                                                 request port.
"Above 12 streams would not fit" was wrong.                      Change (b) at two gates a stream fits up to 15; 6 to 12      none needed
                                                                 stand.
Hold buffers at the macro inputs were not counted.               Counted in the area at placement.                            placement run records
98% needs copies of about 3 KiB or more when each ends with a    The workload uses copies of 4 KiB or more.                   ``workload``
release.
With ``AWID`` = stream, one stream's writes share an ID.         The integration notes state the hub's ordering that full     *Integration notes*
                                                                 rate assumes.
===============================================================  ===========================================================  ====================================

Second review
-------------

====  ========  ============================================================  ===========================================================  ====================================
id    severity  failing case                                                  fix                                                          covered by
====  ========  ============================================================  ===========================================================  ====================================
S1    serious   Stream 0 alone, with a 300-cycle page walk, takes all 256     Every stream has 2 tags reserved at all times, whether or    ``unserviced`` (stream 0 alone
                tags before its first fault is known; the tag share then      not a fault is pending; 2 because a chunk whose last bytes   first, then the others arrive)
                frees nothing, and a copy on stream 1 that would bring in     share a destination block with the next chunk retires only
                the missing page never gets a tag.                            after that chunk.
S2    serious   Copy 2 (Y to Z) reads Y before copy 1 (X to Y) of the same    A descriptor flag, ``fence``, holds a copy until every       ``fence``
                stream has written it.                                        earlier copy of its stream has retired; without it the
                                                                              outcome of overlapping copies is undefined (stated in
                                                                              *Drongo-CE interface*).
S3    serious   With ``mmu_flt_ready`` low, AXI error records of retired      The fault buffer is addressed by tag with one unsent record  ``faults`` (``mmu_flt_ready`` low
                chunks pile up in a 256-record FIFO while their tags are      per tag; an AXI error record is written at retirement and    for long stretches)
                reused, and it overflows.                                     the tag is freed only when the record has been sent; a
                                                                              replay is accepted only after the fault record has left.
S4    serious   With bank = beat XOR parity, eight streams in step drain one  Bank = source address bit 6, so every stream's beats         ``workload``, ``reorder``
                bank for 16 beats, then the other, while R beats wait for     alternate banks, and requests are masked by the read bank
                the busy bank; about 73% of the rate.                         before their register; R writes the other bank.
S5    moderate  ``desc_ready`` gated by the asynchronously asserted reset     The logic's reset and the ``desc_ready`` gate are taken two  ``reset_core`` (checks that
                can fall anywhere in a cycle while the descriptor source,     flops after the synchronizer, so both change on a clock      ``desc_ready`` falls on the
                which is not reset, samples it; its pointer and count can     edge. The AXI4 and MMU ports keep the asynchronous gate,     second edge)
                then disagree.                                                because their far ends are reset together with the core.
====  ========  ============================================================  ===========================================================  ====================================

Third review
------------

The third review worked each repair through concrete cases and found no lost
or corrupted data and no hang. Its findings were against figures and the
testbench:

====  ========  ============================================================  ===========================================================  ====================================
id    severity  failing case                                                  fix                                                          covered by
====  ========  ============================================================  ===========================================================  ====================================
T1    moderate  With the read bank chosen, a bank can be read twice running,  The *Rev B* bound was derived again for the chosen bank:     ``faults`` of the Rev B bench, phase
                so a skid no longer writes every other cycle. A replayed      present at most 1, 5, 6, 8, 9 and 9 cycles after the R       ``replay_first``, seeds 1 to 16
                beat behind one skid entry was present 5 cycles after its R   handshake behind 0 to 5 skid entries, granted within 3
                handshake against the 2 + 2s = 4 of *Rev B*, and reached W    cycles of being present, W 6 cycles after the grant.
                in 14 cycles against 12.
T2    moderate  The Rev B bench took each cycle's bank from the even/odd      The bench takes the bank of each grant from the beat that    ``make revb-bench``, ``make revb-
                turn and failed ``faults`` on the repaired RTL ("granted in   its write carries, and tracks the skids from the ports.      bench-on-reva``
                a cycle of the other bank").
T3    moderate  ``latency`` failed on a page split: the copy's last block,    The testbench times the first write with bytes of the        ``latency``, phases
                C's second write with bytes of its last beat, left 10 and 11  completing beat, under the interface's head rule, and C of   ``page_split_latency`` and
                cycles after it, while C was not at the head by the           that case is not judged.                                     ``shared_block_latency``
                interface's rule.
T4    moderate  Six streams of 4 KiB copies from source offset 20 to          The credit step takes a write that ends no chunk together    ``misaligned`` (W 99.10% on seed 1);
                destination offset 120 (mod 128): each copy has 65 W beats,   with the next, so it keeps ahead of one write a cycle. The   the case itself is open
                66 R beats (the split beat is read twice) and two writes      extra R beat of a split source beat is stated in *Rates and
                that end two chunks. W reached 97.1% and R 98.2%, and the     latencies*, and such copies reach about 97% on W.
                credit step, one write a cycle, capped W at 65/67.
T5    lesser    Sentences and comments still said that the drain reads the    Rewritten for the chosen bank (specification, protocol       ``make model``
                banks in alternate cycles (model comments, testbench          models, model comments, testbench).
                comments and the skid watch's premise).
====  ========  ============================================================  ===========================================================  ====================================


Fourth review
-------------

The fourth review worked the full-rate repairs (every source beat read once,
a tag reserve only for streams with work, and skids of seven beats with their
bank choice) through concrete cases, and reproduced its one hang in
simulation:

====  ========  ============================================================  ===========================================================  ====================================
id    severity  failing case                                                  fix                                                          covered by
====  ========  ============================================================  ===========================================================  ====================================
U1    serious   A misaligned copy ends inside a source beat that a            The reserve of a stream with work is 3 and one stream holds  ``unserviced``, phase ``reserve_chain``
                destination page splits, so the chunk E inside that beat has  at most 256 - 3 x (NUM_STREAMS - 1) tags (241 at six
                no read and drains from the next chunk L's slot, and the      streams); the specification's tag text gives the case.
                chunk P before E waits for E's operation to write its last
                block. With stream 0 stuck on an unserviced fault at the cap
                of 246 tags, five streams with one 48-byte copy each (source
                offset 0x070, destination offset 0xFE0) stopped holding P
                and E, with no tag left for L.
U2    moderate  The specification's four-stream rates (R 98.61 to 99.21%)     The two use different traffic: the specification's table     ``workload``, phase ``four``
                were not reproduced by the bench's phase ``four`` (R 98.27    takes reads up to 240 cycles and B up to 90, the bench's
                to 99.04% on seeds 1 to 8), and the Rev B bench's ``four``    phase reads up to 246 and B up to 118; each document states
                gave R 97.80% on seed 1.                                      its own. With the reserve of 3 the Rev B bench's phase
                                                                              gives R 98.08 to 98.86% over seeds 1 to 16.
U3    lesser    The Rev B bound has no case for a replayed chunk without a    *Rev B* says that the table covers replayed chunks that      none yet
                read of its own, which also waits for its translation after   read their own beats and that no bound is derived for one
                the replay.                                                   without a read. Open.
U4    lesser    The size and floorplan figures were those of five-beat        Synthesis and the layout were run again and the figures      ``make synth-check``, ``make utilization``
                skids.                                                        restated; routed utilization is 57.00% against 52% with the
                                                                              skids of nine, open in signoff/pending.
U5    lesser    *Translation port* said that every good data-chunk response   The sentence names a data chunk with a read.                 text only
                waits for AR room, which a chunk without a read never does.
====  ========  ============================================================  ===========================================================  ====================================

The skids were later deepened from seven beats to nine, with the repeat
without a second stream at eight instead of six, because copies whose
destination pages end inside source beats still missed 98% on R with reads
interleaved at random (*Drongo-CE specification*, *Bank choice*). The change
is one of size only. The ready rule, the repeat threshold and the skid
overflow assertion are written in the skid depth, the drain still never reads
one bank three cycles running, on which the early presence mark rests, and
the Rev B replay bound was generated again for the new depth. These points
were checked against the RTL, but the change has not had a review round of
its own, so the table gains no row.
