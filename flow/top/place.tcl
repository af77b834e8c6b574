# Top global placement

source flow/top/load.tcl
read_top_slow
read_db $top_build/2_3_pins.odb
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
set_asap7_rc
set_asap7_dont_use

# Stop on a dead constraint, a bad macro or a loose supply
if {[catch {
  read_sdc_strict constraints/tl1_top_func.sdc
  check_macros {R0 MY}
  check_supplies
} message]} { stop_stage $message }

# Buffer the ports
buffer_ports -inputs -outputs
global_connect

# Place
# The target density sits 4 points above the cross's utilisation and never below 0.70. A target of 0.45 spread the
# south arm's cells but cost 31 ps of setup at global route (run top-congestion-5).
set row_total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_total [expr {$row_total + [um [$box dx]] * [um [$box dy]]}]
}
set cell_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set cell_total [expr {$cell_total + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilisation [expr {$cell_total / $row_total}]
set target [expr {min(1.0, max(0.70, $utilisation + 0.04))}]
puts [format "Place: %.0f um2 of cells in %.0f um2 of rows, %.1f%%, target density %.2f" $cell_total $row_total [expr {100 * $utilisation}] $target]

# Cap the cell density of the south arm above the corridors at 25%
# Left free, the placer runs the miss table down the south arm, at 66 to 68% of the rows between 80 and 120 um up,
# and there the arm's M3, M5 and M7 are full at global route, so that nets step onto M7 over the banks' edges by jogs
# on M6 inside the banks' blockage: 1,653 of overflow after six passes (run top-congestion-5). With the cap, the table
# moves to the centre and the west arm, and six passes leave 191, fifteen 11 (run top-congestion-6). A cap of 40%
# left 462. Below the corridors' top the arm keeps its density for the fill register and the miss sender beside the
# L2 pins. The cap is a partial blockage that holds during global placement only, so that legalisation and repair
# may still use the arm. TOP_ARM_CAP sets another cap in percent for a trial, and "none" leaves the arm free.
set cap_percent [expr {[info exists ::env(TOP_ARM_CAP)] ? $::env(TOP_ARM_CAP) : 25}]
set cap ""
if {$cap_percent ne "none"} {
  set bank_master [[ord::get_db] findMaster tl1_bank]
  set corridor_top 0.0
  foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "clk"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { set corridor_top [expr {max($corridor_top, [um [$box yMax]])}] }
    }
  }
  set arm_west [um [$bank_master getWidth]]
  set arm_east [expr {[um [[$block getDieArea] dx]] - $arm_west}]
  set arm_north [um [$bank_master getHeight]]
  set cap [create_blockage -region [list $arm_west $corridor_top $arm_east $arm_north] -max_density $cap_percent]
  puts [format "Place: south arm capped at %s%% from %.2f to %.2f um" $cap_percent $corridor_top $arm_north]
}
# Place by timing as well as wire length
# Without timing the placer pulled the crossbar to the request ports and the credit counters to the response ports,
# 175 um apart, and the front missed setup by 338 ps after repair; with it the worst is 91 ps (run top-congestion-7).
global_placement -timing_driven -density $target
if {$cap ne ""} { odb::dbBlockage_destroy $cap }

# Pull the fill link's registers towards the L2 pins
# The fill link arrives 516 ps into the cycle, so its data has about 330 ps to reach a register. The placer
# pulled the line register's upper half to the staging macros that it writes, 4 to 7 in the north arm, up to
# 290 um from the pins, and fill_data into those registers missed setup by up to 121.6 ps on the routed top
# (top-congestion-8). Each register that a fill port loads through single-load buffers alone, and that stands
# more than 100 um from the port's pin, moves along the line from the pin towards it to 90 um from the pin,
# with its buffers halfway; the register's own path to its macro then has the whole cycle. Moved beside the
# pins instead, 296 registers and their buffers crowded the vertical channel's mouth, where the L2 pins are,
# and global route overflowed there by 7,201 (top-congestion-9).
set moved_registers 0
foreach bterm [$block getBTerms] {
  if {![string match fill_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  # Follow the port through its chain of single-load buffers (the input buffer and the placer's own) to a register.
  set net [$bterm getNet]
  set chain {}
  set register ""
  for {set depth 0} {$depth < 6} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {[[$load getMaster] isSequential]} {
      set register $load
      break
    }
    if {![string match BUF* [[$load getMaster] getName]]} break
    lappend chain $load
    set net [[$load findITerm Y] getNet]
    if {$net eq "NULL"} break
  }
  if {$register eq ""} continue
  lassign [$register getLocation] x y
  set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
  set reach [ord::microns_to_dbu 90.0]
  if {$distance <= [ord::microns_to_dbu 100.0]} continue
  set scale [expr {$reach / $distance}]
  set target_x [expr {round($pin_x + ($x - $pin_x) * $scale)}]
  set target_y [expr {round($pin_y + ($y - $pin_y) * $scale)}]
  foreach buffer $chain {
    $buffer setLocation [expr {round($pin_x + ($x - $pin_x) * $scale / 2)}] [expr {round($pin_y + ($y - $pin_y) * $scale / 2)}]
  }
  $register setLocation $target_x $target_y
  incr moved_registers
}
puts "Place: $moved_registers fill link registers pulled to 90 um from their pins"
estimate_parasitics -placement

# Stitch the top's own scan chains
# Nine chains of at most 890 hold the top's own flip-flops.
scan_stitch 9 890 scan_in scan_out BUFx2_ASAP7_75t_R INVx2_ASAP7_75t_R $top_build/3_scan_chains.tsv
global_connect

# Legalise
# Buffers of the corridor pins start over the banks, up to 90 um from the nearest row, so the legaliser may move cells that far.
detailed_placement -max_displacement {2000 400}
if {[catch {check_placement} message]} { stop_stage "placement: $message" }

# Stop on a loose supply or an unconstrained endpoint once the chains are in
# Scan inputs of the flip-flops are unconstrained until the chains are stitched, so this check waits for them.
if {[catch {
  check_supplies
  check_constrained
} message]} { stop_stage $message }

# Map the placement density of the cross
# Each 4 um bin holds the area of the cells in it over the area of its rows.
set bin 4.0
set die_width [um [[$block getDieArea] dx]]
set columns [expr {int(ceil($die_width / $bin))}]
array set row_area {}
array set cell_area {}
proc add_area {name box} {
  upvar #0 $name area
  global bin
  lassign $box x0 y0 x1 y1
  for {set i [expr {int($x0 / $bin)}]} {$i <= int(($x1 - 1e-6) / $bin)} {incr i} {
    for {set j [expr {int($y0 / $bin)}]} {$j <= int(($y1 - 1e-6) / $bin)} {incr j} {
      set dx [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
      set dy [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
      if {$dx > 0 && $dy > 0} {
        if {![info exists area($i,$j)]} { set area($i,$j) 0.0 }
        set area($i,$j) [expr {$area($i,$j) + $dx * $dy}]
      }
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_area row_area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  add_area cell_area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set map [open $top_build/3_place_density.tsv w]
puts $map "x_um\ty_um\trow_um2\tcell_um2\tdensity"
set over 0
set bins 0
set peak 0.0
foreach key [lsort -dictionary [array names row_area]] {
  lassign [split $key ,] i j
  set rows $row_area($key)
  if {$rows < 1.0} continue
  set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
  set density [expr {$cells / $rows}]
  puts $map [format "%.1f\t%.1f\t%.2f\t%.2f\t%.3f" [expr {$i * $bin}] [expr {$j * $bin}] $rows $cells $density]
  incr bins
  if {$density > 0.9} { incr over }
  set peak [expr {max($peak, $density)}]
}
close $map

# Report the density by arm
set bank_width [um [[[ord::get_db] findMaster tl1_bank] getWidth]]
set low $bank_width
set high [expr {$die_width - $bank_width}]
foreach arm {west east south north centre} {
  set rows 0.0
  set cells 0.0
  foreach key [array names row_area] {
    lassign [split $key ,] i j
    set x [expr {($i + 0.5) * $bin}]
    set y [expr {($j + 0.5) * $bin}]
    set in_x [expr {$x > $low && $x < $high}]
    set in_y [expr {$y > $low && $y < $high}]
    switch $arm {
      west   { set inside [expr {$in_y && $x <= $low}] }
      east   { set inside [expr {$in_y && $x >= $high}] }
      south  { set inside [expr {$in_x && $y <= $low}] }
      north  { set inside [expr {$in_x && $y >= $high}] }
      centre { set inside [expr {$in_x && $in_y}] }
    }
    if {!$inside} continue
    set rows [expr {$rows + $row_area($key)}]
    if {[info exists cell_area($key)]} { set cells [expr {$cells + $cell_area($key)}] }
  }
  puts [format "Density: %-6s arm %6.0f um2 of rows, %6.0f um2 of cells, %5.1f%%" $arm $rows $cells [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}
puts [format "Density: %d bins of %.0f um, peak %.2f, %d above 0.90" $bins $bin $peak $over]
report_design_area
report_worst_slack -max

write_db $top_build/3_place.odb
