# ============================================================================
# handoff_timing.tcl : hand-off netlists and timing views read back
# ============================================================================

set step    $::env(HANDOFF_STEP)
set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set views   $::env(HANDOFF_VIEWS)
set out_dir $::env(HANDOFF_OUT)
set netlist [file join $views $level $level.v]
file mkdir $out_dir
set results [open [file join $out_dir ${step}_${level}_$corner.txt] w]

proc judge {passed key text} {
  global results
  puts $results [format "%-6s %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $key $text]
  flush $results
  return $passed
}

# Cells that the kit's LEF marks as taps or spacers, which have no timing
# view and link as black boxes
set physical {}
foreach lef $::env(SC_LEFS) {
  set in [open $lef]
  foreach {match name} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+CORE\s+(?:WELLTAP|SPACER)\s*;} [read $in]] {
    lappend physical $name
  }
  close $in
}

# The reader only warns of a missing cell or pin, so its messages are judged.
# Only the physical cells may be missing.
proc link_checked {key design} {
  global physical
  set linked [with_output_to_variable text [list link_design $design]]
  set faults {}
  set boxes {}
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] {
    if {[regexp {module (\S+) not found} $line -> cell] && $cell in $physical} {
      lappend boxes $cell
    } else {
      lappend faults $line
    }
  }
  judge [expr {$linked == 1 && ![llength $faults]}] $key \
    "$design linked, black boxes [lsort -unique $boxes], [llength $faults] faults [join [lrange $faults 0 4] {; }]"
}

proc read_kit_libraries {corner} {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(SRAM_LIBS)] { read_liberty $lib }
}

# A module with every port of the netlist's top module and one instance of
# the view's cell, as the SoC's netlist would hold it
proc write_wrapper {netlist cell path} {
  set in [open $netlist]
  set text [read $in]
  close $in
  set names {}
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $text] {
    lappend names $name
    lappend declarations " $direction $range$name;"
  }
  set out [open $path w]
  puts $out "module ${cell}_wrapper ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out " $cell u_view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $out "endmodule"
  close $out
  return [llength $names]
}

# A pin's figure, or an empty string where it is not timed
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# The slice's functional constraints, in the lines that PATTERN selects,
# with clocks propagated and without uncertainty, which the view leaves to
# the constraints of the design that places it. Returns the ports held
# constant.
proc read_constraints {pattern} {
  global out_dir step
  set in [open $::env(HANDOFF_SDC)]
  set text [read $in]
  close $in
  set sdc [file join $out_dir func_$step.sdc]
  set out [open $sdc w]
  foreach line [split $text \n] {
    if {[regexp $pattern $line]} { puts $out $line }
  }
  close $out
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  return [lmap {line port} [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\S+)\]} $text] { set port }]
}

# Setup and hold of every input and the clock-to-output of every output,
# taken against the clock at the clk port with zero port delays
proc port_figures {constants} {
  set period [get_property [get_clocks clk] period]
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] clk]
  set_input_delay 0 -clock clk [get_ports $inputs]
  set_output_delay 0 -clock clk [all_outputs]
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name in $constants} continue
    foreach edge {rise fall} {
      if {[get_property $port direction] eq "input"} {
        set slack [pin_time $port slack_max_$edge]
        if {$slack ne ""} { dict set figures "$name setup_$edge" [expr {$period - $slack}] }
        set slack [pin_time $port slack_min_$edge]
        if {$slack ne ""} { dict set figures "$name hold_$edge" [expr {-$slack}] }
      } else {
        foreach side {max min} kind {late early} {
          set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
          if {$path ne ""} { dict set figures "$name ${kind}_$edge" [sta::time_sta_ui [$path data_arrival_time]] }
        }
      }
    }
  }
  return $figures
}

# ---- Netlist and constraints ------------------------------------------------
# The top's netlist links on the slice's view of the same corner. Both modes'
# constraints are read after it, into one session.
if {$step eq "link"} {
  read_kit_libraries $corner
  if {$level eq "lapis_dpu"} {
    set slice_lib [file join $views dpu_slice dpu_slice_$corner.lib]
    set failed [catch {read_liberty $slice_lib} message]
    judge [expr {!$failed}] link.read_dpu_slice_$corner [expr {$failed ? $message : "[file tail $slice_lib] read"}]
  }
  read_verilog $netlist
  link_checked link.${level}_$corner $level
  if {$level eq "lapis_dpu"} {
    set slices [get_cells -quiet -filter "ref_name == dpu_slice" *]
    set bound [lmap cell $slices { get_full_name [get_lib_cells -quiet -of_objects $cell] }]
    judge [expr {[llength $slices] == 8 && [llength [lsearch -all -exact $bound dpu_slice_$corner/dpu_slice]] == 8}] \
      slices.$corner "[llength $slices] dpu_slice instances, bound to [lsort -unique $bound]"
  }
  foreach mode {func shift} {
    set sdc [file join $views $level ${level}_$mode.sdc]
    set failed [with_output_to_variable text [list catch [list read_sdc $sdc] ::message]]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    judge [expr {!$failed && ![llength $warnings]}] sdc.${level}_${mode}_$corner \
      [expr {$failed ? $::message : "[file tail $sdc] read, [llength $warnings] warnings [join [lrange $warnings 0 2] {; }]"}]
  }
}

# ---- Slice netlist with its parasitics --------------------------------------
if {$step eq "netlist"} {
  read_kit_libraries $corner
  read_verilog $netlist
  link_checked netlist.${level}_$corner $level
  read_spef [file join $views $level ${level}_$corner.spef]

  # The view was written without port drivers, and the port delays are set
  # to zero.
  set constants [read_constraints {^(?!\s*(set_driving_cell|set_input_delay|set_output_delay)\s)}]
  set figures [port_figures $constants]
  set out [open [file join $out_dir netlist_figures_$corner.txt] w]
  dict for {key value} $figures { puts $out [format "%-32s %9.2f" $key $value] }
  close $out
  judge [expr {[dict size $figures] > 0}] figures.$corner \
    "[dict size $figures] port figures from the netlist, ports held constant: $constants"
}

# ---- One level's view against its netlist -----------------------------------
if {$step eq "view"} {
  set lib [file join $views $level ${level}_$corner.lib]
  set failed [catch {read_liberty $lib} message]
  judge [expr {!$failed && [get_lib_cells -quiet ${level}_$corner/$level] ne ""}] read.${level}_$corner \
    [expr {$failed ? $message : "cell $level in library ${level}_$corner"}]
  set wrapper [file join $out_dir wrapper_$level.v]
  set count [write_wrapper $netlist $level $wrapper]
  read_verilog $wrapper
  link_checked link.view_${level}_$corner ${level}_wrapper

  # Every port of the netlist is a pin of the view, in the same direction.
  set ports [lsort [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] }]]
  set pins [lsort [lmap pin [get_pins u_view/*] { list [get_property $pin lib_pin_name] [get_property $pin direction] }]]
  set missing {}
  foreach entry $ports {
    if {$entry ni $pins} { lappend missing [lindex $entry 0] }
  }
  set extra {}
  foreach entry $pins {
    if {$entry ni $ports} { lappend extra [lindex $entry 0] }
  }
  judge [expr {$count > 0 && ![llength $missing] && ![llength $extra]}] pins.${level}_$corner \
    "[llength $ports] port bits of the netlist, [llength $missing] missing from the view {[lrange $missing 0 4]}, [llength $extra] only in the view {[lrange $extra 0 4]}"

  if {$level eq "dpu_slice" && $corner in $::env(HANDOFF_COMPARE)} {
    # Only the constraints that apply to the view from outside: the clock,
    # the constant ports, the loads and the global derates, which the SoC's
    # constraints also set. The view's clock-to-output arcs take their derate
    # from there, while its setup and hold arcs have it built in.
    set tolerance $::env(HANDOFF_TOLERANCE)
    set constants [read_constraints {^\s*(create_clock|set_case_analysis|set_load|set_timing_derate[^\[]*$)}]
    set model [port_figures $constants]

    set in [open [file join $out_dir netlist_figures_$corner.txt]]
    set reference [dict create]
    foreach line [split [read $in] \n] {
      if {[llength $line] == 3} { dict set reference "[lindex $line 0] [lindex $line 1]" [lindex $line 2] }
    }
    close $in

    set out [open [file join $out_dir compare_$corner.txt] w]
    puts $out [format "%-32s %9s %9s %9s" figure netlist view difference]
    set worst [list "" 0.0]
    set over 0
    set unmatched {}
    foreach key [lsort -unique [concat [dict keys $reference] [dict keys $model]]] {
      if {![dict exists $reference $key] || ![dict exists $model $key]} {
        lappend unmatched $key
        continue
      }
      set difference [expr {[dict get $model $key] - [dict get $reference $key]}]
      puts $out [format "%-32s %9.2f %9.2f %9.2f" $key [dict get $reference $key] [dict get $model $key] $difference]
      if {abs($difference) > abs([lindex $worst 1])} { set worst [list $key $difference] }
      if {abs($difference) > $tolerance} { incr over }
    }
    close $out
    judge [expr {![llength $unmatched]}] arcs.$corner \
      "[dict size $reference] netlist figures, [dict size $model] view figures, [llength $unmatched] on one side only [lrange $unmatched 0 4]"
    judge [expr {[dict size $reference] > 0 && $over == 0}] accuracy.$corner \
      [format "worst difference %+.1f ps (%s), %d beyond %s ps" [lindex $worst 1] [lindex $worst 0] $over $tolerance]
  }
}

puts $results "HANDOFF-TIMING DONE $step $level $corner"
close $results
