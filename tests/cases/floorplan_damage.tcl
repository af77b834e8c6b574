# Damaged floorplan for the target check

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# flip one macro into an orientation that the plan does not use
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient MX
puts "damage: [$macro getName] set to MX"

# move the first request pin to the north edge
foreach bterm [$block getBTerms] {
  if {[string match req* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set height [[$block getDieArea] yMax]
        set layer [$box getTechLayer]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer 0 [expr {$height - 100}] 100 $height
      }
    }
    puts "damage: [$bterm getName] moved to the north edge"
    break
  }
}

write_db $::env(CHECK_BAD_ODB)
