name,figure,value
dpu_slice,cell_area_um2,5484.95
dpu_slice,core_area_um2,44845.7
dpu_slice,die_area_um2,45853.5
dpu_slice,excepted_endpoints,0
dpu_slice,exceptions,3
dpu_slice,hold_slack_ns,0.006321
dpu_slice,period_ns,0.694
dpu_slice,power_mw,142.558
dpu_slice,setup_slack_ns,0.010022
dpu_slice,synth_cells,32323
dpu_slice,timed_endpoints,28637
dpu_slice,wire_length_um,518051
dpu_slice_eco,cell_area_um2,5508.86
dpu_slice_eco,core_area_um2,44845.7
dpu_slice_eco,die_area_um2,45853.5
dpu_slice_eco,excepted_endpoints,0
dpu_slice_eco,exceptions,3
dpu_slice_eco,hold_slack_ns,0.006507
dpu_slice_eco,period_ns,0.694
dpu_slice_eco,power_mw,142.564
dpu_slice_eco,setup_slack_ns,0.010689
dpu_slice_eco,synth_cells,31939
dpu_slice_eco,timed_endpoints,28637
dpu_slice_eco,wire_length_um,519580
lapis_dpu,bench_chirps,32
lapis_dpu,bench_doppler_bins,32
lapis_dpu,bench_frame_cycles,32887
lapis_dpu,bench_lanes,4
lapis_dpu,cell_area_um2,14859
lapis_dpu,core_area_um2,465384
lapis_dpu,die_area_um2,468725
lapis_dpu,excepted_endpoints,18
lapis_dpu,exceptions,6
lapis_dpu,frame_time_ratio,1.00363
lapis_dpu,hold_slack_ns,0.004714
lapis_dpu,period_ns,0.694
lapis_dpu,power_mw,1205.61
lapis_dpu,setup_slack_ns,0.006834
lapis_dpu,synth_cells,77016
lapis_dpu,timed_endpoints,78558
lapis_dpu,wire_length_um,1.48828e+06
lapis_dpu_eco,bench_chirps,32
lapis_dpu_eco,bench_doppler_bins,32
lapis_dpu_eco,bench_frame_cycles,32887
lapis_dpu_eco,bench_lanes,4
lapis_dpu_eco,cell_area_um2,14859
lapis_dpu_eco,core_area_um2,465384
lapis_dpu_eco,die_area_um2,468725
lapis_dpu_eco,excepted_endpoints,18
lapis_dpu_eco,exceptions,6
lapis_dpu_eco,frame_time_ratio,1.00363
lapis_dpu_eco,hold_slack_ns,0.004714
lapis_dpu_eco,period_ns,0.694
lapis_dpu_eco,power_mw,1205.66
lapis_dpu_eco,setup_slack_ns,0.006834
lapis_dpu_eco,synth_cells,77016
lapis_dpu_eco,timed_endpoints,78558
lapis_dpu_eco,wire_length_um,1.48828e+06
lapis_dpu_eco2,bench_chirps,32
lapis_dpu_eco2,bench_doppler_bins,32
lapis_dpu_eco2,bench_frame_cycles,32887
lapis_dpu_eco2,bench_lanes,4
lapis_dpu_eco2,cell_area_um2,14860.6
lapis_dpu_eco2,core_area_um2,465384
lapis_dpu_eco2,die_area_um2,468725
lapis_dpu_eco2,excepted_endpoints,18
lapis_dpu_eco2,exceptions,6
lapis_dpu_eco2,frame_time_ratio,1.00363
lapis_dpu_eco2,hold_slack_ns,0.004534
lapis_dpu_eco2,period_ns,0.694
lapis_dpu_eco2,power_mw,1205.67
lapis_dpu_eco2,setup_slack_ns,0.006555
lapis_dpu_eco2,synth_cells,77016
lapis_dpu_eco2,timed_endpoints,78558
lapis_dpu_eco2,wire_length_um,1.48835e+06
lapis_dpu_eco3,bench_chirps,32
lapis_dpu_eco3,bench_doppler_bins,32
lapis_dpu_eco3,bench_frame_cycles,32887
lapis_dpu_eco3,bench_lanes,4
lapis_dpu_eco3,cell_area_um2,14864
lapis_dpu_eco3,core_area_um2,465384
lapis_dpu_eco3,die_area_um2,468725
lapis_dpu_eco3,excepted_endpoints,18
lapis_dpu_eco3,exceptions,6
lapis_dpu_eco3,frame_time_ratio,1.00363
lapis_dpu_eco3,hold_slack_ns,0.004548
lapis_dpu_eco3,period_ns,0.694
lapis_dpu_eco3,power_mw,1205.67
lapis_dpu_eco3,setup_slack_ns,0.006967
lapis_dpu_eco3,synth_cells,77580
lapis_dpu_eco3,timed_endpoints,78558
lapis_dpu_eco3,wire_length_um,1.48959e+06
