# ============================================================================
# eco_response.tcl : lapis_dpu write response ECO on the routed top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ---- Start state ------------------------------------------------------------
read_db $::env(ECO_START_DB)
foreach corner $corners {
  read_spef -corner $corner [file join $::env(ECO_START_DIR) final_$corner.spef]
}
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

report_place_figures $build_dir eco_response_start $corners
set start_setup [worst_slack -max -corner SS]
set start_hold  [worst_slack -min -corner FF]

# Wire of a net as its length, shape count and box, to tell rerouted nets
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_wires [$net getName] [wire_print $net]
}

# ---- Clock nets ---------------------------------------------------------------
# The tree from the clock ports down to the register and macro clock pins,
# with the tree's own CLOCK nets, each as its pins and wire
proc clock_nets {block} {
  set queue [lmap port {clk lite_clk} { [$block findBTerm $port] getNet }]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
  }
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    set pins [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    dict set found [$net getName] [list $pins [wire_print $net]]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}

set start_clock_nets [clock_nets $block]
puts "eco: [dict size $start_clock_nets] clock nets"

# ---- Changed registers ------------------------------------------------------
# Bit 1 of the response is set for SLVERR and DECERR alike, so only bit 0
# changes.
set changed_registers [list "u_regs.axil_bresp\[0\]\$_SDFFE_PP0P_"]

# The database escapes brackets that are no bus index.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string trimleft $name \\]
}

proc is_boundary {master} {
  expr {[$master isSequential] || [$master isBlock]}
}

# Registers of the routed top are scan flops, whose D reaches the same
# internal mux as in the netlist's flop, so the cone still ends at D.
set changed_pins [dict create]
foreach name $changed_registers {
  set register [$block findInst [db_name $name]]
  if {$register eq "NULL"} { error "eco: no register $name in the start database" }
  if {[$register findITerm D] eq "NULL"} { error "eco: register $name ([[$register getMaster] getName]) has no D pin" }
  dict set changed_pins "[db_name $name]/D" 1
  puts "eco: changed register $name is [[$register getMaster] getName]"
}

# Slack into the changed registers, at the worse corner
set changed_d_pins [lmap name $changed_registers { get_pins [db_name $name]/D }]
proc new_logic_slack {pins} {
  set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  set hold  [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  format "setup %.1f ps, hold %.1f ps" $setup $hold
}
puts "eco: start slack into the changed registers: [new_logic_slack $changed_d_pins]"

# ---- Old cones --------------------------------------------------------------
set old_cone [dict create]
set old_inputs [dict create]
set queue [lmap name $changed_registers { [[$block findInst [db_name $name]] findITerm D] getNet }]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  foreach bterm [$net getBTerms] { dict set old_inputs [$bterm getName] 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_boundary [$inst getMaster]]} {
      dict set old_inputs [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
      continue
    }
    if {[dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend queue [$input getNet] }
    }
  }
}

# A cone cell goes only if every load of its outputs goes too or is a
# changed D pin; cells that also feed other logic stay.
set removed $old_cone
set pruning 1
while {$pruning} {
  set pruning 0
  dict for {name inst} $removed {
    set keep 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getBTermCount] > 0} { set keep 1 }
      foreach load [$net getITerms] {
        if {$load eq $output} continue
        set load_name [[$load getInst] getName]
        if {![dict exists $removed $load_name] && ![dict exists $changed_pins "$load_name/[[$load getMTerm] getName]"]} {
          set keep 1
        }
      }
    }
    if {$keep} {
      dict unset removed $name
      set pruning 1
    }
  }
}
puts "eco: old cones hold [dict size $old_cone] cells, [dict size $removed] of them removed, fed by [dict size $old_inputs] register outputs and ports"

# ---- Patched netlist --------------------------------------------------------
# Read as text, one cell a statement, since the database takes no second
# netlist. A concatenation on a bus pin is listed from its top bit down.
set netlist [dict create]
set in [open $::env(ECO_NETLIST)]
set cell ""
while {[gets $in line] >= 0} {
  if {$cell eq ""} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name] && $master ni {module wire}} {
      set cell [list $master [string trimleft $name \\]]
      set pins [dict create]
    }
  } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin connection]} {
    set connection [string trim $connection]
    if {[regexp {^\{(.*)\}$} $connection -> bits]} {
      set bits [lmap bit [split $bits ,] { string trimleft [string trim $bit] \\ }]
      set index [llength $bits]
      foreach bit $bits { dict set pins "$pin\[[incr index -1]\]" $bit }
    } else {
      dict set pins $pin [string trimleft $connection \\]
    }
  } elseif {[regexp {^\s*\);} $line]} {
    dict set netlist [lindex $cell 1] [list [lindex $cell 0] $pins]
    set cell ""
  }
}
close $in

set drivers [dict create]
dict for {name cell} $netlist {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name for $name" }
  dict for {pin net} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
      dict set drivers $net [list $name $pin]
    }
  }
}
puts "eco: patched netlist holds [dict size $netlist] cells"

# ---- New cones --------------------------------------------------------------
set new_cone [dict create]
set boundary [dict create]
set queue {}
foreach name $changed_registers {
  if {![dict exists $netlist $name]} { error "eco: no register $name in the patched netlist" }
  lappend queue [dict get [lindex [dict get $netlist $name] 1] D]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $boundary $net]} continue
  if {![dict exists $drivers $net]} {
    if {[$block findBTerm $net] eq "NULL"} { error "eco: net $net of the new cone has no driver" }
    dict set boundary $net [list port $net]
    continue
  }
  lassign [dict get $drivers $net] name pin
  lassign [dict get $netlist $name] master_name pins
  if {[is_boundary [$db findMaster $master_name]]} {
    dict set boundary $net [list $name $pin]
    continue
  }
  if {[dict exists $new_cone $name]} continue
  dict set new_cone $name $master_name
  set master [$db findMaster $master_name]
  dict for {input input_net} $pins {
    if {[[$master findMTerm $input] getIoType] eq "INPUT"} { lappend queue $input_net }
  }
}
puts "eco: new cones hold [dict size $new_cone] cells, fed by [dict size $boundary] register outputs and ports"

# Inputs that only one of the two cones reads
set new_inputs [dict create]
dict for {net source} $boundary {
  lassign $source name pin
  dict set new_inputs [expr {$name eq "port" ? $net : "$name/$pin"}] 1
}
foreach input [lsort -dictionary [dict keys $old_inputs]] {
  if {![dict exists $new_inputs $input]} { puts "eco: old cones only read $input" }
}
foreach input [lsort -dictionary [dict keys $new_inputs]] {
  if {![dict exists $old_inputs $input]} { puts "eco: new cones only read $input" }
}

# Register outputs and ports that feed the new cones. Each is taken from
# the copy of it, through buffers only, whose driver lies nearest the
# changed registers. A direct tap of a far register misses setup by over
# 100 ps, and the copies that the old cones read also drive critical
# paths, which the new loads put behind.
proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend copies [$output getNet] }
      }
    }
  }
  return $copies
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set register_points [lmap name $changed_registers { centre [$block findInst [db_name $name]] }]
set register_x [expr {[tcl::mathop::+ {*}[lmap point $register_points { lindex $point 0 }]] / [llength $register_points]}]
set register_y [expr {[tcl::mathop::+ {*}[lmap point $register_points { lindex $point 1 }]] / [llength $register_points]}]

set start_nets [dict create]
dict for {net source} $boundary {
  lassign $source name pin
  if {$name eq "port"} {
    set start_net [[$block findBTerm $net] getNet]
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: register $name of the new cone is not in the start database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin" }
    set start_net [$iterm getNet]
    if {$start_net eq "NULL"} {
      set start_net [odb::dbNet_create $block "bresp_net_[string trim $net _]"]
      $iterm connect $start_net
    }
  }
  set best ""
  foreach copy [buffered_copies $start_net] {
    set driver [net_driver $copy]
    if {$driver eq "NULL" || [dict exists $removed [$driver getName]]} continue
    lassign [centre $driver] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $copy] }
  }
  if {$best ne ""} { set start_net [lindex $best 1] }
  dict set start_nets $net $start_net
}

# ---- Netlist edit -----------------------------------------------------------
# The router follows the edits and the legalizer's moves from here on.
global_route -start_incremental

# Nets that lose or gain a pin
set touched [dict create]
foreach name $changed_registers {
  set d_pin [[$block findInst [db_name $name]] findITerm D]
  set net [$d_pin getNet]
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
  $d_pin disconnect
}
dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set removed_list {}
dict for {name inst} $removed {
  lappend removed_list [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] > 0} continue
  odb::dbNet_destroy $net
  dict unset touched $name
}

# New cells and nets keep the netlist's numbers.
set new_nets [dict create]
set added_list {}
foreach name [lsort -dictionary [dict keys $new_cone]] {
  set master_name [dict get $new_cone $name]
  set cell_name "bresp_cell_[string trim $name _]"
  if {[$block findInst $cell_name] ne "NULL"} { error "eco: cell $cell_name exists already" }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $cell_name]
  lappend added_list [list $cell_name $master_name]
  dict for {pin net} [lindex [dict get $netlist $name] 1] {
    if {$net eq ""} continue
    if {[dict exists $start_nets $net]} {
      set db_net [dict get $start_nets $net]
    } elseif {[dict exists $new_nets $net]} {
      set db_net [dict get $new_nets $net]
    } else {
      set net_name "bresp_net_[string trim $net _]"
      if {[$block findNet $net_name] ne "NULL"} { error "eco: net $net_name exists already" }
      set db_net [odb::dbNet_create $block $net_name]
      dict set new_nets $net $db_net
    }
    [$inst findITerm $pin] connect $db_net
    dict set touched [$db_net getName] 1
  }
}
foreach name $changed_registers {
  set net [dict get [lindex [dict get $netlist $name] 1] D]
  set db_net [expr {[dict exists $start_nets $net] ? [dict get $start_nets $net] : [dict get $new_nets $net]}]
  [[$block findInst [db_name $name]] findITerm D] connect $db_net
  dict set touched [$db_net getName] 1
}
foreach cell [lsort -dictionary -index 0 $removed_list] { puts "eco: removed [lindex $cell 0] ([lindex $cell 1])" }
foreach cell $added_list { puts "eco: added [lindex $cell 0] ([lindex $cell 1])" }

# ---- Placement --------------------------------------------------------------
# Each new cell is aimed at the mean of its neighbours, in sweeps, with the
# drivers of its inputs and the changed registers as the fixed points.
set new_cells [dict create]
foreach cell $added_list {
  dict set new_cells [lindex $cell 0] [$block findInst [lindex $cell 0]]
}
set neighbours [dict create]
set fixed_points {}
dict for {name inst} $new_cells {
  set terms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {[dict exists $new_cells $other_name]} {
        lappend terms [list cell $other_name]
      } elseif {[$other isOutputSignal] || [dict exists $changed_pins "$other_name/[[$other getMTerm] getName]"]} {
        set point [centre $other_inst]
        lappend terms [list fixed {*}$point]
        lappend fixed_points $point
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      lappend terms [list fixed {*}$point]
      lappend fixed_points $point
    }
  }
  dict set neighbours $name $terms
}
if {![llength $fixed_points]} { error "eco: the new cones join no placed register" }
set start_x [expr {[tcl::mathop::+ {*}[lmap point $fixed_points { lindex $point 0 }]] / [llength $fixed_points]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $fixed_points { lindex $point 1 }]] / [llength $fixed_points]}]
set targets [dict create]
dict for {name inst} $new_cells { dict set targets $name [list $start_x $start_y] }
for {set sweep 0} {$sweep < 100} {incr sweep} {
  dict for {name terms} $neighbours {
    if {![llength $terms]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
      if {[lindex $term 0] eq "cell"} {
        lassign [dict get $targets [lindex $term 1]] x y
      } else {
        lassign [lrange $term 1 2] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set targets $name [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
  }
}
dict for {name inst} $new_cells {
  lassign [dict get $targets $name] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
set box_x [lmap {name point} $targets { lindex $point 0 }]
set box_y [lmap {name point} $targets { lindex $point 1 }]
puts [format "eco: new cells aimed within (%.1f %.1f) to (%.1f %.1f) um" \
  [expr {[tcl::mathfunc::min {*}$box_x] / $dbu}] [expr {[tcl::mathfunc::min {*}$box_y] / $dbu}] \
  [expr {[tcl::mathfunc::max {*}$box_x] / $dbu}] [expr {[tcl::mathfunc::max {*}$box_y] / $dbu}]]

# Start cells are locked and kept from repair while new cells are placed,
# and get their own status back after.
proc hold_start_cells {block start_cells} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
  return $statuses
}

proc release_start_cells {block statuses} {
  dict for {name status} $statuses {
    set inst [$block findInst $name]
    $inst setPlacementStatus [lindex $status 0]
    $inst setDoNotTouch [lindex $status 1]
  }
}

# Room and legalization
# Fill and decap within reach of the cells go, the reach growing by 1 um
# until they free twice the cells' area.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

proc place_cells {block insts start_cells fill_cells dbu} {
  set points [lmap inst $insts { centre $inst }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set area [cell_area $insts]
  for {set reach 1} {1} {incr reach} {
    set limit [expr {$reach * $dbu}]
    set x_low  [expr {[tcl::mathfunc::min {*}$xs] - $limit}]
    set x_high [expr {[tcl::mathfunc::max {*}$xs] + $limit}]
    set y_low  [expr {[tcl::mathfunc::min {*}$ys] - $limit}]
    set y_high [expr {[tcl::mathfunc::max {*}$ys] + $limit}]
    set fill {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $fill_cells} continue
      lassign [centre $inst] x y
      if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
      foreach point $points {
        if {abs($x - [lindex $point 0]) <= $limit && abs($y - [lindex $point 1]) <= $limit} {
          lappend fill $inst
          break
        }
      }
    }
    if {[cell_area $fill] >= 2 * $area} break
  }
  foreach inst $fill { odb::dbInst_destroy $inst }
  puts "eco: [llength $fill] fill cells removed within $reach um of [llength $insts] cells"

  set statuses [hold_start_cells $block $start_cells]
  detailed_placement
  release_start_cells $block $statuses
  filler_placement -prefix RESPONSE_FILLER_ $fill_cells
  global_connect
  check_placement -verbose
}

place_cells $block [dict values $new_cells] $start_cells $fill_cells $dbu

# ---- Routing ----------------------------------------------------------------
set drc_report [file join $build_dir eco_response_drc.rpt]
set route_layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X

proc route_nets {block names drc_report route_layers} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  puts "eco: $count nets routed again"
  global_route -end_incremental
  file delete $drc_report
  detailed_route -output_drc $drc_report {*}$route_layers -droute_time_limit 3600 -verbose 1
}

route_nets $block [dict keys $touched] $drc_report $route_layers
extract_parasitics -for_timing -ext_model_file $rules

puts [format "eco: routed new cones, setup %.1f ps at SS, hold %.1f ps at FF; into the changed registers %s" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF] [new_logic_slack $changed_d_pins]]

# ---- Repair on extracted parasitics -----------------------------------------
# Pins of every net that reaches a new cell, to find the nets that a
# repair buffers, swaps or resizes on
proc new_cell_nets {block start_cells fill_cells} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} continue
      set pins [lmap pin [$net getITerms] { format %s/%s/%s [[$pin getInst] getName] [[[$pin getInst] getMaster] getName] [[$pin getMTerm] getName] }]
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return $nets
}

# Only new cells may be sized or buffered, and a round that changes cells
# or nets is placed and routed again. The changed registers' clock pins
# carry a larger uncertainty meanwhile (the constraints' 20 ps of setup
# and 8 ps of hold, plus the margin), so that the new logic is repaired to
# 15 ps of setup and 12 ps of hold while every other path keeps the flow's
# 5 ps and 0 ps. 12 ps is the top's hold margin on paths from input ports,
# as from lite_rst_n, whose reference sign-off's extraction moves.
set setup_margin 5.0
set clock_pins [lmap name $changed_registers { get_pins [db_name $name]/CLK }]
set_clock_uncertainty -setup [expr {20.0 + 15.0 - $setup_margin}] $clock_pins
set_clock_uncertainty -hold  [expr {8.0 + 12.0}] $clock_pins
puts "eco: into the changed registers, with the repair's margins: [new_logic_slack $changed_d_pins]"
for {set round 1} {$round <= 3} {incr round} {
  if {[worst_slack -max -corner SS] >= $setup_margin && [worst_slack -min -corner FF] >= 0} break
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  set nets_before [new_cell_nets $block $start_cells $fill_cells]

  # The repair legalizes its own buffers and shifts the fill beside them
  # unless the start cells are locked as well as held.
  global_route -start_incremental
  set statuses [hold_start_cells $block $start_cells]
  repair_design
  if {[worst_slack -max -corner SS] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  }
  if {[worst_slack -min -corner FF] < 0} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves
  }
  release_start_cells $block $statuses

  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [[$inst getMaster] getName] in $fill_cells} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { lappend edited $inst }
  }
  # The repair also takes the wires off nets that it tried and gave back.
  set nets_after [new_cell_nets $block $start_cells $fill_cells]
  set nets {}
  foreach name [lsort -unique [concat [dict keys $nets_before] [dict keys $nets_after]]] {
    if {![dict exists $nets_before $name] || ![dict exists $nets_after $name] ||
        [dict get $nets_before $name] ne [dict get $nets_after $name]} { lappend nets $name }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    lappend nets [$net getName]
  }
  set nets [lsort -unique $nets]
  puts "eco: repair round $round changed [llength $edited] cells and [llength $nets] nets"
  if {![llength $nets]} {
    global_route -end_incremental
    break
  }
  if {[llength $edited]} { place_cells $block $edited $start_cells $fill_cells $dbu }
  foreach name $nets { dict set touched $name 1 }
  route_nets $block $nets $drc_report $route_layers
  extract_parasitics -for_timing -ext_model_file $rules
  puts [format "eco: after repair round %d, setup %.1f ps at SS, hold %.1f ps at FF, with the repair's margins" \
    $round [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
}
unset_clock_uncertainty -setup -hold $clock_pins
puts "eco: into the changed registers: [new_logic_slack $changed_d_pins]"

detailed_route -check_only -output_drc $drc_report {*}$route_layers
global_connect
check_placement -verbose

# ---- Changes ------------------------------------------------------------------
set moved {}
set resized {}
set fill_removed 0
dict for {name start} $start_cells {
  lassign $start master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$master in $fill_cells} { incr fill_removed }
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized [list $name $master [[$inst getMaster] getName]] }
}
set added {}
set fill_added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fill_added
  } else {
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
  }
}

set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_print $net]} { lappend rerouted $name }
}

set final_clock_nets [clock_nets $block]
set clock_touched {}
dict for {name figures} $start_clock_nets {
  if {![dict exists $final_clock_nets $name] || [dict get $final_clock_nets $name] ne $figures} { lappend clock_touched $name }
}
dict for {name figures} $final_clock_nets {
  if {![dict exists $start_clock_nets $name]} { lappend clock_touched $name }
}

set out [open [file join $build_dir eco_response_changes.txt] w]
foreach cell $added { puts $out [format "added    %-44s %s" {*}$cell] }
foreach cell [lsort -dictionary -index 0 $removed_list] { puts $out [format "removed  %-44s %s" {*}$cell] }
foreach cell $resized { puts $out [format "resized  %-44s %s -> %s" {*}$cell] }
foreach name $moved { puts $out [format "moved    %s" $name] }
foreach name [lsort -dictionary $rerouted] { puts $out [format "rerouted %s" $name] }
foreach name $clock_touched { puts $out [format "clock    %s" $name] }
close $out
foreach name [lsort -dictionary $rerouted] { puts "eco: rerouted $name" }

# ---- Final database ---------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]

# ---- Parasitics -------------------------------------------------------------
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef [file join $build_dir final_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}

# ---- Reports ----------------------------------------------------------------
report_place_figures $build_dir eco_response $corners
set setup [worst_slack -max -corner SS]
set hold  [worst_slack -min -corner FF]
report_checks -path_delay max -corner SS -to $changed_d_pins -fields {slew cap fanout} -digits 1 > [file join $build_dir eco_response_new_logic_SS.txt]
report_checks -path_delay min -corner FF -to $changed_d_pins -fields {slew cap fanout} -digits 1 > [file join $build_dir eco_response_new_logic_FF.txt]
set late_path  [lindex [find_timing_paths -path_delay max -corner SS -to $changed_d_pins -group_path_count 1] 0]
set early_path [lindex [find_timing_paths -path_delay min -corner FF -to $changed_d_pins -group_path_count 1] 0]

# ECO_DRC_REPORT names a router report to count in place of the stage's
# own, for the gates' own test only.
set gate_drc_report $drc_report
if {[info exists ::env(ECO_DRC_REPORT)]} { set gate_drc_report $::env(ECO_DRC_REPORT) }
set violations [count_router_violations $gate_drc_report]

set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir eco_response $sdc_files $gate_drc_report
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_response_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_response_hold_FF.txt]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---- Figures ----------------------------------------------------------------
# Counts go to the stage's checks file, after the stage checks.
set counts [list \
  cells_added         [llength $added] \
  cells_removed       [llength $removed_list] \
  cells_resized       [llength $resized] \
  cells_moved         [llength $moved] \
  fill_removed        $fill_removed \
  fill_added          $fill_added \
  nets_touched        [dict size $touched] \
  nets_rerouted       [llength $rerouted] \
  clock_nets_touched  [llength $clock_touched]]
set out [open [file join $build_dir eco_response_checks.txt] a]
foreach {key value} $counts {
  puts $out [format "%-24s %d" $key $value]
  puts [format "eco: %-24s %d" $key $value]
}
close $out
puts [format "eco: setup %.1f ps at SS (start %.1f), hold %.1f ps at FF (start %.1f)" $setup $start_setup $hold $start_hold]
puts [format "eco: new logic %.1f ps setup at SS from %s, %.1f ps hold at FF from %s" \
  [get_property $late_path slack] [get_full_name [get_property $late_path startpoint]] \
  [get_property $early_path slack] [get_full_name [get_property $early_path startpoint]]]

# ---- Gates ------------------------------------------------------------------
set failed {}
if {$violations < 0} { lappend failed "router violations not counted, no report $gate_drc_report" }
if {$violations > 0} { lappend failed "$violations router violations in $gate_drc_report" }
if {$setup < 0} { lappend failed [format "setup at SS %.1f ps (start %.1f ps)" $setup $start_setup] }
if {$hold < 0}  { lappend failed [format "hold at FF %.1f ps (start %.1f ps)" $hold $start_hold] }
if {[llength $moved]} { lappend failed "[llength $moved] start cells moved: [lrange $moved 0 4]" }
if {[llength $resized]} { lappend failed "[llength $resized] start cells resized: [lmap cell [lrange $resized 0 4] { lindex $cell 0 }]" }
if {[llength $clock_touched]} { lappend failed "[llength $clock_touched] clock nets touched: [lrange $clock_touched 0 4]" }
foreach line $failed { puts "eco gate: $line" }
if {[llength $failed]} { error "eco: [llength $failed] gates failed" }
puts "eco: every gate passed"
