# Hand-off views read back at SS

source scripts/timing_common.tcl

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set design tl1_$level
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "RVT"}]

# Read the kit's slow Liberty, the macros and, at the top, the bank's own view
foreach library [asap7_liberty_files SS $flavours] {
  read_liberty $library
}
if {$level eq "bank"} {
  read_liberty $lib_dir/fakeram7_64x28.lib
  read_liberty $lib_dir/fakeram_256x128.lib
} else {
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $out/tl1_bank_SS.lib
}

# Read the netlist, the parasitics and the functional constraints as an integrator would
read_verilog $out/$design.v
link_design -no_black_boxes $design
read_spef $out/${design}_SS.spef
read_sdc $out/${design}_func.sdc
set line [format "handoff: readback %s func SS setup WNS %.1f ps, hold WNS %.1f ps" $design \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $line

# Compare with the session that wrote the views, which must have reported the same slack
set log [open $::env(HANDOFF_WRITTEN_LOG)]
set written [read $log]
close $log
if {[string first [string map {"readback " ""} $line] $written] < 0} {
  puts "handoff: ERROR $design read back differently from the session in $::env(HANDOFF_WRITTEN_LOG)"
  exit 1
}
