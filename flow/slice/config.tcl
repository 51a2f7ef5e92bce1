# Slice settings

set design hsr_slice
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set block_lefs {}
set block_libs {slow {} typical {} fast {}}

# Floorplan
set target_utilization 0.62
set utilization_tolerance 0.03
set macro_halo 10.0
set side_strip 60.0
set core_margin 4.8
set front_share 0.24
set pin_layer Metal4
set pin_edges {top}
set port_register_reach 40.0

# Power grid
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 60.0
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement and routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.70

# Clock tree
set cts_cluster_size 8
set memory_clock_pins {A_CLK B_CLK}
set memory_clock_lead 0.65
set hold_margin 0.1

# Routing
set port_buffer_cell sg13g2_buf_2
set pin_cell_offset 10.0
set repair_margin 20
set diode_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Scan
set scan_enable_port scan_en
set scan_chains 2
set scan_row_height 20.0
