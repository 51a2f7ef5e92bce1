# hsr_top functional mode

# Core clock
create_clock -name clk -period 7.8125 [get_ports clk]

# Register clock
# cfg_clk is clk divided by two outside the block, with rising edges aligned at the ports, so both start at 0 and are timed together.
create_clock -name cfg_clk -period 15.625 [get_ports cfg_clk]

# Pixel clock
# The PHY generates pix_clk, so it is created on the PHY's output pin. It has no phase relation to clk.
create_clock -name pix_clk -period 10.0 [get_pins u_phy/pix_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan off
# scan_mode low selects the PHY and cfg_clk through the test clock muxes and the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]
# The muxes' test inputs are also disabled, because the timer's multiple-clock check ignores case analysis.
set_disable_timing -from A1 -to X [get_cells {u_pix_clock_mux.u_cell u_cfg_clock_mux.u_cell}]
# scan_en is low outside shift, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The PHY's launch window of 0.8 to 2.8 ns is already its bound at every corner, so its arcs are not derated again.
set_timing_derate -cell_delay -early 1.0 [get_cells u_phy]
set_timing_derate -cell_delay -late 1.0 [get_cells u_phy]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4-Stream on clk
set core_edge [at_mean_arrival clk]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -max 3.5 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs
set_input_delay {*}$core_edge -max 3.1 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_tready]

# Scan ports on clk, a fifth of the period each way
set_input_delay {*}$core_edge -max 1.5625 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 1.5625 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# AXI4-Lite and interrupt on cfg_clk
set register_edge [at_mean_arrival cfg_clk]
set lite_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$register_edge -max 6.3 $lite_inputs
set_input_delay {*}$register_edge -min 0.0 $lite_inputs
set_output_delay {*}$register_edge -max 7.0 $lite_outputs
set_output_delay {*}$register_edge -min 0.0 $lite_outputs

# Resets
set reset_synchronizers [get_cells {u_core_reset_sync.stage* u_pix_reset_sync.stage* u_cfg_reset_sync.stage* u_cfg_reset_sample.stage[0]*}]
# rst_n and cfg_rst_n are asynchronous pins that reach only reset synchronizers and the cfg_rst_n sampler.
# Each path is bounded to 5 ns, well inside the fastest period, and its hold check is dropped because the pin has no clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $reset_synchronizers

# Pixel FIFO, pix_clk to clk
# The Gray write pointer changes one bit at a time, so its skew into the core-side synchronizers only has to stay well under a pixel period.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.g_pointer_sync*u_write_pointer_sync.stage[0]*]
set_false_path -hold -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.g_pointer_sync*u_write_pointer_sync.stage[0]*]
# A FIFO word is written a pixel clock before its pointer moves and read two core cycles after the pointer is synchronized.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells u_fifo.storage*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_fifo.storage*] -to [get_clocks clk]

# Pixel FIFO, clk to pix_clk
# The Gray read pointer is bounded like the write pointer.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.g_pointer_sync*u_read_pointer_sync.stage[0]*]
set_false_path -hold -from [get_cells u_fifo.read_gray*] -to [get_cells u_fifo.g_pointer_sync*u_read_pointer_sync.stage[0]*]
