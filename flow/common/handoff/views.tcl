# ============================================================================
# views.tcl : abstract and timing view of a routed level
# ============================================================================
# Run once per corner (VIEW_CORNER) for the level in LEVEL. The level's
# setup must then load that corner alone, since with several corners loaded
# every view gets the slow corner's clock-to-output.

source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

if {[llength $corners] != 1} {
  error "views: $design loaded corners {$corners}; one corner per session is needed"
}
set corner [lindex $corners 0]
read_db [file join $build_dir final.odb]

# The views are written without port drivers: the timing model would count
# the driver of the clock port into every arc.
set in [open [file join $level_dir func.sdc]]
set text [read $in]
close $in
set views_sdc [file join $build_dir views_func.sdc]
set out [open $views_sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $out $line }
}
close $out
set ::clock_tree_built 1
read_sdc $views_sdc
read_spef [file join $build_dir final_$corner.spef]
write_timing_model -corner $corner -library_name ${design}_$corner [file join $build_dir ${design}_$corner.lib]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
}
