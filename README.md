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

The whole sign-off gives **SIGNOFF PASS** for Rev A: `signoff run
signoff/drongo_ce.toml -j 8 --record` on the layout with port buffers (flow
commit 9ed4fe9, RTL commit 0fdd316, configuration commit 7d49580), both
modes and all three corners, 28 checks passed in 6 h 19 min (run record
*Sign-off of the layout with port buffers*, figures in `runs/signoff.csv`).
Our own checks pass on the same layout. One target of our own cell report
is still missed, the cell ceiling, and stays in `signoff/pending`, so Rev A
is signed off by the command with that one listed miss.
The RTL is frozen at commit 0fdd316 (`rtl/` and `models/` have not changed
since): from now on every RTL change needs a reason from a report, a review
finding or a failing test. Rev B exists only as its dry run. Figures below
come from the RTL of commit 0fdd316 with the flow of commit 9ed4fe9 (`make
route`, four threads), unless the row says otherwise.

| target (the specification's) | measured | run |
| --- | --- | --- |
| core clock 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | WNS +84.0 ps, TNS 0 on extracted wires (our finish stage); the whole sign-off's slack check passes: +82.5 ps at SS, +219.1 ps at TT, +263.5 ps at FF in `func`, +635.1 ps at SS, +755.4 ps at TT and +822.5 ps at FF in `shift` | `make route`, `signoff run` |
| hold at SS and FF, 8 ps uncertainty | +17.3 ps SS, +5.4 ps FF on extracted wires; sign-off: +16.6 ps at SS, +13.2 ps at TT, +3.3 ps at FF in both modes | `make route`, `signoff run` |
| port budgets AXI4 400 ps, descriptor 450 ps, MMU 500 ps, ring 2 ns | sign-off's sdc, constrained, clocks and slack checks pass on the routed block in both modes; port registers within 16.7 ps of the mean `clk` arrival at SS (50 ps allowed) | `signoff run` |
| Rev B: each change within 30 spare gates; Rev A keeps the cost plus 100 ps | change (a) 12 gates, 80.0 ps; change (b) 11 gates, 138.4 ps; every slowed endpoint keeps its loss plus 100 ps; loops keep 408.6 and 357.3 ps | `make revb-dry-run`, `make loop-margin LOOP_STAGE=11_finish` |
| insertion at most 350 ps, skew within 80 ps | clk 333.0 ps and 75.9 ps over 34,467 register and memory clock pins; ring_clk 210.2 ps and 9.2 ps (extracted) | `make clock-report CLOCK_EXTRACT=1` |
| SLVT at most 32% of cells | 7.14% of 131,130 cells | `make vt-share` |
| rectangle near 1.6:1 at 52% utilization | 51.86% routed, aspect 1.599, core 363.5 x 227.3 um | `make utilization` |
| static IR drop within 2% per rail | VDD 1.23% (7.77 mV), VSS 1.78% (11.2 mV), fed at the bump points under 16 um pads; estimate, since the memories' power is the specification's figure | `signoff run` (ir) |
| one spare group within 30 um of any point, about 2% of cell area | 25.2 um at most; 1.95% of cell area; 8 low-Vt groups at each loop | `make spare-coverage` |
| about 48,000 cells (ceiling 96,000) | 101,246 cells at `NUM_STREAMS` = 6 (miss, listed) | `make synth-check` |
| read and write beats at 98% of cycles | workload: read 99.53%, write 99.48% | bench `+test=workload` |
| misaligned copies at 98% on W with WREADY high | 98.70 to 99.10% on seeds 1 to 4 | bench `+test=misaligned` |
| in-order read beat on W within 9 cycles | at most 9 | bench `+test=latency` |
| bench coverage and mutants (sign-off's bars: 90%, 26 of 30, 14 of 20) | lines 99.95%, branches 98.60%; mutants 28 of 30 and 20 of 20 (survivors 21 and 29, listed in *Drongo-CE verification*) | `make ci-bench` in CI (commit 12fffe5), `signoff run` |

`NUM_STREAMS` is 6, the value within 6 to 12 nearest the planned 48,000 cells:
the first synthesis gave 105,876 cells at 6 streams and 113,920 at 8. The plan's
own state (per-tag flags and links, reorder skids, stream carries) is about
34,000 flops, and every ASAP7 flop has only an inverted output, so the block
is about twice the planned size; see *Drongo-CE specification*, section *Size*.

What is closed: the specification, interface and review table; the protocol
models (`make model`) and the ten scenarios they wrote out, now directed
phases of the bench's runs; the full-size RTL, frozen; the bench, with all
twelve runs passing, coverage and mutants in CI; constraints by mode; the
flow from floorplan to GDS with scan chains, spare groups, the clock tree,
routing and the hand-off views (`make handoff`); the project's own checks
(scan shift and reset on the netlist, clock, utilization, SLVT, spares, loop
margins, Rev B dry run), each seen failing on a bad input; equivalence of the
placed netlist with the RTL; the whole sign-off (SIGNOFF PASS) on the
layout with port buffers. What is open: the cell ceiling, and the locked
cells figure, which calls itself a ceiling while sign-off reads it as the
planned size (both in `signoff/pending`); two surviving mutants (21 and
29, see *Drongo-CE verification*); Rev B itself.

## Building and testing

    bash .ci/run          # the test command: bench, coverage and mutants,
                          # synthesis, placement, equivalence, early sign-off,
                          # scan shift and reset checks on the placed netlist
    make model            # protocol models (needs the Debian package rumur)
    make route gds        # layout to the routed, filled block and its GDS
    make signoff          # the whole sign-off, then the project's own checks
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC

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
| `eco/` | the Rev B change as a patch of the RTL, applied to a copy only |
