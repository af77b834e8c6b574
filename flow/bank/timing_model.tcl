# Bank timing view for one corner

source flow/bank/bank.tcl
set corner $::env(BANK_CORNER)
read_asap7_libs $corner $macros
read_db $build/3_3_place.odb
set_bank_rc
stage_step {read_sdc_strict constraints/tl1_bank_view.sdc}
estimate_parasitics -placement

# The top adds its own clock latency to the view, so none is counted here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tl1_bank_$corner -cell_name tl1_bank $build/tl1_bank_$corner.lib
puts "timing view: $build/tl1_bank_$corner.lib from placement, ideal clock"
