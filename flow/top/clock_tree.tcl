# Top clock tree

source flow/top/load.tcl
read_db $top_build/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }
set_asap7_rc
set_asap7_dont_use
read_sdc constraints/tl1_top_func.sdc

# Read the bank's insertion delay from its timing model
# The slow view's max_clock_tree_path on clk gives it; TOP_BANK_INSERTION_PS stands in for a view that lacks one.
proc bank_insertion_ps {lib_file} {
  set text [read [open $lib_file]]
  if {[regexp {pin\s*\(\s*"?clk"?\s*\)(.*)} $text -> rest]
      && [regexp {max_clock_tree_path.*?values\s*\(([^)]*)\)} $rest -> values]} {
    set numbers [regexp -all -inline {[0-9.eE+-]+} $values]
    return [tcl::mathfunc::max {*}$numbers]
  }
  if {[info exists ::env(TOP_BANK_INSERTION_PS)]} { return $::env(TOP_BANK_INSERTION_PS) }
  stop_stage "$lib_file gives no clock insertion delay on clk, and TOP_BANK_INSERTION_PS is not set"
}
set bank_insertion [bank_insertion_ps $bank_views/tl1_bank_SS.lib]
puts [format "Tree: bank insertion delay %.1f ps" $bank_insertion]

# Find the root, the taps and the channels
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [um [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
set bank_master [$db findMaster tl1_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set centre_x [expr {$bank_width + 6.0}]
set centre_y [expr {$bank_height + 6.0}]
set taps {}
set top_sinks {}
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "tl1_bank"} {
    lassign [$iterm getAvgXY] found x y
    dict set taps [$inst getName] [list $iterm [um $x] [um $y]]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macro_clocks $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[dict size $taps] != 4} { stop_stage "clk reaches [dict size $taps] banks, expected 4" }
puts [format "Tree: root at x %.2f um, centre (%.2f, %.2f) um, %d own sinks, %d register file clock pins" \
  $root_x $centre_x $centre_y [llength $top_sinks] [llength $macro_clocks]]

# Place a trunk buffer and give it an output net
set trunk_cell BUFx12f_ASAP7_75t_R
set trunk_buffers {}
proc trunk_buffer {name x y input} {
  global db block trunk_cell trunk_buffers
  set inst [odb::dbInst_create $block [$db findMaster $trunk_cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_buffers $inst
  return $net
}

# Build the trunk north in the vertical channel
# The register files fill the channel's east side, so the trunk buffers stand in the strip west of them, where the rows are.
# The root buffer stands at the clock pin and one repeater halves the 134 um run to the centre.
set strip_x [expr {$bank_width + 1.5}]
set south_net [trunk_buffer clk_trunk_root $strip_x 1.0 $clock_net]
set centre_net [trunk_buffer clk_trunk_middle $strip_x [expr {$centre_y / 2}] $south_net]

# Split west and east in the horizontal channel, then north and south over the banks
# Both column buffers stand where their banks' clock pins line up, so every tap sees one equal M7 run.
# The list macro takes the centre itself, so the split stands at its west side, 4.4 um off the centre line.
set branch_net [trunk_buffer clk_trunk_centre $strip_x $centre_y $centre_net]
foreach column {west east} {
  set column_taps [dict filter $taps script {name tap} {
    expr {($column eq "west") == ([lindex $tap 1] < $centre_x)}
  }]
  set column_x [lindex [dict get $column_taps [lindex [dict keys $column_taps] 0]] 1]
  set tap_net [trunk_buffer clk_tap_$column $column_x $centre_y $branch_net]
  dict for {name tap} $column_taps {
    set iterm [lindex $tap 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts [format "Tree: %s column at x %.2f um feeds %s" $column $column_x [join [dict keys $column_taps]]]
}

# Hang the top's own registers on the trunk at the centre
set top_net [trunk_buffer clk_top_root [expr {$strip_x + 1.0}] $centre_y $centre_net]
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $top_net
}

# Keep the register files off the tree builder
# The tree builder balances macros apart from registers, so their clock pins are joined to register leaves afterwards.
foreach iterm $macro_clocks { $iterm disconnect }

# Legalise the trunk and fix it
detailed_placement -max_displacement {2000 400}
foreach inst $trunk_buffers { $inst setPlacementStatus FIRM }
foreach inst $trunk_buffers {
  lassign [$inst getLocation] x y
  puts [format "Tree: %-18s at (%.2f, %.2f) um" [$inst getName] [um $x] [um $y]]
}

# Build the register tree, gated branches included
set clock_nets [list [$top_net getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $clock_nets " "] -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable -repair_clock_nets

# Join each register file clock pin to the nearest register leaf
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set register_loads 0
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { incr register_loads }
  }
  if {$register_loads} { lappend leaves [list $inst $net] }
}
foreach iterm $macro_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  if {$best eq ""} { stop_stage "no register leaf for [[$iterm getInst] getName]" }
  $iterm connect [lindex $best 1]
}
detailed_placement -max_displacement {2000 400}

# Measure clock arrivals
proc arrival_ps {pin} {
  set latest -1e30
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set latest [expr {max($latest, [$path arrival])}]
  }
  $paths finish
  if {$latest < -1e20} { stop_stage "no clock arrival at [get_full_name $pin]" }
  return [expr {$latest * 1e12}]
}
proc top_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "tl1_bank"} continue
    lappend times [arrival_ps $pin]
  }
  return $times
}
proc tap_arrivals {} {
  global taps
  sta::worst_slack_cmd max
  set times {}
  foreach name [lsort [dict keys $taps]] { dict set times $name [arrival_ps [get_pins $name/clk]] }
  return $times
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the register tree to the banks' registers
# Delay buffers go between the trunk and the register tree's root until its mean arrival meets the banks' registers.
set delay_count 0
while 1 {
  set taps_now [tap_arrivals]
  set tap_mean [expr {[tcl::mathop::+ {*}[dict values $taps_now]] / 4.0}]
  set target [expr {$tap_mean + $bank_insertion}]
  set times [top_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$mean >= $target - 10.0 || $delay_count >= 40} break
  set root [$block findInst clk_top_root]
  set feed [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$feed getName] -load_pins [list clk_top_root/A] \
    -location [list [um $x] [um $y]] -buffer_name clk_top_delay_$delay_count -net_name clk_top_delay_net
  incr delay_count
  detailed_placement
  estimate_parasitics -placement
}

# Report the taps and the own registers
set tap_values [dict values $taps_now]
set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
dict for {name time} $taps_now {
  puts [format "Tap: %-10s %6.1f ps at the clock pin, %6.1f ps at its registers" $name $time [expr {$time + $bank_insertion}]]
}
puts [format "Tap: spread %.1f ps between the four taps" $spread]
puts [format "Own registers: %d clock pins, %.1f to %.1f ps, mean %.1f ps, against %.1f ps at the banks' registers, %d delay buffers" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $target $delay_count]
set worst [expr {max([tcl::mathfunc::max {*}$times], [tcl::mathfunc::max {*}$tap_values] + $bank_insertion)}]
puts [format "Insertion: %.1f ps at most, limit 595 ps" $worst]
if {$spread > 10.0} { puts "WARNING: tap spread over 10 ps" }
if {$worst > 595.0} { puts "WARNING: insertion delay over 595 ps" }

write_db $top_build/4_cts.odb
