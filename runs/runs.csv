level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
hsr_slice,synthesis,0.067,0.000,-,-,-,274415,-,runs/synthesis.rst
hsr_top,synthesis,-1.128,-155.025,-,-,-,751016,-,runs/synthesis.rst
hsr_slice,placement,-0.357,-0.490,-,0,-,326160,66.0,runs/slice_placement.rst
hsr_slice,placement,0.050,0.000,-,0,-,326704,66.1,runs/slice_placement.rst
hsr_slice,placement,0.190,0.000,-,0,-,357299,65.5,runs/slice_placement.rst
hsr_top,placement,-0.608,-0.910,-,0,-,939970,39.7,runs/top_placement.rst
hsr_top,placement,1.040,0.000,-,0,-,934293,39.5,runs/top_placement.rst
hsr_top,placement,-5.672,-1462.600,-,-,-,982929,42.2,runs/top_bus_regions.rst
hsr_top,placement,0.396,0.000,-,0,-,941331,40.5,runs/top_placement.rst
hsr_top,placement,0.465,0.000,-,0,-,938486,41.1,runs/top_placement.rst
hsr_slice,synthesis,-0.152,-0.210,-,-,-,275835,-,runs/rtl_margins.rst
hsr_top,synthesis,-2.281,-525.985,-,-,-,765157,-,runs/rtl_margins.rst
hsr_slice,cts,0.460,0.000,0.099,-,-,-,-,runs/slice_route.rst
hsr_slice,route,0.373,0.000,0.088,3758,0,-,-,runs/slice_route.rst
hsr_slice,route,0.487,0.000,0.073,58,0,-,-,runs/slice_route.rst
hsr_slice,route,0.442,0.000,0.076,0,0,-,-,runs/slice_route.rst
hsr_slice,cts,0.298,0.000,0.096,-,-,370577,67.9,runs/slice_route.rst
hsr_slice,route,0.339,0.000,0.082,0,0,374155,68.6,runs/slice_route.rst
hsr_slice,placement,-0.097,-0.170,-,0,-,358104,65.6,runs/placement_after_rtl_margins.rst
hsr_top,placement,0.940,0.000,-,0,-,951796,41.7,runs/placement_after_rtl_margins.rst
hsr_slice,signoff,0.339,0.000,0.082,0,0,-,-,runs/slice_signoff_first.rst
hsr_top,cts,0.120,0.000,0.093,-,-,-,-,runs/top_route.rst
hsr_top,cts,0.090,0.000,0.090,-,-,-,-,runs/top_route.rst
hsr_top,route,0.391,0.000,0.053,0,0,-,-,runs/top_route.rst
hsr_top,cts,1.103,0.000,0.089,-,-,-,-,runs/top_route.rst
hsr_top,route,0.709,0.000,0.032,0,0,-,-,runs/top_route.rst
hsr_top,route,0.710,0.000,0.126,0,0,-,-,runs/top_route.rst
hsr_top,cts,1.108,0.000,0.099,-,-,-,-,runs/top_route.rst
hsr_top,route,1.109,0.000,0.136,0,0,-,-,runs/top_route.rst
hsr_top,cts,1.306,0.000,0.096,-,-,983339,43.1,runs/top_route.rst
hsr_top,route,1.204,0.000,0.136,0,0,998639,43.7,runs/top_route.rst
hsr_top,route,1.237,0.000,0.133,0,0,998631,43.7,runs/top_route.rst
hsr_top,signoff,1.282,0.000,0.060,0,0,1001500,-,runs/top_signoff_first.rst
hsr_top,cts,0.694,0.000,0.095,-,-,-,-,runs/top_signoff_whole.rst
hsr_top,global_route,1.100,0.000,0.061,0,-,-,-,runs/top_signoff_whole.rst
hsr_top,route,1.099,0.000,0.135,0,0,-,-,runs/top_signoff_whole.rst
hsr_top,signoff,0.845,0.000,0.013,0,0,996726,-,runs/top_signoff_whole.rst
hsr_top,eco,-,-,0.041,0,0,-,-,runs/top_signoff_whole.rst
hsr_top,signoff,0.845,0.000,0.022,0,0,997220,-,runs/top_signoff_whole.rst
hsr_top,cts,0.579,0.000,0.096,-,-,-,-,runs/release_signoff.rst
hsr_top,global_route,0.417,0.000,0.057,0,-,-,-,runs/release_signoff.rst
hsr_top,route,0.647,0.000,0.134,0,0,-,-,runs/release_signoff.rst
hsr_top,eco,-,-,0.061,0,0,-,-,runs/release_signoff.rst
hsr_top,signoff,0.599,0.000,0.059,0,0,994826,-,runs/release_signoff.rst
hsr_slice,signoff,0.396,0.000,0.082,0,0,374164,-,runs/release_signoff.rst
hsr_top,placement,0.571,0.000,-,-,-,951691,41.7,runs/release_1_1_signoff.rst
hsr_top,cts,1.268,0.000,0.097,-,-,-,-,runs/release_1_1_signoff.rst
hsr_top,global_route,1.323,0.000,0.076,0,-,-,-,runs/release_1_1_signoff.rst
hsr_top,route,1.321,0.000,0.140,0,0,-,-,runs/release_1_1_signoff.rst
hsr_top,eco,-,-,0.063,0,0,-,-,runs/release_1_1_signoff.rst
hsr_top,signoff,1.178,0.000,0.085,0,0,1001503,-,runs/release_1_1_signoff.rst
hsr_slice,signoff,0.345,0.000,0.082,0,0,374164,-,runs/release_1_1_signoff.rst
hsr_top_eco,eco,0.346,0.000,0.112,0,0,-,-,runs/eco_counters.rst
hsr_top_eco,signoff,0.203,0.000,0.093,0,0,1005720,-,runs/release_1_2_signoff.rst
hsr_slice_spares,spares,0.429,0.000,0.055,0,0,-,-,runs/spare_cells.rst
hsr_top_spares,spares,0.346,0.000,0.112,0,0,-,-,runs/spare_cells.rst
hsr_slice_spares,signoff,0.342,0.000,0.082,0,0,381109,-,runs/release_1_3_signoff.rst
hsr_top_spares,signoff,0.203,0.000,0.093,0,0,1023398,-,runs/release_1_3_signoff.rst
hsr_top_metal,metal,0.344,0.000,0.112,0,-,-,-,runs/metal_eco.rst
hsr_top_metal,signoff,0.201,0.000,0.093,0,0,1023398,-,runs/release_1_4_signoff.rst
hsr_slice_power,cts,0.129,0.000,0.095,-,-,-,-,runs/slice_power.rst
hsr_slice_power,cts,0.454,0.000,0.094,-,-,-,-,runs/slice_power.rst
hsr_slice_power,floorplan,-,-,-,-,-,325416,59.6,runs/release_1_5_signoff.rst
hsr_slice_power,placement,0.206,0.000,-,0,-,350943,64.3,runs/release_1_5_signoff.rst
hsr_slice_power,cts,0.588,0.000,0.094,-,-,-,-,runs/release_1_5_signoff.rst
hsr_slice_power,route,0.675,0.000,0.084,0,0,-,-,runs/release_1_5_signoff.rst
hsr_slice_power,spares,0.675,0.000,0.084,0,0,-,-,runs/release_1_5_signoff.rst
hsr_slice_power,signoff,0.579,0.000,0.087,0,0,377900,-,runs/release_1_5_signoff.rst
hsr_top_power,signoff,0.201,0.000,0.052,0,0,1023400,-,runs/release_1_5_signoff.rst
hsr_top_fix,synthesis,-2.477,-704.221,-,-,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,signoff,-0.380,-2.287,-0.033,0,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,signoff,-0.354,-1.305,-0.033,0,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,signoff,-0.323,-1.505,-0.017,0,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,signoff,0.000,0.000,-0.023,0,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,signoff,-0.086,-0.086,0.009,0,-,-,75.3,runs/release_1_6_signoff.rst
hsr_top_fix,placement,0.551,0.000,-,-,-,1474563,64.6,runs/release_1_6_signoff.rst
hsr_top_fix,cts,0.595,0.000,0.090,-,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,global_route,0.586,0.000,0.030,0,-,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,route,0.814,0.000,0.165,0,0,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,eco,-,-,0.061,0,0,-,-,runs/release_1_6_signoff.rst
hsr_top_fix,spares,0.626,0.000,0.149,0,0,-,75.9,runs/release_1_6_signoff.rst
hsr_top_fix,signoff,0.277,0.000,0.004,0,0,1734247,-,runs/release_1_6_signoff.rst
hsr_slice_power,signoff,0.579,0.000,0.087,0,0,377901,-,runs/release_1_6_signoff.rst
hsr_top_mend,placement,0.669,0.000,-,-,-,1477524,64.7,runs/release_1_7_signoff.rst
hsr_top_mend,cts,0.585,0.000,0.095,-,-,-,-,runs/release_1_7_signoff.rst
hsr_top_mend,global_route,0.277,0.000,-0.006,0,-,-,-,runs/release_1_7_signoff.rst
hsr_top_mend,route,1.074,0.000,0.160,0,0,-,-,runs/release_1_7_signoff.rst
hsr_top_mend,eco,-,-,0.062,0,0,-,-,runs/release_1_7_signoff.rst
hsr_top_mend,spares,0.894,0.000,0.147,0,0,-,75.7,runs/release_1_7_signoff.rst
hsr_top_mend,signoff,0.717,0.000,0.044,0,0,1727848,-,runs/release_1_7_signoff.rst
hsr_slice_power,signoff,0.579,0.000,0.087,0,0,377901,-,runs/release_1_7_signoff.rst
