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
set corridor_bottom [expr {round(([$die yMax] / double($micron) / 2 - 18.0) * $micron)}]
set corridor_top [expr {round(([$die yMax] / double($micron) / 2 + 18.0) * $micron)}]
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [$die yMin] [$die xMax] $corridor_bottom
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $corridor_top [$die xMax] [$die yMax]

write_abstract_lef $build/tl1_bank.lef
