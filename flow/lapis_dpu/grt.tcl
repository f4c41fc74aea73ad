# ============================================================================
# grt.tcl : lapis_dpu global route and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $level_dir clock_report.tcl]

read_db [file join $build_dir cts.odb]

# Estimates ahead of the constraints, so that the port delays count from
# the register nearest the mean clock arrival on estimated wires
estimate_parasitics -placement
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

# ---- lite_clk on global routes ---------------------------------------------
# lite_clk's entry is three long wires, which global routing lays on the
# upper layers. Their delay at SS came out 40 to 50 ps below the placement
# estimate that the clock tree stage set the root on, while clk's tree
# moved by a few picoseconds. The root is set again here, where the
# estimates follow the routes: each move evens out the two corners' errors
# at the rates that the clock tree stage measured (about 0.72 and 0.59 ps
# per um at SS and FF), and the best distance is kept.
set lite_pins [register_clock_pins lite_clk]
set partner_pins [lite_partner_pins]
set kept ""
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -global_routing
  lassign [lite_errors $lite_pins $partner_pins] ss ff
  set reach [lite_reach]
  puts [format "grt: lite_clk root %.1f um from its pin, %+.1f ps (SS) and %+.1f ps (FF) from its clk registers" $reach $ss $ff]
  set error [expr {max(abs($ss), abs($ff))}]
  if {$kept eq "" || $error < [lindex $kept 0]} { set kept [list $error $reach] }
  if {$error < 3} break
  set move [expr {-($ss + $ff) / (0.72 + 0.59)}]
  global_route -start_incremental
  place_lite_entry [expr {$reach + 0.8 * $move}]
  detailed_placement
  global_route -end_incremental
}
if {[lindex $kept 1] != [lite_reach]} {
  global_route -start_incremental
  place_lite_entry [lindex $kept 1]
  detailed_placement
  global_route -end_incremental
}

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
report_clock_groups [file join $build_dir grt_clock_groups.txt] $corners
read_slice_insertion [file join $slice_dir insertion.txt]
report_clock_balance [file join $build_dir grt_clock_balance.txt] $corners
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir grt_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir grt_hold_FF.txt]

write_db  [file join $build_dir grt.odb]
write_def [file join $build_dir grt.def]
