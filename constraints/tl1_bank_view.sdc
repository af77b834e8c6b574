# Bank timing view, functional mode

# The view is written without port drivers, because write_timing_model would count a
# driver's delay into every arc and the top adds its own.
set clk_period 937
set port_budget_pct 60

# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

source constraints/tl1_bank_common.sdc
