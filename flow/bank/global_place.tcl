# Bank global placement and scan stitching

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/2_4_pins.odb
set_bank_rc
set_asap7_dont_use

# constraints, macros and supplies
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
stage_step {check_macros {R0 MY}}
stage_step {check_supplies}

# Spread the logic over the whole south band. At a density of 0.55 the band's west two thirds
# held cells at 50 to 60% of their area and its east third stood nearly empty; at 0.45 the
# band fills evenly at about 45%, and hold at FF after global route improved from -49 to -20 ps.
global_placement -timing_driven -density 0.45

# Stitch the chains by location, every SDFH flop in one of them.
stage_step {scan_stitch 6 800 scan_in scan_out BUFx2_ASAP7_75t_R INVx2_ASAP7_75t_R $build/scan_chains.tsv}
stage_step {check_constrained}

write_db $build/3_1_global_place.odb
