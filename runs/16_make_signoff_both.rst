Sign-off of both revisions in one run
=====================================

``make signoff`` ran from a clean clone of commit 7704591 (RTL of commit
0fdd316, flow of commit 9ed4fe9, ECO stages of commit d00ab37), with
``build/`` empty and the locked limits beside the clone, so that the
command's lock check judged both levels. It started at 08:28:56 and built
Rev A's layout to GDS in 12 minutes and Rev B's two ECO stages on it in two
more (four threads). It then ran ``signoff run signoff/LEVEL.toml -j 7 --record`` on
``drongo_ce`` and ``drongo_ce_revb`` side by side (signoff 1.6d), and each
level's own checks after its verdict. The machine ran nothing else.

Both levels gave SIGNOFF PASS: Rev A with 28 checks passed, Rev B with 29
(Rev B adds the frozen check). The lock check judged both levels this time
and passed. Rev A's command took 20,206 s (5 h 37 min) from 08:40:42 and Rev
B's 20,475 s (5 h 41 min) from 08:42:21, so ``make signoff`` reached both
verdicts 5 h 55 min after it started. That is about 45 minutes less than Rev
A's run alone in record *Sign-off of Rev A under the corrected limits*, which
had other work of the day beside it. The two constraint audits of each level
(``exceptions``, ``constrained``, ``clocks`` and ``sdc`` report together when
they end) took most of the time: Rev A's ended at 18,701 s and Rev B's at
19,893 s.

Rev A's figures equal those of record *Sign-off of Rev A under the corrected
limits* to the last digit, so its rows in ``runs/signoff.csv`` did not
change. The command wrote Rev B's 24 figures there for the first time
(``--record``), which a release run of Rev B needs. Rev B differs from Rev A in setup at SS and FF and in hold at FF in
``func``, each by at most 4.0 ps and each larger on Rev B, in hold at FF in
``shift`` (+4.6 against +3.3 ps), in wire length (383 um more) and in five
DRC markers of the unjudged rules. The IR drop of Rev B was judged here for the first time,
and reads as Rev A's, because the ECO changed no cell and the activity is
taken from the same bench.

Results
-------

Worst slack of each timing report, ps:

=============  =============  =============
mode, corner   Rev A          Rev B
               setup, hold    setup, hold
=============  =============  =============
func, SS       +82.5, +16.6   +86.5, +16.6
func, TT       +219.1, +13.2  +219.1, +13.2
func, FF       +263.5, +3.3   +265.7, +4.6
shift, SS      +635.1, +16.6  +635.1, +16.6
shift, TT      +755.4, +13.2  +755.4, +13.2
shift, FF      +822.5, +3.3   +822.5, +4.6
=============  =============  =============

Other figures of the same run:

=================================  ======================  ======================
figure                             Rev A                   Rev B
=================================  ======================  ======================
IR drop, VDD and VSS (estimate)    1.23% (7.77 mV),        1.23% (7.77 mV),
                                   1.78% (11.2 mV)         1.78% (11.2 mV)
DRC, seed 1 windows                PASS, 139,571         PASS, 139,576
                                   markers not judged      markers not judged
routed wire                        1,144,330 um            1,144,713 um
gates used by change               (none)                  (a) 12, (b) 11
clock skew and insertion, ``clk``  75.9 ps, 333.0 ps      75.9 ps, 333.0 ps
(own clock report, extracted)
=================================  ======================  ======================

Lines of the report, in the order each level printed them::

    Rev A
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 118 s
    PASS  structure    7 of 7 items passed, 155 s
    PASS  design       14 of 14 items passed, 169 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  crossings    10 of 10 items passed, 755 s
    PASS  placement    4 of 4 items passed, 1134 s
    PASS  gatesim      24 of 24 items passed, 1221 s
    PASS  mutants      2 of 2 items passed, 1374 s
    PASS  grid         7 of 7 items passed, 1465 s
    PASS  rtl          7 of 7 items passed, 1503 s
    PASS  lvs          7 of 7 items passed, 1962 s
    PASS  drc          3 of 3 items passed, 4062 s
    PASS  electrical   13 of 13 items passed, 6973 s
    PASS  parasitics   3 of 3 items passed, 6977 s
    PASS  slack        39 of 39 items passed, 6990 s
    PASS  corners      11 of 11 items passed, 6991 s
    PASS  power        4 of 4 items passed, 8563 s
    PASS  exceptions   3 of 3 items passed, 18701 s
    PASS  constrained  19 of 19 items passed, 18703 s
    PASS  clocks       16 of 16 items passed, 18703 s
    PASS  sdc          21 of 21 items passed, 18705 s
    PASS  macros       15 of 15 items passed, 19035 s
    PASS  ir           2 of 2 items passed, 19485 s
    PASS  routing      6 of 6 items passed, 20206 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drongo_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    Rev B
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 106 s
    PASS  structure    7 of 7 items passed, 150 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 276 s
    PASS  design       14 of 14 items passed, 353 s
    PASS  coverage     3 of 3 items passed, 520 s
    PASS  equiv        6 of 6 items passed, 788 s
    PASS  frozen       7 of 7 items passed, 823 s
    PASS  grid         7 of 7 items passed, 1067 s
    PASS  lvs          7 of 7 items passed, 1460 s
    PASS  placement    4 of 4 items passed, 1700 s
    PASS  gatesim      24 of 24 items passed, 1986 s
    PASS  rtl          7 of 7 items passed, 2221 s
    PASS  crossings    10 of 10 items passed, 2278 s
    PASS  mutants      2 of 2 items passed, 2613 s
    PASS  drc          3 of 3 items passed, 4046 s
    PASS  macros       15 of 15 items passed, 7135 s
    PASS  power        4 of 4 items passed, 7995 s
    PASS  electrical   13 of 13 items passed, 8812 s
    PASS  parasitics   3 of 3 items passed, 8816 s
    PASS  slack        39 of 39 items passed, 8830 s
    PASS  corners      11 of 11 items passed, 8831 s
    PASS  ir           2 of 2 items passed, 14771 s
    PASS  exceptions   3 of 3 items passed, 19893 s
    PASS  clocks       16 of 16 items passed, 19896 s
    PASS  constrained  19 of 19 items passed, 19896 s
    PASS  sdc          21 of 21 items passed, 19898 s
    PASS  routing      6 of 6 items passed, 20475 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drongo_ce_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


Own checks
----------

After each verdict ``make signoff`` ran that level's own checks on the same
layout, and both passed, Rev A's by 14:29 and Rev B's by 14:31. The whole
command ended at 14:31:50 with ``make signoff: 21774 s, passed`` (6 h 3 min).
Lines of the own checks' logs::

    Rev A
    cell check: PASS                      (101,518 cells, SLVT 3.6% synthesized)
    clk      34467  16  257.1  306.8  333.0  75.9   (extracted)
    ring_clk   419   0  201.0  207.2  210.2   9.2
    scan shift: build/pnr/drongo_ce.final.v, 8 s, pass
    RESET X PASS: 14 control outputs defined for 200 cycles after reset

    Rev B
    cell check: PASS                      (patched synthesis, SLVT 2.8%)
    a  12  6 AO22x1, 6 INVx1
    b  11  6 AO22x1, 5 INVx1
    cells added 0, removed 0, resized 0
    Rev B hold at FF: 150 endpoints reached by the changed nets
    gds_xor: XOR of 43 layers in 228 tiles of 20 um on 4 threads; 0 failed
    eqcheck Verdict: EQUIVALENT
    clk      34467  16  257.1  306.8  333.0  75.9   (extracted)
    utilization 51.86%; spare reach 25.2 um, at most 30 um
    SCAN SHIFT PASS: 16 chains, 39726 bits compared, 4662 cycles
    RESET X PASS: 14 control outputs defined for 200 cycles after reset

The XOR found no difference below M1. At M1 and above, M2 to M7 and their
vias differ in five tiles around the drain arbiter and the splitter, as in
record *Rev B ECO*. The hold check on the 150 endpoints that the changed nets
reach gives a worst of +18.7 ps at FF on Rev B against +13.2 ps on Rev A.

Not judged
----------

The command's DRC check ran the deck on 178 of the 888 windows of each die
(the default draw). Seeds 2 and 3 passed on both revisions earlier (record
*Other draws of the sign-off's samples*). Seeds 4 and 5 have still not run on
either revision, because each draw needs 6 to 7 GB beside a whole run that
already holds most of the memory. The IR drop and power figures are
estimates, since the memories' power is the specification's figure and their
timing views are typical only. Memory use was sampled only in the last 20
minutes of the command's run (up to 40 GB of the 48 GiB in use). The
release run (``make signoff RELEASE=1``) has not been made.
