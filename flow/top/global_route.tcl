# Top global route

source flow/top/load.tcl
source flow/top/route_banks.tcl
read_top_corners
read_db $top_build/4_2_cts_repair.odb
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
set_top_rc
set_asap7_dont_use
set ::clock_tree_built 1
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}
set_propagated_clock [all_clocks]
find_cross

# Route M2 to M7 (or the open mesh layers), keeping 25% of the tracks on M2 to M5 and 10% above
# The upper layers carry only long straight wires between the cross and the corridors, so they need a smaller reserve.
# The router may end with congestion here, so that the report can be read, and the stage then stops on any overflow.
set report $top_build/5_1_congestion.rpt
file delete $report
set_groute_layers

# Take the tree's double-spacing rule off its nets before routing
# Under congestion the router drops the rule itself, a few nets at a time, and then starts all its passes again
# (run top-route-4).
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Route: double-spacing rule taken off $cleared tree nets"
hold_bank_blockages
set passes [expr {[info exists ::env(TOP_GROUTE_PASSES)] ? $::env(TOP_GROUTE_PASSES) : 30}]
stage_step {global_route -congestion_iterations $passes -allow_congestion -verbose -congestion_report_file $report}
set_top_rc
release_bank_blockages

# Move the closed layer's guides down
move_closed_guides

# Count the nets that cross each wall of the cross
# A net crosses a wall when its route guides reach both sides of it.
set walls [list \
  "vertical channel, west wall" x $channel_west \
  "vertical channel, east wall" x $channel_east \
  "horizontal channel, south wall" y $channel_south \
  "horizontal channel, north wall" y $channel_north]
set counts {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  foreach {name axis position} $walls {
    set below 0
    set above 0
    foreach guide $guides {
      set box [$guide getBox]
      if {$axis eq "x"} {
        set low [um [$box xMin]]
        set high [um [$box xMax]]
      } else {
        set low [um [$box yMin]]
        set high [um [$box yMax]]
      }
      if {$low < $position} { set below 1 }
      if {$high > $position} { set above 1 }
    }
    if {$below && $above} { dict incr counts $name }
  }
}
foreach {name axis position} $walls {
  set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  puts [format "Cut: %-32s at %s = %.3f um, %d nets cross" $name $axis $position $count]
}

# Stop on overflow
# Each congested region is one entry of the report, and the congested database is kept for its map.
set congested 0
if {[file exists $report]} {
  set file [open $report]
  set congested [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "Congestion: $congested congested regions in $report"

# Count the gcells whose capacity exceeds the tracks that cross them
# The router's capacity wraps round in some gcells on macro edges (249 tracks where 9 cross), on M4 along the staging
# macros' pin edge and, with the routed bank's abstract, on M6 along the east banks' west edge and M7 along the north
# banks' south edge, so wires there count no overflow (run top-congestion-1). Such gcells count as congested.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { stop_stage "the router stored no congestion" }
set die [$block getDieArea]
set edges_x [concat [$grid getGridX] [$die xMax]]
set edges_y [concat [$grid getGridY] [$die yMax]]
set wrapped 0
foreach name $signal_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  set pitch [um [$layer getPitch]]
  set count 0
  set wires 0
  for {set i 0} {$i < [llength $edges_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $edges_y] - 1} {incr j} {
      set size [um [expr {max([lindex $edges_x [expr {$i + 1}]] - [lindex $edges_x $i], [lindex $edges_y [expr {$j + 1}]] - [lindex $edges_y $j])}]]
      if {[$grid getCapacity $layer $i $j] > ceil($size / $pitch) + 1} {
        incr count
        incr wires [expr {int([$grid getUsage $layer $i $j])}]
      }
    }
  }
  if {$count} { puts "Congestion: $count gcells on $name hold more tracks than cross them, with $wires wires on them" }
  incr wrapped $count
}
incr congested $wrapped
# TOP_ALLOW_OVERFLOW=1 hands a congested route on to the detailed router, which clears small overflows itself.
if {$congested} {
  write_db $top_build/5_1_groute_congested.odb
  if {![info exists ::env(TOP_ALLOW_OVERFLOW)] || !$::env(TOP_ALLOW_OVERFLOW)} {
    stop_stage "global route ends with $congested congested regions"
  }
  puts "WARNING: global route ends with $congested congested regions, handed on to the detailed router"
}

# Time the global routes
estimate_parasitics -global_routing
report_top_slack groute
report_design_area

write_db $top_build/5_1_groute.odb
