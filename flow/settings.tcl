# Drongo-CE layout settings, by stage

# Design and kit
set design drongo_ce
set platform_dir $::env(FLOW_PLATFORM)
set pnr_dir $::env(PNR_DIR)
set thread_count $::env(FLOW_THREADS)
set num_streams [expr {[info exists ::env(NUM_STREAMS)] ? $::env(NUM_STREAMS) : 6}]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach master $macro_masters {
    lappend cell_lefs $platform_dir/lef/$master.lef
    lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Memory pins lie on the 0.048 um M4 pitch, so memories step by the least
# common multiple of that and the row height, from a core edge that is on both.
set macro_y_step 2.16

# Layers
# Signals stay on M1 to M7, and M8 and M9 carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9
set clock_wire_layer M5

# Floorplan
# The channels and halos are derived in the flow's README.
set target_utilization 0.52
# The clock tree, hold buffers and repair grew the cells and spares by 11%
# from the scan netlist to the routed block (22,645 um2 against 20,400), and
# utilization is judged on the routed block.
set layout_growth 0.11
set core_aspect 1.6
# The outline was fixed at RTL freeze from the frozen netlist's derivation
# (core 363.582 x 227.340 um, die 85,228 um2, against 85,500 um2 at most), so a
# later netlist fills the same core at its own utilization.
set core_sites 6733
set core_rows 842
set core_margin 2.16
set south_band 10.0
set lane_channel 16.0
set desc_channel 16.0
set north_channel 16.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set pin_keepout 2.16
set tap_cell TAPCELL_ASAP7_75t_R
# Taps alternate between rows, so no cell is more than half this (20 um) from a
# tap on either well, against the kit's 30 um.
set tap_distance 40

# Pins
# West and east pins sit above the memories' M4 obstructions.
set pin_layer_north_south M5
set pin_layer_east_west M6
set pin_corner_keepout 6.0

# Power grid
# M8 and M9 repeat every 10 um for each rail, so a 16 um bump pad always covers
# a whole strap of its rail, wherever the chip puts its 50 um bump grid.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.224 pitch 10.8 offset 1.0}
set mesh_strap {width 1.6 spacing 3.4 pitch 10.0 offset 2.5}
set macro_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m7_m8 0.078
set via_cut_pitch_m8_m9 0.114

# Scan
set scan_chains_clk 15
set scan_chain_ring 15
set scan_band 5.4
set sync_first_stage_pattern {stage1_q}

# Spares
set spare_area_share 0.02
set spare_reach 30.0
set spare_cluster_reach 15.0
set spare_cluster_units {u_drain u_split}
# A cluster stands at the centre of its loop's registers, where the Rev B gates
# land, and not at the centre of the whole unit: the Rev B dry run found the
# unit centres 20 um and more from the arbiters.
set spare_cluster_loops {
    u_drain {^u_drain\.(req_q|req_replay_q|head_replay_q|replay_any_q|replay_none_q|grant_q)(\\?\[|\$)}
    u_split {^u_split\.(eligible_q(\\?\[|\$)|u_pick_arbiter\.|u_hold_sync\.)}
}
set hold_sync_pattern {^u_split\.u_hold_sync\.}
set spare_group {NAND2x1 NOR2x1 INVx1 AOI22x1 AO22x1 SDFHx1 SDFHx1 ICGx1}
set spare_tie TIELOx1
set spare_vt_grid R
set spare_vt_cluster L

# Placement
# Repairs may size scan flops and clock gates but never make plain flops again.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFL* SDFL*}
set place_density 0.60
set place_seed 1

# Placement repair
# Repair already aims about 1% of the period past the margin for the wires to come.
set setup_margin 0.0
set repair_max_utilization 70
set worst_count 20
# A quarter of every layer's tracks stays free for the detailed router.
set route_reserve 0.25

# Clock tree
# Hold is repaired at the fast corner, with the same library set as the slow one.
# The tree is built from SLVT BUFx12 and BUFx8, because the builder gave up to
# 463 ps of insertion with regular ones and 367 ps with low-Vt ones, against the
# 350 ps target. Skew is bounded below the 80 ps target, since the builder
# otherwise spends it on timing.
set fast_libs {}
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend fast_libs [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date.lib*] 0]
    }
}
foreach master $macro_masters {
    lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}
set typical_libs {}
foreach vt {R L SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend typical_libs [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib*] 0]
    }
}
foreach master $macro_masters {
    lappend typical_libs $platform_dir/lib/NLDM/$master.lib
}
# BUFx24 at the root and BUFx16f in the upper levels, because with BUFx12 and
# BUFx8 alone the tree of the repaired netlist (35,899 sinks) reached 354.8 ps
# at its latest register, extracted, against the 350 ps target.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 60
set macro_clock_pin clk
set macro_leaf_candidates 20
# Memory clock buffers stand outside the halo and the pin strip.
set macro_buffer_offset 3.5
# Each memory's buffer hangs one level above its neighbours' leaf, so the
# memories are clocked about one buffer earlier than the registers. Every
# memory input then needs less hold padding, and the read paths out of the
# memories, which are the long ones, gain the same time.
set macro_clock_levels_up 1
set clock_max_insertion_ps 350
set clock_max_skew_ps 80
# A hold margin of 20 ps took 24,500 buffers, most on scan links between
# neighbouring flops, and still ran into the repair's buffer limit.
set hold_margin 8
# The kit's hold buffers are barred with the other fractional-drive cells, but
# hold repair only: they took 8,555 buffers where BUFx2 and BUFx4 took 12,611
# on the same tree.
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
set cts_setup_margin 0.0

# Routing
set droute_iterations 64
# Each Vt flavour has its own implant, so a gap takes the filler of its neighbours' flavour.
set filler_cells {}
foreach vt {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_only_cells [concat $tap_cell $filler_cells]
