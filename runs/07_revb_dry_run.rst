Rev B dry run
=============

Both Rev B changes were tried as netlist edits on the routed block of the
final layout (``build/pnr/11_finish.odb``, flow of commit 09a8b13), and before
that on the routed block of record *Outline* and on the global route and the
clock-tree stage of the previous placement. ``make revb-dry-run`` reads the
layout, builds each change from the free spare gates nearest to the loads it
takes over, reroutes the changed nets globally (incremental global route, no
detailed route), and writes the edited copy, its DEF, its netlist and a report
to ``build/revb/``. Timing is at SS with ``constraints/func.sdc``, propagated
clocks and global-route parasitics.

Routed block
------------

=============================  ============================  ============================
routed block, SS               change (a), drain             change (b), splitter
=============================  ============================  ============================
gates (limit 30)               12: 6 AO22x1, 6 INVx1         11: 6 AO22x1, 5 INVx1
from the loop's cluster (LVT)  10                            9
from grid groups (RVT)         2                             2
farthest load of a gate        9.8 um                        10.0 um
worst slew on a changed net    101.6 ps                      193.7 ps
endpoints reached              92                            73
largest loss at an endpoint    76.9 ps, 423.2 ps left        130.9 ps, 348.9 ps left
worst slack there              116.9 ps, not lowered         98.6 ps, not lowered
=============================  ============================  ============================

Change (b) takes ``e & (~h | ~m)``: the hold bit and the at-MMU flag come
straight from the QN of their flops, and each stream's eligibility from its
true copy near the arbiter. The first form tried, ``e & ~(h & m)``, needed the
true copies of the at-MMU flags, which are the inverters of the register
ring's snapshot, 57 to 68 um away. On this layout it cost 224.0 ps with slews
up to 185 ps, against 130.9 ps for the form above.

The worst reached endpoints (``replay_none_q``, ``candidate_q[0]``) keep the
same slack before and after, since their worst paths do not pass the new
gates. Every endpoint that a change slows keeps more than its loss plus 100 ps
before the change. The layout bounds the loop flops' paths at the period less
219 ps (drain) and 218 ps (splitter), the cost plus 100 ps of the dry run on
the block of record *Outline* (118.7 ps and 117.6 ps), and the loop check
reads 474.5 ps and 356.8 ps on the final block (``make loop-margin
LOOP_STAGE=11_finish``), above both costs plus 100 ps.

The edited netlist of this dry run was proved against the RTL with
``eco/revb.patch`` applied (``make revb-equiv``)::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 16 The spare clusters stand at the centre of their loop's
registers (``req_q`` and its Rev B flags in the drain, ``eligible_q``, the
pick arbiter and the hold synchronizer in the splitter), and the hold
synchronizer is moved beside the splitter's cluster after placement; both
came from the first dry run below.

First dry run
-------------

Change (a) took the complement form on the flops' QN outputs, one AO22x1 per
stream (``~req_replay & ~req`` or ``~req_replay & ~replay_none``). Every
arbiter load of the request sits on its true polarity, so each stream also
needed its group's inverter. Change (b) took one AOI22x1 per stream
(``~eligible`` on both A pins, ``hold`` and ``at_mmu``). The synchronizer's
last stage has only its QN output, which goes nowhere but the scan chain, so
one inverter makes a true copy of ``hold_on_miss`` for all six gates. Five
streams also needed an output inverter, because their arbiter loads are on
both polarities. Each stream's request had 6 to 8 arbiter loads, and only its
scan link stayed.

=============================  ============================  ============================
previous global route          change (a), drain             change (b), splitter
=============================  ============================  ============================
gates (limit 30)               12: 6 AO22x1, 6 INVx1         12: 6 AOI22x1, 6 INVx1
from the unit's cluster (LVT)  6                             3
from grid groups (RVT)         6                             9
farthest load of a gate        26.0 um                       32.5 um
worst slew on a changed net    107 ps (stream 5 request)     246 ps (hold copy, 6 loads)
loop endpoints                 2,182                         4,515
worst loop slack before        118.7 ps                      92.4 ps
worst loop slack after         118.7 ps                      73.6 ps
largest loss at an endpoint    135.6 ps, ``grant_q[1]``      277.6 ps, ``cut_stream[0]``
worst path through new gates   255.6 ps                      73.6 ps
=============================  ============================  ============================

Placement parasitics on the clock-tree stage give larger losses, 232.4 ps at
``u_drain.grant_q[0]`` and 336.1 ps at ``u_split.cut_pick_q[2]``, with 28.0
ps left at ``u_split.candidate_q[0]``. We take the global route's figures as
the better estimate. With the rule that Rev A keeps the dry run's cost plus
100 ps, the drain needs about 236 ps and the splitter about 378 ps, against
the interim reserves of 300 and 150 ps. The splitter's figure is the one that
does not fit.

Most of the splitter's cost comes from where its inputs stand. The hold
synchronizer's last stage reaches the spare gates over 34 um of route, and the
inverter that copies it drives six gates over 76 um (16 fF). The true copies
of ``at_mmu_q`` are the inverters that feed the register ring's snapshot,
with 7 to 31 um of route. The worst path through the new gates::

    Startpoint: u_split.u_hold_sync.stage2_q$_DFF_P_
    Endpoint: u_split.u_pick_arbiter.first_q[13]$_DFFE_PP_
         6   16.1  246.2  142.7  602.1 ^ spare_grid_185_invx1_2/Y (INVx1_ASAP7_75t_R)
         5    5.3  100.0   84.8  687.0 v spare_grid_185_aoi22x1_3/Y (AOI22x1_ASAP7_75t_R)
         3    4.2   84.7   68.3  755.3 ^ spare_grid_186_invx1_2/Y (INVx1_ASAP7_75t_R)
                                  73.6   slack (MET)

Only a quarter of the splitter's gates come from its cluster, and half of the
drain's, because each cluster stands at the centre of all its unit's cells
(about 20 um west of the drain arbiter's registers, and 10 um west and 13 um
north of the pick arbiter's). The hold synchronizer stands 14 um west and 8 um
south of the pick arbiter.
Earlier layouts told the same story: the clock tree without repair
(``build/exp_cts/8_cts_norepair.odb``) lost 118.1 and 288.3 ps, and the
clock-tree stage of the previous RTL lost 275.2 and 444.1 ps, with -138.5 ps
left at ``u_split.u_pick_arbiter.first_q[13]``, since its clusters stood 50 um
from the arbiters.

Fixes for Rev A, in the order of their effect:

- Place ``u_hold_sync`` beside the pick arbiter and give its last stage a
  true output, or a local copy sized for six loads.
- Centre the spare clusters on the loop registers (``req_q``, ``eligible_q``)
  rather than on the unit's cells, so every gate of a change comes from a
  low-Vt cluster.
- Keep a true copy of ``at_mmu_q`` near the pick arbiter, apart from the
  ring's snapshot path.

The edited netlist of the global route was proved against the RTL with
``eco/revb.patch`` applied (``make revb-equiv``), and it differs from the
unpatched RTL (``make revb-equiv-bad``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    Verdict: NOT-EQUIVALENT (exit 1)
    revb-equiv-bad: the edit differs from Rev A as it must

A gate limit of 3 stops the dry run before any edit
(``make revb-dry-run-bad``), and so does a reach of 5 um::

    FAIL change (a) takes 12 gates, more than 3
    FAIL change (b) takes 12 gates, more than 3
    revb-dry-run-bad: failed as it must
    FAIL nearest free AO22x1 for change (a) stream 1 is 16.6 um away, beyond the 5.0 um reach

Not checked: hold, and the detailed route of the new nets. The global route
of the changed nets was redone incrementally, but no detailed route exists
yet. The edited copies were not checked for placement or routing faults,
because nothing was moved or added. The ``ID`` register still reads revision
1, since the patch holds only the two changes.
