# Bank blockages held by the top for global routing

# Route the banks as a copy whose M5 and M6 blockages the top holds instead
# The global router halves a layer's tracks over a macro's blockage on the layer below when the layer's via is wide
# against its pitch. That left M6 about 170 of a corridor's 426 free tracks and M7 about 700 of 1,700 over a bank,
# although the top only passes over the banks there (run top-congestion-5). The router does not halve a layer over
# the top's own blockages, and the detailed router reads the bank's blockages again after the swap back.
proc hold_bank_blockages {} {
  global top_build bank_views top_corners held_blockages bank_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster tl1_bank]

  # Write the copy's abstract without M5 to M9 blockages
  set in [open $bank_views/tl1_bank.lef]
  set out [open $top_build/tl1_bank_route.lef w]
  set in_obs 0
  set skip 0
  set names 0
  while {[gets $in line] >= 0} {
    if {[regsub {^(MACRO|END|  FOREIGN) tl1_bank( |$)} $line {\1 tl1_bank_route\2} line]} { incr names }
    if {[regexp {^  OBS} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^    LAYER (\S+) ;} $line -> layer]} { set skip [expr {$layer in {M5 M6 M7 M8 M9}}] }
    if {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} { puts $out $line }
  }
  close $in
  close $out
  if {$names != 3} { stop_stage "tl1_bank.lef: $names of the 3 macro name lines found" }

  # Give the copy the bank's timing at each corner
  foreach corner $top_corners {
    set in [open $bank_views/tl1_bank_$corner.lib]
    set text [read $in]
    close $in
    if {![regsub {library \(tl1_bank_} $text {library (tl1_bank_route_} text]
        || ![regsub {cell \("tl1_bank"\)} $text {cell ("tl1_bank_route")} text]} {
      stop_stage "tl1_bank_$corner.lib: no library or cell line"
    }
    set out [open $top_build/tl1_bank_route_$corner.lib w]
    puts -nonewline $out $text
    close $out
    read_liberty -corner $corner $top_build/tl1_bank_route_$corner.lib
  }
  read_lef $top_build/tl1_bank_route.lef
  set route_master [$db findMaster tl1_bank_route]

  # Copy each bank's M5 and M6 blockages into the top, then swap the bank
  set held_blockages {}
  set bank_masters {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    if {[$inst getOrient] ne "R0"} { stop_stage "[$inst getName] is not in R0" }
    lassign [$inst getLocation] x y
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M5 M6 M7 M8 M9}} continue
      lappend held_blockages [odb::dbObstruction_create $block $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    if {![$inst swapMaster $route_master]} { stop_stage "[$inst getName] cannot take tl1_bank_route" }
    lappend bank_masters $inst
  }
  if {![llength $bank_masters]} { stop_stage "no tl1_bank instance" }
  puts "Route: [llength $bank_masters] banks routed as tl1_bank_route, with [llength $held_blockages] blockages held by the top"
}

# Put the banks back and remove the held blockages and the copy
proc release_bank_blockages {} {
  global held_blockages bank_masters
  set db [ord::get_db]
  set master [$db findMaster tl1_bank]
  foreach inst $bank_masters {
    if {![$inst swapMaster $master]} { stop_stage "[$inst getName] cannot take tl1_bank again" }
  }
  foreach obstruction $held_blockages { odb::dbObstruction_destroy $obstruction }
  odb::dbLib_destroy [$db findLib tl1_bank_route]
  puts "Route: [llength $bank_masters] banks back on tl1_bank, [llength $held_blockages] held blockages removed"
}
