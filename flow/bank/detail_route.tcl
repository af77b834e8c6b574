# Bank detailed routing, fill and final views

source flow/bank/bank.tcl
source flow/bank/corners.tcl
read_bank_corners
read_db $build/5_1_groute.odb
set_bank_rc

# route
file mkdir $build/reports
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
set report [open $build/reports/5_2_route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type} [read $report]]]
close $report
puts "route: $markers DRC markers after detailed routing"
write_db $build/5_2_route.odb

# Fill every free site with plain filler, because decap cells placed after routing can
# break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
stage_step {check_placement -verbose}
global_connect
stage_step {check_supplies}
report_design_area

write_db $build/final.odb
write_def $build/final.def
