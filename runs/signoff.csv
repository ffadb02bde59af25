name,figure,value
drongo_ce,bench_cycles,25989
drongo_ce,bench_latency_max_cycles,9
drongo_ce,bench_long_read_beats_pct,49.49
drongo_ce,bench_misaligned_write_beats_pct,99.1
drongo_ce,bench_page_split_w_gaps,36
drongo_ce,bench_read_beats_pct,98.75
drongo_ce,bench_unserviced_other_write_beats_pct,64.04
drongo_ce,bench_write_beats_pct,98.92
drongo_ce,cell_area_um2,24317.6
drongo_ce,core_area_um2,82656.7
drongo_ce,die_area_um2,85228.2
drongo_ce,excepted_endpoints,1216
drongo_ce,exceptions,10
drongo_ce,hold_slack_ns,0.010819
drongo_ce,max_delays_ns,1
drongo_ce,period_ns,1
drongo_ce,power_mw,128.2
drongo_ce,setup_slack_ns,0.060633
drongo_ce,synth_cells,108596
drongo_ce,timed_endpoints,155818
drongo_ce,wire_length_um,1.22634e+06
drongo_ce_revb,bench_cycles,25989
drongo_ce_revb,bench_latency_max_cycles,9
drongo_ce_revb,bench_long_read_beats_pct,49.49
drongo_ce_revb,bench_misaligned_write_beats_pct,99.1
drongo_ce_revb,bench_page_split_w_gaps,36
drongo_ce_revb,bench_read_beats_pct,98.75
drongo_ce_revb,bench_replay_completion_cycles_max,10
drongo_ce_revb,bench_replay_completion_cycles_mean,8.53
drongo_ce_revb,bench_replay_wait_cycles_max,0
drongo_ce_revb,bench_unserviced_other_write_beats_pct,64.04
drongo_ce_revb,bench_write_beats_pct,98.92
drongo_ce_revb,cell_area_um2,24317.6
drongo_ce_revb,core_area_um2,82656.7
drongo_ce_revb,die_area_um2,85228.2
drongo_ce_revb,excepted_endpoints,1216
drongo_ce_revb,exceptions,10
drongo_ce_revb,hold_slack_ns,0.010819
drongo_ce_revb,max_delays_ns,1
drongo_ce_revb,period_ns,1
drongo_ce_revb,power_mw,128.21
drongo_ce_revb,setup_slack_ns,0.063054
drongo_ce_revb,synth_cells,108754
drongo_ce_revb,timed_endpoints,155818
drongo_ce_revb,wire_length_um,1.22672e+06
