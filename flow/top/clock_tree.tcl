# Top clock tree

source flow/top/load.tcl
read_top_corners
read_db $top_build/3_repair.odb
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }
set_top_rc
set_asap7_dont_use
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
find_cross

# Read the bank's insertion delay from its slow and fast views
# It is the middle of the view's earliest and latest register, so that the top's registers sit at the bank's mean.
set bank_insertion [bank_insertion_ps $bank_views/tl1_bank_SS.lib]
set bank_insertion_fast [bank_insertion_ps $bank_views/tl1_bank_FF.lib]
puts [format "Tree: bank insertion delay %.1f ps at SS, %.1f ps at FF" $bank_insertion $bank_insertion_fast]

# Find the root, the taps and the channels
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [um [expr {([$root_box xMin] + [$root_box xMax]) / 2}]]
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
set trunk_buffers {}
proc trunk_buffer {name cell x y input} {
  global db block trunk_buffers
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_buffers $inst
  return $net
}
set trunk_cell BUFx12f_ASAP7_75t_R

# Build the trunk north in the vertical channel
# The register files stand against the channel's east wall, so the trunk runs straight north from the clock pin in the strip west of them.
# The root buffer stands at the clock pin and one repeater halves the run to the centre.
set strip_x $root_x
set south_net [trunk_buffer clk_trunk_root $trunk_cell $strip_x 1.0 $clock_net]
set centre_net [trunk_buffer clk_trunk_middle $trunk_cell $strip_x [expr {$centre_y / 2}] $south_net]

# Split west and east in the horizontal channel, then north and south over the banks
# Each bank has a tap buffer of its own, with its output where its column's clock pins line up, so every tap sees one equal M7 run.
set branch_net [trunk_buffer clk_trunk_centre $trunk_cell $strip_x $centre_y $centre_net]
foreach column {west east} {
  set column_taps [dict filter $taps script {name tap} {
    expr {($column eq "west") == ([lindex $tap 1] < $centre_x)}
  }]
  set column_x [lindex [dict get $column_taps [lindex [dict keys $column_taps] 0]] 1]
  set tap_master [$db findMaster BUFx24_ASAP7_75t_R]
  set output_box [[$tap_master findMTerm Y] getBBox]
  set tap_x [expr {$column_x - [um [expr {([$output_box xMin] + [$output_box xMax]) / 2}]]}]
  dict for {name tap} $column_taps {
    set tap_net [trunk_buffer clk_tap_$name BUFx24_ASAP7_75t_R $tap_x $centre_y $branch_net]
    set iterm [lindex $tap 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts [format "Tree: %s column at x %.2f um feeds %s" $column $column_x [join [dict keys $column_taps]]]
}

# Find the arm of the cross that holds a pin
proc arm_of {iterm} {
  global channel_west channel_east channel_south channel_north
  lassign [$iterm getAvgXY] found x y
  set x [um $x]
  set y [um $y]
  if {$x < $channel_west} { return west }
  if {$x > $channel_east} { return east }
  if {$y < $channel_south} { return south }
  if {$y > $channel_north} { return north }
  return centre
}

# Copy each clock gate once for every further arm that its registers reach
# The fill line's gate clocks registers along the whole vertical channel, and one tree from the centre reaches both of its ends late.
# Every copy shares the gate's enable and test enable, and it stands at the middle of its own registers.
foreach iterm $top_sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set groups [dict create]
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} { dict lappend groups [arm_of $load] $load }
  }
  if {[dict size $groups] < 2} continue
  set home ""
  dict for {arm loads} $groups {
    if {$home eq "" || [llength $loads] > [llength [dict get $groups $home]]} { set home $arm }
  }
  dict for {arm loads} $groups {
    if {$arm eq $home} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$arm"]
    set net [odb::dbNet_create $block "[$gated getName]_$arm"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      $load disconnect
      $load connect $net
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    lappend top_sinks [$copy findITerm CLK]
    puts [format "Tree: %s copied for %d registers in the %s arm" [$gate getName] [llength $loads] $arm]
  }
}

# Hang the top's own registers on the trunk at the centre, with one root buffer for each arm
# The own sinks stand in a cross whose bounding box is the whole die. One tree over that box ran its branches to the middle of the banks and back, and took 280 ps from the centre to the east arm's gates.
set top_net [trunk_buffer clk_top_root $trunk_cell [expr {$strip_x + 1.0}] $centre_y $centre_net]
set arm_sinks [dict create]
foreach iterm $top_sinks { dict lappend arm_sinks [arm_of $iterm] $iterm }
set clock_nets {}
dict for {arm sinks} $arm_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set arm_x [um [expr {$sum_x / [llength $sinks]}]]
  set arm_y [um [expr {$sum_y / [llength $sinks]}]]
  set arm_net [trunk_buffer clk_arm_$arm $trunk_cell $arm_x $arm_y $top_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $arm_net
  }
  lappend clock_nets [$arm_net getName]
  puts [format "Tree: %s arm has %d sinks around (%.1f, %.1f) um" $arm [llength $sinks] $arm_x $arm_y]
}

# Keep the register files off the tree builder
# The tree builder balances macros apart from registers, so each register file gets a branch of its own afterwards.
foreach iterm $macro_clocks { $iterm disconnect }

# Legalise the trunk and fix it
detailed_placement -max_displacement {2000 400}
foreach inst $trunk_buffers { $inst setPlacementStatus FIRM }
foreach inst $trunk_buffers {
  lassign [$inst getLocation] x y
  puts [format "Tree: %-18s at (%.2f, %.2f) um" [$inst getName] [um $x] [um $y]]
}

# Build the register trees, gated branches included
# The clock gates of one arm are clustered within 50 um, because the default clustering put gates up to 274 um apart on one leaf.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $clock_nets " "] -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable -macro_clustering_max_diameter 50 -macro_clustering_size 8 -repair_clock_nets

# Give each register file a clock buffer of its own, fed from the root of its arm
# A register file loads 50 fF on its two clock pins. Three of them on one shared leaf put that leaf's registers 50 ps and the last macro 270 ps late.
# The buffer stands at the clock pins and starts a branch of its own, which is delayed to the others below.
set macro_pins [dict create]
foreach iterm $macro_clocks { dict lappend macro_pins [[$iterm getInst] getName] $iterm }
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_R]
set macro_index 0
dict for {name pins} $macro_pins {
  set arm_root [$block findInst clk_arm_[arm_of [lindex $pins 0]]]
  if {$arm_root eq "NULL"} { stop_stage "no arm root for $name" }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set buffer [odb::dbInst_create $block $macro_buffer clk_macro_[incr macro_index]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$arm_root findITerm Y] getNet]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
}
detailed_placement -max_displacement {2000 400}

# Measure clock arrivals at one corner
proc arrival_ps {pin {corner SS}} {
  set time [clock_arrival $pin $corner]
  if {$time eq ""} { stop_stage "no clock arrival at [get_full_name $pin] at $corner" }
  return $time
}
proc top_arrivals {{corner SS}} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "tl1_bank"} continue
    lappend times [arrival_ps $pin $corner]
  }
  return $times
}
proc tap_arrivals {{corner SS}} {
  global taps
  sta::worst_slack_cmd max
  set times {}
  foreach name [lsort [dict keys $taps]] { dict set times $name [arrival_ps [get_pins $name/clk] $corner] }
  return $times
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the clock arrival at every own register and register file pin, by database name
proc own_arrivals {} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "tl1_bank"} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict set times "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [arrival_ps $pin]
  }
  return $times
}

# Return the sink pins below a clock net, through buffers alone, and whether a clock gate stands among them
proc sinks_below {net} {
  set pins {}
  set gated 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set cell [[$inst getMaster] getName]
      if {[string match BUF* $cell]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match ICG* $cell]} {
        set gated 1
      } else {
        lappend pins "[$inst getName]/[[$load getMTerm] getName]"
      }
    }
  }
  return [list $pins $gated]
}

# Find the branches below the arms
# A branch is a clock gate, or the highest buffer with no clock gate below it. Each one is given by its input pin and its sink pins.
set branches {}
set pending [list $top_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      lappend branches [list $load [lindex [sinks_below [[$inst findITerm GCLK] getNet]] 0]]
    } elseif {[string match BUF* $cell]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [sinks_below $output] pins gated
      if {$gated} { lappend pending $output } else { lappend branches [list $load $pins] }
    } else {
      lappend branches [list $load [list "[$inst getName]/[[$load getMTerm] getName]"]]
    }
  }
}

# Delay every branch to the latest branch's mean, or to the banks' registers if they are later
# The branches differ by their distance from the arm's root and by the depth of the tree behind each gate, so only delay can bring them together.
# The tree builder's own balancing adds nothing here, because it looks for clock paths that start on its root net and these start at clk (CTS-0179).
# The banks' registers sit behind more wire than the own registers, so they speed up less from SS to FF. The aim is the SS arrival at which the own registers, scaled by their own ratio, lie equally far from the banks' registers at SS and at FF.
# The aim stays 40 ps under the insertion limit, which leaves room for the spread inside a branch and for half a buffer's delay.
# Each round adds the buffers that the remaining gap needs. The first round counts 38 ps a buffer, as one BUFx4 stage measured here at SS, and later rounds the delay measured in the round before.
# That delay is taken as 30 ps at least, because a round also speeds up the shared nets whose gate pins it replaces with buffer pins.
set insertion_limit 595.0
set branch_cell BUFx4_ASAP7_75t_R
set branch_delay [dict create]
set branch_buffers 0
for {set round 0} {$round < 4} {incr round} {
  set times [own_arrivals]
  set means {}
  foreach branch $branches {
    set sum 0.0
    set count 0
    foreach pin [lindex $branch 1] {
      if {[dict exists $times $pin]} {
        set sum [expr {$sum + [dict get $times $pin]}]
        incr count
      }
    }
    lappend means [expr {$count ? $sum / $count : ""}]
  }
  set timed [lsearch -all -inline -not $means ""]
  if {!$round} {
    set bank_registers [expr {[tcl::mathop::+ {*}[dict values [tap_arrivals]]] / 4.0 + $bank_insertion}]
    set bank_registers_fast [expr {[tcl::mathop::+ {*}[dict values [tap_arrivals FF]]] / 4.0 + $bank_insertion_fast}]
    set own_times [dict values $times]
    set own_times_fast [top_arrivals FF]
    set ratio [expr {([tcl::mathop::+ {*}$own_times_fast] / [llength $own_times_fast]) / ([tcl::mathop::+ {*}$own_times] / [llength $own_times])}]
    set aim [expr {($bank_registers + $bank_registers_fast) / (1.0 + $ratio)}]
    set latest [expr {max([tcl::mathfunc::max {*}$timed], min($aim, $insertion_limit - 40.0))}]
    puts [format "Branch: banks' registers at %.1f ps at SS and %.1f ps at FF, own registers scale by %.3f from SS to FF" \
      $bank_registers $bank_registers_fast $ratio]
  }
  puts [format "Branch: round %d, %d branches from %.1f to %.1f ps, aimed at %.1f ps, %d delay buffers" \
    $round [llength $timed] [tcl::mathfunc::min {*}$timed] [tcl::mathfunc::max {*}$timed] $latest $branch_buffers]
  set added 0
  foreach branch $branches mean $means {
    if {$mean eq ""} continue
    set pin [lindex $branch 0]
    set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    if {[dict exists $branch_delay $key]} {
      lassign [dict get $branch_delay $key] before count
      set delay [expr {max(30.0, ($mean - $before) / $count)}]
    } else {
      set delay 38.0
    }
    set count [expr {int(($latest - $mean) / $delay + 0.5)}]
    if {$count < 1} continue
    dict set branch_delay $key [list $mean $count]
    lassign [$pin getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $branch_cell -net [get_nets [[$pin getNet] getName]] -load_pins [get_pins $key] \
        -location [list [um $x] [um $y]] -buffer_name clk_branch_delay_$branch_buffers -net_name clk_branch_net
      incr branch_buffers
      incr added
    }
  }
  if {!$added} break
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
}

# Balance the own registers to the banks' registers at both corners
# Delay buffers go between the trunk and clk_top_root while half the sum of the two offsets is open, but never past the insertion limit.
# The first round adds one buffer to measure its delay, and later rounds add as many as the remaining gap needs.
set delay_count 0
set added 0
set buffer_delay 0.0
for {set round 0} {1} {incr round} {
  set taps_now [tap_arrivals]
  set tap_mean [expr {[tcl::mathop::+ {*}[dict values $taps_now]] / 4.0}]
  set taps_fast [tap_arrivals FF]
  set tap_mean_fast [expr {[tcl::mathop::+ {*}[dict values $taps_fast]] / 4.0}]
  set times [top_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set times_fast [top_arrivals FF]
  set mean_fast [expr {[tcl::mathop::+ {*}$times_fast] / [llength $times_fast]}]
  set offset [expr {$mean - $tap_mean - $bank_insertion}]
  set offset_fast [expr {$mean_fast - $tap_mean_fast - $bank_insertion_fast}]
  if {$added} { set buffer_delay [expr {max(1.0, ($mean - $previous_mean) / $added)}] }
  set gap [expr {min(-($offset + $offset_fast) / 2, $insertion_limit - 5.0 - [tcl::mathfunc::max {*}$times])}]
  set target [expr {$mean + $gap}]
  puts [format "Balance: round %d, own registers %+.1f ps from the banks' at SS and %+.1f ps at FF, gap %.1f ps, %d delay buffers" \
    $round $offset $offset_fast $gap $delay_count]
  if {$gap < 20.0 || ($added && $gap < $buffer_delay / 2) || $round == 7} break
  set added [expr {$buffer_delay > 0 ? max(1, int(round($gap / $buffer_delay))) : 1}]
  set previous_mean $mean
  set root [$block findInst clk_top_root]
  lassign [$root getLocation] x y
  for {set i 0} {$i < $added} {incr i} {
    set feed [[$root findITerm A] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$feed getName]] -load_pins [get_pins clk_top_root/A] \
      -location [list [um $x] [um $y]] -buffer_name clk_top_delay_$delay_count -net_name clk_top_delay_net
    incr delay_count
  }
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
}

# Check that each tap lands at its bank's clock pin
# Both banks of a column must have their clock pins on one vertical line with their tap buffers, at the bank's centre.
dict for {name tap} $taps {
  set buffer [$block findInst clk_tap_$name]
  lassign [[$buffer findITerm Y] getAvgXY] found tap_x tap_y
  set iterm [lindex $tap 0]
  if {[$iterm getNet] ne [[$buffer findITerm Y] getNet]} { stop_stage "clk_tap_$name does not drive $name/clk" }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set off_centre [expr {abs([um $pin_x] - [um [expr {([$box xMin] + [$box xMax]) / 2}]]) + abs([um $pin_y] - [um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
  set off_line [expr {abs([um $pin_x] - [um $tap_x])}]
  puts [format "Tap: %-10s clock pin at (%.3f, %.3f) um, %.3f um from the bank's centre, %.3f um off its tap's line, %.2f um run" \
    $name [um $pin_x] [um $pin_y] $off_centre $off_line [expr {abs([um $pin_y] - [um $tap_y])}]]
  if {$off_centre > 1.0 || $off_line > 0.5} { stop_stage "the tap does not land at $name/clk" }
}

# Report the taps and the own registers
set tap_values [dict values $taps_now]
set spread [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]
dict for {name time} $taps_now {
  puts [format "Tap: %-10s %6.1f ps at the clock pin, %6.1f ps at its registers" $name $time [expr {$time + $bank_insertion}]]
}
puts [format "Tap: spread %.1f ps between the four taps" $spread]
puts [format "Own registers: %d clock pins, %.1f to %.1f ps, mean %.1f ps, aimed at %.1f ps, banks' registers at %.1f ps, %d delay buffers" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $target [expr {$tap_mean + $bank_insertion}] $delay_count]
puts [format "Own registers: at FF %.1f to %.1f ps, mean %.1f ps, banks' registers at %.1f ps, taps within %.1f ps" \
  [tcl::mathfunc::min {*}$times_fast] [tcl::mathfunc::max {*}$times_fast] $mean_fast [expr {$tap_mean_fast + $bank_insertion_fast}] \
  [expr {[tcl::mathfunc::max {*}[dict values $taps_fast]] - [tcl::mathfunc::min {*}[dict values $taps_fast]]}]]
set worst [expr {max([tcl::mathfunc::max {*}$times], [tcl::mathfunc::max {*}$tap_values] + $bank_insertion)}]
puts [format "Insertion: %.1f ps at most, limit %.0f ps" $worst $insertion_limit]
if {$spread > 10.0} { puts "WARNING: tap spread over 10 ps" }
if {$worst > $insertion_limit} { puts "WARNING: insertion delay over the limit" }

check_register_file_clocks
stage_step {check_placement -verbose}
write_db $top_build/4_1_cts.odb
