# Bank clock and ports, shared by the modes

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have one typical view for every corner, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram_256x128}]

# output load of the top's wire and register
set_load 5 [all_outputs]

# Every bank port is registered inside the bank, so the top's logic and wire outside a port
# get port_budget_pct of the period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {$clk_period * $port_budget_pct / 100.0}]

# crossbar, miss table, fill sequencer and scan ports
set_input_delay {*}$outside -max $outside_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# join, miss table and scan outputs
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
