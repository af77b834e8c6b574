# Top electrical and setup repair

source flow/top/load.tcl
read_top_slow
read_db $top_build/3_place.odb
set_top_rc
set_asap7_dont_use

# Keep repair on LVT cells, as synthesis is
set_dont_use {*_ASAP7_75t_R}
stage_step {read_sdc_strict constraints/tl1_top_func.sdc}

# Free scan_en, so that repair buffers its net to every scan flip-flop
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair slew, capacitance and fanout
repair_design
report_design_area

# Repair setup on placement parasitics with an ideal clock
# The 10 ps margin covers what legalization costs, as in the bank. The crossbar's credit paths miss by more than sizing and buffering recover, and repair stalls on them, so it stops after a fixed number of moves.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_iterations 300 -verbose
report_worst_slack -max
report_tns

# Legalise
detailed_placement -max_displacement {2000 400}
optimize_mirroring
stage_step {check_placement -verbose}
global_connect
stage_step {check_supplies}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $top_build/3_repair.odb
