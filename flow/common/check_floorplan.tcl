# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set level    $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set root     [file dirname $flow_dir]
foreach file {macros.tcl pins.tcl} { source [file join $flow_dir common $file] }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# ---- Settings ---------------------------------------------------------------
# The flow's settings as its scripts state them, and the locked top layer.
proc read_text {path} {
  set in [open $path]
  set text [read $in]
  close $in
  return $text
}
set setup_text  [read_text [file join $flow_dir $level setup.tcl]]
set limits_text [read_text [file join $root signoff $level.limits.toml]]
set settings(signal_top) ""
if {[regexp {set\s+signal_layers\s+\{\s*(\S+)\s+(\S+)\s*\}} $setup_text -> bottom top]} {
  set settings(signal_top) $top
}
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> settings(limit_top)
set settings(utilization) ""
regexp {set\s+utilization_target\s+([0-9.]+)} $setup_text -> settings(utilization)

# The test of the check itself brings a script with deliberate faults.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  puts "check: deliberate fault from $::env(CHECK_FAULT)"
  source $::env(CHECK_FAULT)
}

# ---- Common queries ---------------------------------------------------------
# Box in um of an instance, shape or blockage, or of a rectangle itself
proc box_of {object} {
  if {[catch {$object getBBox} box]} { set box $object }
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc is_flop {master} { regexp {^(DFF|SDF)} [$master getName] }
proc is_buffer {master} { regexp {^(BUF|INV|HB|CKINV)} [$master getName] }

# Edge of the die nearest a port's pin: N, S, E or W
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return "" }
  set box [$pin getBBox]
  set distances [list \
    S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}] \
    W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}]]
  set best ""
  set least 1e30
  foreach {side distance} $distances {
    if {$distance < $least} { set least $distance; set best $side }
  }
  return $best
}

proc check_pin_sides {patterns side} {
  set wrong {}
  set ports [ports_matching $patterns]
  set ports [lmap port $ports { expr {[[[ord::get_db_block] findBTerm $port] getSigType] in {POWER GROUND} ? [continue] : $port} }]
  foreach port $ports {
    set found [pin_side [[ord::get_db_block] findBTerm $port]]
    if {$found ne $side} { lappend wrong "$port:$found" }
  }
  verdict [expr {[llength $ports] > 0 && ![llength $wrong]}] "pins $patterns" \
    "[llength $ports] ports, side $side expected[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"
}

# ---- Routing layers ---------------------------------------------------------
verdict [expr {$settings(signal_top) ne "" && $settings(signal_top) eq $settings(limit_top)}] "routing layers" \
  "flow's top signal layer $settings(signal_top), locked top layer $settings(limit_top)"
set limit_level [[[ord::get_db_tech] findLayer $settings(limit_top)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high_pins]}] "pin layers" "signal pins above $settings(limit_top): [llength $high_pins]"

# ---- Macros -----------------------------------------------------------------
set die_box [box_of [$block getDieArea]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_orient {}
set outside {}
foreach inst $macros {
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {$master eq "dpu_slice"} {
    if {$orient ni {R0 MX}} { lappend bad_orient "[$inst getName]:$orient" }
  } elseif {$orient ni {R0 MY}} {
    lappend bad_orient "[$inst getName]:$orient"
  }
  lassign [box_of $inst] x1 y1 x2 y2
  lassign $die_box dx1 dy1 dx2 dy2
  if {$x1 < $dx1 || $y1 < $dy1 || $x2 > $dx2 || $y2 > $dy2} { lappend outside [$inst getName] }
}
verdict [expr {![llength $bad_orient]}] "macro orientation" \
  "[llength $macros] macros, memories N or FN, slices N or MX[expr {[llength $bad_orient] ? ", wrong: [lrange $bad_orient 0 4]" : ""}]"
verdict [expr {![llength $outside]}] "macros inside die" "outside: [llength $outside]"
set overlapping 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps [box_of [lindex $macros $i]] [box_of [lindex $macros $j]]]} { incr overlapping }
  }
}
verdict [expr {$overlapping == 0}] "macro overlap" "$overlapping overlapping pairs"

# ---- Placement --------------------------------------------------------------
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
verdict [expr {$unplaced == 0}] "placement" "$unplaced unplaced instances"

# ---- Scan chains ------------------------------------------------------------
# A chain runs from scan_in[i] through SI and QN of flop after flop, through
# buffers and inverters, and through a slice's own chains at the top, to
# scan_out[i].
proc scan_successors {net depth} {
  set found {}
  if {$depth > 64} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[is_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block [$inst findITerm "scan_out\[$index\]"]]
    } elseif {[is_buffer $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set in_chain [dict create]
set chain_failures {}
set chain_lengths {}
foreach in_port [ports_matching {scan_in*}] {
  regexp {\[(\d+)\]} $in_port -> index
  set out_port "scan_out\[$index\]"
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set next [scan_successors $net 0]
    set flops [lsearch -all -inline -index 0 $next flop]
    set blocks [lsearch -all -inline -index 0 $next block]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] + [llength $blocks] > 1} { set ended "fork after $length flops"; break }
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $in_chain [$inst getName]]} { set ended "loop at [$inst getName]"; break }
      dict set in_chain [$inst getName] $index
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { set ended "open QN at [$inst getName]" }
    } elseif {[llength $blocks] == 1} {
      set net [[lindex $blocks 0 1] getNet]
      if {$net eq "NULL"} { set ended "open block scan output" }
    } elseif {[lsearch -exact -index 1 $ports $out_port] >= 0} {
      set ended done
    } else {
      set ended "open after $length flops"
    }
  }
  if {$ended ne "done"} { lappend chain_failures "$in_port: $ended" }
  lappend chain_lengths $length
}
verdict [expr {[llength $chain_lengths] > 0 && ![llength $chain_failures]}] "scan chains" \
  "[llength $chain_lengths] chains of [join $chain_lengths {, }] flops[expr {[llength $chain_failures] ? "; [lrange $chain_failures 0 3]" : ""}]"

set flops 0
set plain 0
set outside_chains 0
set enable_open 0
set enable_net [[$block findBTerm scan_en] getNet]
proc driven_by_port {net port depth} {
  if {$net eq "NULL" || $depth > 64} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer [$inst getMaster]]} { return 0 }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal]} { return [driven_by_port [$in getNet] $port [expr {$depth + 1}]] }
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  incr flops
  if {![string match SDF* [$master getName]]} { incr plain; continue }
  if {![dict exists $in_chain [$inst getName]]} { incr outside_chains }
  if {![driven_by_port [[$inst findITerm SE] getNet] scan_en 0]} { incr enable_open }
}
verdict [expr {$flops > 0 && $plain == 0 && $outside_chains == 0}] "scan flops" \
  "$flops flops, $plain without scan, $outside_chains outside the chains"
verdict [expr {$enable_open == 0}] "scan enable" "$enable_open scan flops whose SE is not fed from scan_en"

# ---- Level targets ----------------------------------------------------------
lassign $die_box dx1 dy1 dx2 dy2
set die_width  [expr {$dx2 - $dx1}]
set die_height [expr {$dy2 - $dy1}]

if {$level eq "dpu_slice"} {
  # Utilization: cells, taps and macros over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box_of [$block getCoreArea]] cx1 cy1 cx2 cy2
  set utilization [expr {$area / (($cx2 - $cx1) * ($cy2 - $cy1))}]
  set target [expr {$settings(utilization) eq "" ? 0 : $settings(utilization)}]
  verdict [expr {$target > 0 && abs($utilization - $target) <= 0.03}] "utilization" \
    [format "%.1f%% against %.0f%% +- 3" [expr {100 * $utilization}] [expr {100 * $target}]]

  # Banks in two rows on the side away from the spine, in FN/N pairs
  set banks [macros_of fakeram_256x128]
  set by_row [dict create]
  foreach bank $banks {
    lassign [box_of $bank] x1 y1
    dict lappend by_row [format %.3f $y1] [list $x1 [$bank getOrient]]
  }
  set rows [lsort -real [dict keys $by_row]]
  set low [expr {[llength $rows] ? [lindex $rows 0] : 0}]
  set pairs_ok 1
  foreach y $rows {
    foreach {west east} [lsort -real -index 0 [dict get $by_row $y]] {
      if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} { set pairs_ok 0 }
    }
  }
  verdict [expr {[llength $banks] == 16 && [llength $rows] == 2 && $low > $die_height / 8 && $pairs_ok}] "bank rows" \
    [format "%d banks in %d rows, lowest at %.1f um from the spine edge, pairs FN/N %s" [llength $banks] [llength $rows] $low [expr {$pairs_ok ? "yes" : "no"}]]

  # Pins on the spine edge, clock in the middle
  check_pin_sides {*} S
  set clock_box [box_of [lindex [[$block findBTerm clk] getBPins] 0]]
  set clock_x [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2}]
  verdict [expr {abs($clock_x - $die_width / 2) < 5}] "clock pin" [format "clk at x %.2f, middle %.2f" $clock_x [expr {$die_width / 2}]]
} else {
  # Outline twice as wide as tall
  verdict [expr {abs($die_width / $die_height - 2) < 0.005}] "outline" \
    [format "%.3f x %.3f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]

  # Slices: north row N, south row MX, channels at most 12 um
  set slices [macros_of dpu_slice]
  set axis [expr {($dy1 + $dy2) / 2}]
  set rows_ok 1
  foreach inst $slices {
    lassign [box_of $inst] x1 y1 x2 y2
    if {($y1 > $axis && [$inst getOrient] ne "R0") || ($y2 < $axis && [$inst getOrient] ne "MX")} { set rows_ok 0 }
  }
  verdict [expr {[llength $slices] == 8 && $rows_ok}] "slice rows" "[llength $slices] slices, north N and south MX: [expr {$rows_ok ? "yes" : "no"}]"
  set north {}
  foreach inst $slices {
    if {[lindex [box_of $inst] 1] > $axis} { lappend north [box_of $inst] }
  }
  set north [lsort -real -index 0 $north]
  set channels {}
  for {set k 1} {$k < [llength $north]} {incr k} {
    lappend channels [format %.3f [expr {[lindex $north $k 0] - [lindex $north [expr {$k - 1}] 2]}]]
  }
  set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 1e9}]
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
  verdict [expr {[llength $channels] == 3 && $widest <= 12.0 && $narrowest > 0}] "channels" "widths $channels um, at most 12"

  # Keep-out: 30 x 30 um on the spine axis and on the channel between the
  # first and second pairs, free of cells and of M1 to M7 shapes
  set south_top 0
  set north_bottom 1e9
  foreach inst $slices {
    lassign [box_of $inst] x1 y1 x2 y2
    if {$y2 < $axis} { set south_top [expr {max($south_top, $y2)}] } else { set north_bottom [expr {min($north_bottom, $y1)}] }
  }
  set spine_axis [expr {($south_top + $north_bottom) / 2}]
  set keepout_x [expr {[llength $north] > 1 ? ([lindex $north 0 2] + [lindex $north 1 0]) / 2 : 0}]
  set keepout [list [expr {$keepout_x - 15}] [expr {$spine_axis - 15}] [expr {$keepout_x + 15}] [expr {$spine_axis + 15}]]
  set cells_in 0
  foreach inst [$block getInsts] {
    if {[overlaps [box_of $inst] $keepout]} { incr cells_in }
  }
  verdict [expr {$cells_in == 0}] "keep-out cells" [format "%d instances in %.2f %.2f %.2f %.2f" $cells_in {*}$keepout]

  # Supply wires are tested box by box. A signal net is walked shape by
  # shape where its wire's bounding box reaches the keep-out, since routed
  # nets often pass round it.
  set shapes_in 0
  set max_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  proc on_low_layers {layers max_level} {
    foreach layer $layers {
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $max_level} { return 1 }
    }
    return 0
  }
  proc via_layers {via} {
    if {$via eq "NULL"} { return {} }
    list [$via getBottomLayer] [$via getTopLayer]
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          set layers [via_layers $via]
        } else {
          set layers [list [$sbox getTechLayer]]
        }
        if {[on_low_layers $layers $max_level] && [overlaps [box_of $sbox] $keepout]} { incr shapes_in }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set route_box [$wire getBBox]
    if {$route_box eq "NULL" || ![overlaps [box_of $route_box] $keepout]} continue
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [via_layers $via]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {[on_low_layers $layers $max_level] && [overlaps [box_of $shape] $keepout]} {
        if {$shapes_in < 5} { puts "check: [$net getName] has a shape in the keep-out" }
        incr shapes_in
      }
    }
  }
  verdict [expr {$shapes_in == 0}] "keep-out shapes" "$shapes_in supply or signal shapes on M1 to M7"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    if {[overlaps [box_of [$obstruction getBBox]] $keepout]} { lappend blocked [[[$obstruction getBBox] getTechLayer] getName] }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked} { lappend missing $layer }
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    if {[overlaps [box_of [$blockage getBBox]] $keepout]} { set placement_blocked 1 }
  }
  verdict [expr {![llength $missing] && $placement_blocked}] "keep-out blockages" \
    "routing blockages missing on: [expr {[llength $missing] ? $missing : "none"}], placement blockage: [expr {$placement_blocked ? "yes" : "no"}]"

  # Pins by interface
  check_pin_sides {rfft_*} W
  check_pin_sides {map_* det_* axil_* scan_*} E
  check_pin_sides {clk} N
  set clock_box [box_of [lindex [[$block findBTerm clk] getBPins] 0]]
  set clock_x [expr {([lindex $clock_box 0] + [lindex $clock_box 2]) / 2}]
  verdict [expr {abs($clock_x - $die_width / 2) < 10}] "clock pin" [format "clk at x %.2f, middle %.2f" $clock_x [expr {$die_width / 2}]]
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
