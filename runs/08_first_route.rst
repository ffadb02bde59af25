First route
===========

The first run through every stage took the six-stream netlist of commit
0fdd316 (101,230 cells from synthesis) from the floorplan to a filled, routed
block on the outline of the placement runs (353.7 x 221.4 um core). It ran
``make route`` at eight threads for the routing stages and four for the rest.
Three faults stopped or spoiled it on the way, and each was fixed in the flow
before the run that counts.

Scan clocks stopped by inferred clock gates
-------------------------------------------

The scan shift simulation (``make scan-shift``) of the placed netlist left all
16 chains at X. Synthesis infers its clock gates with the test enable tied
low, so 2,879 gates closed the clocks of 13,366 chain flops whenever their
functional enable was low. The scan swap stage now connects every clock gate's
``SE`` to ``scan_en``. With that edit made to a copy of the netlist, all 16
chains shifted without a mismatch.

Memory pins between tracks
--------------------------

Detailed routing stopped at once::

    [ERROR DRT-0073] No access point for u_intake.u_desc_ram_hi.u_macro/rd_out[0] (fakeram_256x128). 3666 pins have none

The memories stood on the row grid (0.27 um steps), while their M4 pins lie
on the 0.048 um M4 pitch. Their y now steps by 2.16 um, the least common
multiple, from a core edge that lies on both grids, and the floorplan check
fails on any memory pin off an M4 track (it found 3,712 on the old layout).

Hold buffers
------------

The clock tree stage of the session before needed 16,240 hold buffers. On the
current placement, with the same tree and hold repair alone, ``BUFx2`` and
``BUFx4`` took 12,611 and the kit's hold buffers (``HB1xp67`` to ``HB4xp67``)
8,555, so hold repair may now use them. The memories now hang one level above
their neighbours' leaf, and arrive 20 to 50 ps before the registers, which
saved a few hundred more. The remaining hold buffers sit on the memory data
inputs (50 ps of hold), the AXI4 input registers and scan links.

============================  ==============  ==============
clock tree stage              before          after
============================  ==============  ==============
hold buffers                  16,240          8,023
instances after the stage     140,025         130,587
clk insertion, ps (estimate)  335.4           344.4
clk skew, ps (estimate)       30.6            60.7
============================  ==============  ==============

Timing on extracted wires
-------------------------

The finish stage first reported a hold miss of -44.7 ps at SS from
``scan_in[5]``. The router's ``extract_parasitics`` hands nothing to the timer
without ``-for_timing``, so that report had ideal wires. The stage now writes
the SPEF and reads it back, and the clock check extracts with
``-for_timing``. On the extracted wires no endpoint fails hold at either
corner.

Results
-------

=====================================  =====================================
global route                           overflow 0; WNS +36.9 ps SS, hold
                                       +7.5 ps FF after repair (68 s)
detailed route                         0 violations after 8 iterations (22 s)
repair on extracted wires              one round kept: setup +54.2 ps,
                                       hold +9.9 ps
finish, extracted, SS                  WNS +54.1 ps, TNS 0, hold +20.8 ps
finish, extracted, FF                  WNS +255.5 ps, hold +9.9 ps
cells                                  131,686 and 8,455 taps, 1,165,057
                                       fillers
utilization, aspect                    54.73%, 1.598
SLVT                                   5.80% of 131,283 counted cells
spare reach, share                     25.0 um, 2.04%
clk insertion, skew                    344.4 ps, 60.7 ps by the placement
                                       estimate at the tree stage; not
                                       measured on the routed wires of this
                                       outline
=====================================  =====================================

The cells grew by 11% from the scan netlist and spares (20,400 um2) to the
routed block (22,645 um2), so the core sized for 52% at placement ends at
54.7% routed. The next run sizes the core for the routed cells (run record
*Outline*).
