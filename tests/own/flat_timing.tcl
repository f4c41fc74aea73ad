# ============================================================================
# flat_timing.tcl : lapis_dpu timed flat with its routed slices
# ============================================================================
# One mode and one corner per session, as in sign-off. The make rules in
# flat.mk set the FLAT_* variables and read result.txt.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set checks    $::env(FLAT_CHECKS)
file mkdir $out_dir

set results [open [file join $out_dir result.txt] w]
set summary [open [file join $out_dir summary.txt] w]
set figures [open [file join $out_dir figures.txt] w]

# ---- Pending list -----------------------------------------------------------
# Known misses of the project's own checks stand under keys without a colon.
set pending [dict create]
if {$::env(FLAT_PENDING) ne ""} {
  set in [open $::env(FLAT_PENDING)]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*([^#\s:]+)\s+(.*)$} $line -> key text]} { dict set pending $key [string trim $text] }
  }
  close $in
}

# A negative figure fails unless its key is on the pending list. Returns 1
# for a miss that is not listed.
proc judge {key value} {
  global pending results
  if {$value >= 0} {
    puts $results [format "PASS   %-48s %9.1f" $key $value]
    return 0
  }
  if {[dict exists $pending $key]} {
    puts $results [format "LISTED %-48s %9.1f   pending: %s" $key $value [dict get $pending $key]]
    return 0
  }
  puts $results [format "FAIL   %-48s %9.1f" $key $value]
  return 1
}

proc figure {name value} {
  global figures
  puts $figures [format "%-44s %s" $name [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]]
}

proc note {text} {
  global summary
  puts $summary $text
}

# A pin's figure as a number, or an empty string for INF and untimed pins
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# Leaf pins inside the slice on the net of a slice pin, of one direction. A
# port whose net inside has another name (an assigned scan output) stands
# for itself.
proc inner_pins {pin direction} {
  set found {}
  foreach inner [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {[get_property $inner direction] eq $direction} { lappend found $inner }
  }
  if {![llength $found]} { return [list $pin] }
  return $found
}

# The top's leaf loads on the net of a slice output, empty where it only
# enters slices
proc outer_loads {pin} {
  set loads {}
  foreach outer [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $outer direction] eq "input" && ![get_property $outer is_hierarchical]} { lappend loads $outer }
  }
  return $loads
}

# Early and late rising arrival at a pin, from the clock's rising edge, as
# {early late midway}. Parsed from report_arrival, as the constraints'
# at_mean_arrival reads it; a pin without that arrival is an error.
proc rise_arrival {pin clock} {
  set scene [lindex [sta::scenes] 0]
  with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "flat: no rising $clock arrival at [get_full_name $pin]"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  list [expr {$early - $rise}] [expr {$late - $rise}] [expr {($early + $late) / 2 - $rise}]
}

# Clock pins of the clock's rising-edge registers, as the constraints count
# them (macros and clock gates left out), each name with {pin early late
# midway}. Measured once for each clock and kept.
proc clock_sinks {clock} {
  global sinks_measured
  if {[info exists sinks_measured($clock)]} { return $sinks_measured($clock) }
  if {[llength [sta::scenes]] != 1} { error "flat: the session has [llength [sta::scenes]] scenes, not one" }
  set found [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    dict set found [get_full_name $pin] [list $pin {*}[rise_arrival $pin $clock]]
  }
  if {![dict size $found]} { error "flat: $clock reaches no rising-edge register" }
  set sinks_measured($clock) $found
  return $found
}

# The part of a sink list in the slices or in the top
proc sinks_of {sinks level} {
  dict filter $sinks script {name sink} {
    expr {[string match u_slice_*/* $name] == ($level eq "slices")}
  }
}

proc mean_midway {sinks} {
  set sum 0.0
  dict for {name sink} $sinks { set sum [expr {$sum + [lindex $sink 3]}] }
  expr {$sum / [dict size $sinks]}
}

# The register nearest the mean midway arrival, ties to the first name, as
# at_mean_arrival ranks them. Returns {name pin early late midway mean}.
proc nearest_mean {sinks} {
  set mean [mean_midway $sinks]
  set ranked {}
  dict for {name sink} $sinks { lappend ranked [list [expr {abs([lindex $sink 3] - $mean)}] $name] }
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  list $name {*}[dict get $sinks $name] $mean
}

# The clock registers that take data from the cells given or send data to
# them, by instance
proc data_partners {cells sinks {skip {}}} {
  set by_cell [dict create]
  dict for {name sink} $sinks { dict set by_cell [get_full_name [[lindex $sink 0] instance]] $name }
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_full_name $pin] ni $skip} { lappend inputs $pin }
  }
  set partners [dict create]
  foreach pin [concat [get_fanout -from $outputs -endpoints_only] [get_fanin -to $inputs -startpoints_only]] {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $by_cell $cell]} {
      set name [dict get $by_cell $cell]
      dict set partners $name [dict get $sinks $name]
    }
  }
  return $partners
}

# ---- Libraries --------------------------------------------------------------
# The memories have a typical view only, read at every corner.
set memories {}
foreach lib [concat $::env(LIB_FILES_$corner) $::env(SRAM_LIBS)] { read_liberty $lib }
foreach lib $::env(SRAM_LIBS) { lappend memories [file rootname [file tail $lib]] }

# ---- Netlists ---------------------------------------------------------------
# No timing view of the slice is read, so every dpu_slice instance links to
# the slice's routed netlist.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lapis_dpu

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == dpu_slice" *] { get_full_name $cell }]]
note "$mode $corner: [llength $slices] dpu_slice instances linked as netlists"
if {[llength $slices] == 0} { error "flat: no dpu_slice instance in lapis_dpu" }
if {[llength [get_cells [lindex $slices 0]/*]] == 0} { error "flat: [lindex $slices 0] has no cells" }

# ---- Parasitics -------------------------------------------------------------
# The top's SPEF, then the slice's SPEF once for every placement; the
# mirrored slices have the same layout. Nets across the slice edge join both
# files' wires at the slice pin.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }

# ---- Constraints ------------------------------------------------------------
# Read after the parasitics, as in sign-off, since the SDC counts port delays
# from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The slice's memories, which the top's SDC does not name, get the same 10%
# derate as in the slice's own constraints.
foreach memory $memories {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# ---- Annotation -------------------------------------------------------------
# Drivers without parasitics count only where they have a load; the adders'
# unused carry and sum outputs have none.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} { incr unannotated }
}
note "$mode $corner: $unannotated loaded nets without parasitics"

if {"timing" in $checks} {

# ---- Slack ------------------------------------------------------------------
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set key    [expr {$mode eq "func" ? "own-flat-timing" : "own-flat-timing.$mode"}]
set misses 0

# The top's port delays count from the mean clock arrival at the registers,
# which in the flat design takes in the slices' registers too, so that the
# reference register can move into a slice. Paths from and to the top's
# ports are therefore judged in a group of their own.
group_path -name top_ports -from [all_inputs -no_clocks]
group_path -name top_ports -to [all_outputs]

# Worst slack of the register paths and of the port paths, from the group
# table of report_checks
proc group_slacks {side} {
  with_output_to_variable text { report_checks -path_delay $side -format slack_only }
  set slacks [dict create registers "" top_ports ""]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)$} [string trim $line] -> group slack]} continue
    set kind [expr {$group eq "top_ports" ? "top_ports" : "registers"}]
    set worst [dict get $slacks $kind]
    if {$worst eq "" || $slack < $worst} { dict set slacks $kind $slack }
  }
  return $slacks
}

set setup [group_slacks max]
set hold  [group_slacks min]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_tns  [total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
if {[dict get $setup registers] eq "" || [dict get $hold registers] eq ""} {
  error "flat: no register path timed in $mode at $corner"
}

with_output_to_variable text { set clean [check_setup -unconstrained_endpoints -verbose] }
set unconstrained [expr {$clean ? 0 : -1}]
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained

figure flat_${prefix}setup_wns_$corner       [dict get $setup registers]
figure flat_${prefix}setup_ports_wns_$corner [dict get $setup top_ports]
figure flat_${prefix}setup_tns_$corner       $setup_tns
figure flat_${prefix}setup_failing_$corner   $setup_failing
figure flat_${prefix}hold_wns_$corner        [dict get $hold registers]
figure flat_${prefix}hold_ports_wns_$corner  [dict get $hold top_ports]
figure flat_${prefix}hold_tns_$corner        $hold_tns
figure flat_${prefix}hold_failing_$corner    $hold_failing
figure flat_${prefix}unconstrained_$corner   $unconstrained
figure flat_${prefix}unannotated_$corner     $unannotated

note [format "%-6s %-3s setup WNS %8.1f ps  ports %8s ps  TNS %9.1f ps  failing %5d" $mode $corner \
  [dict get $setup registers] [dict get $setup top_ports] $setup_tns $setup_failing]
note [format "%-6s %-3s hold  WNS %8.1f ps  ports %8s ps  TNS %9.1f ps  failing %5d" $mode $corner \
  [dict get $hold registers] [dict get $hold top_ports] $hold_tns $hold_failing]

incr misses [judge $key.setup_$corner [dict get $setup registers]]
incr misses [judge $key.hold_$corner [dict get $hold registers]]
foreach {check slacks} [list setup $setup hold $hold] {
  if {[dict get $slacks top_ports] ne ""} {
    incr misses [judge $key.ports_${check}_$corner [dict get $slacks top_ports]]
  }
}
incr misses [judge $key.unconstrained_$corner [expr {$unconstrained == 0 ? 0 : -abs($unconstrained)}]]
incr misses [judge $key.parasitics_$corner [expr {-$unannotated}]]

set report [file join $out_dir timing.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pin} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pin} -digits 1 >> $report
if {$unconstrained != 0} {
  set out [open [file join $out_dir unconstrained.txt] w]
  puts -nonewline $out $text
  close $out
}

# ---- Paths across the slice edge --------------------------------------------
# The worst setup and hold path through the pins of each placement. The
# slice's clock pin is left out, so that these are data paths. A slack is
# read beyond the pin, at an input's loads in the slice and at an output's
# loads in the top, since the top's driver of a broadcast also feeds other
# slices.
note ""
note [format "%-10s %9s  %-28s %9s  %-28s" slice setup "through pin" hold "through pin"]
set boundary [file join $out_dir boundary.txt]
close [open $boundary w]
foreach slice $slices {
  set worst [dict create max {"" 1e30} min {"" 1e30}]
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      set beyond [inner_pins $pin input]
    } else {
      set beyond [outer_loads $pin]
      if {![llength $beyond]} { set beyond [list $pin] }
    }
    foreach side {max min} {
      foreach leaf $beyond {
        set slack [pin_time $leaf slack_$side]
        if {$slack ne "" && $slack < [lindex [dict get $worst $side] 1]} { dict set worst $side [list $pin $slack] }
      }
    }
  }
  set line [format "%-10s" $slice]
  foreach side {max min} {
    lassign [dict get $worst $side] pin slack
    if {$pin eq ""} {
      append line [format " %9s  %-28s" - -]
      continue
    }
    set name [get_property $pin name]
    append line [format " %9.1f  %-28s" $slack $name]
    figure flat_${prefix}edge_[expr {$side eq "max" ? "setup" : "hold"}]_${corner}_$slice $slack
    report_checks -through $pin -path_delay $side -fields {slew cap input_pin} -digits 1 >> $boundary
  }
  note $line
}

set timing_misses $misses
set timing_crpr $sta_crpr_enabled
}

if {"clocks" in $checks} {
  source [file join [file dirname [info script]] flat_clocks.tcl]
}

if {"budgets" in $checks} {
  source [file join [file dirname [info script]] budgets.tcl]
}

# The port delays are read again last, so that no other figure sees them.
if {"timing" in $checks} {
  set misses $timing_misses
  set sta_crpr_enabled $timing_crpr
  source [file join [file dirname [info script]] flat_ports.tcl]

  note ""
  note "[expr {$misses ? "FLAT-TIMING FAIL" : "FLAT-TIMING PASS"}] $mode $corner"
  puts $results "[expr {$misses ? "FLAT-TIMING FAIL" : "FLAT-TIMING PASS"}] $mode $corner"
}

close $results
close $summary
close $figures
