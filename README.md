# Drongo-CE

Drongo-CE is the fault-replay copy queue of one GPU copy engine. Copy
descriptors arrive on a 256-bit port, each copy is cut into chunks of up to 128
bytes, the chunks are translated by the MMU, read over a 512-bit AXI4 manager,
realigned and written back in stream order. A chunk whose translation faults
is logged and replayed later while its stream goes on. The block is one flat
level, `drongo_ce`, on ASAP7 at 1.0 GHz with 16 SRAM macros, to be signed off
with spare cells (Rev A) and then respun metal-only (Rev B).

![Drongo-CE Rev A, routed](runs/layout.png)

The routed block (cells and memories of the final layout of commit ac3a47c):
reorder-buffer lanes along the south edge, write staging in the south centre,
descriptor memories in the north-west, chunk table and fault buffer along the
north edge. The core is 363.5 x 227.3 um.

## Status

Release 1.0, the checkout of commit 5db6e79, was signed off on both revisions
with the release bars. Five faults were then seen at the ports of its RTL: a
stray translation response taken as the answer to its tag's next request,
write errors charged to the wrong chunks, a fenced copy waiting for an earlier
copy's error record, a page split in a bank 1 beat reaching W a cycle late,
and full rate lost when R beats of different IDs interleave at random. Each is
mended at its cause, each has a bench phase or run that fails on the RTL of
release 1.0 and passes now, and the repaired RTL was laid out once on the same
outline, with Rev B's two changes made again as its metal-only ECO (run record
*Repairs of the RTL, laid out once*).

The repaired design is **signed off** on both levels: SIGNOFF PASS on Rev A
(28 checks passed) and on Rev B (29), with the pending list empty, from the
sign-off command of commit 1953c25 on the layouts that the flow of commit
ac3a47c built (run record *Sign-off of the repaired layout*). The own checks
of both levels passed on the same layouts, Rev B's XOR against the new Rev A
shows no difference below M1, and the hand-off views of both levels were
rebuilt (`make handoff`). No release run (`make signoff RELEASE=1`) of the
repaired design has been made, so the last release is still release 1.0, the
checkout of commit 5db6e79.

**Rev A** is the base layout. **Rev B**, the metal-only respin, is built on
Rev A's routed database by two ECO stages (`make revb`), one a change, with
12 and 11 of Rev A's spare gates and nothing below M1 changed (KLayout XOR,
`make revb-xor`). The edit scripts of release 1.0's layout, which the new
layout no longer needs, stay in `eco/release_1_0/`, outside the build and CI;
they run at commit 5db6e79.

The RTL is that of commit 8a6d3b5: `rtl/` and `models/` have not changed
since, and Rev B's RTL change is `eco/revb.patch`, applied to a copy. Unless
a row says otherwise, the figures below come from the run of record
*Sign-off of the repaired layout*: the layouts of both levels that the flow of
commit ac3a47c built (four threads), the sign-off command's reports of commit
1953c25 on them, and both levels' own checks on the same layouts. Bench
figures are seed 1 unless a range is given.

| target (the specification's) | Rev A | Rev B | run |
| --- | --- | --- | --- |
| core clock 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | WNS +59.7 ps on extracted wires; sign-off's timer: +60.6 ps at SS, +207.0 ps at TT, +263.4 ps at FF in `func`, +803.4, +871.6 and +906.2 ps in `shift` | sign-off's timer: +63.1 ps at SS, +206.6 ps at TT, +263.4 ps at FF in `func`, `shift` as Rev A | finish stage, `signoff run` (slack) |
| hold at SS and FF, 8 ps uncertainty | +10.9 ps at FF on extracted wires; sign-off's timer: +25.1, +16.2 and +10.8 ps at SS, TT and FF in both modes | the same | finish stage, `signoff run` (slack) |
| Rev B: each change within 30 spare gates, no cell added, moved or resized | dry run: change (a) 12 gates, worst slack 80.2 ps; (b) 11 gates, 92.1 ps; loops keep 389.4 and 354.4 ps | change (a) 12 gates, (b) 11 gates, of 6 AO22x1 and 6 or 5 INVx1 each; 0 cells added, removed or resized; hold at FF on the 153 endpoints that the changed nets reach: worst +15.2 ps (was +17.1), largest loss 10.7 ps; the routed netlist equals the Rev B RTL; XOR against Rev A's GDS: no difference on the 36 layers below M1; sign-off's frozen check passes | `make revb-dry-run`, `make loop-margin`, `make revb-gates revb-hold revb-equiv revb-xor`, `signoff run` (frozen) |
| static IR drop at most 2% of the supply | VDD 1.24% (7.8 mV), VSS 1.79% (11.3 mV), an estimate (the memories' power only as their Liberty gives it); 128.2 mW on `workload` at SS | the same; 128.2 mW | `signoff run` (ir, power) |
| insertion at most 350 ps, skew within 80 ps | clk 333.4 ps and 54.1 ps over 35,899 register and memory clock pins; ring_clk 160.7 ps and 8.6 ps (extracted) | the same, to 0.1 ps | `make clock-report CLOCK_EXTRACT=1` |
| SLVT at most 32% of cells | 6.32% of 145,162 cells | the same | `make vt-share` |
| rectangle near 1.6:1 at 52% utilization, die at most 85,500 um2 | 53.88% routed, aspect 1.599, core 363.6 x 227.3 um | the same outline | `make utilization` |
| one spare group within 30 um of any point, about 2% of cell area | 25.4 um at most; 2.04% of cell area; 8 low-Vt groups at each loop | | `make spare-coverage` |
| cells: planned about 101,000, ceiling 202,000 | 108,612 at `NUM_STREAMS` = 6 | 108,770 from the Rev B RTL, for its equivalence check | `make synth-check`, Rev B's own checks |
| read and write beats at 98% of cycles | workload with random interleave, seeds 1 to 4: read 98.67 to 98.75%, write 98.83 to 98.94% | | bench `+test=workload` |
| misaligned copies at 98% on W with WREADY high | 99.01 to 99.35% on seeds 1 to 4 | | bench `+test=misaligned` |
| in-order read beat on W within 9 cycles | at most 9 | a replayed chunk within 18 cycles behind a full skid (14 on seed 1) | bench `+test=latency`, `make revb-bench` |
| bench coverage and mutants (sign-off's bars: 90%, 26 of 30, 14 of 20) | 28 of 30 and 20 of 20; seed 2 draw 29 of 30 and 20 of 20 | 28 of 30 and 20 of 20; seed 2 draw 29 of 30 and 20 of 20 | `signoff run` (coverage, mutants), `signoff run --only mutants --seed 2` |

The two surviving mutants of the whole draw, the same on both revisions, mark
redundant logic (*Drongo-CE verification*, *Mutation testing*).

`make signoff` builds every level from the committed files to GDS, Rev B's
ECO included, runs the sign-off command on each level (seven jobs) and then
that level's own checks, and fails when any of them fails. The levels run one
at a time unless `SIGNOFF_PARALLEL=2` is given: side by side they took about
six hours and needed swap beside the 48 GiB, since the command held up to 21
GB in its DRC step. A plain run records the figures in `runs/signoff.csv`;
`make signoff RELEASE=1` runs the release bars instead, which compare the
figures with that file, so a level needs a recorded run before its release
run. It needs the machine to itself.

What is closed: the specification, interface and review table; the protocol
models (`make model`); the full-size RTL with the five repairs; the bench,
with twelve runs on each revision and a failing-before, passing-after phase
or run for each repair; constraints by mode; the flow from floorplan to GDS
with scan chains, spare groups, the clock tree and routing; Rev B's ECO stages and its bench; the project's own checks, each seen failing
on a bad input; the sign-off of both levels at the repaired layout, with
their own checks and hand-off views.

What is open:

- Copies in which every destination page boundary falls inside a source beat
  reach about 97% of cycles on W, as they did before the repairs; the full-rate
  target covers them only as *Drongo-CE interface*, *Rates and latencies*,
  states.
- Read with the interface's 9-cycle latency rule over every run, chunks at the
  head of their stream reach W 10 to 13 cycles after their last R beat when R
  beats of other chunks compete for the same bank in the cycles around it
  (`reorder`, `full_tables`, `reset_core`, `fence`). The RTL of release 1.0
  does the same; the interface's conditions leave that contention out, so the
  bound is judged in `latency` alone (*Drongo-CE verification*, *Latency
  bound*).
- One surviving mutant of the seed 2 mutant draw, in the intake's
  descriptor-read arbiter, which moves an internal read by a cycle or two that
  the interface leaves free, so no test at the ports can catch it
  (*Drongo-CE verification*, *Draw with seed 2*). That draw was run again on
  the repaired design, with the same single survivor on both revisions. The
  DRC draws with seeds 2 to 5 ran on release 1.0's layouts and have not been
  run on the repaired layout.
- A release run (`make signoff RELEASE=1`) of the repaired design.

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
| `eco/` | Rev B: the RTL and bench patches, applied to a copy only, and the edit script of each change; `eco/release_1_0/` holds release 1.0's edit scripts, which run at commit 5db6e79 only |
