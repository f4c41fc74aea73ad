# ============================================================================
# vt.tcl : SLVT share held under its limit
# ============================================================================

# Swaps SLVT cells with the most setup slack to their LVT twins until SLVT is
# at most max_pct of the cells, leaving cells with less than margin alone.
proc limit_slvt {max_pct margin} {
  set total 0
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr total
    if {![string match *_ASAP7_75t_SL $master]} continue
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
    lappend candidates [list $slack $cell $master]
  }
  set slvt   [llength $candidates]
  set excess [expr {$slvt - int(floor($max_pct / 100.0 * $total))}]
  puts [format "vt: SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max(1, $total)}]]
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} break
    lassign $entry slack cell master
    if {$slack < $margin} break
    replace_cell $cell [regsub {_SL$} $master {_L}]
    incr swapped
  }
  puts [format "vt: %d SLVT cells moved to LVT, SLVT now %.1f%%" $swapped [expr {100.0 * ($slvt - $swapped) / max(1, $total)}]]
}
