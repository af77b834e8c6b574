name,figure,value
tl1_bank,bench_cycles,9892
tl1_bank,bench_hit_quads_per_kcycle,4000
tl1_bank,cell_area_um2,3584.62
tl1_bank,core_area_um2,18738.8
tl1_bank,die_area_um2,18812.9
tl1_bank,excepted_endpoints,0
tl1_bank,exceptions,2
tl1_bank,hold_slack_ns,-0.027498
tl1_bank,period_ns,0.937
tl1_bank,power_mw,45.8439
tl1_bank,setup_slack_ns,-0.047322
tl1_bank,synth_cells,20054
tl1_bank,timed_endpoints,18028
tl1_bank,wire_length_um,232373
