# ============================================================================
# route.tcl : dpu_slice detailed route and final files
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir grt.odb]
set ::clock_tree_built 1
read_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---- Detailed route ---------------------------------------------------------
# Signals and clocks stay on M1 to M6. M1 is left to the cells' own pins.
set drc_report [file join $build_dir route_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
global_connect
check_placement -verbose

# ---- Final database ---------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]

# ---- Parasitics -------------------------------------------------------------
# The kit has one set of extraction rules, so every corner gets the same RC.
# The typical file serves the typical timing view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
foreach corner {SS TT FF} {
  write_spef [file join $build_dir final_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}

# ---- Reports ----------------------------------------------------------------
report_place_figures $build_dir route $corners
report_stage_checks $build_dir route $sdc_files $drc_report
report_clock_skew -digits 1 > [file join $build_dir route_skew.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir route_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir route_hold_FF.txt]

# ---- Router violations ------------------------------------------------------
# A layout with violations left fails the stage once its files and reports
# are written.
set violations [count_router_violations $drc_report]
if {$violations != 0} { error "route: router violations: $violations" }
