Rev B ECO
=========

Rev B is built from Rev A's routed database (``build/pnr/11_finish.odb``, RTL
of commit 0fdd316, flow of commit 9ed4fe9) by ``make revb``, four threads.
The dry run's planner (``flow/revb_dry_run.tcl``) wrote one edit script a
change, ``eco/change_a.tcl`` and ``eco/change_b.tcl`` (``make revb-edits``),
which name every spare gate, its place and use, and each pin that is
connected and to which net. Each script is a stage of its own
(``flow/revb_change.tcl``): the edits, the old wires of every touched net
removed, an incremental global route and a detailed route of those nets
only. The last stage writes the final DEF, netlist, SPEF and timing report,
and the GDS is merged as for Rev A.

=================  ===========  =============  ===============  ==========
stage              time         spare gates    nets rerouted    violations
=================  ===========  =============  ===============  ==========
12_change_a        20 s         12             41               0
13_change_b        20 s         11             36               0
14_finish          78 s
=================  ===========  =============  ===============  ==========

The detailed router's first pass on change (a) left one violation, which its
next pass removed. Wire length grew by 383 um, from 1,144,330 to 1,144,713 um.

What changed
------------

``make revb-gates`` counts the changed spares on the two final netlists:
change (a) takes 6 AO22x1 and 6 INVx1, change (b) 6 AO22x1 and 5 INVx1, 30
allowed each. No cell was added, removed or resized, and 40 other cells had
pins moved onto the new nets (the arbiters' loads of the request signals).
The sign-off command's frozen check on Rev B (``--only frozen``) passes 7 of 7
items against Rev A's final DEF, keeping ports, pins, pin order, outline,
placement, base layers and the clock tree: 0 cells added, removed, resized or
moved, 79 nets rerouted. Rev B's final netlist is proved equal to the RTL with
``eco/revb.patch`` (``make revb-equiv``, exit 0).

Timing
------

The finish stage's report, extracted wires, both corners:

============================  ==========  ==========
worst slack, ps               Rev A       Rev B
============================  ==========  ==========
setup at SS                   +84.0       +74.0
hold at SS                    +17.3       +17.3
hold at FF                    +5.4        +5.4
============================  ==========  ==========

Rev B's worst setup endpoint is ``u_drain.op_tag[4]``, at the end of the drain
loop that change (a) lengthens (Rev A's was ``u_read.u_ar_queue.count_q[2]``).

Hold at FF on the endpoints that the changed nets reach (``make revb-hold``):
Rev B's nets reach 149 endpoints and Rev A's nets, including those that lost
their loads, 150, so both revisions are timed on the 150, each on its own
extracted wires with ``constraints/func.sdc`` at FF. None is negative, so no
hold fix was needed.

::

    Rev B hold at FF: 150 endpoints reached by the changed nets, worst first
    before ps  after ps  change  endpoint
         13.2      18.7     5.5  u_drain.replay_any_q$_DFF_P_/SI
         23.3      21.1    -2.2  u_drain.req_q[1]$_DFF_P_/SI
         15.9      21.3     5.4  u_drain.u_arbiter.first_q[12]$_DFFE_PP_/SI
    worst before 13.2 ps, after 18.7 ps; largest loss 7.2 ps at u_split.eligible_q[4]$_DFF_P_/SI

The clock report on Rev B's layout (``make clock-report`` on
``build/pnr_revb/14_finish.odb``, extracted) gives the same figures as on Rev
A: ``clk`` 333.0 ps of insertion and 75.9 ps of skew over 34,467 pins,
``ring_clk`` 210.2 ps and 9.2 ps, so the rerouting left the clock's
arrivals as they were to 0.1 ps.

Utilization and Vt
------------------

Nothing is placed or resized, so the layout reports read as on Rev A:
utilization 51.86%, aspect 1.599, SLVT 7.14% of 131,130 cells (``make
utilization vt-share`` on ``build/pnr_revb/14_finish.odb``). The patched RTL
synthesizes to 101,153 cells, under the 202,000 ceiling of Rev B's locked
limits (the cell report on ``build/revb/synth_patched``); this netlist is Rev
B's ``files.synth`` for sign-off, the one that the equivalence check compares
with the RTL and the layout's netlist with.

Spares left
-----------

Spare coverage on Rev B counts only groups that no change has touched: 276
whole groups of 289 (13 used), the farthest core point still 25.2 um from one
(30 allowed). The low-Vt clusters at the two loops are Rev A's preparation for
these changes and are not judged on Rev B: 3 groups remain within 15 um of the
drain and 2 of the splitter.

Netlist checks
--------------

On Rev B's final netlist the scan shift simulation passes through all 16
chains (34,866 flops, 39,726 bits compared in 4,662 cycles), and the
four-state reset check finds all 14 control outputs defined for the 200
cycles after reset (``make scan-shift reset-x`` with
``SCAN_NETLIST=build/pnr_revb/drongo_ce_revb.final.v``). ``make revb-equiv``
proves the same netlist equal to the patched RTL (exit 0), and ``make
revb-equiv-bad`` finds it different from Rev A's RTL, as it must.

XOR with Rev A
--------------

``make revb-xor`` compares Rev B's GDS with Rev A's, tile by tile, on every
layer of the kit's layer map (43 layers hold shapes in one file or both). The
layers outside the metal stack from M1 up, which include the implant, Vt and
cell boundary layers, show no difference. The changes lie in five tiles of
20 um, on M2 to M7 and their vias::

    Base layers that differ (um2):
      none
    Layers at M1 and above that differ (um2):
      M2 drawing 20/0      1.4264 um2 in 5 tiles
      M3 drawing 30/0      2.6512 um2 in 5 tiles
      M4 drawing 40/0      5.9593 um2 in 5 tiles
      M5 drawing 50/0      3.4529 um2 in 5 tiles
      M6 drawing 60/0      9.0925 um2 in 5 tiles
      M7 drawing 70/0      0.3919 um2 in 2 tiles
    gds_xor: 0 failed

M1 itself did not change, since every new connection reaches the spare
gates' M1 pins from above. ``make revb-xor-bad`` moves one INVx1 of Rev A's
GDS east by one site and sees 14 base layers differ, as it must.

Sign-off checks run so far
--------------------------

No whole run of Rev B has been made. Groups of checks ran one at a time, each
in its own folder, on this layout:

=================================================  ==================================
``signoff run signoff/drongo_ce_revb.toml --only``  result
=================================================  ==================================
``lock,frozen``                                    lock 2 of 2, frozen 7 of 7
``logic``                                          size, structure, equiv 6 of 6,
                                                   frozen, crossings 10 of 10, rtl 7
                                                   of 7
``design,bench,coverage,mutants``                  all pass; lines 99.84%, branches
                                                   98.60%; mutants 28 of 30 and 20
                                                   of 20
``gatesim``                                        24 of 24
``layout,decks``                                   grid 7 of 7, placement 4 of 4, lvs
                                                   7 of 7, power 4 of 4; stopped
                                                   before routing, IR drop and DRC
``timing``                                         corners 11 of 11, parasitics 3 of
                                                   3, electrical 13 of 13, slack 39
                                                   of 39, clocks 16 of 16, sdc 21
                                                   of 21, constrained 19 of 19,
                                                   exceptions 3 of 3 (4 h 45 min)
=================================================  ==================================

The layout and decks run was stopped after power, because its routing tiles
took 10 GB each while Rev A's whole run needed the memory. A later run of the
routing check alone, at one job, passed 6 of 6 items in 1 h 16 min. DRC ran on the windows of seed
2 (record *Other draws of the sign-off's samples*). IR drop was not run on Rev
B. In the clocks check the port registers sit within 16.7 ps of the mean
``clk`` arrival at SS (50 ps allowed), as in Rev A.

The sign-off's timing runs on Rev B, against those of Rev A's whole run
(worst slack of each report, ps):

=============  ===============  ===============  ===============  ===============
mode, corner   setup, Rev A     setup, Rev B     hold, Rev A      hold, Rev B
=============  ===============  ===============  ===============  ===============
func, SS       +82.5            +86.5            +16.6            +16.6
func, TT       +219.1           +219.1           +13.2            +13.2
func, FF       +263.5           +265.7           +3.3             +4.6
shift, SS      +635.1           +635.1           +16.6            +16.6
shift, TT      +755.4           +755.4           +13.2            +13.2
shift, FF      +822.5           +822.5           +3.3             +4.6
=============  ===============  ===============  ===============  ===============

The worst setup endpoint is the same in both, ``u_read.u_ar_queue.count_q[2]``,
away from the changed nets. The worst hold endpoint at FF is
``u_read.r_data_q[468]`` in Rev A and ``u_stage.g_fifo[1].data_q[139]`` in Rev
B, which reads +4.6 ps in both. Neither lies on a changed net, so we take the
few picoseconds between the revisions to come from neighbouring wires that
the router moved while it rerouted; this was not traced further.
