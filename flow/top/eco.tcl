# Top timing ECO on the routed database

source flow/top/load.tcl
source flow/top/route_banks.tcl

# Check the inputs before anything is read
# The SPEF's header must name this design, so that a stale or foreign file stops the stage before the long read.
set routed $top_build/5_2_route.odb
set spef $top_build/5_2_route.spef
foreach input [list $routed $spef] {
  if {![file exists $input]} { stop_stage "missing input $input" }
}
set handle [open $spef]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design] || $spef_design ne "tl1_top"} {
  stop_stage "$spef is not a SPEF of tl1_top"
}

read_top_corners
read_db $routed
set block [ord::get_db_block]
set_top_rc
set_asap7_dont_use
set ::clock_tree_built 1
file mkdir $top_build/reports

# Read the routed wires' parasitics from the extraction stage
# Extracting here would drop the router's patches from the database that this stage writes.
foreach corner $top_corners {
  stage_step {read_spef -corner $corner $spef}
}

# Read the constraints once the parasitics are in, since the port budgets count from the
# register at the mean clock arrival that the SDC picks as it is read.
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Count slew, capacitance and fanout violators at each corner, and the scan enables among them
proc report_electrical {label} {
  global top_build top_corners
  foreach corner $top_corners {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
      set file $top_build/reports/5_3_eco_${label}_${check}_$corner.rpt
      report_check_types -$check -violators -scenes $corner > $file
      set handle [open $file]
      set text [read $handle]
      close $handle
      lappend counts [regexp -all -line {\(VIOLATED\)} $text]
      if {$check eq "max_slew"} {
        set enables [regexp -all -line {^\S+/SE\s.*\(VIOLATED\)} $text]
      }
    }
    puts [format "Electrical: %s %s %d slew (%d on scan enables), %d capacitance, %d fanout violators" \
      $label $corner [lindex $counts 0] $enables [lindex $counts 1] [lindex $counts 2]]
  }
}
report_top_slack routed
report_electrical routed

# Find the drawn H-tree's wires and note each one
# The tree stage draws them FIXED. A change to any of them after the route stops the stage.
# A wire's signature is its whole encoding, each entry's opcode and data. The signature once
# held the result of getLength, which the Tcl binding returns as a new pointer at every call,
# so that every wire read as changed (the stage stopped so in top-congestion-8); the encoding
# of all eight H-tree nets is the same in that run's tree, global-route and route databases.
proc wire_signature {wire} {
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries "[$wire getOpcode $i]/[$wire getData $i]"
  }
  return [join $entries ,]
}
set tree_wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getWireType] eq "FIXED"} {
    dict set tree_wires [$net getName] [wire_signature $wire]
  }
}
if {![dict size $tree_wires]} { stop_stage "no FIXED H-tree wire in $routed" }
set_dont_touch [get_nets [dict keys $tree_wires]]
puts "ECO: [dict size $tree_wires] drawn H-tree nets kept as they are"

# Keep repair off the clock tree's cells
# The clock and H-tree buffers are not to be touched. The clock gates, copies included, stay free,
# because repair cannot put a buffer before a pin of such a cell and stops (RSZ-3006 on a gate's
# enable, in run top-eco-1). The don't-use list bars every ICG from sizing, and the check after
# repair stops the stage if any of these cells changed.
set clock_cells {}
set clock_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(clk_|clkbuf|clkload|delaybuf)} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
    incr clock_gates
  }
}
puts "ECO: [llength $clock_cells] clock tree cells kept as they are, $clock_gates of them clock gates"

# Note every cell's master and place, and every net's pins
# A net whose pins change (a buffer added) counts as touched even where none of its cells moved.
# A bank that stands as tl1_bank_route while the incremental route holds its blockages is unchanged.
proc master_name {inst} {
  set name [[$inst getMaster] getName]
  return [expr {$name eq "tl1_bank_route" ? "tl1_bank" : $name}]
}

# Return a master's name without its threshold-voltage flavour
# A swap between flavours keeps the cell's footprint and pins, so the swapped cell stays where
# it is and keeps its wires. In top-congestion-8, 829 of the 954 resized cells were such swaps,
# and counting them as changed moved them and routed their nets again.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|R|L)$} $master {_ASAP7_75t} name
  return $name
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [master_name $inst] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Give the incremental route the route stage's layers, reserves and held bank blockages
set_groute_layers
hold_bank_blockages
stage_step {global_route -start_incremental}

# Buffer scan_en and repair slew, capacitance and fanout with it free
# Under its case analysis repair sees no slew on the scan_en nets, which the clock gates' copies
# carry across the arms of the cross.
unset_case_analysis [get_ports scan_en]
stage_step {repair_design -verbose}
set_case_analysis 0 [get_ports scan_en]
report_electrical repaired

# Repair setup by sizing alone
# New nets are estimated without wires (EST-0027), so buffers that setup repair would add
# are judged on wires that the route does not give them. Only the worst 5% of the failing
# endpoints are taken, because the crossbar's credit paths stall repair otherwise.
stage_step {repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 300 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose}
report_top_slack sized

# Repair hold at SS and FF in both modes at once, with scan_en free
# The margin leaves room for flat timing, which reads hold across the bank boundary a few ps
# worse than the bank's views. A stop at the buffer cap is reported and the stage goes on.
stage_step {read_sdc_strict constraints/tl1_top_hold.sdc}
set_propagated_clock [all_clocks]
report_top_slack hold_mode_routed
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 10 -verbose} message]} {
  puts "WARNING: hold repair stopped: $message"
}
report_top_slack hold_mode_repaired
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
set_propagated_clock [all_clocks]

# Check that repair left every clock tree cell as it was
set changed 0
foreach inst $clock_cells {
  $inst setDoNotTouch 0
  if {[dict get $before [$inst getName]] ne [list [master_name $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "ERROR: repair changed the clock tree cell [$inst getName]"
    incr changed
  }
}
if {$changed} { stop_stage "repair changed $changed clock tree cells" }
report_top_slack eco
report_electrical eco

# Legalize only the new and resized cells
# Every cell that kept its master and place is locked, so that no wire that stays is left on
# a moved pin. The moved cells keep one free site on each side, because a new buffer placed
# flush against a flip-flop takes the access points of its pins (DRT-1231 in the bank's ECO).
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [footprint [lindex [dict get $before $name] 0]] eq [footprint [master_name $inst]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend placed $inst
  }
}
set added 0
set hold_added 0
foreach inst $placed {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  if {[string match hold* [$inst getName]]} { incr hold_added }
}
puts "ECO: [llength $placed] new or resized cells, $added of them new, $hold_added of those hold buffers"
if {[llength $placed]} {
  set_placement_padding -instances [lmap inst $placed {sta::find_instance [$inst getName]}] -left 1 -right 1
}
stage_step {detailed_placement -max_displacement {2000 400}}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $placed]} {
  set_placement_padding -instances [lmap inst $placed {sta::find_instance [$inst getName]}] -left 0 -right 0
}
puts "ECO: [llength $locked] cells held in place during legalization"
stage_step {check_placement -verbose}
global_connect
stage_step {check_supplies}

# Drop the wires of every net on a new, resized or moved cell, and of every net whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [master_name $inst]] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [list [footprint [lindex [dict get $before $name] 0]] {*}[lrange [dict get $before $name] 1 end]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# Drop also the wires of the signal nets that the route stage's markers name, so that the
# router routes them again from their guides rather than repairing round them. In
# top-congestion-8 the route stage's last four passes left 138 markers as they were, 99 of
# them M7 shorts between signal nets where the corridors' nets cross the banks' pin rows.
set route_report $top_build/5_2_route_drc.rpt
if {![file exists $route_report]} { stop_stage "missing input $route_report" }
set handle [open $route_report]
set marker_nets 0
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
  foreach source [regexp -all -inline {\S+} $names] {
    if {![string match net:* $source]} continue
    # The report writes a net's name as the database holds it, brackets escaped where they are.
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { stop_stage "the route's marker report names $name, which is no net of the database" }
    set name [$net getName]
    if {$name in {VDD VSS} || [dict exists $tree_wires $name] || [dict exists $touched $name]} continue
    dict set touched $name $net
    incr marker_nets
  }
}
close $handle
puts "ECO: $marker_nets more nets from the route stage's markers"

set dropped 0
dict for {name net} $touched {
  if {[dict exists $tree_wires $name]} { stop_stage "the ECO touched the H-tree net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "ECO: [dict size $touched] nets touched, $dropped wires dropped"

# Route the touched nets globally
# TOP_ALLOW_OVERFLOW=1 hands the route on with the overflow that the route stage left.
set congestion [expr {[info exists ::env(TOP_ALLOW_OVERFLOW)] && $::env(TOP_ALLOW_OVERFLOW) ? "-allow_congestion" : ""}]
stage_step {global_route -end_incremental {*}$congestion -congestion_report_file $top_build/reports/5_3_eco_congestion.rpt}
set_top_rc
release_bank_blockages

# Move the closed layer's guides down, as the route stage does
move_closed_guides

# Drop every other signal wire but the H-tree's, and route the whole top again from its guides
# New and moved cells land under the wires of nets that stay, and a route that kept those wires ended
# at 1,873 markers (top-congestion-8's second ECO run) against the route stage's 138, after two stops
# on pins whose access points those wires covered (DRT-1231). Each untouched net keeps the guides of
# the route stage's global route. TOP_ECO_REROUTE_ALL=0 keeps the untouched nets' wires.
set reroute_all [expr {[info exists ::env(TOP_ECO_REROUTE_ALL)] ? $::env(TOP_ECO_REROUTE_ALL) : 1}]
if {$reroute_all} {
  set kept_nets 0
  set dropped_all 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $tree_wires [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {![llength [$net getGuides]]} {
      incr kept_nets
      continue
    }
    odb::dbWire_destroy $wire
    incr dropped_all
  }
  puts "ECO: every other signal wire dropped, $dropped_all more nets to route again, $kept_nets kept for want of guides"
}

# Route the touched nets in detail
# The router's first three passes route only the nets without wires. TOP_ECO_ROUTE_END_ITER
# stops it sooner than 20 passes, for a database that still has the first route's markers.
# A pin beside a new cell can lose its access point under wires that stay, and the router then
# stops (DRT-1231). The wires of each such pin's net are dropped, found from the router's
# messages in this stage's log, and the route starts again.
set end_iter [expr {[info exists ::env(TOP_ECO_ROUTE_END_ITER)] ? $::env(TOP_ECO_ROUTE_END_ITER) : 20}]
set report $top_build/reports/5_3_eco_drc.rpt
set log_file $top_build/5_3_eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $end_iter -output_drc $report -verbose 1} message]} break
  if {$attempt == 4 || ![string match *DRT-1231* $message]} { stop_stage $message }
  if {![file exists $log_file]} { stop_stage "$message, and no stage log $log_file to find its pins in" }
  flush stdout
  set file [open $log_file]
  set failed [regexp -all -inline -line {Pin (\S+) does not have access point} [read $file]]
  close $file
  set dropped 0
  foreach {line name} $failed {
    set slash [string last / $name]
    set cell [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $cell]] }
    if {$inst eq "NULL"} { stop_stage "no cell for $name" }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL" || [dict exists $tree_wires [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "ECO: route attempt $attempt stopped on DRT-1231, $dropped more wires dropped"
  if {!$dropped} { stop_stage $message }
}
set file [open $report]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "Route: $markers DRC markers after the ECO route"

# Check that the router left the H-tree's wires as they were drawn
set changed {}
dict for {name signature} $tree_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_signature $wire] ne $signature} { lappend changed $name }
}
if {[llength $changed]} { stop_stage "the ECO route changed the H-tree nets $changed" }
puts "ECO: [dict size $tree_wires] H-tree wires unchanged"

check_antennas -report_file $top_build/reports/5_3_eco_antenna.rpt
write_db $top_build/5_3_eco.odb
