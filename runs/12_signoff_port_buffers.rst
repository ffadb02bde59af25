Sign-off of the layout with port buffers
========================================

The whole sign-off (``signoff run signoff/drongo_ce.toml -j 8 --record``,
signoff 1.6d) ran on the layout of record *Port buffers*: the RTL of commit
0fdd316 with the flow of commit 9ed4fe9, and the configuration of commit
7d49580, whose pending list no longer holds the port buffers row. The layout
was rebuilt from an empty build folder (``make final``, four threads, 8
minutes) and came out with the same routed figures as before: +84.0 ps of
setup at SS, +17.3 ps and +5.4 ps of hold at SS and FF on the extracted wires.
Both modes (``func`` and ``shift``) and the three corners were timed. Alongside
it ran our own checks (two minutes), one CI run on a clean clone in its first
half hour, and a run of the IR check alone in its fourth and fifth hours.

The run ended with SIGNOFF PASS after 6 h 19 min (22,735 s): 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The electrical check now passes all 13 of its items, so the port
buffers of record *Port buffers* close the one item that failed before, and
the pending row for it was removed ahead of this run. The checks that follow
the constraint audit reported for the first time: routing, clocks, sdc,
constrained and exceptions all pass. The port registers sit within 16.7 ps of
the mean ``clk`` arrival at SS (50 ps allowed, 2,521 registers) and within
4.4 ps of the mean ``ring_clk`` arrival (96 registers). The audit took
1 h 43 min in ``func`` and about the same in ``shift``, one mode at a time,
and most of the run's length comes from it and from the six timing runs,
which the command also runs one at a time.

The run wrote its 21 figures to ``runs/signoff.csv`` (``--record``), the
first figures that table holds, so its record check had nothing to compare.

Results
-------

Lines of the report, in the order it printed them::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  structure    7 of 7 items passed, 163 s
            note: constant outputs that are listed: 38
            note: unread inputs that are listed: 33
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 351 s
    PASS  equiv        6 of 6 items passed, 447 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  placement    4 of 4 items passed, 782 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 1444 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 21 (all): rtl/ring_registers.sv:85: bit 1 of a constant inverted in '(tag_share_q < 9'd2) ? 9'd2 : tag_share_q', in the logic of u_ring.u_registers.tag_share_clamped (Yosys's $mux, pin B, bit 1 of 9)
            note: survivor 29 (all): rtl/splitter.sv:415: u_split.at_mmu_count_next[44] stuck at 0 in 'at_mmu_count_next[s] != 9'd0', in the logic of u_split.at_mmu_q (Yosys's $reduce_bool, pin A, bit 8 of 9)
    PASS  crossings    10 of 10 items passed, 1475 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 1536 s
    PASS  rtl          7 of 7 items passed, 1585 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 2 of 106492 compare points rest on 20000 random cycles (u_split.margin_gain_q[1], u_split.margin_gain_q[2])
    PASS  lvs          7 of 7 items passed, 2159 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 3419 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
            note: the deck ran on 178 of the die's 888 windows; --seed draws others
            note: 139571 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 7245 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  electrical   13 of 13 items passed, 8233 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 8238 s
    PASS  macros       15 of 15 items passed, 8246 s
    PASS  slack        39 of 39 items passed, 8251 s
            note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 8253 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  exceptions   3 of 3 items passed, 20645 s
    PASS  constrained  19 of 19 items passed, 20648 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 20649 s
    PASS  sdc          21 of 21 items passed, 20653 s
            note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
    PASS  ir           2 of 2 items passed, 21533 s
            note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 224 points of power.sources
    PASS  routing      6 of 6 items passed, 22735 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_read_beats_pct=99.53 bench_write_beats_pct=99.48 bench_cycles=19229 bench_latency_max_cycles=9 bench_misaligned_write_beats_pct=98.99 bench_page_split_w_gaps=29 bench_unserviced_other_write_beats_pct=64.74 bench_long_read_beats_pct=49.16 synth_cells=1.015e+05 die_area_um2=85228 core_area_um2=82657 cell_area_um2=22642 wire_length_um=1.1443e+06 power_mw=124.25 period_ns=1 setup_slack_ns=0.082495 hold_slack_ns=0.003271 timed_endpoints=1.5041e+05 exceptions=10 excepted_endpoints=1216 max_delays_ns=1
    SIGNOFF PASS drongo_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

=============================  ========================  ========================
whole run                      layout of flow 09a8b13    layout of flow 9ed4fe9
=============================  ========================  ========================
jobs                           4                         8
verdict                        none, stopped at 5 h      SIGNOFF PASS, 6 h 19 min
electrical                     12 of 13, port buffers    13 of 13
worst setup, ``func`` SS       +62.1 ps                  +82.5 ps
worst hold, ``func`` FF        +8.0 ps                   +3.3 ps
IR drop VDD / VSS              1.22% / 1.77%             1.23% / 1.78%
LVS                            4,528 s into the run      2,159 s
DRC markers not judged         140,189 in 15 rules       139,571 in 15 rules
=============================  ========================  ========================

Worst slack of each mode and corner, from the timing files
(``timing/MODE/CORNER/sta.tsv``) of this run::

    mode   corner  setup ps  hold ps
    func   SS         +82.5    +16.6
    func   TT        +219.1    +13.2
    func   FF        +263.5     +3.3
    shift  SS        +635.1    +16.6
    shift  TT        +755.4    +13.2
    shift  FF        +822.5     +3.3

Own checks on the same layout
-----------------------------

``make own-checks`` and ``make loop-margin LOOP_STAGE=11_finish`` on the
layout that sign-off read::

    clk          34467      16    257.1    306.8    333.0     75.9  u_align.g_carry[4].data_q[175]$_DFF_P_/CLK
    ring_clk       419       0    201.0    207.2    210.2      9.2  u_ring.u_registers.u_snapshot_sync.dst_data_q[148]$_DFF_P_/CLK
    utilization                  51.86% (49% to 55%)
    SL (super-low)               9357    7.14%
    farthest core point from a group         25.2 um at (174.0, 36.1), at most 30 um
    spare area of standard-cell area         442.4 of 22642.5 um2, 1.95% (1% to 4%)
    SCAN SHIFT PASS: 16 chains, 39726 bits compared, 4662 cycles
    RESET X PASS: 14 control outputs defined for 200 cycles after reset
    Change (a): 12 gates, worst slack 90.0 ps at u_drain.replay_none_q$_DFF_P_/D (loss 80.0 ps)
    Change (b): 11 gates, worst slack 58.8 ps at u_split.candidate_q[0]$_DFFE_PP_/D (loss 138.4 ps)
    PASS drain: worst slack 408.6 ps from 20 flops, reserve 219 ps
    PASS splitter: worst slack 357.3 ps from 6 flops, reserve 218 ps

Notes
-----

The IR drop is 7.77 mV (1.23%) on VDD at a reorder-buffer
memory in the south-east corner and 11.2 mV (1.78%) on VSS in the
south-west, against 12.6 mV (2%), in the whole run and in a run of that check alone
(``signoff run --only ir``) alike. Like the power, it rests on the memories'
figures from the specification and on activity without cell delays, so it is
an estimate. The DRC deck ran on 178 of the die's 888 windows of 10 um, as
sign-off chooses for a die of this size, and its 139,571 markers lie in the
15 rules that stock blocks also break. LVS traced the GDS's metal and vias to
every cell pin and supply, with the memories as black boxes taken as their
LEF pins. The RTL check still proves all but 2 of 106,492 compare points,
and the two (``u_split.margin_gain_q[1]`` and ``[2]``) rest on 20,000 random
cycles. The two surviving mutants are the ones that *Drongo-CE
verification* lists.

The command was run directly, not through ``make signoff``, and our own
checks ran separately on the same layout and netlist, as listed above. The
verdict covers the command's checks only. The cell ceiling, a target of our
own cell report, is still missed (101,246 cells against 96,000) and stays in
``signoff/pending``.
