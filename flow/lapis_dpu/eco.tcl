# ============================================================================
# eco.tcl : lapis_dpu timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $level_dir clock_report.tcl]
source [file join $level_dir budgets.tcl]

read_db [file join $build_dir route.odb]

# Parasitics ahead of the constraints, so that the port delays count from
# the register nearest the mean clock arrival on the extracted wires, as in
# sign-off
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir route_$corner.spef]
}
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_place_figures $build_dir eco_before $corners

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Every instance's master and placement status before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The router follows the edits and the legalizer's moves from here on.
global_route -start_incremental

set rerouted {}

# ---- Slice port budgets -----------------------------------------------------
# The slice's budgets become targets of this stage (budgets.tcl): maximum
# delays into the slice's inputs, taken back before the final reports, and
# delay buffers on outputs whose hold share is short. The guards cover the
# wire inside the slice up to its first cells, which this session does not
# see (3 ps on the routed layout of TF23).
read_slice_insertion [file join $slice_dir insertion.txt]
read_slice_budgets [file join $flow_dir $slice func.sdc]
puts "eco: [constrain_slice_input_budgets 6.0] slice inputs limited to their budgets"
puts "eco: [llength [slice_input_budget_misses]] slice inputs over their budgets before repair"
puts "eco: [repair_slice_output_budgets $corners 3.0 30.0 BUFx2_ASAP7_75t_R 3] delay buffers on slice outputs short of their hold budget"
set offsets [constrain_ports_to_flat_reference [file join $level_dir func.sdc] {SS FF} 2.0]
puts [format "eco: port delays of clk also set from the flat reference, %+.1f ps (SS) and %+.1f ps (FF) from the top's" \
  [dict get $offsets SS] [dict get $offsets FF]]

# ---- Hold buffers on late paths ---------------------------------------------
# Hold repair ahead of routing works on estimated wires and clock arrivals,
# and leaves buffers on paths that are late once routed while their hold
# slack at FF lies well above the buffers' delay. Such a buffer is removed
# while the hold slack through its output, less its own delay at FF and that
# of the buffers already removed on the same late path, stays above the
# flow's hold margin. A path counts as late within 20 ps of missing: flat
# timing counts the slices' registers into the mean clock arrival that port
# budgets count from, which put the reference of the top's ports 15.6 ps
# later than in the top alone in run TF16.
#
# On paths from input ports the margin is 12 ps. Their hold counts from the
# register nearest the mean clock arrival, which sign-off picks with its own
# extraction: on run TF18 sign-off read det_req_valid's hold at FF 6.5 ps
# below the flow's, and 1.1 ps short.
set setup_margin 20.0
set hold_margin 5.0
set port_hold_margin 12.0

# Delay at FF of a cell on the earliest path through its output
proc early_delay {hold_path inst_name} {
  set input ""
  foreach point [get_property $hold_path points] {
    set pin [get_property $point pin]
    if {[get_full_name [$pin instance]] ne $inst_name} continue
    if {[get_property $pin direction] eq "input"} {
      set input [get_property $point arrival]
    } elseif {$input ne ""} {
      return [expr {[get_property $point arrival] - $input}]
    }
  }
  return ""
}

set removed [dict create]
foreach path [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
  set spent 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst_name [get_full_name [$pin instance]]
    if {[get_property $pin direction] ne "output" || ![regexp {^hold[0-9]+$} $inst_name]} continue
    if {[dict exists $removed $inst_name]} {
      set spent [expr {$spent + [lindex [dict get $removed $inst_name] 0]}]
      continue
    }
    set hold_paths [find_timing_paths -path_delay min -corner FF -through $pin -group_path_count 1]
    if {[llength $hold_paths] != 1} continue
    set hold_path [lindex $hold_paths 0]
    set delay [early_delay $hold_path $inst_name]
    if {$delay eq ""} continue
    set hold_slack [get_property $hold_path slack]
    set margin $hold_margin
    if {[get_ports -quiet [get_full_name [get_property $hold_path startpoint]]] ne ""} {
      set margin $port_hold_margin
    }
    if {$hold_slack - $spent - $delay >= $margin} {
      dict set removed $inst_name [list $delay $hold_slack [get_property $path slack]]
      set spent [expr {$spent + $delay}]
    }
  }
}
dict for {name figures} $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted [$net getName] }
  }
  puts [format "eco: removing %s, %.1f ps at FF on a path of %.1f ps setup slack, %.1f ps of hold slack at FF" \
    $name [lindex $figures 0] [lindex $figures 2] [lindex $figures 1]]
}
if {[dict size $removed] > 0} {
  remove_buffers {*}[dict keys $removed]
}
puts "eco: [dict size $removed] hold buffers removed"

# ---- Legalization -----------------------------------------------------------
# Only new and resized cells may move: every other cell is locked while the
# legalizer runs, and fill is taken out only within 6 um of those cells.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

set reach [expr {6 * $dbu}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  set box [$inst getBBox]
  foreach cell $changed {
    set other [$cell getBBox]
    if {[$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach &&
        [$box yMax] > [$other yMin] - $reach && [$box yMin] < [$other yMax] + $reach} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells removed round the edits"

set locked {}
foreach inst [$block getInsts] {
  if {$inst in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

filler_placement $fill_cells
global_connect

# ---- Routing ----------------------------------------------------------------
# The wires of every net on a new or resized cell are taken out, and the
# router lays them again from the updated guides.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $build_dir eco_drc.rpt]
file delete $drc_report
set route_layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $drc_report {*}$route_layers -droute_time_limit 3600 -verbose 1

# ---- Repair on extracted parasitics -----------------------------------------
# A removed buffer leaves its driver with the loads of both nets, so the
# paths beside the edited ones are repaired on the new wires, as in the
# route stage, and the router's check then writes the final violations.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
if {[info commands routed_repair] ne ""} {
  routed_repair $hold_margin $rules $route_layers 1500
} else {
  puts "eco: no repair on extracted parasitics in this tool"
}
set misses [slice_input_budget_misses]
puts "eco: [llength $misses] slice inputs over their budgets after repair"
set out [open [file join $build_dir eco_input_budgets.txt] a]
foreach miss $misses { puts $out [format "over budget: %-34s %8.1f" {*}$miss] }
close $out
# Worst slack of the paths from the inputs or to the outputs, over the path groups
proc port_slack {direction path_delay corner} {
  set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
  set paths [find_timing_paths -path_delay $path_delay -corner $corner -$direction $ports -group_path_count 1]
  if {![llength $paths]} { error "eco: no port path ($direction, $path_delay, $corner)" }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}
puts [format "eco: ports under both references after repair: input setup %.1f ps (SS), output hold %.1f ps (SS) and %.1f ps (FF)" \
  [port_slack from max SS] [port_slack to min SS] [port_slack to min FF]]
release_slice_input_budgets
release_port_reference
# ---- Supply grid: V6 spacing -------------------------------------------------
# The core grid's rails reach the M7 straps by via stacks from M2, whose V6
# arrays pdngen draws with eight cuts 34 nm apart, where the V6 spacing rule
# wants 45 nm (V6.S.1-2-3). Each array is drawn again with as many cuts at a
# 78 nm pitch, as the M6 to M7 vias over the slices have, as fit in the old
# array's span, so that its M6 and M7 shapes stay the same rectangles (a
# wider M6 piece joins the stack's V5 landing into a shape that is no
# rectangle). The stack's single V5 cut carries the same current as before.
# This is done on the routed database: the same change made to the grid
# ahead of placement moved the placement and rebuilt the clock tree 29 ps
# later (trial TF20). The router's check below sees the new arrays.
proc respace_stack_v6 {block old_name pitch} {
  set old [$block findVia $old_name]
  if {$old eq "NULL"} { error "eco: the grid has no via $old_name" }
  set params [$old getViaParams]
  set cut [$params getXCutSize]
  set cols [$params getNumCutCols]
  set span [expr {$cols * $cut + ($cols - 1) * [$params getXCutSpacing]}]
  set new_cols [expr {($span - $cut) / $pitch + 1}]
  set new_span [expr {$new_cols * $cut + ($new_cols - 1) * ($pitch - $cut)}]
  set grow [expr {($span - $new_span) / 2}]
  if {$new_cols < 1 || 2 * $grow != $span - $new_span} {
    error "eco: $old_name takes no centred array at a pitch of $pitch"
  }
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setNumCutCols $new_cols
  $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $grow}]
  $params setXTopEnclosure [expr {[$params getXTopEnclosure] + $grow}]
  regsub {_1_[0-9]+_[0-9]+_[0-9]+$} $old_name "_1_${new_cols}_${pitch}_${pitch}" new_name
  set new [odb::dbVia_create $block $new_name]
  $new setViaGenerateRule [$old getViaGenerateRule]
  $new setViaParams $params
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] ne $old} continue
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new $x $y $type
        incr count
      }
    }
  }
  if {$count == 0} { error "eco: no array of $old_name found in the grid" }
  puts "eco: $count arrays of $old_name drawn again as $new_name"
}
respace_stack_v6 $block via6_7_544_36_1_8_66_66 [expr {round(0.078 * $dbu)}]

detailed_route -check_only -output_drc $drc_report {*}$route_layers
global_connect
check_placement -verbose

# ---- Final database ---------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]

# ---- Parasitics -------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef [file join $build_dir final_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}

# ---- Reports ----------------------------------------------------------------
report_place_figures $build_dir eco $corners

# The checks judge functional mode, so scan_en is held at 0 again as the
# constraints hold it.
set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir eco $sdc_files $drc_report
report_clock_figures [file join $build_dir eco_clocks.txt] {clk lite_clk} $corners
report_clock_groups [file join $build_dir eco_clock_groups.txt] $corners

# ---- Clock balance ----------------------------------------------------------
# The clock tree stage sets lite_clk's root on estimates. Routed and
# extracted, its registers must stay within 10 ps of the clk registers that
# they exchange data with, at SS and at FF, or the layout is not taken.
read_slice_insertion [file join $slice_dir insertion.txt]
set balance [report_clock_balance [file join $build_dir eco_clock_balance.txt] $corners]
dict for {corner figures} $balance {
  lassign $figures slices lite
  puts [format "eco: %s, slices' registers %+.1f ps from the top's, lite_clk %+.1f ps from its clk registers" $corner $slices $lite]
  if {abs($lite) > 10} { error [format "eco: lite_clk lies %+.1f ps from its clk registers at %s, more than 10 ps" $lite $corner] }
}
report_clock_skew -digits 1 > [file join $build_dir eco_skew.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_hold_FF.txt]

set violations [count_router_violations $drc_report]
if {$violations != 0} { error "eco: $violations violations left by the router" }
