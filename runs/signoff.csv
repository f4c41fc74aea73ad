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
