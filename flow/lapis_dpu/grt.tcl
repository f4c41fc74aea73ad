# ============================================================================
# grt.tcl : lapis_dpu global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $level_dir clock_report.tcl]

read_db [file join $build_dir cts.odb]
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---- Global route -----------------------------------------------------------
# The spine's horizontal layers are M2, M4 and M6, and M7 is the only layer
# over the slices. M2 keeps half its capacity for pin access beside the
# rails. Overflow stops the script here, with the congestion report written,
# so a route that does not converge never reaches repair and detailed routing.
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file [file join $build_dir grt_congestion.rpt] -verbose

# ---- Repair on global routes ------------------------------------------------
estimate_parasitics -global_routing
report_place_figures $build_dir grt_before_repair $corners

# The router follows the repairs' edits, and the legalizer's moves between
# the incremental calls.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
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
# The checks judge functional mode, so scan_en is held at 0 again as
# the constraints hold it; repair above ran with it free.
set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir grt $sdc_files
report_clock_figures [file join $build_dir grt_clocks.txt] {clk lite_clk} $corners
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir grt_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir grt_hold_FF.txt]

write_db  [file join $build_dir grt.odb]
write_def [file join $build_dir grt.def]
