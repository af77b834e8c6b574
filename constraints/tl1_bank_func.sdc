# Bank functional mode

# 1.067 GHz, with 60% of the period (562.2 ps) outside each port
set clk_period 937
set port_budget_pct 60

# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# top-side drivers
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]

source constraints/tl1_bank_common.sdc
