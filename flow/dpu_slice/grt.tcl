# ============================================================================
# grt.tcl : dpu_slice global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
read_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---- Global route -----------------------------------------------------------
# A quarter of each layer is held back for pin access and vias. A route that
# leaves gcell edges with no free track stops the script here, and is not
# taken on to repair and detailed routing.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file [file join $build_dir grt_congestion.rpt] -verbose

# ---- Repair on global routes ------------------------------------------------
estimate_parasitics -global_routing
report_place_figures $build_dir grt_before_repair $corners

# The router follows the repairs' edits as the estimates ask for them, and
# the legalizer's moves between the incremental calls.
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
optimize_mirroring
global_route -end_incremental

# ---- Fill -------------------------------------------------------------------
# Fill and decap cells go in ahead of detailed routing, so the router sees
# the decaps' M1 shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -global_routing
report_place_figures $build_dir grt $corners
report_stage_checks $build_dir grt $sdc_files
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir grt_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir grt_hold_FF.txt]

write_db  [file join $build_dir grt.odb]
write_def [file join $build_dir grt.def]
