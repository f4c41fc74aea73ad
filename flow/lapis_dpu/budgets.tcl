# ============================================================================
# budgets.tcl : the slice's port budgets as targets of the top's ECO stage
# ============================================================================
# The slice is signed off against port delays that leave the top a fixed
# share of each hop (416 ps of the 694 ps cycle on every input, and a hold
# budget of 0 on every port), counted from the mean clock arrival at the
# slice's registers. The top's own timing reads the slice's timing view,
# which holds the slice's actual paths: a port that the top meets can still
# take more than its share. With the top's registers balanced against the
# slice's registers, there is no clock skew left to cover that, so the ECO
# stage repairs against the budgets themselves:
#
# - each slice input gets a required time at SS of the slice's mean late
#   register arrival plus its budget, less a guard for the wire inside the
#   slice up to its first cells;
# - each slice output whose hold share (outside delay less budget, without
#   clock reconvergence credit, as the budgets count) lies below a guard
#   at SS or FF gets a delay buffer in front of its loads in the top.
#
# Sourced by eco.tcl after clock_report.tcl and read_slice_insertion.

# Port delays of the slice's constraints: {direction side value patterns}
proc read_slice_budgets {sdc_file} {
  set in [open $sdc_file]
  set text [read $in]
  close $in
  set budgets {}
  set port_delay {^\s*set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(.*)\]\s*$}
  foreach {match direction side value ports} [regexp -all -inline -line $port_delay $text] {
    lappend budgets [list $direction $side $value [string trim $ports "{} "]]
  }
  if {![llength $budgets]} { error "budgets: $sdc_file has no port delays" }
  if {![regexp -line {^\s*set_clock_uncertainty\s+-hold\s+(\S+)} $text -> ::slice_hold_uncertainty]} {
    error "budgets: $sdc_file has no hold uncertainty"
  }
  set ::slice_budgets $budgets
}

# The last delay that names the port counts, as in the SDC.
proc slice_port_budget {port direction side} {
  set found ""
  foreach entry $::slice_budgets {
    lassign $entry entry_direction entry_side value patterns
    if {$entry_direction ne $direction || $entry_side ne $side} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set found $value }
    }
  }
  return $found
}

# Late clock arrival at a pin under the constraints' derates
proc late_clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "budgets: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Mean late arrival at a slice's registers
proc slice_late_arrival {slice corner} {
  set pin [get_pins $slice/clk]
  expr {[late_clock_arrival $pin $corner] + [slice_late_insertion_at $corner [get_property $pin slew_max_rise]]}
}

proc slice_instances {} {
  lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::slice"] { get_full_name $cell }]
}

proc slice_pins_of {slice direction} {
  set pins {}
  foreach pin [get_pins $slice/*] {
    set name [get_property $pin name]
    if {$name eq "clk"} continue
    if {([get_property $pin direction] eq "input") == ($direction eq "input")} { lappend pins [list $pin $name] }
  }
  return $pins
}

# ---- Inputs: maximum delay --------------------------------------------------
# Returns the number of pins constrained. The exceptions stand until
# release_slice_input_budgets takes them back.
proc constrain_slice_input_budgets {guard} {
  set ::slice_input_budget_pins {}
  set limits [dict create]
  set out [open [file join $::build_dir eco_input_budgets.txt] w]
  puts $out [format "%-10s %12s %10s" slice late_SS limits]
  foreach slice [slice_instances] {
    set late [slice_late_arrival $slice SS]
    set count 0
    foreach entry [slice_pins_of $slice input] {
      lassign $entry pin name
      set budget [slice_port_budget $name input max]
      if {$budget eq ""} continue
      set limit [expr {$late + $budget - $guard}]
      set_max_delay $limit -to $pin
      dict set limits [get_full_name $pin] [list $pin $limit]
      incr count
    }
    puts $out [format "%-10s %12.1f %10d" $slice $late $count]
  }
  close $out
  # The check at the pin keeps the capture clock's latency and the view's
  # setup time, and takes the delay in place of the period: each delay is
  # set again, once every offset is read, so that the required time at SS
  # is the limit.
  set offsets [dict create]
  dict for {name entry} $limits {
    lassign $entry pin limit
    set paths [find_timing_paths -path_delay max -corner SS -to $pin -group_path_count 1]
    if {[llength $paths] != 1} {
      dict set offsets $name ""
      continue
    }
    dict set offsets $name [expr {[get_property [lindex $paths 0] required] - $limit}]
  }
  dict for {name entry} $limits {
    lassign $entry pin limit
    set offset [dict get $offsets $name]
    if {$offset eq ""} {
      unset_path_exceptions -to $pin
      continue
    }
    set_max_delay -reset_path [expr {$limit - $offset}] -to $pin
    lappend ::slice_input_budget_pins $pin
  }
  llength $::slice_input_budget_pins
}

proc release_slice_input_budgets {} {
  if {[llength $::slice_input_budget_pins]} {
    unset_path_exceptions -to $::slice_input_budget_pins
  }
}

# Setup share of every constrained input at SS: its limit less its arrival
proc slice_input_budget_misses {} {
  set misses {}
  foreach pin $::slice_input_budget_pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 0} { lappend misses [list [get_full_name $pin] $slack] }
  }
  return $misses
}

# ---- Outputs: hold share ----------------------------------------------------
# Hold share of an output at a corner: the slice's mean late register
# arrival plus the hold uncertainty, less the output's required time (its
# arrival less its hold slack without reconvergence credit), less the
# budget. Empty where no top register is reached.
proc slice_output_hold_share {pin name late corner} {
  set budget [slice_port_budget $name output min]
  if {$budget eq ""} { return "" }
  set paths [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1]
  if {[llength $paths] != 1} { return "" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
  set arrival ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set arrival [get_property $point arrival] }
  }
  if {$arrival eq ""} { return "" }
  expr {$late + $::slice_hold_uncertainty - ($arrival - $slack) - $budget}
}

# Top loads of a slice output's net: leaf input pins outside every slice
proc slice_output_top_loads {pin} {
  set loads {}
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] ne "input" || [get_property $other is_hierarchical]} continue
    set owner [lindex [split [get_full_name $other] /] 0]
    if {[get_cells -quiet $owner] ne "" && [get_property [get_cells $owner] ref_name] eq $::slice} continue
    lappend loads $other
  }
  return $loads
}

# Outputs whose hold share lies below GUARD at any corner get a delay
# buffer in front of their top loads, one at a time up to MAX_STAGES, while
# the setup slack through them at SS stays above SETUP_FLOOR. Writes the
# shares before and after into eco_output_budgets.txt and returns the
# number of buffers inserted.
proc repair_slice_output_budgets {corners guard setup_floor buffer_cell max_stages} {
  set saved $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set out [open [file join $::build_dir eco_output_budgets.txt] w]
  puts $out [format "%-34s %-6s %9s %9s %8s" pin corner before after buffers]
  set inserted 0
  foreach slice [slice_instances] {
    set late [dict create]
    foreach corner $corners { dict set late $corner [slice_late_arrival $slice $corner] }
    foreach entry [slice_pins_of $slice output] {
      lassign $entry pin name
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack > 150} continue
      set shares [dict create]
      foreach corner $corners {
        set share [slice_output_hold_share $pin $name [dict get $late $corner] $corner]
        if {$share ne ""} { dict set shares $corner $share }
      }
      if {![dict size $shares] || [tcl::mathfunc::min {*}[dict values $shares]] >= $guard} continue
      set before $shares
      set stages 0
      while {$stages < $max_stages && [tcl::mathfunc::min {*}[dict values $shares]] < $guard} {
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $setup_floor} break
        set loads [slice_output_top_loads $pin]
        if {![llength $loads]} break
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name slice_hold -net_name slice_hold
        incr stages
        incr inserted
        foreach corner [dict keys $shares] {
          dict set shares $corner [slice_output_hold_share $pin $name [dict get $late $corner] $corner]
        }
      }
      dict for {corner share} $before {
        puts $out [format "%-34s %-6s %9.1f %9.1f %8d" [get_full_name $pin] $corner $share [dict get $shares $corner] $stages]
      }
    }
  }
  close $out
  set ::sta_crpr_enabled $saved
  return $inserted
}

# ---- Top's port budgets under the reference that flat timing takes --------
# The top's constraints count each port delay of clk from the register
# nearest the mean clock arrival (midway between early and late) over every
# clk register. In the top's own session the slices are views, so those are
# the top's registers; flat timing counts the slices' registers too, so its
# reference lies their share (47,392 of 65,285 registers) of their offset
# from the top's away, and a port path that the top meets can miss flat.
# A later reference is the same as a larger input delay and a smaller output
# delay. Each clk port delay of the constraints is set a second time with
# -add_delay, moved by the offset of the flat mean from the top's at SS and
# at FF, and the larger maximum and the smaller minimum of each port then
# bind, so that repair meets the ports under either reference. GUARD is
# added where a later reference binds (input maximum, output minimum), for
# the reference register's own distance from the mean and the estimate of
# the slices' registers: on TF24 the top's session and flat timing differed
# by 3.6 ps at the worst input port against an offset of 3.5 ps. Returns
# the offsets; release_port_reference sets the constraints' own delays
# again.
proc constrain_ports_to_flat_reference {sdc_file corners guard} {
  set top_pins [register_clock_pins clk]
  set slice_pins [lmap slice [slice_instances] { get_pins $slice/clk }]
  set top_count [llength $top_pins]
  set registers [expr {$top_count + $::slice_register_count * [llength $slice_pins]}]
  set offsets [dict create]
  foreach corner $corners {
    set top [lindex [arrival_figures $top_pins $corner] 2]
    set slices [tcl::mathop::+ {*}[lmap pin $slice_pins { slice_pin_register_arrival $pin $corner }]]
    set mean [expr {($top * $top_count + $::slice_register_count * $slices) / $registers}]
    dict set offsets $corner [expr {$mean - $top}]
  }

  set in [open $sdc_file]
  set lines [split [read $in] \n]
  close $in
  namespace eval ::flat_reference {}
  set ::flat_reference::core [at_mean_arrival clk]
  set ::flat_reference_lines {}
  set delay_line {^\s*set_(input|output)_delay\s+\{\*\}\$core\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$}
  foreach line $lines {
    if {[regexp {^\s*set\s+core_scan_(in|out)\s} $line]} {
      namespace eval ::flat_reference $line
    } elseif {[regexp $delay_line $line -> direction side value ports]} {
      lappend ::flat_reference_lines $line
      dict for {corner offset} $offsets {
        set moved [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
        if {"$direction $side" eq "input max"} { set moved [expr {$moved + $guard}] }
        if {"$direction $side" eq "output min"} { set moved [expr {$moved - $guard}] }
        namespace eval ::flat_reference [list set_${direction}_delay {*}$::flat_reference::core -$side $moved -add_delay] $ports
      }
    }
  }
  if {![llength $::flat_reference_lines]} { error "budgets: $sdc_file has no clk port delays" }
  return $offsets
}

# Each line set once more without -add_delay, which replaces the delays of
# its clock edge with the constraints' own.
proc release_port_reference {} {
  foreach line $::flat_reference_lines { namespace eval ::flat_reference $line }
}
