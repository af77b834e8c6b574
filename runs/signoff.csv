name,figure,value
tl1_bank,bench_cycles,10545
tl1_bank,bench_hit_quads_per_kcycle,4000
tl1_bank,bench_miss_stream_worst_fill_wait,37
tl1_bank,bench_r2_5_pair_quads_per_kcycle_0_waiting,1573
tl1_bank,bench_r2_5_pair_quads_per_kcycle_2_waiting,1490
tl1_bank,bench_r2_5_pair_quads_per_kcycle_4_waiting,1076
tl1_bank,bench_r2_5_pair_quads_per_kcycle_6_waiting,550
tl1_bank,bench_r2_5_pair_quads_per_kcycle_8_waiting,0
tl1_bank,cell_area_um2,3678.67
tl1_bank,core_area_um2,18738.8
tl1_bank,die_area_um2,18812.9
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,0.009029
tl1_bank,period_ns,0.937
tl1_bank,power_mw,44.8985
tl1_bank,setup_slack_ns,0.008723
tl1_bank,synth_cells,21061
tl1_bank,timed_endpoints,18520
tl1_bank,wire_length_um,261883
tl1_top,bench_cycles,10545
tl1_top,bench_hit_quads_per_kcycle,4000
tl1_top,bench_miss_stream_worst_fill_wait,37
tl1_top,bench_r2_5_pair_quads_per_kcycle_0_waiting,1573
tl1_top,bench_r2_5_pair_quads_per_kcycle_2_waiting,1490
tl1_top,bench_r2_5_pair_quads_per_kcycle_4_waiting,1076
tl1_top,bench_r2_5_pair_quads_per_kcycle_6_waiting,550
tl1_top,bench_r2_5_pair_quads_per_kcycle_8_waiting,0
tl1_top,cell_area_um2,7422.53
tl1_top,core_area_um2,98246.5
tl1_top,die_area_um2,98246.5
tl1_top,excepted_endpoints,0
tl1_top,exceptions,1
tl1_top,hold_slack_ns,-0.037446
tl1_top,period_ns,0.937
tl1_top,power_mw,267.214
tl1_top,setup_slack_ns,-0.123581
tl1_top,synth_cells,41650
tl1_top,timed_endpoints,38824
tl1_top,wire_length_um,850202
