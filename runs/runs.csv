run,netlist_cells,stage,wns_ps,tns_ps,hold_ps,overflow_edges,drc,area_um2,slvt_pct,note
01_first_placement,125573,7_place_repair,31.8,0,,36,,46798,10.8,first full netlist; overflow from a global route run by hand
02_channel_blockages,125846,6_scan_stitch,,,,,,,,channels at half density; legalizing moved cells up to 117 um and check_placement failed on 4614 taps
03_repair_price,125846,7_place_repair,-37.8,-298,,56,,46299,3.6,stock price of speed in setup repair
03_repair_price,125846,7_place_repair,14.4,0,-2.5,9,,46457,6.7,repair may trade more area for period and closes the ends within reach
04_six_streams,100154,7_place_repair,29.3,0,0.06,74,,41281,5.2,NUM_STREAMS 6 and the restructured drain and splitter loops (commit fa1869b); routability probe only
05_misaligned_rate,100154,bench,,,,,,,,misaligned run W 97.03% (seed 1) against 98%; bound 97.90% with one drain operation a cycle
06_clock_tree,100154,8_cts,39.8,0,5.0,,,42823,4.3,SLVT clock buffers; memories on own leaf buffers; clock check clk 335.4 ps insertion 30.6 ps skew; 16240 hold buffers at 5 ps margin
05_misaligned_rate,100885,bench,,,,,,,,after the page-split merge (commit 0fdd316): misaligned run W 98.70 to 99.10% on seeds 1 to 4
08_first_route,101246,11_finish,54.1,0,9.9,0,0,42858,5.80,first route to GDS on the 353.7 x 221.4 um core; 54.73% routed utilization; extracted timing
09_outline,101246,11_finish,68.7,0,6.8,0,0,42805,7.14,core sized for the routed cells (363.5 x 227.3 um); 51.80% routed; clk 337.6 ps insertion 60.5 ps skew
10_final,101246,11_finish,60.5,0,8.1,0,0,43125,6.53,layout keeps the Rev B dry run's reserve (219 and 218 ps); 52.17% routed; clk 333.2 ps insertion 58.8 ps skew; the layout of the whole sign-off run
07_revb_dry_run,101246,revb,,,,,,,,on the final block: change (a) 12 gates costing 76.9 ps; change (b) 11 gates costing 130.9 ps; 30 allowed each
11_port_buffers,101246,11_finish,84.0,0,5.4,0,0,42864,7.14,every switching port behind a BUFx2 (flow of commit 9ed4fe9); 51.86% routed; clk 333.0 ps insertion 75.9 ps skew; Rev B costs 80.0 and 138.4 ps
12_signoff_port_buffers,101246,signoff,82.5,0,3.3,0,0,42864,7.14,whole sign-off on the layout of flow 9ed4fe9 at eight jobs: SIGNOFF PASS in 6 h 19 min; IR 1.23% VDD and 1.78% VSS; port registers within 16.7 ps of the mean clk arrival
13_revb_eco,101153,14_finish,74.0,0,5.4,0,0,42864,7.14,Rev B by two ECO stages on Rev A's routed database: 12 and 11 spare gates; 79 nets rerouted; XOR clean below M1; clk skew 75.9 ps as Rev A
14_make_signoff_reva,101518,signoff,82.5,0,3.3,0,0,42864,7.14,make signoff from a clean clone under the corrected limits (cell ceiling 202000; die area at most 85500 um2): SIGNOFF PASS in 6 h 23 min; goals 3 of 3; pending list empty
16_make_signoff_both,101518,signoff,82.5,0,3.3,0,0,42864,7.14,make signoff of both levels side by side from a clean clone of commit 7704591: SIGNOFF PASS on Rev A (28 checks) and Rev B (29; setup +86.5 ps; hold +4.6 ps; IR 1.23% and 1.78%); own checks pass on both; 6 h 3 min
17_release_1_0,101518,signoff,82.5,0,3.3,0,0,42864,7.14,make signoff RELEASE=1 from a clean clone of commit 5db6e79: SIGNOFF PASS with the release bars on Rev A (29 checks; record 23 of 23) and Rev B (30; record 26 of 26); figures equal to the recorded run; own checks pass on both; 2 h 41 min
18_rtl_repairs,108612,signoff,60.6,0,10.8,0,0,44540,6.32,repaired RTL laid out on the frozen outline (flow of commit ac3a47c): make signoff passed 22 checks of Rev A and 21 of Rev B with none failing (electrical port buffers mended) and had not ended; clk 333.4 ps and 54.1 ps; Rev B gates 12 and 11
19_signoff_repaired,108612,signoff,60.6,0,10.8,0,0,44540,6.32,sign-off command of commit 1953c25 on the layouts of flow ac3a47c: SIGNOFF PASS on Rev A (28 checks; 5 h 47 min) and Rev B (29; setup +63.1 ps; hold +10.8 ps; IR 1.24% and 1.79%); own checks and Rev B XOR and hand-off views pass; seed 2 mutant draw 29 of 30 and 20 of 20 on both levels
20_full_rate,112089,finish,43.6,0,9.9,0,0,45564,6.34,RTL of commit 2809427 (every source beat read once; tag reserve of 3 for streams with work only; skids of seven) on the frozen outline: routed utilization 55.12% (open); sign-off timer func setup SS +57.8 ps and hold SS +28.8 ps; Rev B gates 12 and 11; own checks of both levels pass; sign-off command not yet run on this layout
21_bank_choice,,bench,,,,,,,,six bank-choice rules tried on commit 14b88bc: the best lifts split_fixed_random to 98.12-98.27% on R but loses in the four-stream phase (97.95%); none kept
22_skids_of_nine,117227,signoff (partial),86.8,0,9.9,0,0,47113,6.89,RTL of commit aa23259 (skids of nine): every full-rate window at 98% on the Rev A bench; Rev B seed 4 split_fixed_random 97.97%; routed utilization 57.00% (open); make signoff of ded1258 stopped with every ended check passing (slack electrical drc lvs ir on Rev A)
23_signoff_skids_of_nine,117227,signoff (partial),89.4,0,8.5,0,0,47113,6.89,make signoff of commit b373d28 on the layouts of run 22 (both levels side by side): 21 checks passed on each level and none failed; after 7 h both levels were still in their constraint audits and the run did not end; seed 2 mutant draw: 28 of 30 on Rev A and 29 of 30 on Rev B
