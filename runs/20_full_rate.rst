Full rate, laid out once
========================

The repaired RTL of commit 8a6d3b5 missed 98% at the ports in two cases that
the interface's full-rate conditions cover, on both revisions and at 6, 8 and
12 streams: four active streams with R beats of different IDs interleaved at
random, and copies whose destination pages end inside a source beat. Each was
mended at its cause, the bench gained closing phases that measure both cases,
a fourth review of the change found one hang, mended before the layout, and
the RTL was laid out once on the same outline, with Rev B's two changes made
again as its metal-only ECO.

Faults and repairs
------------------

*A shared source beat was read twice.* Where a destination page boundary falls
inside a source beat, both chunks read that beat, an R beat with no W beat of
its own, so W stayed 1 to 1.5% below R. Every source beat is now read once.
The earlier chunk reads it, unless the copy starts in that beat in bank 1 or
ends in it; the later chunk reads it then, and the earlier chunk's operation
takes the beat from the later chunk's slot. A chunk that lies inside the
shared beat has no read and sends no AR, and the merged bank 1 operation waits
for the later chunk's translation instead of its beat. The split cursor works
out each chunk's read a cycle ahead with its length, and the drain derives the
same choice from the same geometry. The bench's reference model predicts each
AR by the rule and the memory model fails a second read of a source block; on
the old RTL ``misaligned`` failed on seeds 1 to 4 at the first shared beat
("AR on id 78: addr 0x222bd03c4e80 len 1, expected 0x222bd03c4ec0 len 0 ...
its first source beat is read by the chunk before it").

*Four streams lost drain cycles.* An instrumented copy of the RTL counted why
the drain granted nothing. With four streams on seed 1 at six streams it was
idle in 397 cycles of the window, 292 of them repeated reads of a bank that
no stream asked for, forced whenever a skid held four beats, and
``axi_rready`` was low in 198 cycles, each time with a skid at its full five.
The idle streams' reserves held 4, 8 or 16 tags at 6, 8 or 12 streams, but
freeing them raised R by only about 0.1 point. Skids of seven with the same
repeat at four kept ``axi_rready`` high and made R worse (97.61 to 98.33%).
The skids now hold seven beats and a bank is repeated without a second stream
asking only at six, and only a stream with work keeps a reserve.

*A hang found by review.* The fourth review (*Drongo-CE design review*, row
U1) worked a copy that ends inside a source beat split by a page boundary: the
chunk inside that beat has no read and drains from the next chunk's slot,
while the chunk before it waits for that operation to write its last block,
so three chunks of a stream need tags together. With a reserve of 2 and
stream 0 stuck at its cap of 246 tags, five streams with one such 48-byte copy
each stopped with two tags. The reserve is now 3 and the cap 256 - 3 x
(``NUM_STREAMS`` - 1), 241 at six streams. The phase ``reserve_chain`` of
``unserviced`` fails on the RTL with a reserve of 2 ("streams 1 to 5 did not
retire their copies within 300 cycles while stream A waited; they held at
most 2 2 2 2 2 tags") and passes in 174 cycles on seed 1.

A second attempt on the drain, a bank choice that follows the streams that
can use a bank, raised the fixed-offset windows but lost in the four-stream
phase and was not kept (run record *Bank choice from the streams' asks*).

Bench
-----

Full-rate windows of 20,000 cycles after 3,000 of warm-up, R and W beats in
percent of the window, NUM_STREAMS 6, seeds 1 to 4 (``tb/run.sh``). R is
interleaved at random among the IDs with a beat ready except in
``split_fixed_oldest``, which returns the oldest ready burst first. ``four``
takes reads up to 246 cycles after AR and B up to 118 cycles after W. The old
RTL's figures are those of commit a1570f1, where ``misaligned`` read its
windows with the shared beat read twice (a bench switch since removed):

==========================  ========================  ========================
window                      RTL of commit a1570f1     RTL of commit 2809427
==========================  ========================  ========================
``workload``, six streams   98.60 to 99.03, W 98.81   99.26 to 99.46, W 99.53
                            to 99.24 (seeds 1-16)     to 99.65
``four``                    97.52 to 97.78, W 97.72   98.44 to 98.62, W 98.67
                            to 98.03                  to 98.80
``split_six``               W 97.61 (seed 1)          99.00 to 99.17, W 99.25
                                                      to 99.32
``split_wready``            W 97.50 (seed 1)          99.08 to 99.22, W 99.31
                                                      to 99.36
``split_four``              W 97.30 (seed 1)          98.66 to 98.89, W 98.81
                                                      to 99.17
``split_fixed_oldest``      W 97.16 (seed 1)          98.12 to 98.27, W 98.53
                                                      to 98.56
``split_fixed_random``      W 96.89 (seed 1)          97.88 to 98.09, W 98.41
                                                      to 98.53
==========================  ========================  ========================

``split_fixed_random`` stays below 98% on R on seeds 2, 3 and 4 (97.97,
97.94, 97.88%), and at 8 and 12 streams on seeds 1 and 2 (97.94 to 97.98%).
Its copies read 65 beats and write 65 blocks and 0.3 releases each, so R
reaches 98% only with W at about 98.5%. The drain still loses cycles to a
bank that no stream asks for (about 150 alternations and 150 forced repeats a
window). The page split bound of ``misaligned`` (42 idle W cycles) gave 30 to
42 on seeds 1 to 4 and was exceeded at 8 streams on seed 2 (43).
``make revb-bench`` passes every run on seed 1 (four-stream phase R 98.60%, W
98.76%). The verification plan gives the full tables.

Layout
------

The flow ran from floorplan to GDS at four threads on the RTL of commit
2809427 in 14 minutes, on the outline fixed at RTL freeze. Rev B's edit
scripts were planned again on the new database (``make revb-edits``), and
those of the repaired RTL's signed-off layout stay in ``eco/repaired_rtl``,
which run at commit 2e8ee77.

==================================  ======================  ======================
figure                              layout of ac3a47c       layout of 2809427
==================================  ======================  ======================
cells from synthesis (flops)        108,612 (35,654)        112,089 (37,766)
setup at SS, hold at FF, finish     +59.7 ps, +10.9 ps      +43.6 ps, +9.9 ps
stage, extracted
sign-off timer, ``func``: setup     +60.6, +207.0,          +57.8, +184.1,
SS, TT, FF                          +263.4 ps               +246.5 ps
sign-off timer, ``func``: hold SS,  +25.1, +16.2, +10.8 ps  +28.8, +16.9, +9.3 ps
TT, FF
clk insertion and skew              333.4 ps, 54.1 ps       324.6 ps, 60.6 ps
utilization, routed                 53.88%                  55.12% (open)
SLVT                                6.32%                   6.34%
drain and splitter loop margins     389.4 ps, 354.4 ps      414.3 ps, 378.3 ps
Rev B gates, change (a) and (b)     12 and 11               12 and 11
Rev B hold at FF, worst (endpoints  +15.2 ps (153)          +22.7 ps (152)
reached)
==================================  ======================  ======================

The sign-off timer's figures are from ``signoff run --only slack,electrical``
on Rev A's layout, one corner at a time, which passed both checks. In
``shift`` setup was +797.3, +867.7 and +903.9 ps at SS, TT and FF, and hold as
in ``func``::

    PASS  electrical   13 of 13 items passed, 5855 s
    PASS  slack        39 of 39 items passed, 5862 s
    figures: period_ns=1 setup_slack_ns=0.057811 hold_slack_ns=0.009323

Every own check of both levels passes (``make own-checks``, ``make
own-checks-revb``): Rev B's XOR shows no difference on the 36 layers below M1
and its routed netlist equals the Rev B RTL. Routed utilization is 55.12%,
above the check's 49% to 55% about the specification's 52%: the 2,080 skid
flops come into an outline whose die is within 0.3% of the specification's
ceiling, so the row ``utilization`` in signoff/pending keeps
it open. The placed block reads 52.6%, inside 47% to 53%.

Not done
--------

The whole sign-off command (``make signoff``) has not judged this layout, so
the design of this commit is not signed off. The protocol models check the
reserve at their own sizes but do not model a chunk that drains from the next
chunk's slot, so the third tag rests on the bench's ``reserve_chain``. No
bound is derived for a replayed chunk without a read of its own (review row
U3).
