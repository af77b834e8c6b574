# Bank detailed placement

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/3_2_repair.odb

detailed_placement
optimize_mirroring
stage_step {check_placement -verbose}
stage_step {check_macros {R0 MY}}
global_connect
stage_step {check_supplies}

write_db $build/3_3_place.odb
