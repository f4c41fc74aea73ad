# ============================================================================
# cts.tcl : lapis_dpu clock trees and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join $level_dir clock_report.tcl]

read_db [file join $build_dir place.odb]
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ---- Chirp table clock ------------------------------------------------------
# The tree builder would give the chirp table a macro tree of its own, which
# clocks it well ahead of the flops around it. Its clock pin leaves the net
# here and joins the register tree once that is built.
set table [lindex [macros_of fakeram7_128x64] 0]
set table_clock ""
foreach iterm [$table getITerms] {
  set pin [get_pins -quiet "[$table getName]/[[$iterm getMTerm] getName]"]
  if {$pin ne "" && [sta::is_clock $pin]} { set table_clock $iterm }
}
if {$table_clock eq ""} { error "cts: no clock pin found on [$table getName]" }
$table_clock disconnect

# ---- Root at the spine centre -----------------------------------------------
# clk enters at the north edge over the channel between pairs 2 and 3. One
# root buffer at the spine centre takes every sink off the port's net, so
# the tree is built from the centre, with the trunk along the spine.
set clock_net [[$block findBTerm clk] getNet]
set spine_net [odb::dbNet_create $block clk_spine]
$spine_net setSigType CLOCK
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $spine_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_spine_root]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $spine_net
set spine_centre [list [expr {$die_width / 2}] [expr {$die_height / 2}]]
$root setLocation {*}[lmap value $spine_centre { expr {round($value * $dbu)} }]
$root setPlacementStatus PLACED
puts [format "cts: clk root at %.1f %.1f um drives %d sinks" {*}$spine_centre [llength $loads]]

# The port's wire runs some 200 um down the channel to the root. Repeaters
# halfway and at the pin keep its edge sharp: driven from the pin alone, the
# root's input slew reached 340 ps and the root took 250 ps.
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {[$clock_pin xCenter] / double($dbu)}]
set pin_y [expr {[$clock_pin yCenter] / double($dbu)}]
foreach name {clk_entry_middle clk_entry_pin} y [list [expr {($pin_y + $die_height / 2) / 2}] [expr {$pin_y - 3}]] {
  insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$clock_net getName] \
    -location [list $pin_x $y] -buffer_name $name -net_name ${name}_net
}

# ---- Clock trees ------------------------------------------------------------
# The slices' clock pins count with the insertion delay of their timing
# view, so the top's flops beside each slice, at the hub and at both ends
# are balanced against the slice's own flops. lite_clk gets its tree at the
# east end in the same call.
set lite_net [[$block findBTerm lite_clk] getNet]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$spine_net getName] [$lite_net getName]] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[tool_options cts]

# ---- Chirp table on the register tree ---------------------------------------
# The table takes the leaf net of the nearest clk flop.
set table_box [$table_clock getBBox]
set nearest ""
set best 1e18
foreach pin [register_clock_pins clk] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - [$table_box xCenter]) + abs($y - [$table_box yCenter])}]
  if {$distance < $best} {
    set best $distance
    set nearest [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  }
}
$table_clock connect $nearest
puts [format "cts: chirp table clocked from %s, %.1f um away" [$nearest getName] [expr {$best / double($dbu)}]]

# ---- Port budgets behind the tree -------------------------------------------
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# ---- lite_clk balanced to clk at the east end -------------------------------
# The register block exchanges data between the two clocks in every lite_clk
# cycle. A chain of delay buffers at the lite_clk root brings its registers'
# mean arrival to that of the clk registers at the east end, at SS.
set east_edge [expr {$die_width - 160}]
set east_pins {}
foreach pin [register_clock_pins clk] {
  lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
  if {$x / double($dbu) > $east_edge} { lappend east_pins $pin }
}
set lite_pins [register_clock_pins lite_clk]
set east_mean [lindex [arrival_figures $east_pins SS] 2]
set lite_mean [lindex [arrival_figures $lite_pins SS] 2]
puts [format "cts: east end, clk %.1f ps over %d registers, lite_clk %.1f ps" $east_mean [llength $east_pins] $lite_mean]

set lite_port [[$block findBTerm lite_clk] getBBox]
set delay_location [list [expr {[$lite_port xCenter] / double($dbu) - 20}] [expr {[$lite_port yCenter] / double($dbu)}]]
set stages 0
set step 0.0
while {$east_mean - $lite_mean > $step / 2 && $stages < 60} {
  set count [expr {$stages == 0 ? 1 : max(1, int(0.8 * ($east_mean - $lite_mean) / $step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $clock_delay_cell -net [[[$block findBTerm lite_clk] getNet] getName] \
      -location $delay_location -buffer_name lite_clk_delay_$stages -net_name lite_clk_delay_net_$stages
    incr stages
  }
  estimate_parasitics -placement
  set before $lite_mean
  set lite_mean [lindex [arrival_figures $lite_pins SS] 2]
  set step [expr {($lite_mean - $before) / $count}]
  if {$step <= 0} { error "cts: a delay buffer on lite_clk added no latency" }
}
puts [format "cts: lite_clk %.1f ps after %d delay buffers, clk at the east end %.1f ps" $lite_mean $stages $east_mean]
report_clock_figures [file join $build_dir cts_clocks_tree.txt] {clk lite_clk} $corners

# ---- Timing repair ----------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_place_figures $build_dir cts $corners
# The checks judge functional mode, so scan_en is held at 0 again as
# the constraints hold it; repair above ran with it free.
set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir cts $sdc_files
report_clock_figures [file join $build_dir cts_clocks.txt] {clk lite_clk} $corners
report_clock_skew -digits 1 > [file join $build_dir cts_skew.txt]
report_clock_latency -include_internal_latency -digits 1 > [file join $build_dir cts_latency.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir cts_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir cts_hold_FF.txt]

write_db  [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]
