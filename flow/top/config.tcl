# Top settings

set design hsr_top
set sram_macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set slice_views $::env(SLICE_VIEWS)
set block_lefs [list views/phy/sensor_rx_phy.lef $slice_views/hsr_slice.lef]
set block_libs [dict create \
  slow [list views/phy/sensor_rx_phy_slow_1p08V_125C.lib $slice_views/hsr_slice_slow_1p08V_125C.lib] \
  typical [list views/phy/sensor_rx_phy_typ_1p20V_25C.lib $slice_views/hsr_slice_typ_1p20V_25C.lib] \
  fast [list views/phy/sensor_rx_phy_fast_1p32V_m40C.lib $slice_views/hsr_slice_fast_1p32V_m40C.lib]]

# Floorplan
set aspect_ratio 2.0
set west_column 620.0
set slice_channel 20.0
set max_slice_channel 30.0
set phy_keepout 20.0
set capture_reach 100.0
set macro_halo 20.0
set core_margin 4.8
set pin_layer Metal4
set pin_edges {top}
set port_register_reach 40.0
set register_pins {s_axil_* irq cfg_clk}
set stream_pins {m_axis_*}
set stream_span 700.0

# Power grid
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 60.0
set top_strap_layer TopMetal2
set top_strap_width 6.0
set top_strap_pitch 60.0
set edge_pin_length 10.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set phy_supply_layer TopMetal1
set phy_supply_width 7.0
set phy_supply_spacing 2.0

# Placement and routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density 0.60

# Clock tree
set cts_cluster_size 8
set hold_margin 0.1
set pixel_clock_pin u_phy/pix_clk
set capture_hold_floor [expr {[info exists ::env(CAPTURE_HOLD_FLOOR)] ? $::env(CAPTURE_HOLD_FLOOR) : 0.1}]
set test_clock_muxes {u_pix_clock_mux.u_cell u_cfg_clock_mux.u_cell}
set test_clock_pin A1
set test_clock_tap_strength 4
# Shift clocks the register domain ahead of the core, since the tester's reset and bus inputs
# count from the core mean with no hold budget and reach register flops directly
set test_clock_leads {0.0 0.3}
set slice_clock_buffer sg13g2_buf_4
set slice_clock_step 0.05
# Also balance the four slice clock pins against each other, since the tree builder can leave
# them further apart than the clock report's 0.05 ns; 0 keeps the earlier tops
set slice_pin_balance [expr {[info exists ::env(SLICE_PIN_BALANCE)] ? $::env(SLICE_PIN_BALANCE) : 0}]
set slice_balance_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set register_clock_buffer sg13g2_buf_4
set register_clock_step 0.05

# Routing
set port_buffer_cell sg13g2_buf_2
# Also buffer an output that logic drives alone (s_axil_wready from release 1.6 on); 0 keeps
# the earlier tops, where the hold stage happened to buffer it
set port_buffer_logic [expr {[info exists ::env(PORT_BUFFER_LOGIC)] ? $::env(PORT_BUFFER_LOGIC) : 0}]
set repair_margin 20
set diode_cell sg13g2_antennanp
set antenna_margin 30
set route_slack_floor -0.39
# On-chip variation of the last repair round after routing, as a fraction; 0 leaves it out
set route_derate [expr {[info exists ::env(ROUTE_DERATE)] ? $::env(ROUTE_DERATE) : 0.0}]
set route_derate_setup_margin 1.3
set route_derate_hold_margin 0.12
set route_derate_max_cap 0.25
# Scan inputs that sign-off still found short of hold after the derated round, at the fast
# corner, between two entry gates of the pixel buffer (-0.023 and -0.006 ns)
set route_hold_eco_pins {u_pixel_buffer.g_entry\[49\].word\[41\]$_DFF_P_/SCD u_pixel_buffer.g_entry\[12\].word\[65\]$_DFF_P_/SCD}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO
set eco_hold_margin 0.06
set eco_delay_cell sg13g2_dlygate4sd1_1
set eco_rounds 3

# Scan
set scan_enable_port scan_en
set scan_chains 8
set slice_chains 2
set scan_row_height 40.0
set scan_domain_order {u_phy/pix_clk cfg_clk clk}
set pixel_domain u_phy/pix_clk
