# Amarante-TL1 top constraints

# The mode file sets tl1_top_mode to func or shift and sources this file.
set tl1_top_shift [expr {$tl1_top_mode eq "shift"}]

# Clock
if {$tl1_top_shift} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 937 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en low in function and high in shift, so that each mode times only its own data path through the scan flip-flops and clock gates.
set_case_analysis $tl1_top_shift [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have one view for every corner, so their cell delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

if {$tl1_top_shift} {

  # Every port in shift
  set_input_delay {*}$outside -max 4000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]

} else {

  # Address unit
  set_input_delay {*}$outside -max 375 [get_ports {req*_valid req*_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {req*_valid req*_data[*]}]
  set_output_delay {*}$outside -max 375 [get_ports req*_ready]
  set_output_delay {*}$outside -min 0 [get_ports req*_ready]

  # Filter
  set_input_delay {*}$outside -max 375 [get_ports rsp*_credit]
  set_input_delay {*}$outside -min 0 [get_ports rsp*_credit]
  set_output_delay {*}$outside -max 375 [get_ports {rsp*_valid rsp*_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {rsp*_valid rsp*_data[*]}]

  # L2 fabric miss link
  set_input_delay {*}$outside -max 516 [get_ports miss_ready]
  set_input_delay {*}$outside -min 0 [get_ports miss_ready]
  set_output_delay {*}$outside -max 516 [get_ports {miss_valid miss_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_data[*]}]

  # L2 fabric fill link
  set_input_delay {*}$outside -max 516 [get_ports {fill_valid fill_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data[*]}]

  # Reset and scan
  set_input_delay {*}$outside -max 375 [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 375 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

}
