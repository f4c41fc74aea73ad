# ============================================================================
# budgets.tcl : slice port budgets measured in every placement
# ============================================================================
# Sourced by flat_timing.tcl once the flat design is timed. The budgets are
# the slice's port delays, read from its SDC (FLAT_BUDGETS).

# ---- Budgets ----------------------------------------------------------------
set in [open $::env(FLAT_BUDGETS)]
set text [read $in]
close $in

set budgets {}
set port_delay {^\s*set_(input|output)_delay\s.*-(max|min)\s+(-?[0-9.]+)\s+\[get_ports\s+(.*)\]\s*$}
foreach {match direction side value ports} [regexp -all -inline -line $port_delay $text] {
  lappend budgets [list $direction $side $value [string trim $ports "{} "]]
}
set uncertainty [dict create]
foreach {match side value} [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)} $text] {
  dict set uncertainty $side $value
}
if {![llength $budgets] || [dict size $uncertainty] != 2} {
  error "budgets: $::env(FLAT_BUDGETS) has no port delays or lacks a setup or hold uncertainty"
}

# The last delay that names the port counts, as in the SDC.
proc port_budget {port direction side} {
  global budgets
  set found ""
  foreach entry $budgets {
    lassign $entry entry_direction entry_side value patterns
    if {$entry_direction ne $direction || $entry_side ne $side} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set found $value }
    }
  }
  return $found
}

proc port_group {port} {
  foreach {pattern group} {
    eng_req_*   "engine request"
    eng_rsp_*   "engine response"
    bank_req_*  "bank request"
    bank_rsp_*  "bank response"
    twid_*      "twiddle and schedule"
    sched_*     "twiddle and schedule"
    map_*       "map and status"
    slice_idle  "map and status"
  } {
    if {[string match $pattern $port]} { return $group }
  }
  return "index, reset and scan"
}

# ---- Clock arrival ----------------------------------------------------------
# The slice's budgets count from the mean clock arrival at its registers, so
# each placement is measured from the mean over its own registers, late for
# a launch and early for a capture.
set arrivals [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $slices} { set owner top }
  dict lappend arrivals $owner [list [pin_time $pin arrival_max_rise] [pin_time $pin arrival_min_rise]]
}

proc mean_arrival {samples index} {
  set sum 0.0
  set count 0
  foreach sample $samples {
    set value [lindex $sample $index]
    if {$value eq ""} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} { error "budgets: no clocked register to measure from" }
  return [expr {$sum / $count}]
}

set top_late [mean_arrival [dict get $arrivals top] 0]

# Each measurement sets a data time against a clock arrival of the same
# derate, so the shared clock path cancels out. Clock reconvergence credit
# would reach the outputs' required times only, so it is turned off.
set sta_crpr_enabled 0
set period [get_property [get_clocks clk] period]

# Required time of an output, taken at its driver inside the slice but only
# over the paths into the top: the driver's arrival plus the slack at the
# top's loads, edge by edge. The driver's own required time would also count
# paths that stay inside the slice, where a port net feeds logic there too.
proc outside_required {pin side} {
  set drivers [inner_pins $pin output]
  set loads [outer_loads $pin]
  if {$drivers eq [list $pin] || ![llength $loads]} {
    return [pin_extreme [list $pin] [list required_${side}_rise required_${side}_fall] [expr {$side eq "max" ? "min" : "max"}]]
  }
  set times {}
  foreach edge {rise fall} {
    set arrival [pin_extreme $drivers [list arrival_${side}_$edge] $side]
    set slack [pin_extreme $loads [list slack_${side}_$edge] min]
    if {$arrival eq "" || $slack eq ""} continue
    lappend times [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] {*}$times]
}

# The latest or earliest of some timing figures of several pins
proc pin_extreme {pins properties pick} {
  set times {}
  foreach pin $pins {
    foreach property $properties {
      set time [pin_time $pin $property]
      if {$time ne ""} { lappend times $time }
    }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::$pick {*}$times]
}

# ---- Port margins -----------------------------------------------------------
# Input: outside delay = arrival at its loads in the slice - clock arrival,
# so that the top's wire up to the pin counts as outside.
# Output: outside delay = clock edge + arrival - uncertainty - required time
# at the slice's driver, which is the share that the top takes after it.
# A margin is budget - delay for setup and delay - budget for hold.
set table [open [file join $out_dir budgets.txt] w]
puts $table [format "%-10s %-22s %9s  %-24s %9s  %-24s" slice group setup "worst pin" hold "worst pin"]

note ""
note "Slice budgets at $corner, outside share from $::env(FLAT_BUDGETS)"
note [format "%-10s %9s  %-24s %9s  %-24s %8s %8s" slice setup "worst port" hold "worst port" clock skew]
set misses 0
foreach slice $slices {
  set late  [mean_arrival [dict get $arrivals $slice] 0]
  set early [mean_arrival [dict get $arrivals $slice] 1]
  set worst [dict create]
  set untimed {}
  set unbudgeted {}

  foreach pin [get_pins $slice/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} continue
    set direction [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    set group [port_group $port]
    set margins [dict create]
    foreach side {max min} {
      set budget [port_budget $port $direction $side]
      if {$budget eq ""} {
        lappend unbudgeted $port
        continue
      }
      switch $direction,$side {
        input,max {
          set time [pin_extreme [inner_pins $pin input] {arrival_max_rise arrival_max_fall} max]
          set delay [expr {$time eq "" ? "" : $time - $late}]
        }
        input,min {
          set time [pin_extreme [inner_pins $pin input] {arrival_min_rise arrival_min_fall} min]
          set delay [expr {$time eq "" ? "" : $time - $early}]
        }
        output,max {
          set time [outside_required $pin max]
          set delay [expr {$time eq "" ? "" : $period + $early - [dict get $uncertainty setup] - $time}]
        }
        output,min {
          set time [outside_required $pin min]
          set delay [expr {$time eq "" ? "" : $late + [dict get $uncertainty hold] - $time}]
        }
      }
      if {$delay eq ""} continue
      dict set margins $side [expr {$side eq "max" ? $budget - $delay : $delay - $budget}]
    }
    if {![dict size $margins]} {
      lappend untimed $port
      continue
    }
    dict for {side margin} $margins {
      foreach scope [list $group all] {
        if {![dict exists $worst $scope $side] || $margin < [lindex [dict get $worst $scope $side] 1]} {
          dict set worst $scope $side [list $port $margin]
        }
      }
    }
  }

  foreach group [lsort -unique [lmap pin [get_pins $slice/*] { port_group [get_property $pin name] }]] {
    set line [format "%-10s %-22s" $slice $group]
    foreach side {max min} {
      if {[dict exists $worst $group $side]} {
        lassign [dict get $worst $group $side] port margin
        append line [format " %9.1f  %-24s" $margin $port]
      } else {
        append line [format " %9s  %-24s" - "untimed"]
      }
    }
    puts $table $line
  }

  set line [format "%-10s" $slice]
  foreach side {max min} check {setup hold} {
    if {![dict exists $worst all $side]} { error "budgets: no port of $slice is timed for $check" }
    lassign [dict get $worst all $side] port margin
    append line [format " %9.1f  %-24s" $margin $port]
    figure budget_${check}_margin_${corner}_$slice $margin
    incr misses [judge own-slice-budgets.$slice.${check}_$corner $margin]
  }
  append line [format " %8.1f %8.1f" $late [expr {$late - $top_late}]]
  note $line
  if {[llength $untimed]} { puts $table "$slice untimed (constant or unclocked): [lsort -unique $untimed]" }
  if {[llength $unbudgeted]} {
    puts $table "$slice without a budget: [lsort -unique $unbudgeted]"
    incr misses [judge own-slice-budgets.$slice.unbudgeted [expr {-[llength [lsort -unique $unbudgeted]]}]]
  }
}
close $table

note ""
note "Clock is the mean late arrival at the slice's registers, and skew its"
note [format "difference from the top's registers (mean %.1f ps)." $top_late]
note "[expr {$misses ? "SLICE-BUDGETS FAIL" : "SLICE-BUDGETS PASS"}] $corner"
puts $results "[expr {$misses ? "SLICE-BUDGETS FAIL" : "SLICE-BUDGETS PASS"}] $corner"
