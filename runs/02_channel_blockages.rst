Channel blockages
=================

The plan asks for blockages where it wants wires rather than cells. The first
floorplan put placement blockages at half density over every memory channel
(the four reorder-buffer lanes, the two write staging channels and the
channels of the descriptor, chunk table and fault buffer pairs), to keep
tracks free for the pins that face into them. The second puts a soft
blockage 2.16 um wide along each memory's pin edge and leaves the channels
open for the bank muxes and the write-data fan-out, which the plan places
there.

Both ran on the same netlist (125,846 cells) up to the stitched placement.
Global placement honoured the half-density blockages, but legalizing then
treated them as full and moved every cell out of the channels, and
``check_placement`` failed on the 4,614 taps that stand under them.

=============================  ====================  ===================
figure                         channels at 50%       pin-edge strips
=============================  ====================  ===================
HPWL after global, um          1,040,011             982,883
worst slack after global       -74.5 ps              -104.0 ps
total negative after global    -3,339 ps             -1,467 ps
mean legalizing move           3.4 um                0.2 um
largest legalizing move        117.3 um              23.8 um
HPWL growth in legalizing      24%                   1%
check_placement                fails (4,614 taps)    passes
=============================  ====================  ===================

The soft pin-edge strips stay. Note that the comparison of slack after global
placement favours the blockages, but their placement did not survive
legalizing. Routing of either was not compared.
