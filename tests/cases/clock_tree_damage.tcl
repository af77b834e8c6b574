# Damaged placed top for the tree script

read_db $::env(TREE_GOOD_ODB)
set block [ord::get_db_block]

# move one bank 5.4 um east, off the grid that mirrors the four clock pins
set bank [$block findInst u_bank1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [ord::microns_to_dbu 5.4]}] $y
$bank setPlacementStatus FIRM
puts "damage: u_bank1 moved 5.4 um east"

write_db $::env(TREE_BAD_ODB)
