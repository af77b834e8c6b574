# Bank scan shift mode

# 100 MHz, with 40% of the period (4,000 ps) outside each port
set clk_period 10000
set port_budget_pct 40

# Hold scan_en high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# top-side drivers
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]

source constraints/tl1_bank_common.sdc
