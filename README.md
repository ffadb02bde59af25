# Drongo-CE

Drongo-CE is the fault-replay copy queue of one GPU copy engine. Copy
descriptors arrive on a 256-bit port, each copy is cut into chunks of up to 128
bytes, the chunks are translated by the MMU, read over a 512-bit AXI4 manager,
realigned and written back in stream order. A chunk whose translation faults
is logged and replayed later while its stream goes on. The block is one flat
level, `drongo_ce`, on ASAP7 at 1.0 GHz with 16 SRAM macros, to be signed off
with spare cells (Rev A) and then respun metal-only (Rev B).

![Drongo-CE Rev A, routed](runs/layout.png)

The routed block (cells and memories of the final layout, flow of commit
9ed4fe9): reorder-buffer lanes along the south edge, write staging in the
south centre, descriptor memories in the north-west, chunk table and fault
buffer along the north edge. The core is 363.5 x 227.3 um.

## Status

Both revisions are signed off and released as release 1.0, the checkout
of commit 5db6e79. `make signoff RELEASE=1` from a clean clone of that
commit (build folder empty, locked limits beside it) rebuilt both layouts
and ran `signoff run signoff/LEVEL.toml -j 7 --release` on the two levels side
by side. Both gave **SIGNOFF PASS** with the release bars: Rev A with 29
checks passed, Rev B with 30 (the frozen check added), each in both modes and
all three corners, with nothing open and every main figure equal to the
recorded one in `runs/signoff.csv` (run record *Release 1.0*). The project's
own checks then passed on both levels' layouts, and the whole command ended
with `make signoff: 9646 s, passed`. The recorded figures come from the
plain `make signoff` of commit 7704591 (run record *Sign-off of both
revisions in one run*), and the release run gave the same figures to the
last digit.

**Rev A** is the base layout. **Rev B**, the metal-only respin, is built on
Rev A's routed database by two ECO stages (`make revb`), one a change, with
12 and 11 of Rev A's spare gates and nothing below M1 changed (KLayout XOR,
`make revb-xor`).

The RTL is frozen at commit 0fdd316: `rtl/` and `models/` have not changed
since, and Rev B's RTL change is `eco/revb.patch`, applied to a copy. Figures
below come from the RTL of commit 0fdd316 with the flow of commit 9ed4fe9
(Rev A, `make route`, four threads) and the ECO stages of commit d00ab37 (Rev
B, `make revb`), unless the row says otherwise. The sign-off command's
figures (`signoff run`) come from the `make signoff` run of commit 7704591,
and the release run of commit 5db6e79 repeated each of them.

| target (the specification's) | Rev A | Rev B | run |
| --- | --- | --- | --- |
| core clock 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | WNS +84.0 ps on extracted wires; sign-off: +82.5 ps at SS, +219.1 ps at TT, +263.5 ps at FF in `func`, +635.1, +755.4 and +822.5 ps in `shift` | WNS +74.0 ps on extracted wires, at the drain loop that change (a) lengthens; sign-off's timer: +86.5 ps at SS, +219.1 ps at TT, +265.7 ps at FF in `func`, `shift` as Rev A | finish stages, `signoff run` |
| hold at SS and FF, 8 ps uncertainty | +17.3 ps SS, +5.4 ps FF on extracted wires; sign-off: +16.6 ps at SS, +13.2 ps at TT, +3.3 ps at FF in both modes | +17.3 ps SS, +5.4 ps FF; sign-off's timer: +16.6, +13.2 and +4.6 ps in both modes; on the 150 endpoints that the changed nets reach, worst +18.7 ps at FF (+13.2 ps in Rev A) | finish stages, `make revb-hold`, `signoff run` |
| port budgets AXI4 400 ps, descriptor 450 ps, MMU 500 ps, ring 2 ns | sign-off's sdc, constrained, clocks and slack checks pass in both modes; port registers within 16.7 ps of the mean `clk` arrival at SS (50 ps allowed) | the same checks pass (`--only timing`); 16.7 ps | `signoff run` |
| Rev B: each change within 30 spare gates, no cell added, moved or resized | change (a) dry run 12 gates costing 80.0 ps, (b) 11 gates costing 138.4 ps; loops keep 408.6 and 357.3 ps | (a) 12 gates, (b) 11 gates; 0 cells added, removed, resized or moved, 79 nets rerouted (sign-off's frozen check) | `make revb-dry-run`, `make revb-gates`, `signoff run --only frozen` |
| Rev B: XOR with Rev A clean below M1 | | 0 differences on the 43 layers compared; M2 to M7 differ in 5 tiles | `make revb-xor` |
| insertion at most 350 ps, skew within 80 ps | clk 333.0 ps and 75.9 ps over 34,467 register and memory clock pins; ring_clk 210.2 ps and 9.2 ps (extracted) | the same: 333.0 ps and 75.9 ps; ring_clk 210.2 ps and 9.2 ps | `make clock-report CLOCK_EXTRACT=1`, in `make signoff` of commit 7704591 |
| SLVT at most 32% of cells | 7.14% of 131,130 cells | 7.14% | `make vt-share` |
| rectangle near 1.6:1 at 52% utilization, die at most 85,500 um2 | 51.86% routed, aspect 1.599, core 363.5 x 227.3 um, die 85,228.2 um2 | the same | `make utilization`, `signoff run` (goals) |
| static IR drop within 2% per rail | VDD 1.23% (7.77 mV), VSS 1.78% (11.2 mV), fed at the bump points under 16 um pads; estimate, since the memories' power is the specification's figure | the same | `make signoff` of commit 7704591 (ir) |
| one spare group within 30 um of any point, about 2% of cell area | 25.2 um at most; 1.95% of cell area; 8 low-Vt groups at each loop | 25.2 um at most over the 276 groups that no change took | `make spare-coverage` |
| cells: planned about 101,000, ceiling 202,000 | 101,518 at `NUM_STREAMS` = 6 | 101,153 (patched RTL) | `make synth-check` |
| read and write beats at 98% of cycles | workload: read 99.53%, write 99.48% | the same; 27.34% and 27.52% with `HOLD_ON_MISS` set (no target) | bench `+test=workload`, `make revb-bench` |
| misaligned copies at 98% on W with WREADY high | 98.70 to 99.10% on seeds 1 to 4 | | bench `+test=misaligned` |
| in-order read beat on W within 9 cycles | at most 9 | at most 9; a replayed chunk within 19 cycles of its last R beat (13 on seed 1) | bench `+test=latency`, `+test=faults` |
| bench coverage and mutants (sign-off's bars: 90%, 26 of 30, 14 of 20) | lines 99.95%, branches 98.60%; mutants 28 of 30 and 20 of 20 | lines 99.84%, branches 98.60%; mutants 28 of 30 and 20 of 20 | `signoff run` (coverage, mutants) |

The two surviving mutants, the same on both revisions, mark redundant logic
(*Drongo-CE verification*, *Mutation testing*).

`make signoff` builds every level from the committed files to GDS, Rev B's
ECO included, runs the sign-off command on each level side by side (seven
jobs each, which fits 15 cores and 48 GiB) and then each level's own checks,
and fails when any of them fails. A plain run records the figures in
`runs/signoff.csv`; `make signoff RELEASE=1` runs the release bars instead,
which compare the figures with that file, so a level needs a recorded run
before its release run. The release run took 2 h 41 min: 5 minutes of
layout, then 2 h 34 min and 2 h 31 min for the two commands, most of it the
constraint audits, which go one at a time. The plain run of commit 7704591
took 6 h 3 min on the machine before this one, which had the same 15 cores
and 48 GiB but was slower at every step. It needs the machine to itself:
near its end the two levels together left about 2 GB of memory free.

What is closed: the specification, interface and review table; the protocol
models (`make model`); the full-size RTL, frozen; the bench, with twelve runs
on each revision; constraints by mode; the flow from floorplan to GDS with
scan chains, spare groups, the clock tree and routing; the whole sign-off of
both revisions; Rev B's ECO stages, its bench, its equivalence proof and the
XOR; the hand-off views of both revisions (`make handoff`); the project's own
checks, each seen failing on a bad input; release 1.0; DRC on four further
draws of each revision's windows (seeds 2 to 5, all passing with no judged
marker, run record *Other draws of the sign-off's samples*). What is open:
one surviving mutant of the seed 2 mutant draw, in the intake's
descriptor-read arbiter, which moves an internal read by a cycle or two that
the interface leaves free, so no test at the ports can catch it
(*Drongo-CE verification*, *Draw with seed 2*). Only an assertion inside the
block could, and the sign-off command's bench rules keep the bench from
reaching inside the design (`signoff help function`).

## Building and testing

    bash .ci/run          # the test command: bench, coverage and mutants,
                          # synthesis, placement, equivalence, early sign-off,
                          # scan shift and reset checks on the placed netlist
    make model            # protocol models (needs the Debian package rumur)
    make route gds        # layout to the routed, filled block and its GDS
    make revb             # Rev B: both ECO stages on Rev A's routed database
    make revb-bench       # Rev B's bench on the patched sources
    make signoff          # every level's whole sign-off, then the own checks
    make handoff          # GDS, LEF, Liberty, netlist, SPEF, SDC, timing
                          # reports and pin order (HANDOFF_LEVEL=drongo_ce_revb
                          # for Rev B)

Everything is rebuilt into `build/` from the committed files. The project
needs the machine's `signoff` command, which is its sign-off: only SIGNOFF
PASS counts as signed off. Synthesis, the router, the simulator and the
equivalence checker are named, with their versions and the step each runs, in
`tools/README.rst`; OpenROAD, Verilator, KLayout and rumur do the rest.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | the RTL, one module per file; `models/` holds our model of the 64x256 staging macro |
| `tb/` | the top-level testbench and reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | the SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | the layout scripts, one per stage |
| `tools/` | the tools' own command lines, settings and versions |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, verification plan, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks (cell count, floorplan and scan targets, clock, utilization, SLVT, spares, loop margins), the GDS merge, the bump feed points and pictures |
| `tests/` | unit benches, the netlist checks (`tests/netlist/`) and test inputs written here (`tests/cases/`) |
| `eco/` | Rev B: the RTL and bench patches, applied to a copy only, and the edit script of each change |
