# M7 kept off the banks' edges at the vertical channel

# Block M7 in a strip just inside each bank edge that faces the vertical channel
# A wire on an M7 track just inside such an edge reaches the channel by an M6 jog that crosses
# into the bank, where the bank blocks M6 outside its corridor and has its M6 supply pins.
# 36 of top-congestion-10's 95 route markers were such jogs, 0.04 to 0.43 um inside the
# bank's east or west edge. The strip is wider than the deepest of them.
proc block_bank_edge_tracks {} {
  global edge_blockages
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set strip [ord::microns_to_dbu 0.5]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set edge_blockages {}
  foreach inst [$block getInsts] {
    if {![string match tl1_bank* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $centre_x} {
      set x0 [expr {[$box xMax] - $strip}]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $strip}]
    }
    lappend edge_blockages [odb::dbObstruction_create $block $m7 $x0 [$box yMin] $x1 [$box yMax]]
  }
  if {[llength $edge_blockages] != 4} { stop_stage "[llength $edge_blockages] bank edges blocked on M7, not 4" }
  puts "Route: M7 blocked 0.5 um inside [llength $edge_blockages] bank edges at the vertical channel"
}

# Remove the strips once the route is done
proc release_bank_edge_tracks {} {
  global edge_blockages
  foreach obstruction $edge_blockages { odb::dbObstruction_destroy $obstruction }
  puts "Route: [llength $edge_blockages] M7 edge strips removed"
}
