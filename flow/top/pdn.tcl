# Top power grid

source flow/top/load.tcl
read_top_slow
read_db $top_build/2_1_floorplan.odb
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
find_cross

# Give M8 and M9 the extraction rules' resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the register files' column
set column_west $die_width
set column_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_files} continue
  set column_west [expr {min($column_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  set column_east [expr {max($column_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}

# Rails and straps in the channels
# M6 pairs are 10.8 um apart, twice the stock pitch, to leave most M6 tracks to the signals along the horizontal channel and the corridors.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6 -starts_with POWER
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 6.4 -starts_with POWER

# Add an M5 pair beside the register files' pin edge
# The register files' clock buffers and hold buffers crowd the rows beside that edge, up to 5 um from the nearest M5 pair.
set beside_offset [expr {floor(($column_west - 1.4) / 0.048) * 0.048}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $beside_offset -starts_with POWER -number_of_straps 2

# M7 straps in the cross
# The M7 pairs sit 2.7 um either side of the vertical channel's centre line, which leaves the clock trunk a clear lane in the vertical channel.
set m7_offset [expr {fmod($centre_x - 2.7, 10.8)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset $m7_offset -starts_with POWER

# Mesh under the bumps
# A closed mesh layer is filled with 2.0 um straps, the widest the kit allows, 1.0 um apart and the two rails alternating.
# An open one (TOP_OPEN_LAYERS) carries signals between narrow straps (TOP_MESH_STRAPS: width, spacing and pitch).
# A strap under 0.5 um wide keeps the 0.04 um spacing of the kit's table, where a 2.0 um strap pushes a parallel wire 1.0 um away.
# They run to the die's edges to feed the rows at the ends of the vertical channel.
set mesh_straps [expr {[info exists ::env(TOP_MESH_STRAPS)] ? $::env(TOP_MESH_STRAPS) : "0.48 0.32 1.6"}]
foreach layer {M8 M9} {
  if {$layer in $open_layers} {
    lassign $mesh_straps width spacing pitch
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset 0.5 -starts_with POWER -extend_to_boundary
  } else {
    add_pdn_stripe -grid top -layer $layer -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5 -starts_with POWER -extend_to_boundary
  }
}

# Connect the layers
# Vias above M6 get explicit cut pitches, because pdngen's dense arrays break the kit's via spacing rules there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Cross the banks' M6 straps with M7 straps of their own
# Sign-off's solver draws a macro's current from the middle of each of its supply pins, so one M7 pair runs 0.9 um either side of each bank's centre line.
# The 1.8 um between them is the clock's lane to the bank's clock pin.
define_pdn_grid -name bank -macro -cells tl1_bank -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 1.824 -pitch 10.8 -offset 2.336 -starts_with POWER
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.114

# Stack the register files up to M8
# Each register file draws about 12 mA a rail at sign-off. One M5 pair runs along its centre line, where the solver draws the current of each M4 pin.
# M6 straps are 5.4 um apart over the files, because east-west wires cross the column on M6 alone.
define_pdn_grid -name register_file -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo {0.5 0.27 0 0.27} -grid_over_boundary
add_pdn_stripe -grid register_file -layer M5 -width 0.216 -spacing 0.12 -pitch 2.7 -offset 1.312 -starts_with POWER
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0 -starts_with POWER
add_pdn_stripe -grid register_file -layer M7 -width 0.544 -spacing 1.606 -pitch 4.3 -offset 0.3 -starts_with POWER
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_file -layers {M7 M8} -cut_pitch 0.114

pdngen

# Open the banks' pin rows on M7
# A bank's signal pins are short M6 shapes in two rows, inside the bank's M6 obstruction, so the router reaches
# each one from M7 above. Over a full-height M7 strap a pin has no such access, and in top-congestion-7 636 of
# the 755 route markers over the banks stood within 0.6 um of one. The bank grid's M7 straps and their vias are
# therefore cut in a band round each pin row. The band leaves out at most the bank's M6 supply pair beside the
# row, which the bank's own grid feeds from its other rows.
set pin_row_margin 1.5
set bank_master [[ord::get_db] findMaster tl1_bank]
set pin_rows {}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "clk"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set low [expr {[ord::dbu_to_microns [$box yMin]] - $pin_row_margin}]
      set high [expr {[ord::dbu_to_microns [$box yMax]] + $pin_row_margin}]
      set merged 0
      for {set i 0} {$i < [llength $pin_rows]} {incr i} {
        lassign [lindex $pin_rows $i] row_low row_high
        if {$low <= $row_high && $high >= $row_low} {
          lset pin_rows $i [list [expr {min($low, $row_low)}] [expr {max($high, $row_high)}]]
          set merged 1
          break
        }
      }
      if {!$merged} { lappend pin_rows [list $low $high] }
    }
  }
}
if {[llength $pin_rows] != 2} { stop_stage "expected the bank's pins in two rows, found [llength $pin_rows]: $pin_rows" }
set m7 [[ord::get_db_tech] findLayer M7]
set cut_straps 0
set cut_vias 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  if {[$inst getOrient] ne "R0"} { stop_stage "[$inst getName] is not in R0, which the pin-row bands assume" }
  set box [$inst getBBox]
  set bands {}
  foreach row $pin_rows {
    lassign $row low high
    lappend bands [list [expr {[$box yMin] + [ord::microns_to_dbu $low]}] [expr {[$box yMin] + [ord::microns_to_dbu $high]}]]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} { set via [$wire getTechVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {"M7" ni $layers} continue
          lassign [$wire getViaXY] via_x via_y
          foreach band $bands {
            lassign $band low high
            if {$via_y >= $low && $via_y <= $high} { odb::dbSBox_destroy $wire; incr cut_vias; break }
          }
          continue
        }
        if {[$wire getTechLayer] ne $m7} continue
        set pieces [list [list [$wire yMin] [$wire yMax]]]
        foreach band $bands {
          lassign $band low high
          set next {}
          foreach piece $pieces {
            lassign $piece start end
            if {$end <= $low || $start >= $high} { lappend next $piece; continue }
            if {$start < $low} { lappend next [list $start $low] }
            if {$end > $high} { lappend next [list $high $end] }
          }
          set pieces $next
        }
        if {[llength $pieces] == 1} continue
        set west [$wire xMin]
        set east [$wire xMax]
        set shape [$wire getWireShapeType]
        odb::dbSBox_destroy $wire
        foreach piece $pieces {
          lassign $piece start end
          odb::dbSBox_create $swire $m7 $west $start $east $end $shape
        }
        incr cut_straps
      }
    }
  }
}
puts [format "Pin rows: bank-local %s um; %d M7 straps and %d M7 vias cut over the banks" \
  [lmap row $pin_rows {format "%.3f-%.3f" {*}$row}] $cut_straps $cut_vias]
if {!$cut_straps} { stop_stage "no M7 strap crossed a bank's pin row" }

# Add the bumps as supply pins on M9
# Each rail's bumps stand on a 50 um square lattice, the other rail's lattice offset by 25 um in x and y.
# The lattices are centred on the die in y, and in x the register files' column lies halfway between a VDD and a VSS bump column.
# A bump is a 16 um pad over the mesh, so its pin is every M9 strap of its rail under that pad.
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set bump_x [expr {($column_west + $column_east) / 2 - 12.5}]
set bump_y [expr {$die_height / 2 - 12.5}]
foreach net_name {VDD VSS} offset {0.0 25.0} {
  set first_x [expr {fmod($bump_x + $offset - 8.0, 50.0) + 8.0}]
  set first_y [expr {fmod($bump_y + $offset - 8.0, 50.0) + 8.0}]
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} { lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set count 0
  set shapes 0
  for {set x $first_x} {$x <= $die_width - 8.0} {set x [expr {$x + 50.0}]} {
    for {set y $first_y} {$y <= $die_height - 8.0} {set y [expr {$y + 50.0}]} {
      set pad_west [ord::microns_to_dbu [expr {$x - 8.0}]]
      set pad_east [ord::microns_to_dbu [expr {$x + 8.0}]]
      set pad_south [ord::microns_to_dbu [expr {$y - 8.0}]]
      set pad_north [ord::microns_to_dbu [expr {$y + 8.0}]]
      set bpin [odb::dbBPin_create $bterm]
      set pieces 0
      foreach strap $straps {
        lassign $strap west east south north
        if {$west < $pad_west || $east > $pad_east || $south >= $pad_north || $north <= $pad_south} continue
        odb::dbBox_create $bpin $m9 $west [expr {max($south, $pad_south)}] $east [expr {min($north, $pad_north)}]
        incr pieces
      }
      if {!$pieces} { stop_stage [format "no %s M9 strap under the bump at (%.2f, %.2f)" $net_name $x $y] }
      incr shapes $pieces
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  puts [format "Bumps: %d on %s, first at (%.2f, %.2f) um, %d strap pieces" $count $net_name $first_x $first_y $shapes]
}

# Check the straps where the solver draws each macro's current
proc check_centre_straps {masters layer_name reach} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach net_name {VDD VSS} {
      set found 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
          if {[$wire yMin] > [$box yMax] || [$wire yMax] < [$box yMin]} continue
          if {abs(([$wire xMin] + [$wire xMax]) / 2 - $centre) <= [ord::microns_to_dbu $reach]} { set found 1 }
        }
      }
      if {!$found} { stop_stage "no $net_name $layer_name strap within $reach um of the centre line of [$inst getName]" }
    }
    incr count
  }
  puts "Centre straps: $count instances of $masters have a $layer_name pair within $reach um of their centre line"
}
check_centre_straps tl1_bank M7 1.5
check_centre_straps $register_files M5 0.3

# Check the grid
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} { stop_stage "$net_name grid: $message" }
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict incr layers [[$wire getTechLayer] getName] }
    }
  }
  puts "Grid $net_name: $layers"
}

write_db $top_build/2_2_pdn.odb
