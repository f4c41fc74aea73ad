# ============================================================================
# reports.tcl : stage figures
# ============================================================================

# Cells, areas, utilization and slack of the design in hand, printed and
# written to STAGE_figures.txt in the build folder.
proc report_place_figures {build_dir stage corners} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create cells 0 taps 0 macros 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 slvt 0 flops 0 scan_flops 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[string match *_SL $name]} { dict incr figures slvt }
      if {[string match DFF* $name]} { dict incr figures flops }
      if {[string match SDF* $name]} { dict incr figures scan_flops }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  dict set figures core_area $core_area
  dict set figures utilization_pct [expr {100.0 * ([dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]) / $core_area}]
  dict set figures slvt_pct [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]
  foreach name $corners {
    dict set figures setup_wns_$name [worst_slack -max -corner $name]
    dict set figures setup_tns_$name [total_negative_slack -max -corner $name]
    dict set figures hold_wns_$name  [worst_slack -min -corner $name]
  }
  set out [open [file join $build_dir ${stage}_figures.txt] w]
  dict for {key value} $figures {
    set line [format "%-20s %s" $key [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}]]
    puts $line
    puts $out $line
  }
  close $out
}
