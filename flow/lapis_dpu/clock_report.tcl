# ============================================================================
# clock_report.tcl : lapis_dpu clock latency and skew figures
# ============================================================================

# Clock pins of the edge-triggered standard-cell registers of one clock;
# the slices and the chirp table are left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend pins $pin
  }
  return $pins
}

# {count min mean max} of the rising arrivals at a list of pins
proc arrival_figures {pins corner} {
  set times [lmap pin $pins { clock_arrival_at $pin $corner }]
  set count [llength $times]
  if {$count == 0} { return {0 0 0 0} }
  list $count [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::max {*}$times]
}

# Latency and skew of each clock at its registers, at each corner, and the
# arrival at the slices' clock pins; printed and written to FILE.
proc report_clock_figures {file clocks corners} {
  set slice_pins [lmap cell [get_cells -filter "ref_name == $::slice"] { get_pins [get_full_name $cell]/clk }]
  set out [open $file w]
  set line [format "%-10s %-7s %-22s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
  puts $line
  puts $out $line
  foreach corner $corners {
    foreach clock $clocks {
      lassign [arrival_figures [register_clock_pins $clock] $corner] count low mean high
      set line [format "%-10s %-7s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
        $clock $corner registers $count $low $mean $high [expr {$high - $low}]]
      puts $line
      puts $out $line
    }
    lassign [arrival_figures $slice_pins $corner] count low mean high
    set line [format "%-10s %-7s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
      clk $corner "slice clock pins" $count $low $mean $high [expr {$high - $low}]]
    puts $line
    puts $out $line
  }
  close $out
}
