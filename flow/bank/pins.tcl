# Bank pins and routing corridor

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/2_3_power.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]

# Split the corridor into five stretches at the centres of the data macros above it,
# so that each stretch lies under the channel or end that its signals climb into.
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}
if {[llength $centres] != 4} {
  error "pins: expected four data macros, found [llength $centres]"
}
set edges [concat 0.5 [lsort -real $centres] [expr {$width - 0.5}]]
set spans {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  lappend spans [list $left $right]
}

# Use the M6 tracks between the M6 supply straps, every other one, so a free track
# stays between two pin rows.
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      lappend straps [list [expr {[$wire yMin] / double($micron)}] [expr {[$wire yMax] / double($micron)}]]
    }
  }
}
proc clear_of_straps {y} {
  global straps
  foreach strap $straps {
    lassign $strap low high
    if {$y > $low - 0.1 && $y < $high + 0.1} {
      return 0
    }
  }
  return 1
}
set tracks {}
for {set y 0.016} {$y < $corridor_top - 0.2} {set y [expr {$y + 0.064}]} {
  if {$y < $corridor_bottom + 0.2} continue
  set clear [clear_of_straps $y]
  if {$clear} {
    lappend tracks [format %.3f $y]
  }
}
set rows {}
foreach {track skipped} $tracks {
  lappend rows $track
}

# Order the pin rows from the corridor's edges inwards, bottom and top in turn.
set edge_rows {}
set low 0
set high [expr {[llength $rows] - 1}]
while {$low <= $high} {
  lappend edge_rows [lindex $rows $low]
  if {$high != $low} {
    lappend edge_rows [lindex $rows $high]
  }
  incr low
  incr high -1
}

# Pins run along M6, 0.256 um long, on the M7 track grid, at least 0.448 um apart in a row.
set pin_length 0.256
set column_pitch 0.448
set row_stagger 0.192

# Group the ports in data-flow order: requests at the west end, quads at the east end,
# misses and fills between. The clock pin stands apart at the bank's centre, where the
# top's tree lands on it from M7.
set groups {
  {req_valid req_data req_reissue req_ready reissue_valid reissue_info}
  {miss_valid miss_ready miss_data fill_valid fill_beat fill_line fill_mip fill_ways fill_data:0:127}
  {clk rst_n cfg_invalidate scan_en scan_in scan_out}
  {fill_data:128:255}
  {quad_valid quad_hit quad_info quad_data}
}

# Return a port's group member, or nothing.
proc member_of {name member} {
  lassign [split $member :] base low high
  if {$name eq $base} {
    return 1
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] || $bus ne $base} {
    return 0
  }
  return [expr {$low eq "" || ($bit >= $low && $bit <= $high)}]
}

# Return the ports of one group, in member order and bit order.
proc group_ports {group} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    set index 0
    foreach member $group {
      if {[member_of $name $member]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend found [list $index $bit $name]
        break
      }
      incr index
    }
  }
  set found [lsort -integer -index 1 $found]
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}

# Place a pin by its centre in um, fixed.
proc place_port {name x y length} {
  place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size [list $length 0.032]
}

# Snap a coordinate to the M7 track grid.
proc on_m7 {x} {
  return [format %.3f [expr {0.016 + 0.064 * round(($x - 0.016) / 0.064)}]]
}

set placed {}
set pin_count 0
foreach group $groups span $spans {
  lassign $span left right
  set ports [group_ports $group]
  set count [llength $ports]
  set windows {}

  # Put the clock pin on the free M6 track nearest the bank's centre.
  if {"clk" in $ports} {
    set centre_row [expr {0.016 + 0.064 * round(($height / 2 - 0.016) / 0.064)}]
    while {![clear_of_straps $centre_row]} {
      set centre_row [expr {$centre_row + 0.064}]
    }
    set centre_row [format %.3f $centre_row]
    place_port clk [on_m7 [expr {$width / 2}]] $centre_row 0.512
    puts [format "pins: clk at (%s, %s)" [on_m7 [expr {$width / 2}]] $centre_row]
    set ports [lsearch -all -inline -not -exact $ports clk]
    set count [llength $ports]
  }

  # Put the rest in rows along the corridor's edges, bottom and top in turn, and spread
  # each row evenly over the stretch. The corridor's middle then stays free of pins, so
  # the top's wires pass along it on M6. Pins spread down the corridor's height in
  # columns had blocked half its tracks wherever they stood, and the top's global route
  # overflowed along the corridors where they meet the vertical channel (run top-route-3).
  # Keep half a pitch clear at each end of the stretch, so that the end pins of two
  # neighbouring stretches do not touch (six shorts in run bank-route-3).
  set usable [expr {$right - $left - $column_pitch}]
  set per_row [expr {int($usable / $column_pitch) + 1}]
  set rows_needed [expr {int(ceil(double($count) / $per_row))}]
  if {$rows_needed > [llength $edge_rows]} {
    error "pins: $count pins do not fit between $left and $right um"
  }

  # Shift each row at one edge of the corridor by three M7 tracks against the row outside it,
  # so that no two pins at that edge lie under the same M7 track. Rows stacked at one x left
  # the top's router a single column of tracks for two or three pins, and 91 of the top's 137
  # route markers were M7 shorts there (run top-congestion-9). Add rows until the columns
  # stand far enough apart for the shifts.
  while 1 {
    set columns [expr {int(ceil(double($count) / $rows_needed))}]
    set edge_depth [expr {($rows_needed + 1) / 2}]
    set shifted [expr {$usable - ($edge_depth - 1) * $row_stagger}]
    if {$columns <= 1 || $shifted / ($columns - 1) >= $edge_depth * $row_stagger - 0.001} break
    incr rows_needed
    if {$rows_needed > [llength $edge_rows]} {
      error "pins: $count pins do not fit in shifted rows between $left and $right um"
    }
  }
  set index 0
  for {set row 0} {$row < $rows_needed} {incr row} {
    set y [lindex $edge_rows $row]
    for {set column 0} {$column < $columns && $index < $count} {incr column} {
      set x [on_m7 [expr {$left + $column_pitch / 2 + ($columns > 1 ? $shifted * $column / ($columns - 1) : $shifted / 2)}]]
      set x [format %.3f [expr {$x + ($row / 2) * $row_stagger}]]
      set name [lindex $ports $index]
      place_port $name $x $y $pin_length
      lappend placed [list $name $x $y $pin_length]
      incr index
    }
  }
  incr pin_count [llength [group_ports $group]]
  puts [format "pins: %4d pins between %7.3f and %7.3f um in %d rows: %s" [llength [group_ports $group]] $left $right $rows_needed $group]
}

# Check that no two pins of one corridor row group share an M7 track.
# A pin gives access on the tracks within 0.064 um of its centre, so centres in different
# rows must stand at least three tracks apart.
set shared 0
foreach first $placed {
  lassign $first name_a x_a y_a
  foreach second $placed {
    lassign $second name_b x_b y_b
    if {[string compare $name_a $name_b] >= 0 || abs($y_a - $y_b) > 1.0 || $y_a == $y_b} continue
    if {abs($x_a - $x_b) < $row_stagger - 0.001} {
      puts "pins: $name_a at ($x_a, $y_a) and $name_b at ($x_b, $y_b) share M7 tracks"
      incr shared
    }
  }
}
if {$shared} {
  error "pins: $shared pairs of pins share M7 tracks"
}

# Every signal port must have a place.
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
    error "pins: [$port getName] belongs to no group"
  }
}
puts [format "pins: %d pins in the corridor from %.2f to %.2f um" $pin_count $corridor_bottom $corridor_top]

# Keep the bank's signals off M6 in the corridor, except in a window round each pin.
# The blockage spares supply nets, so the straps run on through it.
# A blockage counts as a wide shape, so M6 wants 0.072 um from it. Each window therefore
# reaches 0.096 um beside the pin's edges and 0.2 um past its ends. Windows of nearby rows
# overlap, so the blockage is cut strip by strip between the windows' edges.
set window_side 0.096
set window_end 0.2
set windows {}
foreach pin $placed {
  lassign $pin name centre y length
  lappend windows [list [expr {$centre - $length / 2 - $window_end}] [expr {$y - 0.016 - $window_side}] \
    [expr {$centre + $length / 2 + $window_end}] [expr {$y + 0.016 + $window_side}]]
}
set edges [list $corridor_bottom $corridor_top]
foreach window $windows {
  lappend edges [lindex $window 1] [lindex $window 3]
}
set edges [lsort -real -unique $edges]
set obstructions 0
proc obstruct {x0 y0 x1 y1} {
  global block m6 micron obstructions
  if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} return
  set shape [odb::dbObstruction_create $block $m6 \
    [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
  $shape setExceptPGNetsObstruction
  incr obstructions
}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  if {$low < $corridor_bottom || $high > $corridor_top} continue

  # Collect the windows open over this strip, west to east
  set open {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$y0 <= $low + 1e-6 && $y1 >= $high - 1e-6} {
      lappend open [list $x0 $x1]
    }
  }

  # Block the strip between them
  set x 0
  foreach span [lsort -real -index 0 $open] {
    lassign $span x0 x1
    if {$x0 > $x} {
      obstruct $x $low $x0 $high
    }
    set x [expr {max($x, $x1)}]
  }
  obstruct $x $low $width $high
}
puts "pins: $obstructions signal blockages on M6 in the corridor"

write_db $build/2_4_pins.odb
