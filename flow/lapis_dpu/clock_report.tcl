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

# ---- Arrival by sink group --------------------------------------------------
# The top's clk registers by region along the spine, the lite_clk registers
# and each slice clock pin. A register near the keep-out or the hub counts
# there before its pair. The west end is the first 60 um, with the range-FFT
# port registers, and the east end the last 160 um, where the register
# block and the east ports stand.
proc clock_sink_groups {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
  if {$keepout eq ""} { error "clock groups: no placement blockage found for the keep-out" }
  lassign $keepout kx0 ky0 kx1 ky1
  set slices [lsort [lmap cell [get_cells -filter "ref_name == $::slice"] { get_full_name $cell }]]
  set west_end [lindex [inst_box [$block findInst [lindex $slices 0]]] 0]
  set column   [expr {[lindex [inst_box [$block findInst [lindex $slices 2]]] 0] - $west_end}]

  set groups [dict create]
  foreach name {west_end pair_1 keepout_area pair_2 hub pair_3 pair_4 east_end} { dict set groups $name {} }
  foreach pin [register_clock_pins clk] {
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x > $kx0 - 20 && $x < $kx1 + 20 && $y > $ky0 - 20 && $y < $ky1 + 20} {
      set group keepout_area
    } elseif {abs($x - $width / 2) < 40} {
      set group hub
    } elseif {$x > $width - 160} {
      set group east_end
    } elseif {$x < $west_end + 60} {
      set group west_end
    } else {
      set group pair_[expr {min(4, int(($x - $west_end) / $column) + 1)}]
    }
    dict lappend groups $group $pin
  }
  dict set groups lite_clk [register_clock_pins lite_clk]
  foreach name $slices { dict set groups $name [list [get_pins $name/clk]] }
  return $groups
}

# Mean, least and largest arrival of each group at each corner, into FILE
proc report_clock_groups {file corners} {
  set out [open $file w]
  set line [format "%-14s %6s" group sinks]
  foreach corner $corners { append line [format "  %8s %8s %8s" "$corner mean" min max] }
  puts $out $line
  dict for {name pins} [clock_sink_groups] {
    set line [format "%-14s %6d" $name [llength $pins]]
    foreach corner $corners {
      lassign [arrival_figures $pins $corner] count low mean high
      append line [format "  %8.1f %8.1f %8.1f" $mean $low $high]
    }
    puts $out $line
  }
  close $out
  puts "clock groups written to $file"
}

# ---- Slices' registers -------------------------------------------------------
# The mean arrival at the slice's registers, by corner and by the slew at
# its clock pin, from the extraction of the routed slice
proc read_slice_insertion {path} {
  set in [open $path]
  set ::slice_insertion [dict create]
  set ::slice_insertion_late [dict create]
  foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
    lassign $line corner slew count mean min max late
    set ::slice_register_count $count
    dict lappend ::slice_insertion $corner [list $slew $mean]
    if {$late ne ""} { dict lappend ::slice_insertion_late $corner [list $slew $late] }
  }
  close $in
  foreach corner {SS FF} {
    if {![dict exists $::slice_insertion $corner]} { error "clock report: $path has no $corner figures" }
  }
}

# Linear between the figures at the slews on either side
proc insertion_between {points slew} {
  set low [lindex $points 0]
  foreach high [lrange $points 1 end] {
    if {$slew <= [lindex $high 0] || $high eq [lindex $points end]} {
      lassign $low s0 t0
      lassign $high s1 t1
      return [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    set low $high
  }
}

proc slice_insertion_at {corner slew} {
  insertion_between [dict get $::slice_insertion $corner] $slew
}

# The same for the late arrivals under the constraints' derates
proc slice_late_insertion_at {corner slew} {
  if {![dict exists $::slice_insertion_late $corner]} { error "clock report: the slice's insertion has no late $corner figures" }
  insertion_between [dict get $::slice_insertion_late $corner] $slew
}

# Mean arrival at a slice's registers through its clock pin
proc slice_register_arrival {iterm corner} {
  slice_pin_register_arrival [get_pins "[[$iterm getInst] getName]/clk"] $corner
}

proc slice_pin_register_arrival {pin corner} {
  expr {[clock_arrival_at $pin $corner] + [slice_insertion_at $corner [get_property $pin slew_max_rise]]}
}

# ---- lite_clk and its clk registers ------------------------------------------
# Clock pins of the clk registers that take data from a lite_clk register or
# send data to one
proc lite_partner_pins {} {
  set lite_cells [lmap pin [register_clock_pins lite_clk] { $pin instance }]
  set clk_pins [dict create]
  foreach pin [register_clock_pins clk] { dict set clk_pins [get_full_name [$pin instance]] $pin }
  set partners [dict create]
  foreach pin [concat \
      [get_fanout -from [get_pins -of_objects $lite_cells -filter "direction == output"] -endpoints_only] \
      [get_fanin -to [get_pins -of_objects $lite_cells -filter "direction == input"] -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clk_pins $name]} { dict set partners $name [dict get $clk_pins $name] }
  }
  if {[dict size $partners] == 0} { error "clock report: no clk register exchanges data with lite_clk" }
  dict values $partners
}

# Mean arrival at the slices' registers and at the top's clk registers, and
# lite_clk against its clk registers, at each corner, into FILE
proc report_clock_balance {file corners} {
  set slice_pins [lmap cell [get_cells -filter "ref_name == $::slice"] { get_pins [get_full_name $cell]/clk }]
  set top_pins [register_clock_pins clk]
  set lite_pins [register_clock_pins lite_clk]
  set partners [lite_partner_pins]
  set out [open $file w]
  puts $out [format "%-7s %12s %12s %10s %12s %12s %10s" corner slice_regs top_regs difference lite_clk partners difference]
  set balance [dict create]
  foreach corner $corners {
    set slices [lmap pin $slice_pins { slice_pin_register_arrival $pin $corner }]
    set slice_mean [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
    set top_mean [lindex [arrival_figures $top_pins $corner] 2]
    set lite_mean [lindex [arrival_figures $lite_pins $corner] 2]
    set partner_mean [lindex [arrival_figures $partners $corner] 2]
    puts $out [format "%-7s %12.1f %12.1f %10.1f %12.1f %12.1f %10.1f" $corner $slice_mean $top_mean \
      [expr {$slice_mean - $top_mean}] $lite_mean $partner_mean [expr {$lite_mean - $partner_mean}]]
    dict set balance $corner [list [expr {$slice_mean - $top_mean}] [expr {$lite_mean - $partner_mean}]]
  }
  puts $out "[llength $partners] clk registers exchange data with lite_clk"
  close $out
  return $balance
}

# ---- lite_clk entry ------------------------------------------------------------
# The root and the repeaters between it and the pin stand on the spine's
# axis, the repeaters evenly spaced, the root REACH um west of the pin.
proc place_lite_entry {reach} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin   [[$block findBTerm lite_clk] getBBox]
  set x     [expr {[$pin xCenter] / double($dbu)}]
  set y     [expr {round([$pin yCenter] / double($dbu) * $dbu)}]
  set root  [$block findInst lite_clk_root]
  set repeaters {}
  for {set k 1} {[$block findInst lite_clk_entry_$k] ne "NULL"} {incr k} {
    lappend repeaters [$block findInst lite_clk_entry_$k]
  }
  if {$root eq "NULL"} { error "clock report: no lite_clk_root" }
  set segments [expr {[llength $repeaters] + 1}]
  $root setLocation [expr {round(($x - $reach) * $dbu)}] $y
  $root setPlacementStatus PLACED
  foreach repeater $repeaters k [lsearch -all $repeaters *] {
    $repeater setLocation [expr {round(($x - $reach * ($k + 1) / double($segments)) * $dbu)}] $y
    $repeater setPlacementStatus PLACED
  }
}

# Distance of lite_clk's root from its pin
proc lite_reach {} {
  set block [ord::get_db_block]
  expr {([[[$block findBTerm lite_clk] getBBox] xCenter] - [lindex [[$block findInst lite_clk_root] getLocation] 0]) \
    / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# lite_clk's mean arrival less that of its clk registers, at SS and FF
proc lite_errors {lite_pins partner_pins} {
  lmap corner {SS FF} {
    expr {[lindex [arrival_figures $lite_pins $corner] 2] - [lindex [arrival_figures $partner_pins $corner] 2]}
  }
}
