# ============================================================================
# insertion.tcl : clock insertion of a routed level's registers
# ============================================================================

source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]
read_db [file join $build_dir final.odb]

# No port driver, so that the clock pin's slew is set below
set in [open [file join $level_dir func.sdc]]
set text [read $in]
close $in
set sdc [file join $build_dir insertion_func.sdc]
set out [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $out $line }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}

# ---- Register arrivals by pin slew ------------------------------------------
# The mean is what a level above balances its own registers against. The
# memories are left out, as they are from the mean of the port budgets. The
# late column is the mean of the late arrivals under the constraints'
# derates, from which the port budgets count a launch.
proc late_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "insertion: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

set pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} { lappend pins $pin }
}
if {[llength $pins] == 0} { error "insertion: no register of clk in $design" }

set out [open [file join $build_dir insertion.txt] w]
puts $out [format "%-6s %8s %8s %8s %8s %8s %8s" corner slew registers mean min max late]
foreach slew {0 5 10 20 40 80 160 320} {
  set_input_transition $slew [get_ports clk]
  foreach corner $corners {
    set times [lmap pin $pins { clock_arrival_at $pin $corner }]
    set lates [lmap pin $pins { late_arrival_at $pin $corner }]
    puts $out [format "%-6s %8.1f %8d %8.1f %8.1f %8.1f %8.1f" $corner $slew [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]
  }
}
close $out
