# Bank port buffers and electrical repair

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/3_1_global_place.odb
set_bank_rc
set_asap7_dont_use
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}

# Free scan_en here, so that repair buffers its net to every scan flop; the placer
# saw it held, as in the functional mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Buffer every port, so that each is driven or loaded by one cell next to its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_R

# slew, capacitance and fanout
repair_design
report_design_area

write_db $build/3_2_resize.odb
