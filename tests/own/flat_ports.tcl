# ============================================================================
# flat_ports.tcl : top port paths against both reference registers
# ============================================================================
# Sourced by flat_timing.tcl after every other figure of the session.

# ---- Worst port paths -------------------------------------------------------
# {slack startpoint endpoint} of the worst path from an input or to an
# output, or an empty list where no port path is timed
proc worst_port_path {side} {
  set worst {}
  foreach {option objects} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path [find_timing_paths $option $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $worst
}

# {port {clock early late}} of every clocked input, to see the delays move
proc input_arrivals {} {
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    with_output_to_variable text [list report_arrival -digits 6 $port]
    if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} continue
    foreach time [list $early $late] {
      if {![string is double -strict $time] && $time ne "---"} {
        error "flat: unreadable arrival at [get_full_name $port]: [string trim $text]"
      }
    }
    dict set found [get_full_name $port] [list $clock $early $late]
  }
  return $found
}

set port_clocks {clk lite_clk}

# ---- Reference both ---------------------------------------------------------
# The constraints as read count from the register nearest the mean over both
# levels. The choice is made again here from the same arrivals, and must be
# the one that at_mean_arrival made.
set references [dict create]
foreach clock $port_clocks {
  set chosen [at_mean_arrival $clock]
  if {[llength $chosen] != 4 || [lindex $chosen 2] ne "-reference_pin"} {
    error "flat: at_mean_arrival $clock gives no reference register ($chosen)"
  }
  set both [nearest_mean [clock_sinks $clock]]
  if {[get_full_name [lindex $chosen 3]] ne [lindex $both 0]} {
    error "flat: at_mean_arrival $clock chose [get_full_name [lindex $chosen 3]], the measurement [lindex $both 0]"
  }
  set top_sinks [sinks_of [clock_sinks $clock] top]
  if {![dict size $top_sinks]} { error "flat: no $clock register in the top" }
  dict set references $clock both $both
  dict set references $clock top [nearest_mean $top_sinks]
}

set paths [dict create]
foreach side {max min} {
  dict set paths both $side [worst_port_path $side]
  if {[dict get $paths both $side] eq ""} { error "flat: no port path timed ($side) against reference both" }
}
set arrivals_both [input_arrivals]
foreach {side slacks} [list max $setup min $hold] {
  if {abs([lindex [dict get $paths both $side] 0] - [dict get $slacks top_ports]) > 0.05} {
    error "flat: the worst $side port path, [dict get $paths both $side], is not the port group's ([dict get $slacks top_ports])"
  }
}

# ---- Reference top ----------------------------------------------------------
# A copy of the constraints in which at_mean_arrival gives the top's own
# register, defined right after the line that sources the procs it replaces
set in [open $::env(FLAT_SDC)]
set text [read $in]
close $in
set lines [split $text \n]
set at [lsearch -regexp $lines {^\s*source\s+\S*/sdc\.tcl\s*$}]
if {$at < 0} { error "flat: $::env(FLAT_SDC) does not source the sign-off constraint procs" }
set override {proc at_mean_arrival {clock} { list -clock $clock -reference_pin $::top_reference($clock) }}
set top_sdc [file join $out_dir [file rootname [file tail $::env(FLAT_SDC)]]_top_reference.sdc]
set out [open $top_sdc w]
puts -nonewline $out [join [linsert $lines [expr {$at + 1}] $override] \n]
close $out

foreach clock $port_clocks {
  set top_reference($clock) [lindex [dict get $references $clock top] 1]
}
read_sdc $top_sdc
set_propagated_clock [all_clocks]

foreach side {max min} {
  dict set paths top $side [worst_port_path $side]
  if {[dict get $paths top $side] eq ""} { error "flat: no port path timed ($side) against reference top" }
}
set arrivals_top [input_arrivals]

# The register paths must time as before the second reading.
set setup_again [group_slacks max]
set hold_again  [group_slacks min]
if {abs([dict get $setup_again registers] - [dict get $setup registers]) > 0.05
    || abs([dict get $hold_again registers] - [dict get $hold registers]) > 0.05} {
  error "flat: the register paths moved when the port delays were read again"
}

# ---- Delays moved -----------------------------------------------------------
# Every input of a clock must move by the spread between its two reference
# registers, early and late.
note ""
note [format "%-9s %-9s %-56s %9s %9s %9s" clock reference register early late midway]
foreach clock $port_clocks {
  foreach reference {both top} {
    lassign [dict get $references $clock $reference] name pin early late midway mean
    note [format "%-9s %-9s %-56s %9.2f %9.2f %9.2f" $clock $reference $name $early $late $midway]
    figure flat_${prefix}reference_${reference}_${clock}_$corner $name
    figure flat_${prefix}reference_${reference}_${clock}_early_$corner $early
    figure flat_${prefix}reference_${reference}_${clock}_late_$corner $late
    figure flat_${prefix}reference_${reference}_${clock}_mean_$corner $mean
  }
  set spread_early [expr {[lindex [dict get $references $clock both] 2] - [lindex [dict get $references $clock top] 2]}]
  set spread_late  [expr {[lindex [dict get $references $clock both] 3] - [lindex [dict get $references $clock top] 3]}]
  figure flat_${prefix}reference_spread_${clock}_early_$corner [format %.2f $spread_early]
  figure flat_${prefix}reference_spread_${clock}_late_$corner [format %.2f $spread_late]

  set moved 0
  dict for {port arrival} $arrivals_both {
    lassign $arrival port_clock early late
    if {$port_clock ne [get_name [get_clocks $clock]]} continue
    if {![dict exists $arrivals_top $port]} { error "flat: $port has no arrival against reference top" }
    lassign [dict get $arrivals_top $port] - early_top late_top
    foreach before [list $early $late] after [list $early_top $late_top] spread [list $spread_early $spread_late] {
      if {($before eq "---") != ($after eq "---")} { error "flat: $port is timed against one reference only" }
      if {$before eq "---"} continue
      if {abs(($before - $after) - $spread) > 0.05} {
        error [format "flat: %s moved by %.3f, against a spread of %.3f" $port [expr {$before - $after}] $spread]
      }
      incr moved
    }
  }
  if {$moved == 0} { error "flat: no input port of $clock to follow its reference" }
  note [format "%-9s spread both - top: early %.2f ps, late %.2f ps, followed by %d input arrivals" $clock $spread_early $spread_late $moved]
}

# ---- Slack ------------------------------------------------------------------
note ""
note [format "%-9s %-6s %9s  %-28s %s" reference check slack port endpoint]
foreach reference {both top} {
  foreach side {max min} {
    lassign [dict get $paths $reference $side] slack from to
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set port [expr {[string first / $from] < 0 ? $from : $to}]
    note [format "%-9s %-6s %9.2f  %-28s %s" $reference $check $slack $port "$from -> $to"]
  }
}

foreach side {max min} check {setup hold} {
  set slack [lindex [dict get $paths top $side] 0]
  figure flat_${prefix}${check}_ports_top_wns_$corner $slack
  incr misses [judge $key.ports_top_${check}_$corner $slack]
}
