# Hand-off views of one level

source flow/common/asap7.tcl
source flow/common/checks.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set corners {SS TT FF}
set design tl1_$level

# Stop on a missing input, so that no view is written from a part of the level
proc stop {message} {
  puts "handoff: ERROR $message"
  exit 1
}

proc step {body} {
  if {[catch {uplevel 1 $body} message]} { stop $message }
}

# Read every corner's Liberty, with the bank's own views at the top
source scripts/timing_common.tcl
set macros {fakeram7_64x28 fakeram_256x128}
set bank_views {}
if {$level eq "top"} {
  set macros {fakeregfile_64x64 fakeregfile_128x64}
  set bank_views $::env(HANDOFF_BANK_VIEWS)
}
set inputs [list $odb]
if {$bank_views ne ""} {
  foreach corner $corners { lappend inputs $bank_views/tl1_bank_$corner.lib }
}
foreach file $inputs {
  if {![file isfile $file]} { stop "missing input $file" }
}
define_corners {*}$corners
set lib_dir $asap7_dir/lib/NLDM
foreach corner $corners {
  foreach library [asap7_liberty_files $corner $asap7_flavours] {
    read_liberty -corner $corner $library
  }
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$bank_views ne ""} {
    read_liberty -corner $corner $bank_views/tl1_bank_$corner.lib
  }
}
puts "handoff: $level $mode from $odb, corners $corners, flavours $asap7_flavours"

step {read_db $odb}
set block [ord::get_db_block]
if {[$block getName] ne $design} { stop "$odb holds [$block getName], not $design" }
set_asap7_rc

# Extract the routed wires as sign-off does
# The kit has one set of extraction rules, so one extraction serves every corner.
set spef $out/work/${design}_$mode.spef
define_process_corner -ext_model_index 0 X
step {extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules}
write_spef $spef
foreach corner $corners {
  step {read_spef -corner $corner $spef}
}

# Write the netlists and the parasitics once, in the functional session
# The logic netlist leaves out fill and taps, which have no signal pin. The physical one keeps every instance and the supply pins for LVS.
if {$mode eq "func"} {
  set physical_only {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} { lappend physical_only $master }
  }
  write_verilog -remove_cells $physical_only $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_physical.v
  puts "handoff: $design.v without fill and taps ([join $physical_only {, }]), ${design}_physical.v with them"
  foreach corner $corners {
    file copy -force $spef $out/${design}_$corner.spef
  }
  puts "handoff: ${design}_SS.spef, _TT and _FF from one extraction"
}

# Read the mode's constraints with the tree built, and write them out resolved
# The port delays then name the register nearest the mean clock arrival, so the written file needs no script of its own.
set ::clock_tree_built 1
step {read_sdc_strict constraints/${design}_$mode.sdc}
set_propagated_clock [all_clocks]
set written $out/work/${design}_$mode.sdc
write_sdc -no_timestamp $written

# Put the units first, because write_sdc leaves them to the reader's library
set source [open $written]
set text [read $source]
close $source
set sdc [open $out/${design}_$mode.sdc w]
puts $sdc "# $design, $mode mode, resolved by make handoff from $odb"
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc $text
close $sdc

set mean [mean_clock_arrival clk SS]
puts [format "handoff: %s_%s.sdc written, mean clock arrival %.1f ps at SS" $design $mode $mean]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "handoff: %s %s %s setup WNS %.1f ps, hold WNS %.1f ps" $design $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
