# ============================================================================
# clock_groups_of.tcl : clock sink groups of a stage's database, after the fact
# ============================================================================
# Writes the group table of clock_report.tcl (report_clock_groups) and the
# balance between the slices' and the top's registers for one stage of a
# top build, so that a build of an earlier commit can be measured with the
# same groups as the current flow. Run in a layout session with:
#   FLOW_DIR      the flow of the build (its setup.tcl sets the wire RC that
#                 its stages estimated with)
#   BUILD_DIR     the build folder
#   GROUP_STAGE   cts or grt (estimated wires) or route (its extraction)
#   GROUP_OUT     prefix of the two files written
#   INSERTION     the slice's insertion.txt
# clock_report.tcl is taken from the flow beside this script.

source [file join $::env(FLOW_DIR) lapis_dpu setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set stage $::env(GROUP_STAGE)
read_db [file join $build_dir $stage.odb]
switch $stage {
  route   { foreach corner $corners { read_spef -corner $corner [file join $build_dir route_$corner.spef] } }
  grt     { estimate_parasitics -global_routing }
  cts     { estimate_parasitics -placement }
  default { error "clock groups: no stage $stage" }
}
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
read_slice_insertion $::env(INSERTION)
report_clock_groups $::env(GROUP_OUT)_groups.txt $corners
set out [open $::env(GROUP_OUT)_balance.txt w]
foreach corner $corners {
  set slices [lmap cell [get_cells -filter "ref_name == $::slice"] { slice_pin_register_arrival [get_pins [get_full_name $cell]/clk] $corner }]
  set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
  set top_mean [lindex [arrival_figures [register_clock_pins clk] $corner] 2]
  puts $out [format "%s slice_regs %.1f top_regs %.1f difference %+.1f" $corner $slice_mean $top_mean [expr {$slice_mean - $top_mean}]]
}
close $out
