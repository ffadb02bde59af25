Skids of nine beats
===================

After the full-rate repairs (run record *Full rate, laid out once*) one
window of the interface's full-rate conditions still missed 98% on R: 4 KiB
copies from source offset 20 to destination offset 120 with R beats of
different IDs interleaved at random (``split_fixed_random`` of
``misaligned``). On the RTL of commit 2809427 it gave R 97.87 to 98.09% on
seeds 1 to 8 at six streams and failed ``misaligned`` on seeds 2 to 6, and it
missed on five of the eight draws at 8 and 12 streams. The reorder skids now
hold nine beats, and a bank is repeated without a second stream asking only
when the other skid holds eight. Every window now reaches 98% on every draw.

Cause
-----

With every tag in use the block is a closed loop: a tag stays out for the
chunk's whole life, and the subordinate runs out of ready beats when too few
of the 256 tags are waiting on reads. A monitor bound to the block outside the
committed bench followed each tag of ``split_fixed_random`` (seed 2,
``NUM_STREAMS`` 6) from its cut to its free. Mean cycles per chunk:

=========================================  ========
step                                       cycles
=========================================  ========
cut to translation request                 2.0
request to response (MMU model)            35.6
response to AR                             5.0
AR to first R beat                         140.6
first to last R beat                       11.7
last R beat to the chunk's first grant     192.5
first to last grant                        3.0
last grant to retirement                   97.5
retirement to free                         1.0
cut to free                                489.5
=========================================  ========

The chunks held 253 tags by Little's law (10,352 chunks freed in the 20,000
cycles), and 2.1 tags were free on average. The wait for the stream's order
after the data (192.5 cycles) is the largest step, and it is where the
drain's lost cycles land: record *Bank choice from the streams' asks* counted
about 340 cycles a window in which the drain read a bank that no stream asked
for, half of them repeats forced by a skid of six beats.

We first tried shortening the fixed steps. A copy of the RTL passed a request,
a response and an AR straight to the next register when its queue was empty,
which cut the cut-to-request step to 1.6 cycles and the response-to-AR step
to 3.7. The tags' life did not shorten (490.4 cycles), because the reads then
waited longer for the busy R channel, and R fell from 97.97 to 97.89% on the
same seed. That copy was not kept.

Skids of nine with the repeat at eight make the forced repeats and the falls
of ``axi_rready`` rarer, so the drain loses fewer cycles and the tags return
sooner. The change widens each skid count by a bit and adds two 520-bit
entries to each skid, 2,080 flops.

Bench
-----

R and W beats in percent of the 20,000-cycle windows (``tb/run.sh``); R is
interleaved at random except in ``split_fixed_oldest``. The figures of skids
of seven are those of the verification plan on commit 406d675.

==========================  ========================  ========================
window, ``NUM_STREAMS`` 6,  skids of seven            skids of nine
seeds 1 to 8                (RTL of commit 2809427)   (RTL of commit aa23259)
==========================  ========================  ========================
``workload``, six streams   R 99.26 to 99.48          R 99.53 to 99.69
``four``                    R 98.02 to 98.82          R 98.42 to 99.05
``split_fixed_oldest``      R 98.12 to 98.27          R 98.25 to 98.35
``split_fixed_random``      R 97.87 to 98.09,         R 98.04 to 98.28,
                            W 98.34 to 98.53          W 98.52 to 98.72
``split_fixed_random``,     R 97.83 to 98.03          R 98.03 to 98.21
8 and 12, seeds 1 to 4
==========================  ========================  ========================

All twelve runs pass on seeds 1 to 8 at six streams. At 8 and 12 streams
``workload``, ``unserviced`` and ``full_tables`` pass on seeds 1 to 4, and
every full-rate window reaches 98%. ``misaligned`` at 8 streams still fails
the page split bound on seeds 2 and 4 (43 idle W cycles against 42), as it did
with skids of seven. The Rev B bounds were generated again for the new depth
(``scripts/replay_bound.py``): a beat behind 2 to 7 others may now be present
1 to 4 cycles later than with skids of seven, because the forced repeat comes
later.

Skids of eleven with the repeat at ten were tried on seeds 1 to 8 and not
kept: ``split_fixed_random`` gave R 98.16 to 98.39%, a little above nine, but
``four`` fell to 98.09% on seed 8 (98.42% at nine), and each pair of entries
costs another 1,040 flops.

Layout
------

The flow ran from floorplan to GDS at four threads on the RTL of commit
aa23259, on the outline fixed at RTL freeze, and Rev B's edit scripts were
planned again on the new database (``make revb-edits``). The edit scripts of
the layout of commit 2809427, which was never signed off, are those of commit
406d675.

==================================  ======================  ======================
figure                              layout of 2809427       layout of aa23259
                                    (skids of seven)        (skids of nine)
==================================  ======================  ======================
cells from synthesis (flops)        112,089 (37,766)        117,227 (39,852)
setup at SS, hold at FF, finish     +43.6 ps, +9.9 ps       +86.8 ps, +9.9 ps
stage, extracted
clk insertion and skew              324.6 ps, 60.6 ps       323.0 ps, 62.1 ps
utilization, placed and routed      52.6%, 55.12%           54.0%, 57.00%
SLVT                                6.34%                   6.89%
drain and splitter loop margins     414.3 ps, 378.3 ps      385.9 ps, 392.9 ps
Rev B dry run, change (a) and (b)   12 gates, 46.8 ps;      12 gates, 94.4 ps;
                                    11 gates, 88.4 ps       11 gates, 115.7 ps
Rev B hold at FF, worst (endpoints  +22.7 ps (152)          +21.3 ps (153)
reached)
==================================  ======================  ======================

Every own check of both levels passes on the new layouts (``make
own-checks``, ``make own-checks-revb``): Rev B's two changes take 12 and 11
spare gates with no cell added, removed or resized, its XOR against Rev A
shows no difference on the layers below M1, and its routed netlist equals the
Rev B RTL. Utilization is open: the placed block reads 54.0% against the
floorplan check's 47% to 53%, and the routed block 57.00% against 49% to 55%,
both about the specification's 52%, since the die is within 0.3% of its
ceiling and cannot grow. Both stand in signoff/pending.

Sign-off
--------

``make signoff SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=7`` ran from a clean clone of
commit ded1258 from 05:01. Its layouts were the same to the byte as those
above (``11_finish.odb`` and the final netlist compared equal). Every check
that ended passed; the work stopped before the rest::

    Rev A   PASS  slack        39 of 39 items passed, 9088 s
            PASS  electrical   13 of 13 items passed, 9062 s
            PASS  lvs          7 of 7 items passed, 10528 s
            PASS  ir           2 of 2 items passed, 11118 s
            PASS  drc          3 of 3 items passed, 12327 s
            (also lock, size, design, structure, equiv, bench, coverage,
            rtl, gatesim, mutants, grid, crossings, parasitics,
            placement, corners, power)
    Rev B   PASS  slack        39 of 39 items passed, 11865 s
            (also lock, size, design, structure, bench, equiv, coverage,
            frozen, grid, rtl, gatesim, crossings, lvs, mutants, drc,
            power, parasitics, placement, corners)

Rev A's hold reports give +27.1, +16.0 and +8.5 ps at SS, TT and FF, and IR
drop 1.26% on VDD (7.97 mV) and 1.85% on VSS (11.7 mV), estimates since the
macros' power is stated, not modelled. Not reached: the constraint audits
(``exceptions``, ``constrained``, ``clocks``, ``sdc``), ``routing``,
``goals`` and ``record`` on both levels, ``ir`` on Rev B, and the own checks
that ``make signoff`` runs after each verdict (run by hand on the same
layouts, where they pass). The hand-off views were not rebuilt for this
layout. A first ``make signoff`` on commit 406d675 (skids of seven) was
stopped after nine passing checks on each level when the skids changed.
