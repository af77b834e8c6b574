# Bank abstract for the top

source flow/bank/bank.tcl
set source [expr {[info exists ::env(BANK_ABSTRACT_SOURCE)] ? $::env(BANK_ABSTRACT_SOURCE) : "3_3_place"}]
read_db $build/$source.odb

# Drop the corridor's signal blockages first: they only steer the bank's own router, and
# the top must see the corridor free on M6 apart from the bank's pins and straps.
set block [ord::get_db_block]
set dropped 0
foreach shape [$block getObstructions] {
  if {[$shape isExceptPGNetsObstruction]} {
    odb::dbObstruction_destroy $shape
    incr dropped
  }
}
puts "abstract: $dropped corridor blockages left out, from $source"

# Block M1 to M5 over the whole bank, and M6 outside the corridor, where the bank's own
# signals will run once routed.
set die [$block getDieArea]
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set micron [$block getDbUnitsPerMicron]
set bottom [expr {round($corridor_bottom * $micron)}]
set top [expr {round($corridor_top * $micron)}]
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [$die yMin] [$die xMax] $bottom

# Leave a window round the clock pin at the centre, which the top reaches from M7.
# The window keeps the 0.072 um that M6 wants from a wide shape beside the top's via.
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set left [expr {[$clock_box xMin] - round(0.2 * $micron)}]
set right [expr {[$clock_box xMax] + round(0.2 * $micron)}]
set low [expr {[$clock_box yMin] - round(0.096 * $micron)}]
set high [expr {[$clock_box yMax] + round(0.096 * $micron)}]
set m6 [$tech findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] $top [$die xMax] $low
odb::dbObstruction_create $block $m6 [$die xMin] $high [$die xMax] [$die yMax]
odb::dbObstruction_create $block $m6 [$die xMin] $low $left $high
odb::dbObstruction_create $block $m6 $right $low [$die xMax] $high

write_abstract_lef $build/tl1_bank.lef
