Sign-off
========

The whole sign-off (``signoff run signoff/drongo_ce.toml -j 4 --record``)
ran on the final layout of the flow of commit 09a8b13 (RTL of commit 0fdd316,
run record *Outline* with the Rev B reserves): its DEF, the KLayout GDS and
the synthesized netlist. Both modes (``func`` and ``shift``) and the three
corners (SS, TT, FF) were timed on the extracted wires. It had the machine
to itself for its first two and a half hours; after that the layout rebuild
of run record *Port buffers*, a run of two checks on that layout and CI
shared it.

Every check that reported passed except one electrical item, 911 ports that
meet logic with no buffer between (run record *Port buffers* has the cause
and the fix). The constraint audit of the timing group took 1 h 41 min in
``shift`` mode alone and ran one mode at a time, so the checks after it had
not reported when this record was written, five hours into the run: routing,
clocks, sdc, constrained, exceptions, levels, goals, faults and record. The
run was stopped there, so it gave no verdict, no ``report.json`` and no row
in the sign-off record table. A whole run needs more than six hours at four
jobs on this machine, so the next one must start as soon as its layout is
ready.

Results
-------

Lines of the report, in the order it printed them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 92 s
    PASS  structure    7 of 7 items passed, 148 s
            note: constant outputs that are listed: 38
            note: unread inputs that are listed: 33
    PASS  design       14 of 14 items passed, 148 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 544 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  bench        16 of 16 items passed, 1098 s
    PASS  coverage     3 of 3 items passed, 1104 s
    PASS  crossings    10 of 10 items passed, 1324 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  rtl          7 of 7 items passed, 2168 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 2 of 106492 compare points rest on 20000 random cycles (u_split.margin_gain_q[1], u_split.margin_gain_q[2])
    PASS  gatesim      24 of 24 items passed, 2624 s
    PASS  lvs          7 of 7 items passed, 4528 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 4735 s
    PASS  placement    4 of 4 items passed, 4760 s
    PASS  mutants      2 of 2 items passed, 5869 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 21 (all): rtl/ring_registers.sv:85: bit 1 of a constant inverted in '(tag_share_q < 9'd2) ? 9'd2 : tag_share_q', in the logic of u_ring.u_registers.tag_share_clamped (Yosys's $mux, pin B, bit 1 of 9)
            note: survivor 29 (all): rtl/splitter.sv:415: u_split.at_mmu_count_next[44] stuck at 0 in 'at_mmu_count_next[s] != 9'd0', in the logic of u_split.at_mmu_q (Yosys's $reduce_bool, pin A, bit 8 of 9)
    PASS  drc          3 of 3 items passed, 6612 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128, fakeram_256x64
            note: the deck ran on 178 of the die's 888 windows; --seed draws others
            note: 140189 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 8328 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    FAIL  electrical   12 of 13 items passed, 9227 s
            fail port_buffers: 911 ports meet logic with no buffer or pad between: axi_arready, axi_arvalid, axi_awvalid, axi_bid[0], axi_bid[1] and 906 more
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 9232 s
    PASS  macros       15 of 15 items passed, 9240 s
    PASS  slack        39 of 39 items passed, 9244 s
            note: paths that touch fakeram7_64x256, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 9246 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 16117 s
            note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 224 points of power.sources

Own checks on the same layout
-----------------------------

``make own-checks`` (1 min 20 s at four threads)::

    clk          34467      16    274.4    312.4    333.2     58.8  u_stage.g_fifo[1].data_q[256]$_DFF_P_/CLK
    ring_clk       419       0    223.7    225.6    229.5      5.8  u_ring.u_registers.hold_on_miss_q$_DFFE_PP_/CLK
    clock_report: 0 failed
    utilization                  52.17% (49% to 55%)
    aspect                       1.599 (1.50 to 1.70)
    SL (super-low)               8742    6.53%
    farthest core point from a group         25.2 um at (174.0, 36.1), at most 30 um
    spare area of standard-cell area         442.4 of 22903.1 um2, 1.93% (1% to 4%)
    scan shift: build/pnr/drongo_ce.final.v, 9 s, pass   (16 chains, 34,866 flops)
    reset X: build/pnr/drongo_ce.final.v, 3 s, pass
    Change (a): 12 gates, worst slack 116.9 ps at u_drain.replay_none_q$_DFF_P_/D (loss 76.9 ps)
    Change (b): 11 gates, worst slack 98.6 ps at u_split.candidate_q[0]$_DFFE_PP_/D (loss 130.9 ps)

Timing files
------------

Worst slack of each mode and corner, from the timing files (``timing/MODE/CORNER/sta.tsv``)
of this run::

    mode   corner  setup ps  hold ps
    func   SS         +62.1    +23.0
    func   TT        +210.2    +15.3
    func   FF        +263.2     +8.0
    shift  SS        +636.4    +23.0
    shift  TT        +757.2    +15.3
    shift  FF        +824.3     +8.0

These agree with the layout's own report on the same SPEF (+60.5 ps setup at
SS, +8.1 ps hold at FF).

Notes
-----

The DRC deck ran on 178 of the die's 888 windows of 10 um, as sign-off
chooses for a die of this size, and found 140,189 markers in 15 rules that
stock blocks also break (via arrays of the supply grid, cell abutment), which
it does not judge. LVS traced the GDS's metal and vias to every cell pin and
supply; the memories are black boxes taken as their LEF pins. Power and IR
drop rest on the memories' figures from the specification (3 mW a 256x128
memory, 1.5 mW the others) and on activity without cell delays, so both are
estimates. The IR drop is fed at the bump points of ``signoff/power_sources.toml``:
the worst static drop is 7.7 mV (1.22%) on VDD and 11.2 mV (1.77%) on VSS,
against 12.6 mV (2%).
The RTL check proves all but 2 of 106,492 compare points; the two
(``u_split.margin_gain_q[1]`` and ``[2]``) rest on 20,000 random cycles.
