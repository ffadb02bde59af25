Sign-off of Rev A under the corrected limits
============================================

The locked limits now give a cell ceiling of 202,000 (twice the corrected
planned size of about 101,000 cells) and a goal of at most 85,500 um2 of die
area. The project's cell report reads its ceiling from the locked file, and
with 101,518 cells it passes, so the pending list lost its last two rows
(``synth_cells`` and ``lock_cells``) and is empty.

``make signoff`` ran from a clean clone of commit f2559b5 (RTL of commit
0fdd316, flow of commit 9ed4fe9), with ``build/`` empty. It built the layout
to GDS (synthesis included, four threads), ran ``signoff run
signoff/drongo_ce.toml -j 7 --record`` (signoff 1.6d), then the project's own
checks on the same layout, and timed itself. Rev B had no sign-off
configuration at that commit, so this run covers Rev A alone.

The command ended with SIGNOFF PASS: 27 checks passed, and lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Its last
check passed 23,009 s (6 h 23 min) after it started at 20:33, ten minutes
after ``make signoff`` itself, which had first built the layout. The goals
check passes all three goals, the new one included: 85,228 um2 of die area
against at most 85,500, and 99.53% and 99.48% of read and write beats. IR
drop reads 1.23% on VDD (7.77 mV) and 1.78% on VSS (11.2 mV), 2% allowed, an
estimate since the memories' power is the specification's figure. The
recorded figures equal those of record *Sign-off of the layout with port
buffers* to the last digit, so ``runs/signoff.csv`` did not change. The
command ran beside other work of the day (Rev B's checks by group, other
draws of the samples, CI runs), and took four minutes longer than the run of
that record.

Results
-------

Lines of the report, in the order it printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  size         2 of 2 items passed, 134 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  structure    7 of 7 items passed, 183 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  placement    4 of 4 items passed, 796 s
    PASS  gatesim      24 of 24 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1596 s
    PASS  rtl          7 of 7 items passed, 1721 s
    PASS  crossings    10 of 10 items passed, 4146 s
    PASS  grid         7 of 7 items passed, 5274 s
    PASS  drc          3 of 3 items passed, 6088 s
    PASS  power        4 of 4 items passed, 6754 s
    PASS  lvs          7 of 7 items passed, 6988 s
    PASS  macros       15 of 15 items passed, 7260 s
    PASS  electrical   13 of 13 items passed, 8178 s
    PASS  parasitics   3 of 3 items passed, 8183 s
    PASS  slack        39 of 39 items passed, 8193 s
    PASS  corners      11 of 11 items passed, 8193 s
    PASS  exceptions   3 of 3 items passed, 21152 s
    PASS  constrained  19 of 19 items passed, 21153 s
    PASS  clocks       16 of 16 items passed, 21154 s
    PASS  sdc          21 of 21 items passed, 21156 s
    PASS  ir           2 of 2 items passed, 21728 s
    PASS  routing      6 of 6 items passed, 23009 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drongo_ce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack of each timing report of this run, ps:

=============  =========  =========
mode, corner   setup      hold
=============  =========  =========
func, SS       +82.5      +16.6
func, TT       +219.1     +13.2
func, FF       +263.5     +3.3
shift, SS      +635.1     +16.6
shift, TT      +755.4     +13.2
shift, FF      +822.5     +3.3
=============  =========  =========

These equal the figures of record *Sign-off of the layout with port
buffers*, as they must: the layout was rebuilt from the same RTL and flow at
the same thread count, and came out the same (+84.0 ps of setup at SS,
+17.3 ps and +5.4 ps of hold at SS and FF in the finish stage's report).

Own checks
----------

After the command, ``make signoff`` went on to the project's own checks on the
same layout (``make own-checks``). The cell report passed first (101,518
cells against the ceiling of 202,000, SLVT 3.6% of the synthesized cells),
then the floorplan check; the rest were still running when this record was
written, because the run had taken most of the day, so the run's own verdict
line is not here. The same checks ran on the layout rebuilt in the working
checkout from the same RTL and flow (``make own-checks``, exit 0), with the
figures of the README: clock insertion 333.0 ps and skew 75.9 ps (extracted),
utilization 51.86%, aspect 1.599, SLVT 7.14%, spare reach 25.2 um, scan
shift through all 16 chains and the four-state reset check passing, loop
margins and the Rev B dry run passing.

Not judged
----------

The clone lay in a folder with no locked limits beside it, so the command's
lock check had nothing to compare (N/A). In the working checkout, where the
locked files are at hand, ``signoff lock`` and ``signoff run ... --only lock``
found the project's copies equal to them (2 of 2). The same run in a folder beside the
locked limits is left to the release run.
