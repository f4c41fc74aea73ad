# ============================================================================
# route.tcl : lapis_dpu detailed route and final files
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $level_dir clock_report.tcl]

read_db [file join $build_dir grt.odb]

# Estimates on the global routes ahead of the constraints, so that the port
# delays count from the register nearest the mean clock arrival on them
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---- Detailed route ---------------------------------------------------------
# Signals and clocks stay on M2 to M7, with M1 left to the cells' own pins;
# M8 and M9 are the SoC's supply layers. A route that has not closed in an
# hour stops with its violations reported.
set route_layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc [file join $build_dir route_drc.rpt] {*}$route_layers -droute_time_limit 3600 -verbose 1

# ---- Repair on extracted parasitics -----------------------------------------
# Setup and hold at both corners, on extracted wires, by the layout tool's
# own step where it has one. The router's check then writes the violations
# of the final wires.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
if {[info commands routed_repair] ne ""} {
  routed_repair 5 $rules $route_layers 1500
} else {
  puts "route: no repair on extracted parasitics in this tool"
}
detailed_route -check_only -output_drc [file join $build_dir route_drc.rpt] {*}$route_layers
global_connect
check_placement -verbose

# ---- Routed database --------------------------------------------------------
# Written ahead of extraction, which drops the router's patches. The ECO
# stage takes it on to the final database.
write_db  [file join $build_dir route.odb]
write_def [file join $build_dir route.def]

# ---- Router violations ------------------------------------------------------
# A layout with violations left stops here, with its files written for a look.
set report [open [file join $build_dir route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  set_case_analysis 0 [get_ports scan_en]
  report_stage_checks $build_dir route $sdc_files [file join $build_dir route_drc.rpt]
  error "route: $violations violations left by the router"
}

# ---- Parasitics -------------------------------------------------------------
# The kit has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner $corners {
  write_spef [file join $build_dir route_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir route_$corner.spef]
}

# ---- Reports ----------------------------------------------------------------
report_place_figures $build_dir route $corners
# The checks judge functional mode, so scan_en is held at 0 again as
# the constraints hold it; repair above ran with it free.
set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir route $sdc_files [file join $build_dir route_drc.rpt]
report_clock_figures [file join $build_dir route_clocks.txt] {clk lite_clk} $corners
report_clock_groups [file join $build_dir route_clock_groups.txt] $corners
read_slice_insertion [file join $slice_dir insertion.txt]
report_clock_balance [file join $build_dir route_clock_balance.txt] $corners
report_clock_skew -digits 1 > [file join $build_dir route_skew.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir route_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir route_hold_FF.txt]
