# Stage checks that stop the flow

# Read an SDC in which every object query must match something.
# Each pattern of a get_* call is looked up alone, so one dead name in a list is caught too.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set flags {}
      set patterns {}
      set value_flags {-filter -of_objects -hsc}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in $value_flags} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {![llength [::strict_QUERY {*}$flags -quiet $pattern]]} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::strict_QUERY {*}$args]
    }]
  }
  set failed [catch {uplevel #0 [list read_sdc $file]} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "constraints: $file: $message"
  }
}

# Fail on an endpoint that no constraint reaches, or a register that no clock reaches.
proc check_constrained {} {
  set errors [sta::check_timing_cmd 0 0 0 1 1 0 0]
  foreach error $errors {
    puts "constraints: [lindex $error 0]"
    foreach object [lrange $error 1 20] {
      puts "  $object"
    }
  }
  if {[llength $errors]} {
    error "constraints: [llength $errors] kinds of unconstrained paths"
  }
  puts "constraints: every endpoint constrained"
}

# Fail on a macro off the core, off the grid, in an unplanned orientation or on another macro.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name is [$inst getOrient], not one of $orientations"
    }
  }
  foreach a $macros {
    foreach b $macros {
      lassign $a name_a ax0 ay0 ax1 ay1
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a >= $name_b} continue
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a overlaps $name_b"
      }
    }
  }
  foreach fault $faults {
    puts "macros: $fault"
  }
  if {[llength $faults]} {
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Fail on any supply pin that is not on a supply net.
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  if {$faults} {
    error "supplies: $faults supply pins unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin connected"
}
