# Bank clock tree and hold repair

source flow/bank/bank.tcl
source flow/bank/corners.tcl
read_bank_corners
read_db $build/3_3_place.odb
set_bank_rc
set_asap7_dont_use
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}

# Estimate clock wires on M5, where the tree's long branches run. The platform's clock
# default of 51 ohm/um is two and a half times M5's.
set_wire_rc -clock -layer M5

# Build the tree from the clock pin at the bank's centre. A queue entry's flip-flops lie
# along the data columns, so an entry's leaves span up to 37 um at a 60 um cluster limit,
# and the far pins of such a leaf read 70 ps of slew at TT behind a 15 ps driver (the leaf's
# own wire; bank-signoff-3, ECO round 3). Leaves of at most 30 um bound that wire.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion built

# The builder puts the clock gates and the macros on a tree of their own and pads the
# register tree with delay buffers to match it. That gave 420 ps of insertion and 160 ps
# of skew at SS, the queue entries' flip-flops last. Remove the padding, then hang each
# gate and macro on the register tree where it reaches the mean register arrival.
set padding [lmap cell [get_cells -quiet delaybuf_*] {get_full_name $cell}]
if {[llength $padding]} {
  remove_buffers {*}$padding
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Trace a clock pin up through the tree's buffers to a clock gate, or to the clock port
# for the free tree. Return the gate, or nothing, and the nets on the way.
proc trace_clock {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $nets]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list $inst $nets]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Sort the flip-flops' arrivals by gate, and collect the free tree's nets.
set free_times {}
set gate_times [dict create]
set free_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [trace_clock $iterm] gate nets
  set time [clock_arrival $pin SS]
  if {$gate eq ""} {
    lappend free_times $time
    foreach net $nets {
      dict set free_nets [$net getName] $net
    }
  } else {
    dict lappend gate_times [$gate getName] $time
  }
}
set free_mean [expr {[tcl::mathop::+ {*}$free_times] / [llength $free_times]}]
puts [format "balance: %d free flip-flops, mean arrival %.1f ps at SS" [llength $free_times] $free_mean]

# Find the arrival and place of every free-tree net's driver.
set candidates {}
dict for {name net} $free_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set time [clock_arrival [get_pins [$inst getName]/Y] SS]
  lassign [$inst getLocation] x y
  lappend candidates [list $net $time [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Aim each gate at the free mean less the depth of its own subtree, and each macro at the mean.
set moves {}
dict for {name times} $gate_times {
  set inst [$block findInst $name]
  set clock_pin [get_pins [sta::get_full_name [sta::find_instance $name]]/CLK]
  set depth [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [clock_arrival $clock_pin SS]}]
  lappend moves [list $inst [$inst findITerm CLK] [expr {$free_mean - $depth}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend moves [list $inst [$inst findITerm clk] $free_mean]
  }
}

# Give each group of moved pins a buffer of its own on the net that reaches it closest to
# its target less the buffer's delay, weighing 1 ps for each um between them. A macro's
# clock pin loads 25 fF, so every macro gets its own buffer. The tree is built of LVT
# buffers, whose stages take about 17% less than RVT ones at SS (70 ps for an RVT buffer).
set buffer_delay 58.0
set groups [dict create]
foreach move $moves {
  lassign $move inst iterm target
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time cx cy
    set miss [expr {abs($time + $buffer_delay - $target)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set cost [expr {$miss + $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $time]
    }
  }
  lassign $best cost net time
  set key [$net getName]
  if {[[$inst getMaster] isBlock]} {
    append key /[$inst getName]
  }
  dict lappend groups $key [list $inst $iterm $x $y]
  set pin [get_pins [sta::get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]
  disconnect_pin [get_full_name [$pin net]] $pin
  connect_pin [$net getName] $pin
  puts [format "balance: %s on %s, target %.1f ps, net %.1f ps" [$inst getName] [$net getName] $target $time]
}
estimate_parasitics -placement
set index 0
dict for {key members} $groups {
  set net_name [lindex [split $key /] 0]
  set pins {}
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member inst iterm x y
    lappend pins [get_pins [sta::get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbalance_$index -net_name clkbalance_net_$index
  incr index
}
puts "balance: $index buffers for [llength $moves] gates and macros"
estimate_parasitics -placement
sta::worst_slack_cmd max

# Return the flip-flops that a port reaches, or that reach a port, through logic alone. These
# are the port registers that sign-off holds to the mean arrival. scan_en is left out,
# because it reaches every flip-flop and is constant in both modes.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set visited [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [$bterm getName] ni {clk scan_en}} {
      lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net forward
    if {[dict exists $visited [$net getName]/$forward]} continue
    dict set visited [$net getName]/$forward 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        dict set found [$inst getName] $inst
      } elseif {![$master isBlock] && ![$master isSequential]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend queue [list $other_net $forward]
          }
        }
      }
    }
  }
  return [dict values $found]
}
set port_flops [dict create]
foreach inst [port_registers] {
  dict set port_flops [$inst getName] $inst
}

# Collect every leaf net of the tree by domain (the free tree or one gate's subtree), with
# the mean arrival and the centre of the flip-flops that it clocks.
set times {}
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set time [clock_arrival $pin SS]
  lappend times $time
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [trace_clock $iterm] gate nets
  lassign [$inst getLocation] x y
  dict lappend leaves [list $gate [[$iterm getNet] getName]] [list $time [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set domains [dict create]
dict for {key loads} $leaves {
  lassign $key gate net_name
  set sums {0 0 0}
  foreach load $loads {
    set sums [lmap sum $sums value $load {expr {$sum + $value}}]
  }
  dict lappend domains $gate [list $net_name {*}[lmap sum $sums {expr {$sum / [llength $loads]}}]]
}

# Hang each port register that the tree clocks more than 20 ps from the mean on the leaf net
# of its own domain that comes closest to the mean, weighing 0.5 ps for each um, and at most
# four more loads on a net. A leaf buffer adds about 50 ps at SS, so the flip-flops that the
# builder hung straight on a branch come out that much early (fill_stage in run bank-signoff-2).
set added [dict create]
set rehung 0
dict for {name inst} $port_flops {
  set iterm [$inst findITerm CLK]
  set pin [get_pins [sta::get_full_name [sta::find_instance $name]]/CLK]
  set time [clock_arrival $pin SS]
  if {abs($time - $mean) <= 20.0} continue
  lassign [trace_clock $iterm] gate nets
  lassign [$inst getLocation] x y
  set x [expr {$x / double($micron)}]
  set y [expr {$y / double($micron)}]
  set best ""
  foreach leaf [dict get $domains $gate] {
    lassign $leaf net_name leaf_time leaf_x leaf_y
    if {[dict exists $added $net_name] && [dict get $added $net_name] >= 4} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance > 30.0} continue
    set cost [expr {abs($leaf_time - $mean) + 0.5 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net_name $leaf_time]
    }
  }
  if {$best eq ""} continue
  lassign $best cost net_name leaf_time
  if {abs($leaf_time - $mean) >= abs($time - $mean) || $net_name eq [[$iterm getNet] getName]} continue
  disconnect_pin [get_full_name [$pin net]] $pin
  connect_pin $net_name $pin
  dict incr added $net_name
  incr rehung
  puts [format "balance: port register %s from %.1f ps to %s at %.1f ps, mean %.1f ps" $name $time $net_name $leaf_time $mean]
}
puts "balance: $rehung of [dict size $port_flops] port registers hung on other leaf nets"

# Remove the buffers that the moves left without loads.
set removed 1
set count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr count
    set removed 1
  }
}
puts "balance: $count unloaded clock buffers removed"
estimate_parasitics -placement
report_insertion balanced
report_port_skew balanced [dict values $port_flops]

# Restitch the chains along the tree's leaves, and rewrite the chain record.
stage_step {scan_reorder 6 scan_in scan_out $build/scan_chains.tsv}

# Budget the ports from the tree's mean arrival.
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_bank_slack tree

# Return 1 when a port drives the pin through at most depth cells.
proc port_driven {iterm depth} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$depth == 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    return 0
  }
  foreach input [[$driver getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [port_driven $input [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Clock each gate whose enable misses setup later, on a buffer of its own.
proc lag_gates {ports_only} {
  global gate_times candidates buffer_delay block micron index
  set lagged 0
  dict for {name times} $gate_times {
    set gate [sta::get_full_name [sta::find_instance $name]]
    set slack [get_property [get_pins $gate/ENA] slack_max]
    if {$slack >= 0 || ($ports_only && ![port_driven [[$block findInst $name] findITerm ENA] 3])} continue
    set clock_pin [get_pins $gate/CLK]
    set target [expr {[clock_arrival $clock_pin SS] - $slack + 15.0}]
    set box [[[$block findInst $name] findITerm CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate net time cx cy
      set cost [expr {abs($time + $buffer_delay - $target) + abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $time]
      }
    }
    lassign $best cost net time
    disconnect_pin [get_full_name [$clock_pin net]] $clock_pin
    connect_pin [$net getName] $clock_pin
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $clock_pin -location [list $x $y] \
      -buffer_name clkbalance_$index -net_name clkbalance_net_$index
    incr index
    incr lagged
    puts [format "balance: %s enable slack %.1f ps, clock moved to %s, target %.1f ps" $name $slack [$net getName] $target]
  }
  estimate_parasitics -placement
  puts "balance: $lagged gates clocked later for their enables"
}

# A gate whose enable comes through a port's select (miss_ready, fill_valid) has only the
# port's inside budget, and clocked a subtree ahead of the registers it misses setup by
# more than repair can recover. Clock such a gate later by its miss and 15 ps.
lag_gates 1
report_bank_slack lagged

# Repair setup at SS.
repair_timing -setup -setup_margin 10 -verbose

# Clock the gates whose long enables repair left short later too, as above.
lag_gates 0
repair_timing -setup -setup_margin 10 -verbose

# Leave a fifth of the slew and load limits free for the routed wires, with scan_en free so
# that its buffers reach every scan enable (SE pins missed the limit at sign-off in run
# bank-signoff-2).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Split the scan-enable nets into groups of at most 24 enables that lie together, each
# behind a buffer of its own. The repair above buffers scan_en by load on placement
# estimates and left 60 to 94 enables on one net; on the routed wires those nets' own
# resistance gave 0.33 ns at their far pins (bank-signoff-3, ECO round 3). Each group is
# cut at the median of its longer side until it holds 24 or fewer.
proc split_groups {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lsort -real [lmap member $members {lindex $member 1}]]
  set ys [lsort -real [lmap member $members {lindex $member 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_groups [lrange $sorted $half end] $limit]]
}
set crowded {}
foreach net [$block getNets] {
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE" || ![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
  if {[llength $members] > 24} {
    lappend crowded [list $net $members]
  }
}
set split_buffers 0
foreach entry $crowded {
  lassign $entry net members
  foreach group [split_groups $members 24] {
    set pins [lmap member $group {
      set iterm [lindex $member 0]
      get_pins [sta::get_full_name [sta::find_instance [[$iterm getInst] getName]]]/SE
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name scanbuf_$split_buffers -net_name scanbuf_net_$split_buffers
    incr split_buffers
  }
}
puts "scan enables: [llength $crowded] nets over 24 enables split behind $split_buffers buffers"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_bank_slack repaired

# legalize
detailed_placement
optimize_mirroring
stage_step {check_placement -verbose}

# Repair hold in both modes at once, on global-route parasitics and 10 ps beyond zero. The
# placement estimate read hold at FF 45 ps better than the global routes, so a repair on it
# put its buffers on the wrong paths, and the global route stage then needed 1,744 more,
# which it could not route without overflow. These routes only serve the repair: the next
# stage routes afresh, with the same layer reserves.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_iterations 30 -allow_congestion
stage_step {read_sdc_strict constraints/tl1_bank_hold.sdc}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_bank_slack groute
global_route -start_incremental
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
stage_step {check_placement -verbose}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_bank_slack hold
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
set_propagated_clock [all_clocks]
global_connect
stage_step {check_supplies}

estimate_parasitics -placement
report_bank_slack legalized
report_insertion legalized
report_port_skew legalized [dict values $port_flops]
report_hold_buffers
report_design_area

write_db $build/4_1_cts.odb
