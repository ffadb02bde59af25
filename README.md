# Drongo-CE

Drongo-CE is the fault-replay copy queue of one GPU copy engine. Copy
descriptors arrive on a 256-bit port, each copy is cut into chunks of up to 128
bytes, the chunks are translated by the MMU, read over a 512-bit AXI4 manager,
realigned and written back in stream order. A chunk whose translation faults
is logged and replayed later while its stream goes on. The block is one flat
level, `drongo_ce`, on ASAP7 at 1.0 GHz with 16 SRAM macros, to be signed off
with spare cells (Rev A) and then respun metal-only (Rev B).

![Drongo-CE Rev A, routed](runs/layout.png)

The routed block (cells and memories of the final layout of commit aa23259's
RTL): reorder-buffer lanes along the south edge, write staging in the south
centre, descriptor memories in the north-west, chunk table and fault buffer
along the north edge. The core is 363.5 x 227.3 um.

## Status

Release 1.0, the checkout of commit 5db6e79, was signed off on both revisions
with the release bars. Five faults seen at its ports were then repaired, and
that design, the checkout of commit 2e8ee77, was signed off on both levels
(SIGNOFF PASS, run record *Sign-off of the repaired layout*).

Two cases of the interface's full-rate conditions then missed 98% at the
ports: four active streams with R beats of different IDs interleaved at
random, and copies whose destination pages end inside a source beat. The RTL
now reads every source beat once, keeps a tag reserve only for streams with
work, and has reorder skids of nine beats with a bank repeated without a
second stream asking only at eight. A fourth review of the change found one
hang, mended by a reserve of three tags. The bench measures both cases in
closing phases of `workload` and `misaligned`, and every full-rate window now
reaches 98% on the Rev A bench over seeds 1 to 8 at six streams and 1 to 4 at
8 and 12 (run records *Full rate, laid out once* and *Skids of nine beats*).

This design is **not signed off**. A second `make signoff`, from commit
b373d28 on the same layouts (both levels side by side, seven jobs each),
passed every check that ended: 21 on each level, among them slack,
electrical, DRC, LVS, mutants and, on Rev A, IR. After 7 hours both levels
were still in their constraint audits, with `routing`, `goals`, `record`
and the own checks (and Rev B's power and IR) behind them, so the run could
not end within the working session (run record *Sign-off of the nine-beat
skids*). The next run takes one level at a time. The own checks
pass on both levels when run by hand on identical layouts, with utilization
open in signoff/pending. The last signed-off design is that of commit
2e8ee77, with release 1.0 the last release. The hand-off views of both
levels were rebuilt for the present layouts.

**Rev A** is the base layout. **Rev B**, the metal-only respin, is built on
Rev A's routed database by two ECO stages (`make revb`), one a change, with
12 and 11 of Rev A's spare gates and nothing below M1 changed (KLayout XOR,
`make revb-xor`). The edit scripts of earlier layouts, which the new layout no
longer needs, stay outside the build and CI: `eco/release_1_0/` runs at
commit 5db6e79 and `eco/repaired_rtl/` at commit 2e8ee77.

The RTL is that of commit aa23259; Rev B's RTL change is `eco/revb.patch`,
applied to a copy. Unless a row says otherwise, the figures below come from
the layouts of both levels that the flow built from that RTL at four threads
(run record *Skids of nine beats*; the layouts of `make signoff` were the same
to the byte), and bench figures from `tb/run.sh` at `NUM_STREAMS` = 6.

| target (the specification's) | Rev A | Rev B | run |
| --- | --- | --- | --- |
| core clock 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | +86.8 ps on extracted wires; sign-off timer +89.4 ps, `slack`: PASS, 39 of 39 items | +13.3 ps on extracted wires against the drain loop's Rev A reserve (a 781 ps path limit); sign-off timer +86.3 ps, `slack`: PASS, 39 of 39 | finish stage, `make signoff` (commit b373d28) |
| hold at SS and FF, 8 ps uncertainty | +9.9 ps at FF on extracted wires; sign-off timer: +25.5, +15.0 and +8.5 ps at SS, TT and FF | +9.9 ps at FF on extracted wires; sign-off timer: the same | finish stage, `make signoff` (commit b373d28) |
| Rev B: each change within 30 spare gates, no cell added, moved or resized | dry run: change (a) 12 gates, worst slack 94.4 ps; (b) 11 gates, 115.7 ps; loops keep 385.9 and 392.9 ps | change (a) 12 gates, (b) 11 gates, of 6 AO22x1 and 6 or 5 INVx1 each; 0 cells added, removed or resized; hold at FF on the 153 endpoints that the changed nets reach: worst +21.3 ps (was +18.1); the routed netlist equals the Rev B RTL; XOR against Rev A's GDS: no difference below M1 | `make revb-dry-run`, `make loop-margin`, `make revb-gates revb-hold revb-equiv revb-xor` |
| static IR drop at most 2% of the supply | VDD 1.26% (7.97 mV), VSS 1.85% (11.7 mV), estimates | not reached when this commit was made | `make signoff` (ir) of commit ded1258 |
| insertion at most 350 ps, skew within 80 ps | clk 323.0 ps and 62.1 ps over 40,125 register and memory clock pins; ring_clk 172.8 ps and 5.6 ps (extracted) | the same | `make clock-report CLOCK_EXTRACT=1` |
| SLVT at most 32% of cells | 6.89% of 160,024 cells | the same | `make vt-share` |
| rectangle near 1.6:1 at 52% utilization, die at most 85,500 um2 | **57.00% routed, open** (54.0% placed, open), aspect 1.599, core 363.6 x 227.3 um, die 85,228 um2 | the same outline | `make utilization`, `make check-floorplan` |
| one spare group within 30 um of any point, about 2% of cell area | 25.4 um at most; 1.92% of cell area; 8 low-Vt groups at each loop | | `make spare-coverage` |
| cells: planned about 101,000, ceiling 202,000 | 117,227 at `NUM_STREAMS` = 6 | | `make synth-check` |
| read and write beats at 98% of cycles, six streams, R interleaved at random | seeds 1 to 8: R 99.53 to 99.69%, W 99.77 to 99.88% | seed 1: R 99.62%, W 99.81% | `workload`, `make revb-bench` |
| the same, four streams active, R interleaved at random, reads up to 246 cycles and B up to 118 | seeds 1 to 8: R 98.42 to 99.05%, W 98.67 to 99.23% | seeds 1 to 16: R 98.05 to 99.22% | `workload`, phase `four` |
| the same, misaligned copies at random byte offsets, six and four streams, R interleaved at random | seeds 1 to 8: R 98.78 to 99.41%, W 98.96 to 99.60% over `split_six`, `split_wready` and `split_four` | | `misaligned` |
| the same, 4 KiB copies from source offset 20 to destination offset 120 | seeds 1 to 8, oldest first: R 98.25 to 98.35%, W 98.53 to 98.78%; R interleaved at random: R 98.04 to 98.28%, W 98.52 to 98.72% | R interleaved at random, seeds 1 to 16 under the simulator: R 97.97 to 98.25%, **below 98% on seed 4**, as on the Rev A RTL under the simulator | `misaligned`, `split_fixed_oldest` and `split_fixed_random` |
| in-order read beat on W within 9 cycles | at most 9 | a replayed chunk at the head of its stream within 12 to 18 cycles of R over seeds 1 to 16, inside the specification's *Rev B* table | `latency`, `make revb-bench` |
| bench coverage and mutants (sign-off's bars: 90%, 26 of 30, 14 of 20) | sign-off's `coverage` and `mutants`: PASS | PASS | `make signoff` |

The verification plan (*Drongo-CE verification*) gives every rate figure by
seed and at 8 and 12 streams.

`make signoff` builds every level from the committed files to GDS, Rev B's
ECO included, runs the sign-off command on each level (seven jobs) and then
that level's own checks, and fails when any of them fails. The levels run one
at a time unless `SIGNOFF_PARALLEL=2` is given: side by side they took about
six hours on the layouts of release 1.0 and of the repairs, and need seven to
eight on the present layouts, most of it in the constraint audits, which time
each mode in turn. They also need swap beside the 48 GiB, since the command
held up to 21 GB in its DRC step. A plain run records the figures in `runs/signoff.csv`;
`make signoff RELEASE=1` runs the release bars instead, which compare the
figures with that file, so a level needs a recorded run before its release
run. It needs the machine to itself.

What is closed: the specification, interface and review table; the protocol
models (`make model`); the full-size RTL with the earlier repairs and the
full-rate repairs; the bench, with twelve runs on each revision, its
full-rate phases and a failing-before, passing-after phase or run for each
repair; constraints by mode; the flow from floorplan to GDS with scan chains,
spare groups, the clock tree and routing; Rev B's ECO stages and its bench;
the project's own checks, each seen failing on a bad input, passing on both
new layouts.

What is open:

- A whole `make signoff` of each level (its audits, routing, goals and
  record, Rev B's power and IR, and the own checks), one level per working
  session (`make signoff SIGNOFF_LEVELS=drongo_ce`, then
  `SIGNOFF_LEVELS=drongo_ce_revb`), then a release run (`make signoff
  RELEASE=1`).
- Two mutants of the seed 2 draw survive on Rev A and are caught only by Rev
  B's `faults`: tag 112's release flag inverted at its cut, and stream 4's
  `entry_borrow_q` written out of turn (*Drongo-CE verification*, *Draw with
  seed 2*). The DRC draws with seeds 2 to 5 have not been run on this layout.
- `split_fixed_random` misses 98% on seed 4 of seeds 1 to 16 under the
  simulator (R 97.97%), with the same figure on the Rev A RTL and bench as on
  Rev B's; under Verilator Rev A's bench reaches 98% on seeds 1 to 8, the
  lowest 98.03%. The page split bound of `misaligned` (42 idle W cycles) is
  exceeded at 8 streams on seeds 2 and 4 (43) and under the simulator on
  seeds 10 to 12 of both revisions (44, 45, 44). Traced on one draw, half of
  the bursts' idle W cycles come from their tail, in which one stream drains
  alone, and the rest mostly from the drain window, which holds only two
  chunks and takes in one a cycle (*Drongo-CE verification*, *Mutation
  testing*). A trial with a third window place (run record *Sign-off of the
  nine-beat skids*) cut the bursts' idle cycles to 7 to 27 and removed the
  late borrowed chunk below, but `split_fixed_random` then missed on seed 4
  under Verilator (97.93%): that window is bound by the 256 tags.
- Utilization, 54.0% placed and 57.00% routed against the specification's
  52%: the skids' 4,160 flops came into an outline whose die is at the
  ceiling (signoff/pending).
- No bound is derived for a replayed chunk without a read of its own
  (*Drongo-CE design review*, row U3), and the protocol models do not model a
  chunk that drains from the next chunk's slot.
- Read with the interface's 9-cycle latency rule over every run, chunks at the
  head of their stream reach W 10 to 12 cycles after their last R beat when R
  beats of other chunks compete for the same bank (`reorder` and single
  chunks of other runs); the interface's conditions leave that contention
  out, so the bound is judged in `latency` alone (*Drongo-CE verification*,
  *Latency bound*). One late chunk without contention, a 16-byte chunk of
  `unserviced` on seed 4 (phase `reserve_chain`), reaches W 13 cycles after
  its R beat against a bound of 10: the next chunk borrows its beat from the
  chunk after it, which enters the drain window only once the head leaves, so
  that chunk's operation waits for the window and then for its bank's turn.
  This is a miss of the design against the interface.
- The intake arbiter's mutant of the seed 2 draw survives on both levels
  (*Drongo-CE verification*, *Draw with seed 2*).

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
| `eco/` | Rev B: the RTL and bench patches, applied to a copy only, and the edit script of each change; `eco/release_1_0/` and `eco/repaired_rtl/` hold the edit scripts of earlier layouts, which run at commits 5db6e79 and 2e8ee77 only |
