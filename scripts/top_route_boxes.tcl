# Boxes of the routed top for its picture

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]
set counts [dict create]

# Write one line a box: kind, x0, y0, x1, y1 in um
proc put_box {kind x0 y0 x1 y1} {
  global out micron counts
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}]]
  dict incr counts $kind
}

proc put_rect {kind rect} {
  put_box $kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Die, banks, register files and the cross's cells
put_rect die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "tl1_bank"} {
    put_rect bank [$inst getBBox]
  } elseif {[string match fakeregfile* $name]} {
    put_rect regfile [$inst getBBox]
  } elseif {[$master isCore] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
    put_rect cell [$inst getBBox]
  }
}

# Walk a net's routed wire and write each segment between two points as a box
proc put_wire {kind net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set segments 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous x0 y0
        lassign $point x1 y1
        put_box $kind [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
        incr segments
      }
      set previous $point
    }
  }
  return $segments
}

# Clock wires: the H-tree from the root pin to the four taps, then the top's own branches
set tree_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq "clk" || [string match clk_trunk_*_out $name] || [string match clk_tap_*_out $name]} {
    lappend tree_nets $name
  }
}
if {[llength $tree_nets] < 8} {
  puts "picture: ERROR only [llength $tree_nets] H-tree nets found ($tree_nets)"
  exit 1
}
foreach name $tree_nets {
  if {![put_wire tree [$block findNet $name]]} {
    puts "picture: ERROR $name has no routed wire"
    exit 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $tree_nets} { put_wire branch $net }
}
close $out
puts "picture: H-tree nets [join $tree_nets {, }]"
dict for {kind count} $counts {
  puts "picture: $count $kind boxes"
}
