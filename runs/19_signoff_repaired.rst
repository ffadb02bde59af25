Sign-off of the repaired layout
===============================

The sign-off command judged both levels of the repaired RTL's layout (flow
of commit ac3a47c, run record *Repairs of the RTL, laid out once*) from a
clone at commit 1953c25, which differs from commit 4bfc869 only in an empty
pending list. The clone's ``build/`` held the layouts that ``make signoff``
of commit ac3a47c had built in the same clone: Rev A from synthesis to GDS
and Rev B's two ECO stages on it, at four threads. Between commits ac3a47c
and 1953c25 no input of either layout changed (the sign-off recipe's
``SIGNOFF_PARALLEL`` lines in the Makefile, the Rev B bench patch and its
expected messages in ``eco/eco.mk``, documents and pictures), and make found
both layouts up to date. It rebuilt Rev B's source tree from the commit, for
the new Rev B bench, and synthesized Rev B's RTL again for the command's
``rtl`` and the own equivalence check (108,770 cells).

How it ran
----------

Rev A's command (``signoff run signoff/drongo_ce.toml -j 7 --record``,
signoff 1.6d) started at 15:17. A dry run of make (``make -n
signoff-levels``) started it, because the sign-off recipe calls make and make
runs such a recipe even in a dry run. The dry run's make was then stopped, so
that it would not go on to Rev B with the old Rev B tree, and the command ran
on by itself to its verdict. Rev B's command started at 15:52 from ``make
signoff-drongo_ce_revb``, after its source tree and synthesis. Each level's
own checks and hand-off views were run with ``make own-checks``, ``make
own-checks-revb`` and ``make handoff HANDOFF_LEVEL=...`` in the same clone
while the commands ran (at ``nice`` 10): all four passed, in 132 s, 506 s,
146 s and 169 s. Beside the commands ran only these and the
mutant draws below; the machine had 32 GB of swap, of which at most 2 GB
was used at the samples taken.

Own checks and hand-off views
-----------------------------

Rev A's own checks repeated the figures of run record *Repairs of the RTL,
laid out once*: 108,612 cells from synthesis; ``clk`` 333.4 ps insertion and
54.1 ps skew over 35,899 sinks and ``ring_clk`` 160.7 and 8.6 ps
(extracted); 53.88% utilization at aspect 1.599; 6.32% SLVT of 145,162
cells; the farthest core point 25.4 um from a spare group, spares 2.04% of
the cell area; loop margins 389.4 ps (drain) and 354.4 ps (splitter); the
Rev B dry run passed; scan shift passed on 16 chains of 36,298 flops and no
control output was undefined in the 200 cycles after reset.

Rev B's own checks on its routed database:

==========================================  ==========================================
check                                       result
==========================================  ==========================================
edit scripts (``revb-edits-check``)         the committed scripts are the planner's
gates (``revb-gates``)                      change (a) 12 (6 AO22x1, 6 INVx1), change
                                            (b) 11 (6 AO22x1, 5 INVx1); 0 cells added,
                                            removed or resized
hold at FF (``revb-hold``)                  153 endpoints reached by the changed nets:
                                            worst +15.2 ps (+17.1 ps on Rev A), largest
                                            loss 10.7 ps
XOR against Rev A (``revb-xor``)            no difference on the 36 layers below M1;
                                            differences on M1 and above only
equivalence (``revb-equiv``)                the routed netlist equals the Rev B RTL
clock (extracted)                           ``clk`` 333.4 / 54.1 ps, ``ring_clk``
                                            160.7 / 8.6 ps, as Rev A
utilization, SLVT                           53.88%, 6.32%, as Rev A
scan shift, reset X                         pass
==========================================  ==========================================

The hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF, SDC of
each mode, timing reports and pin order) were written for both levels, each
corner in an openroad session of its own. Their timing, on the flow's
extracted wires, in ps:

==============  ================  ================
mode, corner    setup             hold
==============  ================  ================
func, slow      +63.0             +24.1
func, typical   +207.1            +16.3
func, fast      +263.1            +10.9
shift, slow     +801.2            +24.1
shift, typical  +870.3            +16.3
shift, fast     +905.4            +10.9
==============  ================  ================

Both levels gave the same figures: the worst setup path of ``func`` at slow
runs from ``rst_n`` to the core's reset synchronizer, which the changes do not
reach.

Mutant draw with seed 2
-----------------------

While the commands ran their constraint audits, ``signoff run
signoff/LEVEL.toml --only mutants --seed 2 -j 3`` ran on each level in the
same clone, with its own output folder, at ``nice`` 19 and in a memory
control group of 6 GB. Both passed in 742 and 850 s: 29 of 30 mutants caught
over all modules and 20 of 20 in control logic, one proved equivalent, and
the only survivor the intake arbiter's mutant of the draw on release 1.0
(*Drongo-CE verification*, *Draw with seed 2*).

Results
-------

Both levels gave SIGNOFF PASS: Rev A with 28 checks passed, Rev B with
29 (Rev B adds the frozen check). Rev A's command took 20,835 s (5 h 47 min)
and Rev B's 20,587 s (5 h 43 min). The constraint audits, which time each mode at SS in an
openroad session of its own, one at a time, took most of it: Rev A's
``shift`` audit ran from 17:51 to 19:20 and its ``func`` audit to 20:53;
Rev B's ``func`` audit from 18:24 to 19:54 and its ``shift`` audit to
21:20. The routing check's tile runs and the macros check waited behind them.
The command wrote each level's figures into the clone's ``runs/signoff.csv``
(``--record``), which this commit carries.

Rev B's mutant draw now leaves only the two survivors of the whole draw that
mark redundant logic; the replayed event held at 1, which survived on commit
ac3a47c, is caught by the bench of commit 349ed01.

Worst slack of the sign-off timer on the extracted wires, in ps (register
endpoints):

=============  ===============  ===============
mode, corner   Rev A            Rev B
               setup, hold      setup, hold
=============  ===============  ===============
func, SS       +60.6, +25.1     +63.1, +25.1
func, TT       +207.0, +16.2    +206.6, +16.2
func, FF       +263.4, +10.8    +263.4, +10.8
shift, SS      +803.4, +25.1    +803.4, +25.1
shift, TT      +871.6, +16.2    +871.6, +16.2
shift, FF      +906.2, +10.8    +906.2, +10.8
=============  ===============  ===============

These equal the figures of the run of commit ac3a47c on the same layouts.
Other figures of the same run:

=================================  ======================  ======================
figure                             Rev A                   Rev B
=================================  ======================  ======================
IR drop, VDD and VSS (estimate)    1.24% (7.8 mV),         1.24% (7.8 mV),
                                   1.79% (11.3 mV)         1.79% (11.3 mV)
power, ``workload`` at SS          128.2 mW                128.2 mW
routed wire                        1,226,338 um            1,226,721 um
DRC, seed 1 windows                PASS, 141,935 markers   PASS, 141,938 markers
                                   not judged              not judged
port registers from the mean       14.3 ps at SS           14.3 ps at SS
``clk`` arrival
goals                              read 98.75%, write      the same
                                   98.92%, die 85,228 um2
=================================  ======================  ======================

Lines of the report, in the order each level printed them::

    Rev A
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 121 s
    PASS  structure    7 of 7 items passed, 167 s
    PASS  design       14 of 14 items passed, 190 s
    PASS  bench        16 of 16 items passed, 287 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 507 s
    PASS  equiv        6 of 6 items passed, 552 s
    PASS  placement    4 of 4 items passed, 652 s
    PASS  lvs          7 of 7 items passed, 1216 s
    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  rtl          7 of 7 items passed, 1745 s
    PASS  crossings    10 of 10 items passed, 1794 s
    PASS  grid         7 of 7 items passed, 2130 s
    PASS  mutants      2 of 2 items passed, 2587 s
    PASS  drc          3 of 3 items passed, 3262 s
    PASS  power        4 of 4 items passed, 6421 s
    PASS  ir           2 of 2 items passed, 8264 s
    PASS  electrical   13 of 13 items passed, 9211 s
    PASS  parasitics   3 of 3 items passed, 9216 s
    PASS  slack        39 of 39 items passed, 9228 s
    PASS  corners      11 of 11 items passed, 9228 s
    PASS  macros       15 of 15 items passed, 14710 s
    PASS  exceptions   3 of 3 items passed, 20161 s
    PASS  constrained  19 of 19 items passed, 20164 s
    PASS  clocks       16 of 16 items passed, 20164 s
    PASS  sdc          21 of 21 items passed, 20167 s
    PASS  routing      6 of 6 items passed, 20835 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drongo_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    Rev B
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 117 s
    PASS  structure    7 of 7 items passed, 208 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 325 s
    PASS  design       14 of 14 items passed, 335 s
    PASS  placement    4 of 4 items passed, 432 s
    PASS  coverage     3 of 3 items passed, 562 s
    PASS  equiv        6 of 6 items passed, 789 s
    PASS  frozen       7 of 7 items passed, 895 s
    PASS  crossings    10 of 10 items passed, 1420 s
    PASS  lvs          7 of 7 items passed, 1608 s
    PASS  gatesim      24 of 24 items passed, 2157 s
    PASS  rtl          7 of 7 items passed, 2159 s
    PASS  mutants      2 of 2 items passed, 2870 s
    PASS  drc          3 of 3 items passed, 3619 s
    PASS  power        4 of 4 items passed, 6425 s
    PASS  grid         7 of 7 items passed, 6568 s
    PASS  ir           2 of 2 items passed, 8297 s
    PASS  electrical   13 of 13 items passed, 9113 s
    PASS  parasitics   3 of 3 items passed, 9118 s
    PASS  slack        39 of 39 items passed, 9130 s
    PASS  corners      11 of 11 items passed, 9131 s
    PASS  exceptions   3 of 3 items passed, 19718 s
    PASS  constrained  19 of 19 items passed, 19720 s
    PASS  clocks       16 of 16 items passed, 19721 s
    PASS  sdc          21 of 21 items passed, 19723 s
    PASS  macros       15 of 15 items passed, 19834 s
    PASS  routing      6 of 6 items passed, 20587 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drongo_ce_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
