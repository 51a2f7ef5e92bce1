name,figure,value
hsr_slice,bench_frame_cycles,1088
hsr_slice,bench_idle_end_ns,221402
hsr_slice,bench_idle_start_ns,196402
hsr_slice,cell_area_um2,374164
hsr_slice,core_area_um2,1.3669e+06
hsr_slice,die_area_um2,1.39532e+06
hsr_slice,excepted_endpoints,0
hsr_slice,exceptions,2
hsr_slice,hold_slack_ns,0.081958
hsr_slice,period_ns,7.8125
hsr_slice,power_mw,33.7596
hsr_slice,setup_slack_ns,0.345073
hsr_slice,synth_cells,13163
hsr_slice,timed_endpoints,24030
hsr_slice,wire_length_um,1.45255e+06
hsr_slice_power,bench_frame_cycles,1088
hsr_slice_power,bench_idle_end_ns,221402
hsr_slice_power,bench_idle_start_ns,196402
hsr_slice_power,cell_area_um2,377901
hsr_slice_power,core_area_um2,1.3669e+06
hsr_slice_power,die_area_um2,1.39532e+06
hsr_slice_power,excepted_endpoints,0
hsr_slice_power,exceptions,2
hsr_slice_power,hold_slack_ns,0.086553
hsr_slice_power,period_ns,7.8125
hsr_slice_power,power_mw,23.3943
hsr_slice_power,setup_slack_ns,0.578832
hsr_slice_power,synth_cells,12275
hsr_slice_power,timed_endpoints,24082
hsr_slice_power,wire_length_um,1.31715e+06
hsr_slice_spares,bench_frame_cycles,1088
hsr_slice_spares,bench_idle_end_ns,221402
hsr_slice_spares,bench_idle_start_ns,196402
hsr_slice_spares,cell_area_um2,381109
hsr_slice_spares,core_area_um2,1.3669e+06
hsr_slice_spares,die_area_um2,1.39532e+06
hsr_slice_spares,excepted_endpoints,0
hsr_slice_spares,exceptions,2
hsr_slice_spares,hold_slack_ns,0.081936
hsr_slice_spares,period_ns,7.8125
hsr_slice_spares,power_mw,33.7638
hsr_slice_spares,setup_slack_ns,0.34231
hsr_slice_spares,synth_cells,13163
hsr_slice_spares,timed_endpoints,24030
hsr_slice_spares,wire_length_um,1.45808e+06
hsr_top,aspect_ratio,1.99914
hsr_top,bench_frame_cycles,1088
hsr_top,bench_idle_end_ns,221402
hsr_top,bench_idle_start_ns,196402
hsr_top,cell_area_um2,1.0015e+06
hsr_top,core_area_um2,8.65217e+06
hsr_top,die_area_um2,8.73528e+06
hsr_top,excepted_endpoints,954
hsr_top,exceptions,16
hsr_top,hold_slack_ns,0.085153
hsr_top,max_delays_ns,15
hsr_top,period_ns,7.8125
hsr_top,power_mw,195.756
hsr_top,setup_slack_ns,1.17789
hsr_top,synth_cells,39452
hsr_top,timed_endpoints,62306
hsr_top,wire_length_um,3.48086e+06
hsr_top_eco,aspect_ratio,1.99914
hsr_top_eco,bench_frame_cycles,1088
hsr_top_eco,bench_idle_end_ns,221402
hsr_top_eco,bench_idle_start_ns,196402
hsr_top_eco,cell_area_um2,1.00572e+06
hsr_top_eco,core_area_um2,8.65217e+06
hsr_top_eco,die_area_um2,8.73528e+06
hsr_top_eco,excepted_endpoints,954
hsr_top_eco,exceptions,16
hsr_top_eco,hold_slack_ns,0.092568
hsr_top_eco,max_delays_ns,15
hsr_top_eco,period_ns,7.8125
hsr_top_eco,power_mw,195.929
hsr_top_eco,setup_slack_ns,0.202875
hsr_top_eco,synth_cells,39824
hsr_top_eco,timed_endpoints,62422
hsr_top_eco,wire_length_um,3.54352e+06
hsr_top_fix,aspect_ratio,1.99914
hsr_top_fix,bench_frame_cycles,1088
hsr_top_fix,bench_idle_end_ns,229901
hsr_top_fix,bench_idle_start_ns,204901
hsr_top_fix,cell_area_um2,1.73425e+06
hsr_top_fix,core_area_um2,8.65217e+06
hsr_top_fix,die_area_um2,8.73528e+06
hsr_top_fix,excepted_endpoints,14050
hsr_top_fix,exceptions,16
hsr_top_fix,hold_slack_ns,0.004018
hsr_top_fix,max_delays_ns,15
hsr_top_fix,period_ns,7.8125
hsr_top_fix,power_mw,164.641
hsr_top_fix,setup_slack_ns,0.277304
hsr_top_fix,synth_cells,52611
hsr_top_fix,timed_endpoints,88680
hsr_top_fix,wire_length_um,6.26819e+06
hsr_top_mend,aspect_ratio,1.99914
hsr_top_mend,bench_frame_cycles,1088
hsr_top_mend,bench_idle_end_ns,229901
hsr_top_mend,bench_idle_start_ns,204901
hsr_top_mend,cell_area_um2,1.72785e+06
hsr_top_mend,core_area_um2,8.65217e+06
hsr_top_mend,die_area_um2,8.73528e+06
hsr_top_mend,excepted_endpoints,14050
hsr_top_mend,exceptions,16
hsr_top_mend,hold_slack_ns,0.044293
hsr_top_mend,max_delays_ns,15
hsr_top_mend,period_ns,7.8125
hsr_top_mend,power_mw,166.102
hsr_top_mend,setup_slack_ns,0.716533
hsr_top_mend,synth_cells,52585
hsr_top_mend,timed_endpoints,88680
hsr_top_mend,wire_length_um,6.4346e+06
hsr_top_metal,aspect_ratio,1.99914
hsr_top_metal,bench_frame_cycles,1088
hsr_top_metal,bench_idle_end_ns,221402
hsr_top_metal,bench_idle_start_ns,196402
hsr_top_metal,cell_area_um2,1.0234e+06
hsr_top_metal,core_area_um2,8.65217e+06
hsr_top_metal,die_area_um2,8.73528e+06
hsr_top_metal,excepted_endpoints,954
hsr_top_metal,exceptions,16
hsr_top_metal,hold_slack_ns,0.092776
hsr_top_metal,max_delays_ns,15
hsr_top_metal,period_ns,7.8125
hsr_top_metal,power_mw,195.952
hsr_top_metal,setup_slack_ns,0.201106
hsr_top_metal,synth_cells,39752
hsr_top_metal,timed_endpoints,62358
hsr_top_metal,wire_length_um,3.55527e+06
hsr_top_power,aspect_ratio,1.99914
hsr_top_power,bench_frame_cycles,1088
hsr_top_power,bench_idle_end_ns,221402
hsr_top_power,bench_idle_start_ns,196402
hsr_top_power,cell_area_um2,1.0234e+06
hsr_top_power,core_area_um2,8.65217e+06
hsr_top_power,die_area_um2,8.73528e+06
hsr_top_power,excepted_endpoints,954
hsr_top_power,exceptions,16
hsr_top_power,hold_slack_ns,0.051756
hsr_top_power,max_delays_ns,15
hsr_top_power,period_ns,7.8125
hsr_top_power,power_mw,154.394
hsr_top_power,setup_slack_ns,0.201106
hsr_top_power,synth_cells,39752
hsr_top_power,timed_endpoints,62358
hsr_top_power,wire_length_um,3.55527e+06
hsr_top_spares,aspect_ratio,1.99914
hsr_top_spares,bench_frame_cycles,1088
hsr_top_spares,bench_idle_end_ns,221402
hsr_top_spares,bench_idle_start_ns,196402
hsr_top_spares,cell_area_um2,1.0234e+06
hsr_top_spares,core_area_um2,8.65217e+06
hsr_top_spares,die_area_um2,8.73528e+06
hsr_top_spares,excepted_endpoints,954
hsr_top_spares,exceptions,16
hsr_top_spares,hold_slack_ns,0.092619
hsr_top_spares,max_delays_ns,15
hsr_top_spares,period_ns,7.8125
hsr_top_spares,power_mw,195.952
hsr_top_spares,setup_slack_ns,0.202801
hsr_top_spares,synth_cells,39824
hsr_top_spares,timed_endpoints,62422
hsr_top_spares,wire_length_um,3.55455e+06
