Outline
=======

The first route (run record *First route*) sized the core for 52% at
placement, from the scan netlist, spares, taps and memories. The clock tree,
about 8,000 hold buffers and the repairs then grew the cells and spares by 11%
(20,400 to 22,645 um2), and the routed block read 54.7%. Utilization is judged
on the routed block, so the floorplan stage now adds that growth before it
divides by 52%. The same run moved the spare clusters onto the loop registers
and the hold synchronizer beside the splitter's cluster, after the Rev B dry
run (run record *Rev B dry run*).

========================  =====================  =====================
                          first route            this run
========================  =====================  =====================
core, um                  353.7 x 221.4          363.5 x 227.3
placed utilization        52.9%                  50.0%
placed WNS, SS            +34.6 ps               +33.6 ps
tree: tree cells, repair  1,572 and 8,346        1,401 and 8,146
global route WNS, SS      +36.9 ps               +66.1 ps
routed WNS, SS            +54.1 ps               +68.7 ps
routed hold, SS and FF    +20.8 and +9.9 ps      +20.5 and +6.8 ps
routed utilization        54.73%                 51.80%
aspect                    1.598                  1.599
SLVT                      5.80%                  7.14%
spare reach, share        25.0 um, 2.04%         25.5 um, 1.96%
router violations         0                      0
========================  =====================  =====================

On the routed block (``make route``, four threads, the flow of commit
24e17ed with the RTL of commit 0fdd316) the cells are 131,451 standard cells
and spares, 8,778 taps, 16 memories and 1,313,861 fillers. The clock check on
the extracted wires::

    clock        sinks  memory   min ps  mean ps   max ps  skew ps  latest
    clk          34467      16    277.1    320.3    337.6     60.5  u_stage.g_fifo[0].data_q[296]$_DFF_P_/CLK
               memories 277.1 to 298.4 ps
    ring_clk       419       0    132.6    137.4    140.1      7.5  u_ring.u_registers.u_snapshot_sync.dst_data_q[75]$_DFF_P_/CLK

Setup met with more room than before (global route +66 ps against +37 ps),
since the larger core leaves repair more space near the memories. The
insertion delay did not grow with the core: 337.6 ps against 350 ps.
Every stage repeats exactly at a fixed thread count: the same run made twice
gave databases with the same checksum.
