# ============================================================================
# eco.tcl : lapis_dpu timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}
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

# ---- Detector response outputs ----------------------------------------------
# Flat timing measures the port budgets from the mean clock arrival over the
# slices' registers as well, which puts the reference about 4 ps later than
# in the top alone, so det_rsp_data missed setup by 2.2 ps there while the
# top read +1.4 ps. These outputs are repaired against a budget 6 ps
# tighter, by cell size and threshold only, so that the hold buffers stay.
set det_outputs [get_ports {det_req_ready det_rsp_valid det_rsp_data*}]
set_output_delay {*}$core -max [expr {380 + 6}] $det_outputs
repair_timing -setup -sequence "size,vt_swap" -skip_last_gasp -verbose
set_output_delay {*}$core -max 380 $det_outputs

# ---- Hold at the slice outputs ----------------------------------------------
# Registers that capture a slice output within 4 ps of the slice's hold
# budget in the flat run at SS, three of them under it. The top's own view
# reads some 60 ps of hold slack on these paths, because the slice's timing
# view counts its whole clock latency, so repair cannot find them. Each gets
# a delay buffer ahead of its data or scan input.
set capture_pins {
  {u_spine_port_3.u_stage_9.data_out[30]$_DFF_P_/D}
  {u_spine_port_5.u_map_stage.control_out$_SDFF_PP0_/SI}
  {u_spine_port_7.u_map_stage.control_out$_SDFF_PP0_/SI}
  {u_spine_port_2.u_stage_9.data_out[59]$_DFF_P_/D}
  {u_spine_port_2.u_stage_9.data_out[0]$_DFF_P_/D}
  {u_spine_port_2.u_map_stage.data_out[19]$_DFF_P_/D}
  {u_spine_port_2.u_stage_9.data_out[5]$_DFF_P_/D}
  {u_spine_port_2.u_map_stage.data_out[3]$_DFF_P_/D}
  {u_spine_port_2.u_stage_9.data_out[30]$_DFF_P_/D}
  {u_spine_port_4.u_stage_9.data_out[27]$_DFF_P_/D}
  {u_spine_port_4.u_stage_9.data_out[39]$_DFF_P_/D}
  {u_spine_port_4.u_stage_9.data_out[30]$_DFF_P_/D}
  {u_spine_port_4.u_stage_9.data_out[35]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[59]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[44]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[54]$_DFF_P_/D}
  {u_spine_port_4.u_stage_9.data_out[28]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[10]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[32]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[35]$_DFF_P_/D}
  {u_spine_port_4.u_stage_9.data_out[11]$_DFF_P_/D}
  {u_spine_port_5.u_stage_9.data_out[19]$_DFF_P_/D}
  {u_spine_port_6.u_map_stage.data_out[9]$_DFF_P_/D}
}
set hold_cell BUFx2_ASAP7_75t_R
foreach name $capture_pins {
  set pin [get_pins $name]
  set register [$block findInst [get_full_name [$pin instance]]]
  lassign [$register getLocation] x y
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold -net_name eco_hold_net
}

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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set drc_report [file join $build_dir eco_drc.rpt]
file delete $drc_report
set route_layers [list -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]]
detailed_route -output_drc $drc_report {*}$route_layers -droute_time_limit 3600 -verbose 1
global_connect
check_placement -verbose

# ---- ECO database -----------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db  [file join $build_dir eco.odb]
write_def [file join $build_dir eco.def]
write_verilog -remove_cells $fill_cells [file join $build_dir eco.v]

# ---- Parasitics -------------------------------------------------------------
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {SS TT FF} {
  write_spef [file join $build_dir eco_$corner.spef]
}
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir eco_$corner.spef]
}

# ---- Reports ----------------------------------------------------------------
report_place_figures $build_dir eco $corners

# The checks read the functional mode as written, with scan enable held at
# 0 again. The top has no supply ports, since the SoC feeds VDD
# and VSS at its bumps on M9, so the grid check takes each supply net
# without terminals.
set_case_analysis 0 [get_ports scan_en]
proc count_unconnected_supplies {build_dir stage} {
  set count 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr nets
    set name [$net getName]
    set options [expr {[llength [$net getBTerms]] ? {} : {-dont_require_terminals}}]
    if {[catch {check_power_grid -net $name -error_file [file join $build_dir ${stage}_grid_$name.rpt] {*}$options} result] || !$result} {
      puts "checks: supply net $name fails check_power_grid"
      incr count
    }
  }
  if {$nets == 0} { return -1 }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr count }
    }
  }
  return $count
}
report_stage_checks $build_dir eco [list [file join $level_dir func.sdc] [file join $level_dir shift.sdc]] $drc_report
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir eco_hold_FF.txt]
report_checks -to $det_outputs -path_delay max -corner SS -digits 1 -group_path_count 5 -format end > [file join $build_dir eco_det_outputs.txt]

set violations [count_router_violations $drc_report]
if {$violations != 0} { error "eco: $violations violations left by the router" }
