# Bank global routing

source flow/bank/bank.tcl
source flow/bank/corners.tcl
read_bank_corners
read_db $build/4_1_cts.odb
set_bank_rc
set_asap7_dont_use
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
set_propagated_clock [all_clocks]

# Drop the guides of the tree stage's own global route, which only served its hold repair.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

# Keep half of M2 and 40% of M3 free, and 20% above. In run bank-route-3, with 25% on
# every layer, M2 and M3 carried 29% and 31% of their tracks against 15 to 19% on M4 to
# M6, and the detailed route took five hours; a crowded M2 slows it most. Without
# -allow_congestion the router stops the stage on any overflow that it cannot resolve.
file mkdir $build/reports
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
stage_step {global_route -congestion_iterations 30 \
  -congestion_report_file $build/reports/5_1_congestion.rpt -verbose}

# timing on the global routes
estimate_parasitics -global_routing
report_bank_slack groute

# Repair what the routes' parasitics broke, rerouting only the nets that change. Slew and
# load keep a margin for the routed wires, with scan_en free so that its buffers are seen.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]

# Setup repair keeps every buffer. A buffer that it removed and then restored left an edge
# of the incremental route at a usage of 65,535, and the stage stopped (GRT-0228).
repair_timing -setup -setup_margin 5 -skip_buffer_removal -verbose

# Repair hold in both modes, 8 ps beyond zero. Legalizing the new buffers and routing
# their nets took 25 ps of hold at FF in run bank-route-5, so a second round follows
# where the first leaves a miss.
for {set round 1} {$round <= 2} {incr round} {
  stage_step {read_sdc_strict constraints/tl1_bank_hold.sdc}
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 8 -verbose
  detailed_placement
  stage_step {check_placement -verbose}
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_bank_slack hold_$round
  if {[sta::worst_slack_cmd min] >= 0 || $round == 2} break
  global_route -start_incremental
}
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_bank_slack repaired

# Add diodes on the nets whose wires exceed the antenna ratio, with a 30% margin.
if {[check_antennas -report_file $build/reports/5_1_antenna.rpt]} {
  repair_antennas -ratio_margin 30 -iterations 5
  stage_step {check_placement -verbose}
  global_connect
}

estimate_parasitics -global_routing
report_bank_slack antennas
report_insertion groute
report_hold_buffers
report_design_area

write_db $build/5_1_groute.odb
