# Floorplan and scan target check

set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
read_db $odb
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]
set faults 0

proc fail {text} {
  incr ::faults
  puts "check: FAIL $text"
}

proc pass {text} {
  puts "check: pass $text"
}

proc um {value} {
  return [expr {$value / $::micron}]
}

# targets of each level
if {$level eq "bank"} {
  set max_utilization 52.0
  set halo_x 1.512
  set halo_y 1.08
  set macro_orients {R0 MY}
  set chains 6
  set max_chain 800
  set top_layer M6
  set corridor {8.64 44.64}
  set flow_scripts [glob flow/bank/*.tcl]
} elseif {$level eq "top"} {
  set max_utilization 100.0
  set halo_x 0.5
  set halo_y 0.27
  set macro_orients {R0 MY}
  set chains 9
  set max_chain 890
  set top_layer M7
  set flow_scripts [glob flow/top/*.tcl]
} else {
  error "check: unknown level $level"
}

# sort instances
set macros {}
set cells {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
    if {[string match SDFH* [$master getName]]} {
      lappend scan_flops $inst
    }
  }
}
puts "check: $level [llength $macros] macros, [llength $cells] cells, [llength $scan_flops] scan flip-flops"
if {![llength $macros] || ![llength $cells]} {
  fail "the database holds no macro or no cell"
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% is over %.1f%%" $utilization $max_utilization]
} else {
  pass [format "utilization %.1f%% (at most %.1f%%)" $utilization $max_utilization]
}

# macro orientation and keep-outs
set near 0
foreach macro $macros {
  set orient [$macro getOrient]
  if {$level eq "top" && [[$macro getMaster] getName] eq "tl1_bank" && $orient ne "R0"} {
    fail "[$macro getName] is $orient, every bank is R0"
  } elseif {$orient ni $macro_orients} {
    fail "[$macro getName] is $orient, not one of $macro_orients"
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $micron}]
  set y0 [expr {[$box yMin] - $halo_y * $micron}]
  set x1 [expr {[$box xMax] + $halo_x * $micron}]
  set y1 [expr {[$box yMax] + $halo_y * $micron}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr near
      if {$near <= 5} {
        fail "[$cell getName] stands in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$near == 0} {
  pass "macro orientations and keep-outs"
} else {
  fail "$near cells in macro keep-outs"
}

# pin sides
set misplaced 0
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      if {$name eq "clk"} {
        set clock_x $cx
        set clock_y $cy
      }
      if {$level eq "bank"} {
        lassign $corridor low high
        set inside [expr {$name eq "clk" || ($cy >= $low && $cy <= $high)}]
        if {$layer ne "M6" || !$inside} {
          incr misplaced
          if {$misplaced <= 5} {
            fail [format "pin %s on %s at (%.2f, %.2f) is not on M6 in the corridor" $name $layer $cx $cy]
          }
        }
      } else {
        if {[string match req* $name]} {
          set side west
        } elseif {[string match rsp* $name]} {
          set side east
        } else {
          set side south
        }
        set edge_distance [dict create west $cx east [expr {$die_width - $cx}] south $cy]
        if {[dict get $edge_distance $side] > 1.0} {
          incr misplaced
          if {$misplaced <= 5} {
            fail [format "pin %s at (%.2f, %.2f) is not on the %s edge" $name $cx $cy $side]
          }
        }
      }
    }
  }
}
if {$clock_x eq ""} {
  fail "no clock pin"
} elseif {abs($clock_x - $die_width / 2.0) > 2.0} {
  fail [format "clock pin at x %.2f is not at the middle (%.2f)" $clock_x [expr {$die_width / 2.0}]]
} elseif {$level eq "bank" && abs($clock_y - $die_height / 2.0) > 2.0} {
  fail [format "clock pin at y %.2f is not at the bank's centre" $clock_y]
}
if {$misplaced == 0} {
  pass "pin sides and clock pin"
} else {
  fail "$misplaced pins off their side"
}

# channels between the banks
if {$level eq "top"} {
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "tl1_bank"} {
      lappend banks [$macro getName] [$macro getBBox]
    }
  }
  if {[llength $banks] != 8} {
    fail "expected four banks, found [expr {[llength $banks] / 2}]"
  } else {
    set box0 [dict get $banks u_bank0]
    set box1 [dict get $banks u_bank1]
    set box2 [dict get $banks u_bank2]
    set vertical [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    set horizontal [um [expr {[$box2 yMin] - [$box0 yMax]}]]
    foreach {what width} [list vertical $vertical horizontal $horizontal] {
      if {$width > 12.0 + 1e-6 || $width <= 0.0} {
        fail [format "%s channel is %.3f um wide, the limit is 12 um" $what $width]
      } else {
        pass [format "%s channel %.3f um wide" $what $width]
      }
    }
  }
}

# scan chains: follow each scan_in through SI pins to its scan_out
# A net may fan out through buffers to other loads, so every buffer branch is searched
# for the one that reaches a scan input or a scan output.
proc chain_next {net {depth 0}} {
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [chain_next [$out getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

set chained 0
set found 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} continue
  if {![regexp {\[(\d+)\]} $name -> bit]} {
    set bit 0
  }
  if {$level eq "top" && $bit >= $chains} continue
  set net [$bterm getNet]
  set flops 0
  set end ""
  set steps 0
  while {$net ne "" && $net ne "NULL" && $steps < 100000} {
    incr steps
    set next [chain_next $net]
    if {![llength $next]} break
    lassign $next kind object net
    if {$kind eq "flop"} {
      incr flops
    } elseif {$kind eq "port"} {
      set end [$object getName]
      break
    }
  }
  incr found
  incr chained $flops
  set expected_end [string map {scan_in scan_out} $name]
  if {$end ne $expected_end} {
    fail "chain from $name ends at '$end' after $flops flip-flops, not at $expected_end"
  } elseif {$flops > $max_chain} {
    fail "chain $name has $flops flip-flops, over $max_chain"
  } else {
    pass "chain $name: $flops flip-flops"
  }
}
if {$found != $chains} {
  fail "found $found chains, expected $chains"
}
if {$chained != [llength $scan_flops]} {
  fail "[llength $scan_flops] scan flip-flops, [expr {[llength $scan_flops] - $chained}] outside the chains"
}

# routing layers in the flow's settings
set layer_settings 0
foreach script $flow_scripts {
  set handle [open $script]
  set text [read $handle]
  close $handle
  foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d-(M\d)} $text] {
    incr layer_settings
    if {$top ne $top_layer} {
      fail "$script routes signals up to $top, the limit is $top_layer"
    }
  }
}
if {$layer_settings == 0} {
  fail "no set_routing_layers -signal setting found in the $level flow"
} else {
  pass "signal routing layers end at $top_layer ($layer_settings settings)"
}

if {$faults} {
  puts "check: $level FAILED with $faults faults"
  exit 1
}
puts "check: $level passed"
