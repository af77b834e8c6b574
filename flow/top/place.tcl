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

# Give each cell the unit of its nearest register
# Synthesis keeps the unit in register names only, so every other cell takes the unit of the first named cell that a
# breadth-first walk over nets of at most 16 pins reaches from it. The clock and scan enable nets are too wide to count.
proc unit_of {name} {
  if {[regexp {^(u_miss_path\.[^.]+)\.} $name -> unit]} { return $unit }
  if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
  return ""
}
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  set cell_unit($inst) $unit
  lappend queue $inst
}
set named [llength $queue]
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[info exists cell_unit($neighbour)] || [[$neighbour getMaster] isBlock]} continue
      set cell_unit($neighbour) $cell_unit($inst)
      lappend queue $neighbour
    }
  }
}
puts "Place: [expr {[llength $queue] - $named}] cells take the unit of one of $named named cells"

# Fence the miss table into the centre of the cross
# Left free, the placer drew the table down the south arm towards the L2 pins, and its own nets then took most of the
# arm's vertical tracks, with the staging read data and the south banks' miss data beside them (run top-congestion-3).
# At the centre the table meets the banks' miss data where they leave the corridors on M7 into the horizontal channel.
# The fence is the centre square with stubs into the west arm and into the north arm below the list macro, kept 1 um
# clear of the staging column.
set bank_master [[ord::get_db] findMaster tl1_bank]
set channel_low [um [$bank_master getWidth]]
set channel_high $channel_low
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  set channel_high [expr {max($channel_high, [um [lindex [$inst getLocation] 0]])}]
}
set channel [expr {$channel_high - $channel_low}]
set staging_west $channel_high
set list_south 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { set staging_west [expr {min($staging_west, [um [$box xMin]])}] }
    fakeregfile_128x64 { set list_south [um [$box yMin]] }
  }
}
set stub [expr {0.8 * $channel}]
set fence [list \
  [list $channel_low $channel_low $channel_high $channel_high] \
  [list [expr {$channel_low - $stub}] $channel_low $channel_low $channel_high] \
  [list $channel_low $channel_high [expr {$staging_west - 1.0}] [expr {min($channel_high + $stub, $list_south - 1.0)}]]]
set region [odb::dbRegion_create $block miss_table]
set group [odb::dbGroup_create $region miss_table]
foreach box $fence {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}
set table_area 0.0
set table_cells 0
foreach inst [array names cell_unit] {
  if {$cell_unit($inst) ne "u_miss_path.u_table"} continue
  $group addInst $inst
  set master [$inst getMaster]
  set table_area [expr {$table_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr table_cells
}
set fence_rows 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach box $fence {
    lassign $box x0 y0 x1 y1
    set dx [expr {min($x1, [um [$row_box xMax]]) - max($x0, [um [$row_box xMin]])}]
    set dy [expr {min($y1, [um [$row_box yMax]]) - max($y0, [um [$row_box yMin]])}]
    if {$dx > 0 && $dy > 0} { set fence_rows [expr {$fence_rows + $dx * $dy}] }
  }
}
if {!$table_cells || $fence_rows < $table_area / 0.7} {
  stop_stage [format "miss table fence: %d cells, %.0f um2 in %.0f um2 of rows" $table_cells $table_area $fence_rows]
}
puts [format "Place: miss table fence, %d cells, %.0f um2 in %.0f um2 of rows, %.1f%%" $table_cells $table_area $fence_rows \
  [expr {100 * $table_area / $fence_rows}]]

# Place
# The target density sits 4 points above the cross's utilisation, so that the placer spreads cells evenly over the arms.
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
global_placement -density $target

# Release the fence for legalisation
# The fence holds the table during global placement only. Kept through legalisation, it failed the legaliser's
# region check on 112 cells (DPL-0008), and no later stage needs it.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
estimate_parasitics -placement

# Stitch the top's own scan chains
# Nine chains of at most 840 hold the top's own flip-flops.
scan_stitch 9 840 scan_in scan_out BUFx2_ASAP7_75t_R INVx2_ASAP7_75t_R $top_build/3_scan_chains.tsv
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
