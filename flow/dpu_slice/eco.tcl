# ============================================================================
# eco.tcl : dpu_slice functional ECO on the routed slice
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build_dir

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---- Start state ------------------------------------------------------------
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules
report_place_figures $build_dir eco_start $corners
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

# ---- Changed registers ------------------------------------------------------
# Names as the netlist spells them
set changed_registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend changed_registers "u_map.m2_mag\[$bit\]\$_DFF_P_"
}

# The database escapes brackets that are no bus index.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string trimleft $name \\]
}

proc is_boundary {master} {
  expr {[$master isSequential] || [$master isBlock]}
}

# ---- Old cones --------------------------------------------------------------
set old_cone [dict create]
set queue {}
foreach name $changed_registers {
  set register [$block findInst [db_name $name]]
  if {$register eq "NULL"} { error "eco: no register $name in the start database" }
  lappend queue [[$register findITerm D] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_boundary [$inst getMaster]] || [dict exists $old_cone [$inst getName]]} continue
    dict set old_cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend queue [$input getNet] }
    }
  }
}

# A cone cell goes only if every load of its outputs goes too or is a
# changed D pin, so that a cell that also serves other logic (a buffer that
# feeds a scan input as well, say) stays.
set changed_pins [dict create]
foreach name $changed_registers {
  dict set changed_pins "[db_name $name]/D" 1
}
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
puts "eco: old cones hold [dict size $old_cone] cells, [dict size $removed] of them removed"

# ---- Patched netlist --------------------------------------------------------
# Read as text, one cell a statement, since the database takes no second
# netlist
proc read_gate_netlist {path} {
  set cells [dict create]
  set in [open $path]
  set cell ""
  while {[gets $in line] >= 0} {
    if {$cell eq ""} {
      if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
        set cell [list $master [string trimleft $name \\]]
        set pins [dict create]
      }
    } elseif {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
      dict set pins $pin [string trimleft [string trim $net] \\]
    } elseif {[regexp {^\s*\);} $line]} {
      dict set cells [lindex $cell 1] [list [lindex $cell 0] $pins]
      set cell ""
    }
  }
  close $in
  return $cells
}

set netlist [read_gate_netlist $::env(ECO_NETLIST)]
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
puts "eco: new cones hold [dict size $new_cone] cells, fed by [dict size $boundary] register outputs"

# Register outputs and ports that feed the new cones
set start_nets [dict create]
dict for {net source} $boundary {
  lassign $source name pin
  if {$name eq "port"} {
    dict set start_nets $net [[$block findBTerm $net] getNet]
    continue
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: register $name of the new cone is not in the start database" }
  set start_net [[$inst findITerm $pin] getNet]
  if {$start_net eq "NULL"} {
    set start_net [odb::dbNet_create $block "eco_net_[string trim $net _]"]
    [$inst findITerm $pin] connect $start_net
  }
  dict set start_nets $net $start_net
}

# ---- Netlist edit -----------------------------------------------------------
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
proc eco_name {kind name} {
  return "eco_${kind}_[string trim $name _]"
}
set new_nets [dict create]
set added_list {}
foreach name [lsort -dictionary [dict keys $new_cone]] {
  set master_name [dict get $new_cone $name]
  set cell_name [eco_name cell $name]
  if {[$block findInst $cell_name] ne "NULL"} { error "eco: cell $cell_name exists already" }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $cell_name]
  lappend added_list [list $cell_name $master_name]
  puts "eco: added $cell_name ($master_name)"
  dict for {pin net} [lindex [dict get $netlist $name] 1] {
    if {$net eq ""} continue
    if {[dict exists $start_nets $net]} {
      set db_net [dict get $start_nets $net]
    } elseif {[dict exists $new_nets $net]} {
      set db_net [dict get $new_nets $net]
    } else {
      set net_name [eco_name net $net]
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

set out [open [file join $build_dir eco_removed.txt] w]
foreach cell [lsort -dictionary -index 0 $removed_list] {
  puts "eco: removed [lindex $cell 0] ([lindex $cell 1])"
  puts $out [format "%-40s %s" {*}$cell]
}
close $out

# ---- Placement --------------------------------------------------------------
# Each new cell is aimed at the mean of its neighbours, in sweeps. The
# registers at the cones' ends are the fixed points.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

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
    if {[llength $terms]} {
      dict set targets $name [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
    }
  }
}
set new_area 0.0
dict for {name inst} $new_cells {
  lassign [dict get $targets $name] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set new_area [expr {$new_area + [$master getWidth] * double([$master getHeight])}]
}
set box_x [lmap {name point} $targets { lindex $point 0 }]
set box_y [lmap {name point} $targets { lindex $point 1 }]
puts [format "eco: new cells aimed within (%.1f %.1f) to (%.1f %.1f) um, %.1f um2" \
  [expr {[tcl::mathfunc::min {*}$box_x] / $dbu}] [expr {[tcl::mathfunc::min {*}$box_y] / $dbu}] \
  [expr {[tcl::mathfunc::max {*}$box_x] / $dbu}] [expr {[tcl::mathfunc::max {*}$box_y] / $dbu}] \
  [expr {$new_area / $dbu / $dbu}]]

# Room for the new cells
# Fill and decap cells within reach of the new cells go, the reach growing
# by 1 um until they free twice the new cells' area.
proc fill_near {block fill_cells points reach} {
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $point
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [centre $inst] x y
    set bin_x [expr {int(floor($x / $reach))}]
    set bin_y [expr {int(floor($y / $reach))}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach point [dict get $bins $key] {
          if {abs($x - [lindex $point 0]) <= $reach && abs($y - [lindex $point 1]) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} { lappend found $inst }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

set points [dict values $targets]
for {set reach 1} {1} {incr reach} {
  set fill [fill_near $block $fill_cells $points [expr {$reach * $dbu}]]
  if {[cell_area $fill] >= 2 * $new_area} break
}
foreach inst $fill { odb::dbInst_destroy $inst }
puts "eco: [llength $fill] fill cells removed within $reach um of the new cells"

# Legalization
# Start cells are locked while the new cells are legalized, and get their
# own status back after.
proc lock_start_cells {block start_cells} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}

proc unlock_start_cells {block statuses} {
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

global_route -start_incremental
set statuses [lock_start_cells $block $start_cells]
detailed_placement
unlock_start_cells $block $statuses
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# ---- Routing ----------------------------------------------------------------
set route_layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]

proc clear_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr count
  }
  return $count
}

# Touched nets
puts "eco: [clear_wires $block [dict keys $touched]] nets routed again"
global_route -end_incremental
set drc_report [file join $build_dir eco_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report {*}$route_layers -verbose 1

extract_parasitics -for_timing -ext_model_file $rules
set edit_setup [worst_slack -max -corner SS]
set edit_hold  [worst_slack -min -corner FF]
puts [format "eco: routed new cones, setup %.1f ps at SS, hold %.1f ps at FF" $edit_setup $edit_hold]

# ---- Repair on extracted parasitics -----------------------------------------
# Repair on the routed layout finds few moves that pay on the new cones'
# adders. Cells on late paths into the changed registers are therefore sized
# one at a time first, each size kept only if it gains. Start cells take
# only a size of their own width, so they keep their place, and no swap may
# take the worst hold slack at FF below the start's. Repair then takes the
# rest, with start cells held.
set setup_margin 5.0
set sizing_target 15.0
set repair_rounds 3
set hold_floor $start_hold
set changed_d_pins [get_pins {u_map.m2_mag*/D}]

# Library cells of the same kind as a cell, other than dont_use
proc cell_choices {master same_width} {
  set name [$master getName]
  if {![regexp {^([A-Z0-9]+?)x\w+_ASAP7_75t_(R|L|SL)$} $name -> kind]} { return {} }
  set choices {}
  foreach lib_cell [get_lib_cells */${kind}x*] {
    set choice [get_name $lib_cell]
    if {[get_property $lib_cell dont_use] || $choice in $choices} continue
    set other [[ord::get_db] findMaster $choice]
    if {$other eq "NULL" || ($same_width && [$other getWidth] != [$master getWidth])} continue
    lappend choices $choice
  }
  lsort $choices
}

# Worst setup slack at the given ends, and their summed shortfall against a
# target
proc setup_score {endpoints target} {
  set worst 1e9
  set short 0.0
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    set worst [expr {min($worst, $slack)}]
    set short [expr {$short + min(0.0, $slack - $target)}]
  }
  list $worst $short
}

proc better {score best} {
  lassign $score worst short
  lassign $best best_worst best_short
  expr {$worst > $best_worst + 0.01 || ($worst > $best_worst - 0.01 && $short > $best_short + 0.01)}
}

proc size_late_cells {block start_cells endpoints target hold_floor} {
  set resized 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -corner SS -to $endpoints -slack_max $target \
                    -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set name [get_full_name [[get_property $point pin] instance]]
        if {$name ni $cells} { lappend cells $name }
      }
    }
    set gained 0
    foreach name $cells {
      set inst [$block findInst $name]
      set cell [get_cells $name]
      set current [[$inst getMaster] getName]
      set best_master $current
      set best [setup_score $endpoints $target]
      set setup_floor [expr {min([worst_slack -max -corner SS], 0.0)}]
      foreach choice [cell_choices [$inst getMaster] [dict exists $start_cells [$inst getName]]] {
        if {$choice eq $current} continue
        replace_cell $cell [lindex [get_lib_cells */$choice] 0]
        set score [setup_score $endpoints $target]
        if {[better $score $best] && [worst_slack -max -corner SS] >= $setup_floor &&
            [worst_slack -min -corner FF] >= $hold_floor} {
          set best $score
          set best_master $choice
        }
      }
      if {[[$inst getMaster] getName] ne $best_master} {
        replace_cell $cell [lindex [get_lib_cells */$best_master] 0]
      }
      if {$best_master ne $current} { incr gained }
    }
    incr resized $gained
    set worst [lindex [setup_score $endpoints $target] 0]
    puts [format "eco: sizing pass %d resized %d cells, setup %.1f ps at SS into the changed registers" $pass $gained $worst]
    if {$gained == 0 || $worst >= $target} break
  }
  return $resized
}

proc cell_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  dict keys $nets
}

for {set round 1} {$round <= $repair_rounds} {incr round} {
  set setup [worst_slack -max -corner SS]
  set hold  [worst_slack -min -corner FF]
  if {$setup >= $setup_margin && $hold >= 0} break
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

  # Sizing stays outside the router's incremental session, which would take
  # the wires off every net of a swapped start cell, clock and scan enable
  # among them. Its threshold voltages share one layout of the pins.
  if {$setup < $setup_margin} {
    size_late_cells $block $start_cells $changed_d_pins $sizing_target $hold_floor
  }

  # Repair with start cells held
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design
  if {[worst_slack -max -corner SS] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  }
  if {[worst_slack -min -corner FF] < 0} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves
  }
  foreach inst $held { $inst setDoNotTouch 0 }

  # New cells added or resized in this round
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend edited $inst
    }
  }
  set points [lmap inst $edited { centre $inst }]
  set area [cell_area $edited]
  set fill {}
  if {[llength $edited]} {
    for {set reach 1} {1} {incr reach} {
      set fill [fill_near $block $fill_cells $points [expr {$reach * $dbu}]]
      if {[cell_area $fill] >= 2 * $area} break
    }
  }
  foreach inst $fill { odb::dbInst_destroy $inst }
  puts "eco: repair round $round changed [llength $edited] cells, [llength $fill] fill cells removed"

  # Room, legalization and routing
  set statuses [lock_start_cells $block $start_cells]
  detailed_placement
  unlock_start_cells $block $statuses
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  set nets [cell_nets $edited]
  foreach name $nets { dict set touched $name 1 }
  puts "eco: [clear_wires $block $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$route_layers -verbose 1
  extract_parasitics -for_timing -ext_model_file $rules
  puts [format "eco: after repair round %d, setup %.1f ps at SS, hold %.1f ps at FF" \
    $round [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
}

# ---- Start cells given back -------------------------------------------------
# A start cell keeps its new threshold voltage only where the setup slack
# into the changed registers would fall below 10 ps without it, or that of
# the whole slice below its value here. The swap leaves the layout as it
# is, so nothing is routed again.
set setup_keep 10.0
set worst  [expr {min([lindex [setup_score $changed_d_pins $sizing_target] 0], $setup_keep)}]
set global [worst_slack -max -corner SS]
set given_back 0
foreach {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master  [lindex $start 0]
  set current [[$inst getMaster] getName]
  if {$current eq $master} continue
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  if {[lindex [setup_score $changed_d_pins $sizing_target] 0] < $worst ||
      [worst_slack -max -corner SS] < min($global, $worst)} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$current] 0]
  } else {
    incr given_back
  }
}
puts "eco: $given_back start cells back at their own threshold voltage"

# ---- Checks -----------------------------------------------------------------
# Whole slice, new fill included
detailed_route -check_only -output_drc $drc_report {*}$route_layers
global_connect
check_placement -verbose

set moved {}
set resized {}
set removed_fill 0
foreach {name start} $start_cells {
  lassign $start master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$master in $fill_cells} { incr removed_fill }
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
  if {[[$inst getMaster] getName] ne $master} { lappend resized [list $name $master [[$inst getMaster] getName]] }
}
set added {}
set added_fill 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr added_fill
  } else {
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set out [open [file join $build_dir eco_added.txt] w]
foreach cell $added {
  if {[lindex $cell 0] ni [lmap item $added_list { lindex $item 0 }]} {
    puts "eco: added [lindex $cell 0] ([lindex $cell 1]) in repair"
  }
  puts $out [format "%-40s %s" {*}$cell]
}
close $out
foreach cell $resized { puts "eco: resized [lindex $cell 0] from [lindex $cell 1] to [lindex $cell 2]" }
foreach name $moved { puts "eco: start cell $name moved" }

# Nets whose wire differs from the start
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_print $net]} { incr rerouted }
}

# ---- Final database ---------------------------------------------------------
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
report_place_figures $build_dir eco_final $corners
report_stage_checks $build_dir eco $sdc_files $drc_report
report_clock_skew -digits 1 > [file join $build_dir eco_skew.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir eco_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir eco_hold_FF.txt]
report_checks -path_delay max -corner SS -to $changed_d_pins -fields {slew cap fanout} -digits 1 > [file join $build_dir eco_new_logic_SS.txt]
report_checks -path_delay min -corner FF -to $changed_d_pins -fields {slew cap fanout} -digits 1 > [file join $build_dir eco_new_logic_FF.txt]

# ---- Figures ----------------------------------------------------------------
set setup [worst_slack -max -corner SS]
set hold  [worst_slack -min -corner FF]
set late_path [lindex [find_timing_paths -path_delay max -corner SS -to $changed_d_pins -group_path_count 1] 0]
set violations [count_router_violations $drc_report]
set figures [list \
  cells_added        [llength $added] \
  cells_removed      [llength $removed_list] \
  cells_resized      [llength $resized] \
  cells_moved        [llength $moved] \
  fill_removed       $removed_fill \
  fill_added         $added_fill \
  nets_touched       [dict size $touched] \
  nets_rerouted      $rerouted \
  setup_wns_SS_start [format %.1f $start_setup] \
  hold_wns_FF_start  [format %.1f $start_hold] \
  setup_wns_SS       [format %.1f $setup] \
  hold_wns_FF        [format %.1f $hold] \
  new_logic_slack_SS [format %.1f [get_property $late_path slack]] \
  new_logic_from     [get_full_name [get_property $late_path startpoint]] \
  new_logic_to       [get_full_name [get_property $late_path endpoint]] \
  router_violations  $violations]
set out [open [file join $build_dir eco_figures.txt] w]
foreach {key value} $figures {
  puts [format "eco: %-20s %s" $key $value]
  puts $out [format "%-20s %s" $key $value]
}
close $out

# ---- Stage result -----------------------------------------------------------
if {$violations != 0} { error "eco: $violations violations left by the router" }
if {[llength $moved] != 0} { error "eco: [llength $moved] start cells moved" }
if {$setup < 0} { error [format "eco: setup misses by %.1f ps at SS" $setup] }
if {$hold < 0}  { error [format "eco: hold misses by %.1f ps at FF" $hold] }
