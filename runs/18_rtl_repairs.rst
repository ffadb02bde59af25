Repairs of the RTL, laid out once
=================================

Five faults were seen at the ports of release 1.0, on both revisions and at
6, 8 and 12 streams. Each was mended at its cause in the RTL, each has a
directed phase or run of the testbench that fails on the RTL of release 1.0
and passes on the repaired RTL, and the repaired RTL was laid out once, with
Rev B's two changes made again as its metal-only ECO on that database.

Faults and repairs
------------------

*Stray translation responses.* The translation unit queued accepted
responses and decided at the queue head whether the tag was waiting, with the
chunk's flags taken as the response entered the queue. A stray for a free tag
that waited behind a stalled AR looked like the answer once the tag was given
out again, and its page went out on AR. A response is now judged as it enters
the queue, against the tag as it stood when the response was taken, and the
first response for a waiting tag ends the wait. Phase
``stray_before_reuse`` (run ``faults``) failed on the old RTL with an AR "in
the stray's page, while the MMU still held the answer to the tag's request".

*Write errors charged to the wrong chunks.* Completion kept a stream's failed
writes as four chunk intervals and joined a fifth to the last one, which then
covered the chunks between. B responses now fill per-stream write queues, a
credit step follows each stream's chunk links one chunk a cycle, and a failed
write marks its response on the tag of every chunk with a byte in its block.
Phase ``write_error_codes`` (run ``fence``) failed on the old RTL with 14
wrong records ("record of kind 2 with response 2 (SLVERR), but its own failed
writes answered DECERR").

*The fence waited for error records.* A fenced copy was cut only while its
stream held no tag, and a chunk with an AXI error holds its tag until its
record is sent. The splitter now counts each stream's chunks cut and not yet
retired, a chunk with an AXI error counting as retired when its record is
handed to the fault log. Phase ``fence_records_held`` (run ``fence``) failed
on the old RTL: no request of the fenced copy within 200 cycles of the B of
the earlier copy's release (it came 357 cycles later, once ``mmu_flt_ready``
rose).

*A bank 1 page split one cycle late.* The merged operation of a split beat in
bank 1 saw the next chunk's beat only from its registered presence, so it
asked a cycle late and missed its bank's cycle. It now sees the commit of the
same cycle. Phase ``page_split_latency`` (run ``latency``) failed on the old
RTL with the page's last block 10 cycles after the later of the two reads of
the split beat.

*Full rate under random interleave.* The drain read bank 0 in even cycles and
bank 1 in odd ones, so each bank took a write only every other cycle at full
rate, and when random returns drifted towards one bank its skid filled and
``axi_rready`` fell. The drain now chooses its read bank two cycles ahead
from the skid counts and the number of streams asking, and never reads one
bank three cycles running. The run ``workload`` now returns beats of
different IDs interleaved at random; on the old RTL it gave 95.03% on R and
95.50% on W (seed 1).

A third review of the repaired design found no lost data and no hang, and
four false figures or checks, each mended before the layout (*Drongo-CE
design review*, rows T1 to T5). One case stays open: copies in which every
destination page boundary falls inside a source beat reach about 97% on W,
as they did before the repairs (*Rates and latencies*).

Bench, seed 1
-------------

==============================  ====================  ====================
figure                          release 1.0 RTL       repaired RTL
==============================  ====================  ====================
``workload`` R and W, random    95.03%, 95.50%        98.75%, 98.92%
interleave
``misaligned`` W                98.99%                99.10%
``latency``, longest            9 (old judgement)     9
new phases                      4 fail                pass
==============================  ====================  ====================

Rev B's bench (``make revb-bench``) passes every run, with the replayed
chunks of ``replay_first`` at most 14 cycles from R to W (bound 18 behind a
full skid), and ``make revb-bench-on-reva`` still shows ``faults`` and
``ring`` failing on the Rev A RTL for their change. The protocol models
(``make model``) pass all seven runs with the chosen read bank (``drain``:
6,218,010 states).

Layout
------

Synthesis gives 108,612 cells against 101,518, mostly the per-stream write
queues' responses and the per-tag write error marks (35,650 plain flops against
34,288). Sized from the netlist, the core would have grown to 367.7 x
230.0 um and the die past the specification's 85,500 um2, so the floorplan
now keeps the outline fixed at RTL freeze (6733 sites by 842 rows) and prints
the utilization that the netlist gives it, 53.2% estimated.

The clock tree was the one target that the first layout of the repaired RTL
missed. With the SLVT ``BUFx12`` and ``BUFx8`` of release 1.0 the tree of
35,899 sinks reached 354.8 ps at its latest register (extracted), against 350
ps, with skew 78.3 ps. The late registers lay in the south centre, in the write
staging FIFO below the rotator, the far end of the tree from the ``clk`` pin on
the north edge. Two changes were tried from the same placed database:

====================================  ==========  =======  ==========  ==========
clock tree (same placement)           insertion   skew     setup SS    hold FF
====================================  ==========  =======  ==========  ==========
``BUFx12``, ``BUFx8`` (release 1.0)   354.8 ps    78.3 ps  +76.6 ps    +7.7 ps
``BUFx24`` root, ``BUFx16f`` added    330.3 ps    62.5 ps  +47.6 ps    +1.8 ps
clock on M5 to M7, estimated on M6    331.5 ps    65.7 ps  +61.9 ps    +2.3 ps
====================================  ==========  =======  ==========  ==========

The clock's routing layers also steer the placement, which the placer's
congestion estimate takes from them, and on the placement that they gave the
skew reached 88.5 ps. The larger buffers change nothing before the tree, so
the flow took them, with a hold margin of 8 ps in place of 5 because both
trials left hold at FF near 2 ps. From floorplan to GDS the flow then gave:

=================================  ====================  ====================
figure (finish stage, extracted)   release 1.0           repaired RTL
=================================  ====================  ====================
cells from synthesis               101,518               108,612
Rev A setup at SS, hold at FF      +84.0 ps, +5.4 ps     +85.5 ps, +10.3 ps
Rev B setup at SS, hold at FF      +74.0 ps, +5.4 ps     +36.2 ps, +10.3 ps
clk insertion and skew             333.0 ps, 75.9 ps     335.8 ps, 68.7 ps
drain and splitter loop margins    408.6 ps, 357.3 ps    342.4 ps, 391.1 ps
Rev B gates, change (a) and (b)    12 and 11             12 and 11
=================================  ====================  ====================

Rev B's two changes were planned again on the new database (``make
revb-edits``), and the new edit scripts replace those of release 1.0, which
stay in ``eco/release_1_0`` and run at commit 5db6e79.

Sign-off
--------

``make signoff`` ran from a clean clone of commit b45bf5a, with ``build/``
empty and the locked limits beside the clone (signoff 1.6d, seven jobs a
level, the two levels side by side, four threads for the layout). Both levels failed one item, the same on each, and passed
every other check that had ended.

The failing item on both levels was the same::

    FAIL  electrical   12 of 13 items passed, 3938 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_wready

The placement repair stage gives every switching port a ``BUFx2``, but a port
that a placement buffer already served gets no new one. Here ``axi_wready``
drove a buffer that the placer's timing repair had put in, and setup repair
in the same stage then removed that buffer while it restructured the logic
behind it, so the port met an AND gate. The stage now marks every port's
buffer ``dont_touch`` right after ``buffer_ports`` (1,976 buffers), so later
repair can neither remove nor resize them (commit ac3a47c). On the layout
rebuilt from ``7_place_repair``:

=================================  ====================  ====================
figure (finish stage, extracted)   commit b45bf5a        commit ac3a47c
=================================  ====================  ====================
Rev A setup at SS, hold at FF      +85.5 ps, +10.3 ps    +59.7 ps, +10.9 ps
Rev B setup at SS, hold at FF      +36.2 ps, +10.3 ps    +59.7 ps, +10.9 ps
clk insertion and skew             335.8 ps, 68.7 ps     333.4 ps, 54.1 ps
drain and splitter loop margins    342.4 ps, 391.1 ps    389.4 ps, 354.4 ps
routed utilization                 53.5% (estimate)      53.88%
=================================  ====================  ====================

``make signoff`` then ran again from a clean clone of commit ac3a47c (signoff
1.6d, seven jobs a level). The layout repeated the figures above. The two
commands ran side by side until Rev A's was stopped by the kernel for lack of
memory in its DRC step, where it held 21 GB while Rev B's held 17 GB. Rev A's
own checks then passed, and ``make signoff-drongo_ce`` started its command
again beside Rev B's, with 32 GB of swap added to the machine (at most 3 GB
of it used). When the work stopped both were in the constraint audits::

    Rev A   PASS  drc          3 of 3 items passed, 3958 s
            PASS  electrical   13 of 13 items passed
            PASS  slack        39 of 39 items passed, 9405 s
    Rev B   PASS  frozen       7 of 7 items passed, 1105 s
            PASS  mutants      2 of 2 items passed, 3683 s
            PASS  electrical   13 of 13 items passed, 8772 s
            PASS  slack        39 of 39 items passed, 8800 s

Rev A passed 22 checks and Rev B 21, none failing. The sign-off timer gave
setup +60.6 ps (Rev A) and +63.1 ps (Rev B) at SS, and hold +10.8 ps at FF on
both. Rev B's control draw of mutants left one survivor, the fault log's
replayed event held at 1, which on Rev B only marks the chunk that takes the
last replayed tag as a replay. The Rev B bench's ``replay_first`` phase now
ends with ten rounds that catch it (commit 349ed01), and ``signoff run
signoff/drongo_ce_revb.toml --only bench,coverage,mutants`` on that bench
passed, with the two survivors of the whole draw that mark redundant logic.

What was not run: the rest of that ``make signoff`` (clocks, sdc,
constrained, exceptions, ir, routing, goals and record on both levels, macros
and the own checks on Rev B), which stand in ``signoff/pending``; the
hand-off views of the new layout; a release run
(``RELEASE=1``) of the repaired layout; the DRC draws with seeds 2 to 5 and
the mutant draw with seed 2, which ran on release 1.0's layouts and RTL only.
