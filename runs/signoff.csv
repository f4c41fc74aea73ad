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
