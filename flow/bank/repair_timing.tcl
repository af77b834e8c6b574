# Bank setup repair at placement

source flow/bank/bank.tcl
read_asap7_libs SS $macros
read_db $build/3_2_resize.odb
set_bank_rc
set_asap7_dont_use
stage_step {read_sdc_strict constraints/tl1_bank_func.sdc}
estimate_parasitics -placement

# report the starting point
report_worst_slack -max
report_tns

# Repair setup on placement parasitics with an ideal clock, 20 ps beyond zero slack,
# because legalization after repair costs about 12 ps. Repair only resizes and swaps
# flavours: a buffer that it puts on a flop's output can take the next scan input
# behind it, where the chain no longer runs flop to flop.
repair_timing -setup -setup_margin 20 -skip_buffering -verbose
report_worst_slack -max
report_tns
report_design_area

write_db $build/3_2_repair.odb
