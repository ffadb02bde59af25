Six streams, restructured loops
===============================

The first synthesis of the full RTL gave 125,589 cells at eight streams, two
and a half times the planned 48,000 and over the 96,000 ceiling. A sweep of
``NUM_STREAMS`` on one copy of the RTL showed a fixed part of about 79,500 cells
and about 4,400 cells a stream:

=============  =======
NUM_STREAMS    cells
=============  =======
6              105,876
8              113,920
10             124,482
12             132,096
=============  =======

So the block runs at 6 streams, the value nearest 48,000. The write staging
unit then came down from 16,400 to 5,700 cells (its twelve-beat flop skid went
into the staging memory), and the drain and splitter were restructured to keep
the Rev B margins. Synthesis of commit fa1869b gives 100,154 cells, still over
the ceiling; the row ``synth_cells`` in ``signoff/pending`` keeps it open.

The margins, measured from the loop flops on the placed netlist at SS, before
and after the restructuring (placement parasitics, ideal clocks):

=============================================  ==========  ==========  ======
path                                           before      after       needed
=============================================  ==========  ==========  ======
drain request and Rev B flops, worst path      129 ps      398 ps      300 ps
splitter eligibility flops, worst path         129 ps      279 ps      150 ps
whole block, worst setup slack                 +33.7 ps    +29.3 ps    0
=============================================  ==========  ==========  ======

The placement of commit fa1869b, from ``make place``::

    worst slack max 29.29
    tns max 0.00
    worst slack min 0.06
    Design area 41281 um^2 53% utilization.
    Cells 110202, SLVT 5697 (5.2%)

The worst endpoints are now in completion's error bookkeeping (21 to 25
cells) and the splitter's two-beat flag, none on a loop. The routability probe
after placement found 74 gcell edges over their adjusted capacity, all with
free tracks. The stitched placement passes the floorplan and scan check
(``make ci-place``: 52.7% utilization, aspect 1.597, 16 chains, 289 spare
groups with none of 3,124 points farther than 30 um), and the placed,
stitched netlist was proved equal to the RTL with ``scan_en`` at 0 (57 s).

Not done in this run: the clock tree, hold repair and routing.
