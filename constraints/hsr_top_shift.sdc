# hsr_top scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Pixel clock
# The PHY keeps its own clock in shift. It reaches only the test clock mux, which selects clk.
create_clock -name pix_clk -period 10.0 [get_pins u_phy/pix_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Chains shifting
# scan_mode high puts the pixel and register domains on clk and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The PHY's clock input of the mux is also disabled, because the timer's multiple-clock check ignores case analysis.
set_disable_timing -from A0 -to X [get_cells u_pix_clock_mux.u_cell]
# scan_en is high for the whole mode, which opens every clock gate and selects every scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester budget on clk, a fifth of the shift period each way
source /opt/signoff/sdc.tcl
set tester_edge [at_mean_arrival clk]
set tester_inputs [get_ports {rst_n cfg_rst_n cfg_clk m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready scan_en scan_mode scan_in*}]
set_input_delay {*}$tester_edge -max 8.0 $tester_inputs
set_input_delay {*}$tester_edge -min 0.0 $tester_inputs
set_output_delay {*}$tester_edge -max 8.0 [all_outputs]
set_output_delay {*}$tester_edge -min 0.0 [all_outputs]

# PHY data in shift
# The capture registers load their scan inputs while shifting, and pix_clk has no phase relation to clk,
# so the PHY outputs into them keep only a bound and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
