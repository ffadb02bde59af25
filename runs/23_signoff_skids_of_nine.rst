Sign-off of the nine-beat skids
===============================

``make signoff SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=7`` ran from a clone at commit
b373d28 on the layouts of run record *Skids of nine beats* (RTL of commit
aa23259, flow at four threads). The clone's ``build/`` held the layouts that
the stopped run of commit ded1258 had built: Rev A from synthesis to GDS and
Rev B's two ECO stages on it. Between commits ded1258 and b373d28 only
documents, pictures, the drain model and the replay bound script's defaults
changed, and none of them is an input of either layout, so make found both
layouts up to date and went straight to the command. The final netlists of
both levels are equal to those of the flow run of the record (the GDS files
differ only in their time stamps).

How it ran
----------

Both levels' commands (``signoff run signoff/LEVEL.toml -j 7 --record``)
started at 14:58 UTC. Beside them ran only the hand-off views of both levels
and the mutant draws with seed 2 (both below), in the same clone, and a few
bench runs of the simulator and of Verilator in another checkout (*Drongo-CE
verification*, sections *Latency bound*, *Mutation testing* and the Rev B
*Figures*), all at ``nice`` 10 or 19. The machine had 32 GB of swap, of which
at most 2 GB was used at the samples taken.

Results so far
--------------

Every check that has ended passed on both levels. At 19:00 UTC, 4 h into the
run, Rev A had passed 21 checks (lock, design, size, structure, bench,
coverage, equiv, lvs, rtl, crossings, gatesim, mutants, grid, drc,
placement, power, ir, electrical, parasitics, slack, corners) and Rev B 21
(the same without power and ir, which were running, and with frozen and
macros). Rev A's ``macros`` was still running. Both were in their constraint audits (``exceptions``,
``constrained``, ``clocks``, ``sdc``), which time each mode at SS in a
session of its own, one at a time; ``routing``, ``goals`` and ``record``
follow them, then the own checks.

The audits are the long step. Rev B's ``func`` audit ran from 18:27 to 20:20
(113 min, against 90 min in run record *Sign-off of the repaired layout*) and
its ``shift`` audit then began. Rev A's ``func`` audit began at 18:49, behind
its ``macros`` check, and was still running at 20:35. With two audits a level,
one after the other, ``make signoff`` of both levels needs seven to eight hours
from a built layout, so it must start at the beginning of a working session
and have the machine to itself.

The run did not end. At 22:05 UTC, 7 h 7 min in, both levels were in their
``shift`` audits: Rev A's began at 20:44, after a ``func`` audit of 115 min,
and Rev B's at 20:20. Nothing had failed. Rev A's ``macros`` and Rev B's
``power`` and ``ir`` were waiting behind the audits, so neither level could
reach ``routing``, ``goals`` and ``record`` before the working session ended,
and the run was left to be stopped with it. The next run should therefore
take one level per working session (``make signoff SIGNOFF_LEVELS=drongo_ce``,
then ``SIGNOFF_LEVELS=drongo_ce_revb``), with nothing else on the machine.

Worst slack of the sign-off timer on the extracted wires, in ps, read from
each level's timing tables:

=============  ===============  ===============
mode, corner   Rev A            Rev B
               setup, hold      setup, hold
=============  ===============  ===============
func, SS       +89.4, +25.5     +86.3, +25.5
func, TT       +207.2, +15.0    +205.5, +15.0
func, FF       +260.4, +8.5     +260.4, +8.5
shift, SS      +793.7, +25.5    +793.6, +25.5
shift, TT      +863.2, +15.0    +863.2, +15.0
shift, FF      +898.7, +8.5     +898.7, +8.5
=============  ===============  ===============

The command's own mutant draw (seed 1) caught 28 of 30 over all modules and
20 of 20 in control logic on both levels, with
its two survivors those of the verification plan's table (the redundant
``TAG_SHARE`` clamp and bit 8 of the at-MMU count). DRC judged 178 of the
die's 888 windows and found no marker outside the 16 rules that stock blocks
break too (136,512 such markers on Rev A, 136,510 on Rev B).

Mutant draw with seed 2
-----------------------

``signoff run signoff/LEVEL.toml --only mutants --seed 2 -j 3``, each level
with its own output folder, ran in the same clone at ``nice`` 19 while the
commands were in their timing steps, in 1,061 and 1,076 s. Both passed the
bars. Rev B caught 29 of 30 over all modules and 20 of 20 in control logic,
with the intake arbiter's mutant the only survivor, as on every earlier RTL.
Rev A caught 28 of 30 and 19 of 20: two more mutants survive there, which
Rev B's ``faults`` catches (*Drongo-CE verification*, *Draw with seed 2*).

========================================  ==========================================
mutant                                    Rev A, Rev B
========================================  ==========================================
``tag_table.sv``, the release flag of     survived, caught by ``faults``
tag 112 inverted when that tag is cut
``drain_stream.sv``, stream 4's           survived, caught by ``faults``
``entry_borrow_q`` written in the
cycles in which its entry is not pushed
``rr_arbiter.sv``, the intake's read      survived, survived
arbiter's precedence bit
========================================  ==========================================

Hand-off views
--------------

``make handoff HANDOFF_LEVEL=drongo_ce`` and ``HANDOFF_LEVEL=drongo_ce_revb``
wrote GDS, LEF, Liberty at each corner, netlist, SPEF, SDC of each mode,
timing reports and pin order, each corner and mode in a session of its own,
in 581 and 263 s. Their timing on the flow's extracted wires, in ps, is the
same on both levels except one shift setup figure:

==============  ================  ================  ==========================
mode, corner    setup             hold              ``clk`` insertion, skew
==============  ================  ================  ==========================
func, slow      +83.3             +25.4             323.0, 62.1
func, typical   +206.8            +15.2             255.0, 49.2
func, fast      +257.0            +9.9              219.3, 43.0
shift, slow     +790.2 (Rev B     +25.4             323.0, 62.1
                +790.1)
shift, typical  +861.1            +15.2             255.0, 49.2
shift, fast     +897.3            +9.9              219.3, 43.0
==============  ================  ================  ==========================

``ring_clk`` has 172.8, 134.6 and 115.5 ps of insertion and 5.6, 6.1 and 7.0
ps of skew at the three corners.

Trial of a third window place
-----------------------------

The traces of *Drongo-CE verification* (sections *Latency bound* and
*Mutation testing*) put the late borrowed chunk and half of the page split
gaps on the drain window, which holds only the head and the next chunk. A
copy of ``drain_stream.sv`` outside the repository added a third place, the
chunk after next, loaded ahead like the others, so that a shift brings the
next chunk up at once and a borrowed operation after a grant that ends the
head can ask in the same cycle. Bench of the copy (``tb/run.sh`` build,
``NUM_STREAMS`` 6, seeds 1 to 8, all twelve runs):

==============================  ========================  ========================
figure                          RTL of commit aa23259     third window place
==============================  ========================  ========================
page split bursts, idle W       28 to 41                  7 to 27
cycles (bound 42)
``four``, R                     98.42 to 99.05%           98.77 to 99.38%
``workload``, R                 99.53 to 99.69%           99.56 to 99.72%
``split_fixed_random``, R       98.04 to 98.28%           97.93 to 98.25%
late chunks at the head with    ``reorder`` (6 seeds),    ``reorder`` (3 seeds),
the limit of 9                  ``fence`` seed 1,         ``fence`` seed 8 (14
                                ``unserviced`` seed 4     cycles, a 1-byte chunk)
==============================  ========================  ========================

95 of the 96 runs passed. ``misaligned`` failed on seed 4 for
``split_fixed_random`` (R 97.93%, mean 249.5 tags held), so the third place
does not raise that window, which is bound by the tags and not by the drain.
The copy was not kept: it is not laid out, and the new late chunk of
``fence`` on seed 8 has not been traced.
