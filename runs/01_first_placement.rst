First placement of the full netlist
===================================

The first netlist that synthesized (125,573 cells, 43,362 flops, 3,092 clock
gates) went through all seven stages with the flow SDC. The floorplan came
out at a core of 374.1 x 233.8 um, well above the planned 306 x 191 um,
because the netlist is about 2.6 times the planned 48,000 cells::

    netlist: 125573 cells, 21486.0 um2, with 43362 plain flops
    scan flops add 3161.1 um2: cells 24647.1 um2
    total 45464.1 um2 at 52% utilization: core 87431.0 um2

Before any repair the worst setup slack read -5.9 ns. The cause was
``scan_en``, which drives the ``SE`` pin of every scan flop (44,000 with the
spares) and has an
input delay of 300 ps in the flow SDC. ``repair_design`` built its buffer tree
(248 buffers on 158 nets in all), and setup repair then closed the rest.

=======================  =============  ============
figure                   before repair  after repair
=======================  =============  ============
worst setup slack, ps    -5901          +31.8
total negative, ps       -8.6e7         0
cells                                   137,760
SLVT share                              10.8%
design area, um2                        46,798 (54%)
=======================  =============  ============

The worst ``clk`` path after repair ran inside the completion unit, from
``u_complete.stage_tag_q[6]`` to ``u_complete.error_left_q[23]``, 28 cells
deep. A global route of the placed design, done by hand, left 36 gcell edges
over the capacity that it keeps for detailed routing, mostly in the south
band under the write data pins, and all with free tracks.

The scan-stitched netlist of this run (``6_scan_stitch``) was proved equal
to the RTL with ``scan_en`` held at 0, in 88 s. The floorplan check passed
on its DEF. The check of the constraints failed, on two faults of the flow
SDC of that day: ``set_output_delay`` named no port for ``scan_en`` and
``test_mode``, and ``rst_n`` and ``ring_rst_n`` had no input delay.
