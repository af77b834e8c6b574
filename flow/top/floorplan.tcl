# Top floorplan

source flow/top/load.tcl

# Read the netlist and views
read_top_slow
read_asap7_lefs $register_files
read_lef $bank_views/tl1_bank.lef
read_verilog $top_build/synth/1_synth.v
link_design tl1_top
if {[catch {read_sdc_strict constraints/tl1_top_func.sdc} message]} { stop_stage $message }

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# Derive the die from the bank outline and the channels
# The channel width comes from TOP_CHANNEL, and the east and north banks must start on the M4 to M7 track grids and the site grid (whole multiples of 1.728 um).
# Its default of 39.096 um puts them at 176.256 um. At 21.816 um the top placed, but its global route overflowed in the cross itself (run top-route-3).
set bank_master [$db findMaster tl1_bank]
if {$bank_master eq "NULL"} { stop_stage "no tl1_bank abstract" }
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
if {![info exists ::env(TOP_CHANNEL)] || ![string is double -strict $::env(TOP_CHANNEL)]} { stop_stage "TOP_CHANNEL gives no channel width" }
set channel $::env(TOP_CHANNEL)

# Round the die up to whole sites and rows, so that the core, which the tool snaps to them, still holds the east and north banks.
set die_width [expr {ceil((2 * $bank_width + $channel) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil((2 * $bank_height + $channel) / 0.27 - 1e-6) * 0.27}]

# Check the bank offsets against the routing grids
foreach {layer pitch} {M4 0.048 M5 0.048 M6 0.064 M7 0.064} {
  foreach {side offset} [list east [expr {$bank_width + $channel}] north [expr {$bank_height + $channel}]] {
    set tracks [expr {$offset / $pitch}]
    if {abs($tracks - round($tracks)) > 1e-6} { puts "WARNING: $side banks are off the $layer track grid" }
  }
}
puts [format "Floorplan: bank %.3f x %.3f um, channels %.2f um, banks span %.3f um, die %.3f x %.3f um" \
  $bank_width $bank_height $channel [expr {2 * $bank_width + $channel}] $die_width $die_height]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the banks in the 2x2 grid
# Bank b sits in column b mod 2 (west, east) and row b div 2 (south, north).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tl1_bank"} continue
  if {![regexp {u_bank([0-3])$} [$inst getName] -> index]} { stop_stage "unexpected bank instance [$inst getName]" }
  set x [expr {($index % 2) * ($bank_width + $channel)}]
  set y [expr {($index / 2) * ($bank_height + $channel)}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  dict set banks $index $inst
  puts [format "  %-24s R0 at (%.3f, %.3f)" [$inst getName] $x $y]
}
if {[dict size $banks] != 4} { stop_stage "found [dict size $banks] banks, expected 4" }

# Find the register files
set staging {}
set list_macro {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { lappend staging $inst }
    fakeregfile_128x64 { lappend list_macro $inst }
  }
}
if {[llength $staging] != 8 || [llength $list_macro] != 1} {
  stop_stage "found [llength $staging] staging and [llength $list_macro] list macros, expected 8 and 1"
}
set staging [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $staging]

# Place the list macro in the north arm against the west wall, facing east
# It stood at the centre in front of the east wall, where its M1 to M4 shapes closed 33.6 um of the horizontal channel's
# height to everything but M6 (run top-congestion-1). Mirrored, its pins face the vertical channel, and it stands above the
# north-west bank's corridor, so that the corridor's mouth stays open.
set channel_east [expr {$bank_width + $channel}]
set channel_north [expr {$bank_height + $channel}]
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
set corridor_top 0.0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "clk"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { set corridor_top [expr {max($corridor_top, [um [$box yMax]])}] }
  }
}
set list_x [snap [expr {$bank_width + 0.5}] 0.054]
set list_y [snap [expr {$channel_north + $corridor_top + 1.0}] 0.048]
$list_macro setOrient MY
$list_macro setLocation [dbu $list_x] [dbu $list_y]
$list_macro setPlacementStatus FIRM
set box [$list_macro getBBox]
puts [format "  %-24s MY at (%.3f, %.3f) to (%.3f, %.3f)" [$list_macro getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]

# Stack the staging macros in the south and north arms against the east wall
# Macros 0 to 3 hold bytes 0 to 31 and stand in the south arm next to the fill pins, 4 to 7 in the north arm, with equal gaps.
set stage_master [[lindex $staging 0] getMaster]
set stage_height [um [$stage_master getHeight]]
set macro_x [snap [expr {$channel_east - [um [$stage_master getWidth]]}] 0.054]
set gap [expr {($bank_height - 4 * $stage_height) / 5}]
if {$gap < 1.0} { stop_stage [format "staging macros leave %.2f um gaps in the vertical arms" $gap] }
foreach inst $staging position {0 1 2 3 0 1 2 3} arm {south south south south north north north north} {
  if {$arm eq "south"} {
    set y [expr {$gap + $position * ($stage_height + $gap)}]
  } else {
    set y [expr {2 * $bank_height + $channel - ($position + 1) * ($stage_height + $gap)}]
  }
  set y [snap $y 0.048]
  $inst setOrient R0
  $inst setLocation [dbu $macro_x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "  %-24s R0 at (%.3f, %.3f), %s arm" [$inst getName] $macro_x $y $arm]
}
puts [format "  staging gaps %.2f um" $gap]

# Cut rows under macros and add taps
# Rows stop 0.5 um short of every macro's side, which keeps the register files' M4 pin edge clear.
# One row height of keep-out above and below every macro, and no row on the die's south edge, keep every edge rail where its vias can be dropped.
cut_rows -halo_width_x 0.5 -halo_width_y 0.27
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} { odb::dbRow_destroy $row }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.27

# Swap in scan flip-flops
scan_swap_flops scan_en

# Report the cross
set core_area [expr {$die_width * $die_height}]
set cross_area [expr {$core_area - 4 * $bank_width * $bank_height}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set macro_area 0.0
foreach inst [concat $staging $list_macro] {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
puts [format "Cross: %.0f um2, register files %.0f um2, rows %.0f um2, cells and taps %.0f um2 (%.1f%% of the rows)" \
  $cross_area $macro_area $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

write_db $top_build/2_1_floorplan.odb
