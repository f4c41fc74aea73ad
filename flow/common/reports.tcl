# ============================================================================
# reports.tcl : stage figures and checks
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

# ---- Stage checks -----------------------------------------------------------
# Counts of what must be zero after a stage, written to STAGE_checks.txt as
# "key value" lines. A count that cannot be taken is written as -1. A routed
# stage passes the router's violation report and also gets unrouted_nets and
# router_drc.
proc report_stage_checks {build_dir stage sdc_files {drc_report ""}} {
  set checks [dict create]
  dict set checks unconstrained_endpoints [count_unconstrained_endpoints $build_dir $stage]
  dict set checks unmatched_constraints [count_unmatched_queries $sdc_files]
  dict set checks illegal_macros [count_illegal_macros $build_dir $stage]
  dict set checks unconnected_supplies [count_unconnected_supplies $build_dir $stage]
  if {$drc_report ne ""} {
    dict set checks unrouted_nets [count_unrouted_nets]
    dict set checks router_drc [count_router_violations $drc_report]
  }
  set out [open [file join $build_dir ${stage}_checks.txt] w]
  dict for {key value} $checks {
    set line [format "%-24s %d" $key $value]
    puts "checks: $line"
    puts $out $line
  }
  close $out
}

# Endpoints with no timing check, from check_setup; the list goes to
# STAGE_unconstrained.txt.
proc count_unconstrained_endpoints {build_dir stage} {
  if {[catch {
    with_output_to_variable text { set clean [check_setup -unconstrained_endpoints -verbose] }
  }]} { return -1 }
  set out [open [file join $build_dir ${stage}_unconstrained.txt] w]
  puts -nonewline $out $text
  close $out
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} { return $count }
  if {$clean} { return 0 }
  return -1
}

# Object queries of the SDC files that match nothing, each pattern counted on
# its own. Clocks are looked up among those that the same file creates,
# since the design in hand holds one mode's clocks only.
proc count_unmatched_queries {sdc_files} {
  set count 0
  foreach path $sdc_files {
    if {[catch {open $path} in]} { return -1 }
    set text [read $in]
    close $in
    set clocks [regexp -all -inline {create_(?:generated_)?clock\s[^\n]*-name\s+(\S+)} $text]
    set clocks [lmap {match name} $clocks { set name }]
    foreach query [sdc_queries $text] {
      if {[catch {query_misses $query $clocks} misses]} {
        puts "checks: cannot evaluate \[$query\] in $path"
        return -1
      }
      foreach pattern $misses { puts "checks: $path: $pattern matches nothing" }
      incr count [llength $misses]
    }
  }
  return $count
}

# Text of every [get_* ...] in a Tcl file; brackets inside braces belong to
# names such as {scan_in[0]}.
proc sdc_queries {text} {
  set queries {}
  set start 0
  while {[set start [string first {[get_} $text $start]] >= 0} {
    set braces 0
    set brackets 0
    for {set i $start} {$i < [string length $text]} {incr i} {
      set char [string index $text $i]
      if {$char eq "\{"} { incr braces }
      if {$char eq "\}"} { incr braces -1 }
      if {$braces > 0} continue
      if {$char eq {[}} { incr brackets }
      if {$char eq {]}} {
        incr brackets -1
        if {$brackets == 0} break
      }
    }
    lappend queries [string range $text [expr {$start + 1}] [expr {$i - 1}]]
    set start [expr {$i + 1}]
  }
  return $queries
}

# Patterns of one query that match nothing. A query with nested commands or
# variables is evaluated whole.
proc query_misses {query clocks} {
  if {[regexp {[\[$]} [regsub -all {\{[^\}]*\}} $query {}]]} {
    return [expr {[llength [uplevel #0 [linsert $query 1 -quiet]]] ? {} : [list $query]}]
  }
  set command [lindex $query 0]
  set options {}
  set patterns {}
  set words [lrange $query 1 end]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $words [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set misses {}
  foreach pattern $patterns {
    if {$command eq "get_clocks"} {
      set found [lsearch -glob $clocks $pattern]
      if {$found < 0} { lappend misses "$command $pattern" }
    } elseif {![llength [$command -quiet {*}$options $pattern]]} {
      lappend misses "$command $pattern"
    }
  }
  return $misses
}

# Macros that check_placement reports, and those off the manufacturing grid,
# outside the die or not placed.
proc count_illegal_macros {build_dir stage} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die   [$block getDieArea]
  set illegal [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    dict set macros $name 1
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { dict set illegal $name unplaced }
    if {$x % $grid || $y % $grid} { dict set illegal $name "off grid" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} { dict set illegal $name "outside the die" }
  }

  set report [file join $build_dir ${stage}_placement.json]
  file delete $report
  if {[catch {check_placement -report_file_name $report}] && ![file exists $report]} { return -1 }
  if {[file exists $report]} {
    set in [open $report]
    set text [read $in]
    close $in
    foreach {match name} [regexp -all -inline {"type": "inst", "name": "((?:[^"\\]|\\.)*)"} $text] {
      set name [string map {\\\\ \\} $name]
      if {[dict exists $macros $name]} { dict set illegal $name "check_placement" }
    }
  }
  dict for {name reason} $illegal { puts "checks: macro $name: $reason" }
  return [dict size $illegal]
}

# Supply nets that fail check_power_grid, and supply pins on no net
proc count_unconnected_supplies {build_dir stage} {
  set block [ord::get_db_block]
  set count 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr nets
    set name [$net getName]
    set errors [file join $build_dir ${stage}_grid_$name.rpt]
    # The top's rails have no block pins: the SoC feeds them at the bumps.
    set options {}
    if {[llength [$net getBTerms]] == 0} { lappend options -dont_require_terminals }
    if {[catch {check_power_grid -net $name -error_file $errors {*}$options} result] || !$result} {
      puts "checks: supply net $name fails check_power_grid"
      incr count
    }
  }
  if {$nets == 0} { return -1 }
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
      if {$open_pins < 10} { puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net" }
      incr open_pins
    }
  }
  expr {$count + $open_pins}
}

# Signal nets with two or more pins and no routed wire
proc count_unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      if {$count < 10} { puts "checks: net [$net getName] has no wire" }
      incr count
    }
  }
  return $count
}

# Violations listed in the detailed router's report
proc count_router_violations {path} {
  if {[catch {open $path} in]} { return -1 }
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}
