# Drongo-CE

Drongo-CE is the fault-replay copy queue of one GPU copy engine. Copy
descriptors arrive on a 256-bit port, each copy is cut into chunks of up to 128
bytes, the chunks are translated by the MMU, read over a 512-bit AXI4 manager,
realigned and written back in stream order. A chunk whose translation faults
is logged and replayed later while its stream goes on. The block is one flat
level, `drongo_ce`, on ASAP7 at 1.0 GHz with 16 SRAM macros, to be signed off
with spare cells (Rev A) and then respun metal-only (Rev B).

![Placed Drongo-CE, Rev A](runs/placed.png)

The placed block (picture from the placement run of commit 1156848):
reorder-buffer lanes in the south-west and south-east, write staging in the
south centre, descriptor, chunk-table and fault-buffer memories along the
north edge.

## Status

Rev A is **not signed off**. The RTL, bench, protocol models, constraints and
the flow through placement-level repair and the clock tree exist at full size;
routing, GDS and the whole sign-off run have not been done yet, nor Rev B.
Open items stand in `signoff/pending`. Figures below come from commit 0fdd316
(RTL) with the flow of commit 6780a85, unless the row says otherwise.

| target (the specification's) | measured | run |
| --- | --- | --- |
| core clock 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | +44.3 ps after placement repair; +39.8 ps after the clock tree (RTL of commit fa1869b, placement parasitics) | `make place`, `make cts` |
| drain loop keeps 300 ps, splitter loop 150 ps (until the Rev B dry run) | 439.6 ps and 338.1 ps at the full period | `make loop-margin` |
| port budgets AXI4 400 ps, descriptor 450 ps, MMU 500 ps, ring 2 ns | constraints and exceptions pass in both modes and all corners | `signoff run --early` on the placed DEF (commit 1156848) |
| insertion at most 350 ps, skew within 80 ps | clk 335.4 ps and 30.6 ps over 34,111 register and macro clock pins; ring_clk 253.9 ps and 4.9 ps (RTL of commit fa1869b, placement parasitics) | `make clock-report` |
| SLVT at most 32% of cells | 3.0% after placement repair | `make place` |
| rectangle near 1.6:1 at 52% utilization | 1.597 at 52.6%, 353.5 x 221.4 um core (placed, before the tree) | `make ci-place` |
| static IR drop within 2% per rail | not measured: no routed grid analysis yet | |
| one spare group within 30 um of any point, about 2% of cell area | 0 of 3,124 points farther; 2.0% of cell area; 8 low-Vt groups at each of drain and splitter | `make ci-place` |
| about 48,000 cells (ceiling 96,000) | 101,246 cells at `NUM_STREAMS` = 6 (miss, listed); 100,885 before the loop bounds of the layout constraints | `make synth-check` |
| read and write beats at 98% of cycles | workload: read 99.53%, write 99.48% | bench `+test=workload` |
| misaligned copies at 98% on W with WREADY high | 98.70 to 99.10% on seeds 1 to 4 | bench `+test=misaligned` |
| in-order read beat on W within 9 cycles | at most 9 | bench `+test=latency` |
| bench coverage and mutants (sign-off's bars: 90%, 26 of 30, 14 of 20) | lines 99.9%, branches 98.6%, mutants 28 of 30 and 20 of 20 | `make ci-bench` (bench of commit 3d5d222) |

`NUM_STREAMS` is 6, the value within 6 to 12 nearest the planned 48,000 cells:
the first synthesis gave 105,876 cells at 6 streams and 113,920 at 8. The plan's
own state (per-tag flags and links, reorder skids, stream carries) is about
34,000 flops, and every ASAP7 flop has only an inverted output, so the block
is about twice the planned size; see *Drongo-CE specification*, section *Size*.

What is closed: the specification, interface and review table; the protocol
models (`make model`); the full-size RTL; the bench, with all twelve runs
passing, coverage and mutants over sign-off's bars; constraints by mode; the
flow through placement with scan chains and spare groups, and the clock tree
stage; equivalence of the placed, stitched netlist with the RTL. What is open:
the cell ceiling; two surviving mutants, neither of which can change an output
(see *Drongo-CE verification*); the hold cost of the scan chains after the tree
(16,240 hold buffers); routing, GDS, IR drop and the whole sign-off; the Rev B
dry run and RTL freeze. The ten scenarios that the protocol models wrote out
(`tests/cases/model_counterexamples.txt`) are not yet directed bench runs; the
bench's random runs reach several of them, which was not checked one by one.

## Building and testing

    bash .ci/run          # the test command: bench, coverage and mutants,
                          # synthesis, placement, equivalence, early sign-off
    make model            # protocol models (needs the Debian package rumur)
    make place            # layout through placement-level repair
    signoff run signoff/drongo_ce.toml   # the whole sign-off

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
| `scripts/` | the project's own checks (cell count, floorplan and scan targets, pictures) |
