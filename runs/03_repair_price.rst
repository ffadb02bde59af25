Price of speed in setup repair
==============================

A newer netlist (125,846 cells) left setup repair at -37.8 ps. The failing
paths were deep logic inside one unit, with small loads and short wires, so
placement could not help, except one from the ``axi_wready`` port:

=========  =====  ===============================================  ================================================
slack ps   cells  start                                            end
=========  =====  ===============================================  ================================================
-37.8      27     ``u_split.free_stream_q[3]``                     ``u_split.margin_q[9]``
-32.7      26     ``u_split.g_cursor[5].u_cursor.src_q[0]``        ``u_split.g_cursor[5].u_cursor.two_beats_q``
-16.1      17     ``axi_wready``                                   ``u_stage.hold_q``
-16.0      28     ``u_complete.stage_tag_q[2]``                    ``u_complete.error_left_q[55]``
=========  =====  ===============================================  ================================================

On the worst path the first flop alone took 104 ps (an RVT ``SDFHx1`` into
six loads), and half the rest was a chain of full adders::

         6    4.1   68.7  104.2  104.2 v u_split.free_stream_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    1.8   70.8   74.7  429.4 v _188480_/SN (FAx1_ASAP7_75t_L)
         1    2.0   82.1   54.3  483.7 ^ _194464_/CON (FAx1_ASAP7_75t_L)
                                 -37.8   slack (VIOLATED)

The repair stopped with room to spare (15,093 um2 free, 57% of the cell
area), because at its default price one percent of the period was worth
2.4% of the area, and the further steps cost more than that.

The core has more than half its area free, so area is cheap here. The second
run lets repair trade more area for period and close the ends within reach
once the worst one stops improving. The setting is one of the tool's own, so
it is set in ``tools/`` and applied by the flow's repair hook.

=========================  ============  ============
figure                     stock price   higher price
=========================  ============  ============
worst setup slack, ps      -37.8         +14.4
total negative, ps         -298          0
worst hold, ideal clocks   not read      -2.5 ps
SLVT share                 3.6%          6.7%
design area, um2           46,299        46,457
cells                      137,551       138,845
gcell edges over capacity  56            9
setup repair time          37 s          67 s
=========================  ============  ============

The placed design now meets the period with 14 ps to spare. The nine gcell
edges left over capacity lie in the south band under the write data pins and
at the corners of the write staging memories. The paths
nearest to failing are still the ones above, in the splitter and the
completion unit. Hold is not repaired at this stage.
