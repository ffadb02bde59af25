Clock tree
==========

The clock tree stage (``8_cts``) starts from the placed and repaired block of
the six-stream netlist (100,154 cells from synthesis, 122,019 instances with
taps, spares and repair buffers) and builds the trees of ``clk`` and
``ring_clk`` from their ports. Clock wires are estimated on M5. ``clk`` drives
34,095 registers, about 3,300 clock gates and the 16 memories, and
``ring_clk`` 419 registers. The targets at SS, over every register and memory
clock pin with propagated clocks, are an insertion delay of at most 350 ps and
a skew of at most 80 ps.

Memory clock pins
-----------------

The router's tree builder puts the memories on a macro tree of their own that
arrives well before the registers. So the stage takes the 16 memory clock pins
off ``clk`` before the tree is built. Afterwards each memory is hung on the net
that feeds the leaf buffer of its nearest plain flop, through a buffer of its
own of the same cell as that leaf, 3.5 um off its pin edge. A memory clock pin
loads 25 fF, about as much as a whole leaf of flops, so sharing a leaf made
that leaf late. In the first run two memories on one leaf arrived at 517 ps,
49 ps after the latest register.

Buffers
-------

The first run built the tree from regular-Vt ``BUFx12`` and ``BUFx8``. The
builder reported 418 to 463 ps of latency, and the timer 517 ps at a memory,
far over the target. Low-Vt buffers gave 339 to 367 ps (400 ps by the timer at a
memory). SLVT buffers met it, so the tree now uses ``BUFx12_ASAP7_75t_SL`` at
the root and ``BUFx12`` or ``BUFx8`` of SLVT below. The 1,495 clock buffers
are about 1% of the cells.

=======================  ============  ============  ============
clk, SS                  RVT           LVT           SLVT
=======================  ============  ============  ============
builder's latency, ps    418 to 463    339 to 367    291 to 311
latest by the timer, ps  517           400           335
worst setup after tree   -161.6 ps     -73.0 ps      -42.0 ps
=======================  ============  ============  ============

The builder's skew bound (``-max_skew``) is 60 ps, which keeps room under the
80 ps target for routing. The builder reported 20.9 ps on ``clk`` and 4.9 ps on
``ring_clk``, and 64.8 ps by the timer over all edges and both derates.

Clock check
-----------

``make clock-report`` reads the stage's database at SS alone, with the flow SDC
read after the tree is marked built, propagated clocks and placement
parasitics. It takes the latest rising arrival (with the 5% late derate) at
every register clock pin and memory clock pin, by clock, and leaves the clock
gates out. Insertion is the latest arrival and skew the spread of the
arrivals. The check fails on a clock over either limit, on a memory count
other than 16, on a register or memory pin that no clock reaches, on a clock
that reaches no pin, and on a layout or SDC that it cannot read::

    clock        sinks  memory   min ps  mean ps   max ps  skew ps  latest
    clk          34111      16    304.8    316.9    335.4     30.6  u_intake.u_desc_ram_lo.u_macro/clk
               earliest u_stage.w_strb_inverted_q[13]$_DFF_P_/CLK
               memories 320.9 to 335.4 ps
    ring_clk       419       0    249.0    251.3    253.9      4.9  u_ring.in_data_q[4]$_DFF_P_/CLK
               earliest u_ring_stage.data_q[6]$_DFF_P_/CLK
    clock_report: 0 failed

=========  ============  =======  ======
clock      insertion ps  skew ps  result
=========  ============  =======  ======
clk        335.4         30.6     pass
ring_clk   253.9         4.9      pass
=========  ============  =======  ======

The memories arrive between 320.9 and 335.4 ps, and the latest of them is the
latest pin of ``clk``. ``make clock-report-bad`` runs the check with a skew limit of 5 ps,
which must fail (``FAIL clk skew 30.6 ps over 5 ps``). By hand it also failed
on a missing database (``FAIL cannot read``), on the small bad floorplan layout
with track lines added (16 memories and 3 flops reached by no clock), and on a
copy of that layout without the clock nets (``clk reaches no register or
memory clock pin``).

Repair after the tree
---------------------

With the tree built, the SDC is read again, so the port budgets count from the
mean arrival at the registers, and setup and hold are repaired with the slow
and the fast libraries loaded as two corners. The memories have their typical
view in both. Setup came from -42.0 ps to +39.8 ps. Hold at the fast corner
started at -57.1 ps. A margin of 20 ps took 24,538 buffers (4.8% of the area)
and stopped at the repair's buffer limit, so the margin is now 5 ps, which
took 15,967. Most of them sit on scan links: of the hold buffers that drive a
register pin in the final run, 8,909 drive a scan input (``SI``) and 645 a
data input (``D``).

=========================  ===========  ===========
figure                     placed       clock tree
=========================  ===========  ===========
worst setup, SS            +29.3 ps     +39.8 ps
worst setup, FF            not read     +202.2 ps
worst hold, SS             ideal        +17.4 ps
worst hold, FF             not read     +5.0 ps
total negative, setup      0            0
instances                  122,019      140,025
clock buffers              0            1,495
cells added by repair                   16,527
hold buffers                            16,240
SLVT share                 5.2%         4.3%
design area, um2           41,281       42,823
utilization                53%          55%
stage time, 4 threads                   150 s
=========================  ===========  ===========

The worst hold ends are ``axi_rdata`` inputs into ``u_read.r_data_q``, held
at the margin. The memory inputs, whose view asks 50 ps of hold, meet it at
both corners, since no hold end is below +5.0 ps.

What is open
------------

The hold buffers are many: about one for every two flops, mostly between
neighbouring scan flops on different leaves. A tree that keeps the flops of
one chain region on fewer leaves, or a hold margin of zero, should cut them,
and neither was tried. The SS figures rest on placement parasitics, not on
routed ones, and the clock check has not yet been run on a routed layout.
The stage prints the clock-gate skew that the timer reports (226.7 ps on
``clk``). That skew is the gates' own place in the tree, not the register
skew.
