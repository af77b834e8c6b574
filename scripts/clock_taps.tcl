# Clock tap report

source flow/top/load.tcl

# Check the inputs
# TAPS_ODB is the top after its tree stage or later. TAPS_SPEF gives extracted parasitics, and without it the wires are estimated as the tree stage does.
foreach name {TAPS_ODB TOP_BANK_VIEWS} {
  if {![info exists ::env($name)]} { stop_stage "missing input: $name is not set" }
}
set inputs [list $::env(TAPS_ODB) $bank_views/tl1_bank_SS.lib $bank_views/tl1_bank_FF.lib]
set extracted [expr {[info exists ::env(TAPS_SPEF)] && $::env(TAPS_SPEF) ne ""}]
if {$extracted} {
  lappend inputs $::env(TAPS_SPEF)
}
foreach file $inputs {
  if {![file exists $file]} { stop_stage "missing input $file" }
}

# Read the top and its parasitics
read_top_corners
read_db $::env(TAPS_ODB)
set block [ord::get_db_block]
set_top_rc
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
set_propagated_clock [all_clocks]
if {$extracted} {
  set kind extracted
  foreach corner $top_corners { stage_step {read_spef -corner $corner $::env(TAPS_SPEF)} }
} else {
  set kind estimated
  set_wire_rc -clock -resistance 3.79e-2 -capacitance 2.08e-1
  estimate_parasitics -placement
}
puts "clock-tree: $kind parasitics on $::env(TAPS_ODB)"
sta::worst_slack_cmd max

# Print the arrival at each stage of the H-tree
set stages {clk_trunk_root/A clk_trunk_middle/A clk_trunk_centre/A clk_top_root/A}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank"} { lappend banks [$inst getName] }
}
if {[llength $banks] != 4} { stop_stage "[llength $banks] banks, expected 4" }
foreach bank [lsort $banks] {
  lappend stages clk_tap_$bank/A clk_tap_$bank/Y $bank/clk
}
foreach name $stages {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { stop_stage "no pin $name, so the top has no H-tree of this stage's build" }
  set times {}
  foreach corner $top_corners {
    set time [clock_arrival $pin $corner]
    if {$time eq ""} { stop_stage "no clock arrival at $name at $corner" }
    lappend times $time
  }
  puts [format "clock-tree: %-22s %6.1f ps at SS, %6.1f ps at FF" $name {*}$times]
}

# Print each tree net's wire
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![regexp {^(clk|clk_trunk_.*_out|clk_tap_.*_out)$} [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts [format "clock-tree: net %-22s no wire" [$net getName]]
  } else {
    puts [format "clock-tree: net %-22s %s wire of %d entries, %d route guides" [$net getName] [$net getWireType] [$wire count] [llength [$net getGuides]]]
  }
}

# Print the taps and judge their spread at SS
report_taps $kind
proc tap_spread {} {
  set times {}
  foreach pin [get_pins u_bank*/clk] { lappend times [clock_arrival $pin SS] }
  return [list [expr {[tcl::mathop::+ {*}$times] / 4.0}] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
lassign [tap_spread] tap_mean spread
set spreads [list $kind $spread]

# Extract the H-tree's drawn wires before routing
# Before the route only the H-tree has wires, so the extraction gives the taps on their own wires. Reading it drops the estimate of every other net, so the own registers are not reported from it.
set wired {}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { lappend wired [$net getName] } elseif {[llength [$net getITerms]] > 1} { incr unwired }
}
if {!$extracted && [llength $wired] && $unwired} {
  set tree_spef [file rootname $::env(TAPS_ODB)]_tree.spef
  define_process_corner -ext_model_index 0 X
  stage_step {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
  stage_step {write_spef -nets [join $wired " "] $tree_spef}
  foreach corner $top_corners { stage_step {read_spef -corner $corner $tree_spef} }
  sta::worst_slack_cmd max
  foreach corner $top_corners {
    foreach pin [get_pins u_bank*/clk] {
      puts [format "Tap: tree-extracted %s %-10s %6.1f ps at the clock pin" $corner [get_full_name [$pin instance]] [clock_arrival $pin $corner]]
    }
  }
  lassign [tap_spread] tree_mean tree_spread
  puts [format "clock-tree: %d drawn nets extracted, taps at %.1f ps at SS, %.1f ps before the estimate's" [llength $wired] $tree_mean [expr {$tap_mean - $tree_mean}]]
  lappend spreads tree-extracted $tree_spread
}

# Judge every spread against the specification's 10 ps
set failed 0
foreach {label value} $spreads {
  set verdict [expr {$value <= 10.0 ? "PASS" : "MISS"}]
  puts [format "clock-tree: target tap spread (%s) %.1f ps, limit <= 10.0 ps, %s" $label $value $verdict]
  if {$verdict ne "PASS"} { set failed 1 }
}
if {$failed} { exit 1 }
