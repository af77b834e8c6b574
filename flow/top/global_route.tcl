# Top global route

source flow/top/load.tcl
read_db $top_build/3_place.odb
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
set_asap7_rc
read_sdc constraints/tl1_top_func.sdc

# Route M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $top_build/3_groute_congestion.rpt

# Count the nets that cross each wall of the cross
# A net crosses a wall when its route guides reach both sides of it.
set bank_master [[ord::get_db] findMaster tl1_bank]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set channel 12.0
set walls [list \
  "vertical channel, west wall" x $bank_width \
  "vertical channel, east wall" x [expr {$bank_width + $channel}] \
  "horizontal channel, south wall" y $bank_height \
  "horizontal channel, north wall" y [expr {$bank_height + $channel}]]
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
  puts [format "Cut: %-32s at %s = %.2f um, %d nets cross" $name $axis $position $count]
}

# Report the congestion
set congested [expr {[file exists $top_build/3_groute_congestion.rpt] ? [llength [split [string trim [exec cat $top_build/3_groute_congestion.rpt]] \n]] : 0}]
puts "Congestion: $congested lines in the congestion report"
estimate_parasitics -global_routing
report_worst_slack -max

write_db $top_build/3_groute.odb
