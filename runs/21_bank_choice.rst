Bank choice from the streams' asks
==================================

On commit 14b88bc the full-rate window ``split_fixed_random`` of the run
``misaligned`` stays just below 98% on R: 97.78 to 98.03% on seeds 1 to 8 at
``NUM_STREAMS`` 6 (W 98.28 to 98.54%), and 97.86 to 98.00% on seeds 1 to 4 at
8 and 12. On seeds 1 to 4 at 6 the bench passes 47 of its 48 runs, and
``misaligned`` seed 2 misses at 97.88%. At 8, ``four`` misses on seed 4
(97.95%). We tried to make the drain's bank choice follow the streams that can
use a bank. No rule we tried beats the present one on every window, so the RTL
is unchanged.

Cause
-----

A monitor bound to the drain outside the committed bench followed each bank
decision to the requests it produced two cycles later. ``split_fixed_random``
at ``NUM_STREAMS`` 6:

===================================================  ===========  ===========
per 20,000-cycle window                              seed 1       seed 2
===================================================  ===========  ===========
cycles without a grant                               337          325
alternated to a bank that no stream asked for        156          171
repeat for a skid of six, unused                     180 of 238   143 of 181
repeat on ``asks_q``, unused                         1 of 1,162   5 of 1,334
===================================================  ===========  ===========

The repeats on ``asks_q`` are nearly always used. The loss is in the plain
alternation and in the forced repeat. A trace of the alternation losses shows
every stream with its head beat present in one bank, while only the stream
just granted has its next beat ready in the other. The drain reads the other
bank and finds that one stream only if the round robin happened to grant it,
which with five streams asking it mostly did not.

Rules tried
-----------

Each stream registered two flags per bank: its head operation could ask for
the bank, and the operation after it could (flushes and ready releases count
for both banks). A stream granted in the last cycle counted with the second
flag. That adds four flops per stream. The choice outside a run then read two
or more streams on the prepared bank as "asked for", and the other bank as
asked for when two or more streams can ask for it, or when every stream asking
for the prepared bank has its next beat ready in the other bank. The variants
repeated the prepared bank as follows, always keeping the repeat when the
other skid is fuller and holds six and never reading a bank three cycles
running:

=====  ==========================================================================
rule   the prepared bank is also repeated when
=====  ==========================================================================
a      it is asked for, and the other skid is fuller or the other bank is not
       asked for (any stream with its next beat in the other bank counts), and
       the prepared skid holds fewer than six beats
b      as a, but the other bank counts as asked for only when every stream
       asking for the prepared bank has its next beat there
c      as b, but never when the prepared skid is the fuller one
d      as b, but for the asks alone, with the other skid not fuller, only
       while the prepared skid holds fewer than four beats
e      as b, with one stream enough for the other bank to count as asked for
f      as b, with the repeat for skid pressure taken on ``asks_q`` as now
=====  ==========================================================================

Results, seeds 1 to 8 at ``NUM_STREAMS`` 6, R beats in % as lowest to highest
(mean), and ``axi_rready`` low with a beat offered, cycles:

=====  =======================  =======================  =======================  ==========
rule   ``four``                 ``split_fixed_oldest``   ``split_fixed_random``   ``rready``
                                                                                  low, fixed
                                                                                  random
=====  =======================  =======================  =======================  ==========
now    98.27 to 99.04 (98.60)   98.06 to 98.28 (98.18)   97.78 to 98.03 (97.94)   67 to 90
a      98.05 to 98.70 (98.38)   98.12 to 98.34 (98.20)   97.92 to 98.03 (97.97)   56 to 89
b      97.95 to 98.79 (98.39)   98.36 to 98.51 (98.44)   98.12 to 98.27 (98.21)   160 to 184
c      98.18 to 98.91 (98.48)   98.06 to 98.28 (98.19)   97.83 to 98.06 (97.98)   73 to 103
d      97.72 to 99.08 (98.58)   98.16 to 98.39 (98.30)   97.98 to 98.19 (98.09)   78 to 106
e      97.80 to 98.83 (98.33)   98.20 to 98.38 (98.26)   97.77 to 98.14 (98.04)   92 to 108
f      97.62 to 98.85 (98.39)   98.28 to 98.61 (98.47)   98.00 to 98.31 (98.21)   159 to 178
=====  =======================  =======================  =======================  ==========

Rule b lifts both fixed-offset windows by 0.1 to 0.4 points on every seed (W
in ``split_fixed_random`` 98.62 to 98.74%), and the means of the other split
windows and of the six-stream workload by 0.05 to 0.13. It loses about 0.2
points in ``four`` (seed 8 at 97.95%), and ``axi_rready`` is low with a beat
offered much more often (108 to 137 cycles in ``split_fixed_oldest`` against
15 to 32), because a repeat for the asks may now read the bank whose skid is
the fuller one. The rules that restrict that repeat (c, d) give much of the
gain back and still lose in ``four``. With rule b the
bench, its skid watch widened to the rule, passes 47 of 48 runs on seeds 1 to
4 at 6: ``misaligned`` seed 1 leaves W idle in 44 page split cycles, above 42.

A rule that may repeat without the other skid being fuller also changes the
Rev B replay bound. The replay bound script on the present rule still gives
the specification's table. Modelled with the asks free, rule b gives 5, 10,
13, 16, 19, 20, 21 and 20 cycles to the last grant for 0 to 7 beats ahead,
against 3, 9, 11, 12, 14, 16, 17 and 17.

At ``NUM_STREAMS`` 8 and 12 (seeds 1 to 4) rule b gains in every window,
``four`` included, but ``axi_rready`` low rises the same way, and
``misaligned`` seed 4 at 8 leaves W idle in 43 page split cycles:

==========================  =======================  =======================
R beats, %                  now                      rule b
==========================  =======================  =======================
``four``, 8                 97.95 to 98.44 (98.28)   98.46 to 98.76 (98.62)
``split_fixed_random``, 8   97.90 to 98.00 (97.95)   98.19 to 98.27 (98.22)
``four``, 12                98.31 to 98.81 (98.45)   98.43 to 99.05 (98.61)
``split_fixed_random``, 12  97.86 to 97.98 (97.91)   98.11 to 98.27 (98.17)
==========================  =======================  =======================

The loss in ``four`` at 6 is what keeps rule b out. Not checked: rules a and c
to f at 8 and 12, and timing or area of any rule, since none was kept.
