# Bank detailed routing

source flow/bank/bank.tcl
source flow/bank/corners.tcl
read_bank_corners
read_db $build/5_1_groute.odb
set_bank_rc

# Count the violation markers in a router report.
proc count_markers {file} {
  set report [open $file]
  set markers [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
  return $markers
}

# Route. BANK_ROUTE_END_ITER stops the router after that search-and-repair pass, for a
# first look at a layout that the full run would take hours to clean.
file mkdir $build/reports
set end_iter [expr {[info exists ::env(BANK_ROUTE_END_ITER)] ? [list -droute_end_iter $::env(BANK_ROUTE_END_ITER)] : {}}]
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1 {*}$end_iter
puts "route: [count_markers $build/reports/5_2_route_drc.rpt] DRC markers after detailed routing"

# Repair the antennas that the detailed wires show, and route again around the diodes.
if {[check_antennas -report_file $build/reports/5_2_antenna.rpt]} {
  repair_antennas -ratio_margin 10 -iterations 5
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1 {*}$end_iter
  puts "route: [count_markers $build/reports/5_2_route_drc.rpt] DRC markers after antenna repair"
  check_antennas -report_file $build/reports/5_2_antenna.rpt
}
write_db $build/5_2_route.odb
