Release 1.0
===========

``make signoff RELEASE=1`` ran from a clean clone of commit 5db6e79, with
``build/`` empty and the locked limits beside the clone. It rebuilt Rev A
from synthesis to GDS and Rev B's two ECO stages on it, then ran
``signoff run signoff/LEVEL.toml -j 7 --release`` on ``drongo_ce`` and
``drongo_ce_revb`` side by side (signoff 1.6d), and each level's own checks
after its verdict. The release switch adds the command's release bars: nothing
may be open, and the run's main figures must lie within 2% of the recorded
ones in ``runs/signoff.csv``, which the plain run of record *Sign-off of both
revisions in one run* wrote.

Both levels gave SIGNOFF PASS with the release bars. Rev A passed 29 checks
and Rev B 30, each the checks of the plain run plus ``record`` (23 of 23
figures on Rev A, 26 of 26 on Rev B). Each ``report.json`` gives
``release: true`` and an empty list of checks not run. The own checks passed
on both layouts, and the command ended with ``make signoff: 9646 s, passed``.
The clone's ``runs/signoff.csv`` was left as it was.

Every figure of the two reports equals the plain run's to the last digit:
setup, hold, IR drop, wire length, DRC markers of the default draw, clock
arrivals, power and the bench's rates. The layout steps gave the same routed
timing (+74.0 ps setup and +5.4 ps hold on Rev B's extracted wires at the
finish stage), so the flow repeats exactly at four threads on the replaced
machine.

Time
----

The run started at 15:58:56. Rev A's layout ended at 16:03:16 and Rev B's
ECO stages a minute later. Rev A's command ran from 16:03:38 to 18:37:41
(9,243 s) and Rev B's from 16:04:20 to 18:35:10 (9,050 s), and the own
checks ended at 18:39:42. The whole run took 2 h 41 min, against 6 h 3 min
for the plain run. The machine had been replaced between the two runs,
with the same 15 cores and 48 GiB, and every step ran faster in about the
same proportion:

========================================  ==================  ==================
step                                      plain run           release run
========================================  ==================  ==================
Rev A layout to GDS                       12 min              4 min 20 s
Rev A ``drc`` check ends                  4,062 s             1,737 s
Rev A constraint audits end               18,701 s            8,580 s
Rev B constraint audits end               19,893 s            7,564 s
Rev A command                             20,206 s            9,243 s
Rev B command                             20,475 s            9,050 s
``make signoff``                          21,774 s            9,646 s
========================================  ==================  ==================

From 17:14, one DRC draw of record *Other draws of the sign-off's samples*
ran beside the release run, in its own memory control group of 7.5 GB and
with a watchdog that killed it when the machine's available memory fell
below 4 GB. The first draw (Rev A, seed 4, two jobs) ended at 18:06. The
next three were killed between 18:21 and 18:25, when the release run's last
checks (``ir``, ``macros`` and ``routing`` with the audits' timing sessions)
took the memory, and were run again after the release. With nothing beside
it, the release run's used memory reached 43.5 GB at the one-minute samples,
and the watchdog's one-second samples saw the available memory fall to
2.1 GB at 18:31. A whole run therefore needs the machine to itself.

Lines of the report
-------------------

::

    Rev A
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  slack        39 of 39 items passed, 3948 s
    PASS  exceptions   3 of 3 items passed, 8580 s
    PASS  ir           2 of 2 items passed, 8748 s
    PASS  routing      6 of 6 items passed, 9243 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS drongo_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    Rev B
    PASS  frozen       7 of 7 items passed, 543 s
    PASS  drc          3 of 3 items passed, 1916 s
    PASS  slack        39 of 39 items passed, 3084 s
    PASS  ir           2 of 2 items passed, 8606 s
    PASS  routing      6 of 6 items passed, 9050 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS drongo_ce_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

    drongo_ce own checks: passed
    drongo_ce_revb own checks: passed
    make signoff: 9646 s, passed

Own checks, Rev B (Rev A's clock, scan and reset lines are the same)::

    cells added 0, removed 0, resized 0
    worst before 13.2 ps, after 18.7 ps; largest loss 7.2 ps at u_split.eligible_q[4]$_DFF_P_/SI
    gds_xor: 0 failed
    Verdict: EQUIVALENT (exit 0)
    clk          34467      16    257.1    306.8    333.0     75.9
    ring_clk       419       0    201.0    207.2    210.2      9.2
    utilization                  51.86% (49% to 55%)
    RESET X PASS: 14 control outputs defined for 200 cycles after reset
    SCAN SHIFT PASS: 16 chains, 39726 bits compared, 4662 cycles

Results
-------

===================================  ======================  ======================
figure                               Rev A                   Rev B
===================================  ======================  ======================
setup, ``func`` SS, TT, FF           +82.5, +219.1, +263.5   +86.5, +219.1, +265.7
setup, ``shift`` SS, TT, FF          +635.1, +755.4, +822.5  the same
hold, both modes, SS, TT, FF         +16.6, +13.2, +3.3      +16.6, +13.2, +4.6
IR drop, VDD and VSS (estimate)      1.23%, 1.78%            1.23%, 1.78%
DRC, default draw                    PASS, 139,571 markers   PASS, 139,576 markers
                                     not judged              not judged
routed wire                          1,144,330 um            1,144,713 um
``clk`` insertion and skew (own)     333.0 ps, 75.9 ps       333.0 ps, 75.9 ps
checks passed                        29                      30
===================================  ======================  ======================

Not judged
----------

The release run judges the same samples as the plain run: DRC on the
default draw of 178 of 888 windows, and the default mutant draw. The other
draws are in record *Other draws of the sign-off's samples*. The IR drop and
power figures are estimates, since the memories' power is the specification's
figure and their timing views are typical only.
