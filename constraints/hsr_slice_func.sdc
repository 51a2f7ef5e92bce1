# hsr_slice functional mode

# Core clock
create_clock -name clk -period 7.8125 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan held off
# Shift enable is low in functional mode. It only opens the clock gate and selects the chains during shift.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Step bus and results, registered next to the ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set bus_inputs [get_ports {rst_n active lane_* frame_* col_* scan_in*}]
set result_outputs [get_ports {result_* scan_out*}]
set_input_delay {*}$outside -max 4.5 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 4.5 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
