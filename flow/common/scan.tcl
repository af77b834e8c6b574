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
