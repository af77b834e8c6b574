# Scan insertion by odb

# Return the net on a block port, creating one if the port has none.
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Replace every DFFHQN flop with its SDFH twin and tie SE to the enable port.
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        error "scan: [$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, SE on $enable_port"
  return $swapped
}

# Remove a tie cell, or a buffer fed by one, once it drives nothing.
proc sweep_tie {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    error "scan: scan output driven by [$inst getName] ($master), not by a tie"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set feed NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  if {$feed ne "NULL" && [$feed getBTerms] eq ""} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        sweep_tie [$iterm getInst]
      }
    }
  }
}

# Order flops along a chain: bands of equal count from west to east, each walked
# from south to north in rows of row_height, alternating direction.
proc scan_order {flops chains row_height} {
  set located {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend located [list $flop $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set count [llength $located]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band {}
    foreach entry [lrange $located $first $last] {
      lassign $entry flop x y
      set row [expr {$y / $row_height}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend band [list $flop $row $key]
    }
    set band [lsort -integer -index 2 $band]
    set band [lsort -integer -index 1 $band]
    lappend ordered [lmap entry $band {lindex $entry 0}]
  }
  return $ordered
}

# Stitch the placed scan flops into chains from scan_in[i] to scan_out[i].
# SDFH has only QN, so each stage inverts. The scan_out driver is a buffer after an odd
# count and an inverter after an even one, so that every chain inverts end to end.
proc scan_stitch {chains max_length in_port out_port buffer inverter report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] > $chains * $max_length} {
    error "scan: [llength $flops] flops do not fit $chains chains of $max_length"
  }
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set out [open $report w]
  puts $out "chain\tflops\tfirst\tlast\tdriver\tinverts"
  set chain 0
  foreach order [scan_order $flops $chains $row_height] {
    if {![llength $order]} {
      error "scan: chain $chain is empty"
    }
    set previous [port_net $block "$in_port\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # drop the RTL's tie on the output port
    set port_name "$out_port\[$chain\]"
    set port_net [port_net $block $port_name]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        sweep_tie $tie
      }
    }

    set length [llength $order]
    set cell [expr {$length % 2 ? $buffer : $inverter}]
    set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
    lassign [[lindex $order end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net
    puts $out "$chain\t$length\t[[lindex $order 0] getName]\t[[lindex $order end] getName]\t$cell\tyes"
    puts "scan: chain $chain has $length flops, ends on $cell"
    incr chain
  }
  close $out
}

# Walk one stitched chain from its scan-in port and return its flops in order.
proc scan_chain_flops {block in_net} {
  set flops {}
  set net $in_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      return $flops
    }
    if {[llength $flops] > 100000} {
      error "scan: chain from [$in_net getName] does not end"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Return the net that reaches the first scan input, past the port's input buffers.
proc scan_start_net {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set output [$inst findITerm Y]
    if {[[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
  return $net
}

# Restitch every chain after the clock tree so that neighbours on a chain share a leaf
# of the tree. A hop between two leaves sees their skew at hold, and in run bank-route-8
# such hops (2,974 of 4,144) carried all 1,919 of the hold buffers on scan inputs, while
# hops within a leaf carried none. Each chain keeps its flops, its length and its ports.
# The leaves are walked nearest first from the chain's first flop, and each leaf's flops
# nearest first from where the walk enters it.
proc scan_reorder {chains in_port out_port report} {
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out "chain\tflops\tfirst\tlast\tdriver\tinverts"
  set hops_before 0
  set hops_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_net [scan_start_net [port_net $block "$in_port\[$chain\]"]]
    set flops [scan_chain_flops $block $in_net]
    set driver [$block findInst "scan_out_driver_$chain"]
    if {$driver eq "NULL" || ![llength $flops]} {
      error "scan: chain $chain has no driver or no flops"
    }
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    if {[[$driver findITerm A] getNet] ne $last_net} {
      error "scan: chain $chain does not end on scan_out_driver_$chain"
    }

    # group by leaf
    set leaves [dict create]
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} { incr hops_before }
      set previous $leaf
      lassign [$flop getLocation] x y
      dict lappend leaves $leaf [list $flop $x $y]
    }

    # walk leaves and flops nearest first
    lassign [[lindex $flops 0] getLocation] at_x at_y
    set order {}
    while {[dict size $leaves]} {
      set best ""
      dict for {leaf members} $leaves {
        foreach member $members {
          lassign $member flop x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
          }
        }
      }
      set leaf [lindex $best 1]
      set members [dict get $leaves $leaf]
      dict unset leaves $leaf
      while {[llength $members]} {
        set best_index 0
        set best_distance ""
        set index 0
        foreach member $members {
          lassign $member flop x y
          set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best_index $index
          }
          incr index
        }
        lassign [lindex $members $best_index] flop at_x at_y
        set members [lreplace $members $best_index $best_index]
        lappend order $flop
      }
      incr hops_after
    }
    incr hops_after -1

    # restitch
    set driver_pin [$driver findITerm A]
    $driver_pin disconnect
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    set previous $in_net
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $driver_pin connect $previous
    lassign [[lindex $order end] getLocation] x y
    $driver setLocation $x $y
    set cell [[$driver getMaster] getName]
    puts $out "$chain\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]\t$cell\tyes"
    puts "scan: chain $chain restitched, [llength $order] flops"
  }
  close $out
  puts "scan: hops between leaves $hops_before before, $hops_after after"
}
