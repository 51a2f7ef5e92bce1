# hsr_slice scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Chains shifting
# Shift enable is high for the whole mode, which opens the clock gate and selects every scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester budget, a fifth of the shift period each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_inputs [get_ports {rst_n active lane_* frame_* col_* scan_en scan_in*}]
set tester_outputs [all_outputs]
set_input_delay {*}$outside -max 8.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 8.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs
