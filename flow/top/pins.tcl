# Top pins

source flow/top/load.tcl
read_top_slow
read_db $top_build/2_2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set pin_length 0.5
set clearance 0.1

# Find the banks, the channels and the corridors
# The corridor is the band of M6 in which each bank has its signal pins. The clock pin stands apart at the bank's centre, so it is left out.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tl1_bank"} { lappend banks $inst }
}
set bank_master [[lindex $banks 0] getMaster]
set corridor_low 1e9
set corridor_high -1e9
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "clk"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corridor_low [expr {min($corridor_low, [um [$box yMin]])}]
      set corridor_high [expr {max($corridor_high, [um [$box yMax]])}]
    }
  }
}
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set north_y 0.0
set east_x 0.0
foreach inst $banks {
  lassign [$inst getLocation] x y
  set north_y [expr {max($north_y, [um $y])}]
  set east_x [expr {max($east_x, [um $x])}]
}
set channel_low $bank_height
set channel_high $north_y
set vertical_low $bank_width
set vertical_high $east_x
set centre_x [expr {($vertical_low + $vertical_high) / 2}]
puts [format "Pins: corridor %.2f to %.2f um in each bank, channels %.2f to %.2f um" \
  $corridor_low $corridor_high $channel_low $channel_high]

# Collect the shapes that a pin must clear on a layer near one edge
proc edge_obstacles {layer_name edge} {
  global block die_width die_height banks pin_length clearance
  set reach [expr {$pin_length + $clearance}]
  set obstacles {}
  set boxes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        # A via counts with its whole outline on both its layers, since its landing pads
        # (the M3 and M4 pads of the rails' via stacks, for one) are shapes that a pin must clear.
        # Left out, they put 103 of top-congestion-7's route markers on the west edge's pins.
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} { set via [$wire getTechVia] }
          if {$layer_name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
  foreach inst $banks {
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer_name} continue
          lappend boxes [list [um [expr {$origin_x + [$box xMin]}]] [um [expr {$origin_y + [$box yMin]}]] \
            [um [expr {$origin_x + [$box xMax]}]] [um [expr {$origin_y + [$box yMax]}]]]
        }
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch $edge {
      west  { if {$x0 < $reach} { lappend obstacles [list $y0 $y1] } }
      east  { if {$x1 > $die_width - $reach} { lappend obstacles [list $y0 $y1] } }
      south { if {$y0 < $reach} { lappend obstacles [list $x0 $x1] } }
    }
  }
  return $obstacles
}

# List free track centres on a layer between two coordinates, every other track
proc edge_slots {layer_name edge low high} {
  global clearance
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set half_width [expr {[um [$layer getWidth]] / 2}]
  if {$edge eq "south"} {
    set origin [um [lindex [$grid getGridPatternX 0] 0]]
    set pitch [um [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [um [lindex [$grid getGridPatternY 0] 0]]
    set pitch [um [lindex [$grid getGridPatternY 0] 2]]
  }
  set obstacles [edge_obstacles $layer_name $edge]
  set slots {}
  set first [expr {int(ceil(($low + 0.3 - $origin) / $pitch))}]
  set last [expr {int(floor(($high - 0.3 - $origin) / $pitch))}]
  for {set track $first} {$track <= $last} {incr track 2} {
    set centre [expr {$origin + $track * $pitch}]
    set free 1
    foreach obstacle $obstacles {
      lassign $obstacle start end
      if {$centre + $half_width + $clearance > $start && $centre - $half_width - $clearance < $end} { set free 0; break }
    }
    if {$free} { lappend slots [list $layer_name $centre] }
  }
  return $slots
}

# Place an ordered list of ports on ordered slots
proc place_on_slots {edge names slots} {
  global die_width die_height pin_length
  if {[llength $slots] < [llength $names]} {
    stop_stage "$edge edge: [llength $names] pins for [llength $slots] free tracks"
  }
  set slots [lrange $slots 0 [expr {[llength $names] - 1}]]
  set slots [lsort -real -index 1 $slots]
  set layers {}
  foreach name $names slot $slots {
    lassign $slot layer centre
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $centre] -pin_size [list $pin_length $width] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $centre] -pin_size [list $pin_length $width] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $centre [expr {$pin_length / 2}]] -pin_size [list $width $pin_length] -force_to_die_boundary }
    }
    dict incr layers $layer
  }
  puts "Pins: $edge edge, [llength $names] pins, $layers"
}

# Name the ports of one side in data-flow order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} { stop_stage "no port matches $pattern" }
    lappend names {*}$matched
  }
  return $names
}

# Slots at the mouth of the horizontal channel first, then in the corridors nearest to it
proc side_slots {edge} {
  global channel_low channel_high corridor_low corridor_high north_y
  set channel [concat [edge_slots M4 $edge $channel_low $channel_high] [edge_slots M6 $edge $channel_low $channel_high]]
  set south_corridor [lsort -real -decreasing -index 1 [edge_slots M6 $edge $corridor_low $corridor_high]]
  set north_corridor [lsort -real -index 1 [edge_slots M6 $edge [expr {$north_y + $corridor_low}] [expr {$north_y + $corridor_high}]]]
  set corridors {}
  foreach south $south_corridor north $north_corridor {
    if {$south ne ""} { lappend corridors $south }
    if {$north ne ""} { lappend corridors $north }
  }
  return [concat $channel $corridors]
}

# Requests on the west edge
set west_names {}
foreach port {0 1 2 3} {
  lappend west_names {*}[ports [list req${port}_valid req${port}_ready req${port}_data*]]
}
place_on_slots west $west_names [side_slots west]

# Responses on the east edge
set east_names {}
foreach port {0 1 2 3} {
  lappend east_names {*}[ports [list rsp${port}_valid rsp${port}_credit rsp${port}_data*]]
}
place_on_slots east $east_names [side_slots east]

# Clock at the middle of the south edge
# Keep 1 um either side of the clock pin free of other pins.
set clock_slot [lindex [lsort -real -index 2 [lmap slot [edge_slots M7 south [expr {$centre_x - 1}] [expr {$centre_x + 1}]] \
  {list {*}$slot [expr {abs([lindex $slot 1] - $centre_x)}]}]] 0]
place_on_slots south clk [list [lrange $clock_slot 0 1]]
set clock_x [lindex $clock_slot 1]

# L2 fabric, reset and scan on the south edge
# M5, M7 and then M3 slots at the mouth of the vertical channel, nearest to the clock pin first, and M7 slots along
# the edge only when the mouth is full. A pin under a south bank must reach the vertical channel through the bank's
# corridor, and such pins crowded the south corridors' mouths (run top-congestion-1).
set south_names [ports {rst_n scan_en scan_in* miss_ready miss_valid miss_data* fill_valid fill_data* scan_out*}]
set south_slots {}
foreach group [list [concat [edge_slots M5 south $vertical_low $vertical_high] [edge_slots M7 south $vertical_low $vertical_high]] \
  [edge_slots M3 south $vertical_low $vertical_high] \
  [concat [edge_slots M7 south 0 $vertical_low] [edge_slots M7 south $vertical_high $die_width]]] {
  set sorted {}
  foreach slot $group {
    set distance [expr {abs([lindex $slot 1] - $clock_x)}]
    if {$distance > 1.5} { lappend sorted [list {*}$slot $distance] }
  }
  lappend south_slots {*}[lmap slot [lsort -real -index 2 $sorted] {lrange $slot 0 1}]
}
place_on_slots south $south_names $south_slots

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { stop_stage "unplaced ports: [lrange $unplaced 0 9]" }

write_db $top_build/2_3_pins.odb
