# ============================================================================
# route.tcl : lapis_dpu global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---- Global route -----------------------------------------------------------
# Signals on M2 to M7; M7 is the only layer over the slices. The spine's
# horizontal layers keep a share back for pin access at its dense ends.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2    0.5
set_global_routing_layer_adjustment M3-M7 0.2
global_route -congestion_report_file [file join $build_dir congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ---- Detailed route ---------------------------------------------------------
detailed_route -output_drc [file join $build_dir route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7
filler_placement $fill_cells
global_connect
check_placement

# ---- Reports ----------------------------------------------------------------
write_db  [file join $build_dir route.odb]
write_def [file join $build_dir final.def]
extract_parasitics -for_timing -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
report_place_figures $build_dir route $corners
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir route_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir route_hold_FF.txt]
