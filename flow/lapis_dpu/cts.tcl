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

# ---- lite_clk entry and root ------------------------------------------------
# lite_clk is built as clk is: an entry of repeaters along the spine axis from
# its pin on the east edge, a root buffer, and a tree from the root back to
# its registers at the east end, of the same cells. The root starts as far
# from the pin as clk's root is from its own, and is set below on the built
# trees.
set lite_net [[$block findBTerm lite_clk] getNet]
set lite_tree_net [odb::dbNet_create $block lite_clk_tree]
$lite_tree_net setSigType CLOCK
set loads {}
foreach iterm [$lite_net getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $lite_tree_net
}
set lite_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] lite_clk_root]
[$lite_root findITerm A] connect $lite_net
[$lite_root findITerm Y] connect $lite_tree_net
set lite_pin [[$block findBTerm lite_clk] getBBox]
set lite_pin_x [expr {[$lite_pin xCenter] / double($dbu)}]
set lite_pin_y [expr {[$lite_pin yCenter] / double($dbu)}]
set lite_reach 240.0
set lite_repeaters 3

for {set k [expr {$lite_repeaters - 1}]} {$k >= 1} {incr k -1} {
  set repeater [insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$lite_net getName] \
    -location [list [expr {$lite_pin_x - $lite_reach * $k / double($lite_repeaters)}] $lite_pin_y] \
    -buffer_name lite_clk_entry_$k -net_name lite_clk_entry_net_$k]
  [$block findInst [get_full_name $repeater]] rename lite_clk_entry_$k
}
set repeater [insert_buffer -buffer_cell [lindex $clock_buffers end] -net [$lite_net getName] \
  -location [list [expr {$lite_pin_x - 3}] $lite_pin_y] -buffer_name lite_clk_entry_pin -net_name lite_clk_entry_pin_net]
[$block findInst [get_full_name $repeater]] rename lite_clk_entry_pin_buffer
place_lite_entry $lite_reach

# ---- Clock trees ------------------------------------------------------------
# One call builds both trees, with the same cells.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$spine_net getName] [$lite_tree_net getName]] \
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
# from the mean clock arrival at the port registers. The register nearest
# that mean is chosen on the estimated wires: chosen on ideal wires in an
# earlier layout, it lay 17 ps from the mean at FF once routed.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---- Slices on the register tree --------------------------------------------
read_slice_insertion [file join $slice_dir insertion.txt]

# The tree builder balances each slice pin against the clock tree paths of
# the slice's view, which the layout stages read as the mean arrival at the
# slice's registers, but only to within its skew limit. A slice whose
# registers come more than 3 ps late at SS has its pin driven by a root
# buffer beside it, fed by a tap buffer on a higher level of the tree, at
# the level that brings it nearest, in place of the buffers below that
# level that drove the pin alone. The tap stands beside the driver of the
# net that it taps, so that net gains one input and no wire. A slice
# that comes early gets delay buffers in front of its pin while each brings
# it nearer, and the cell that drives the pin is then sized to the nearest
# arrival.
estimate_parasitics -placement
set top_pins [register_clock_pins clk]
set top_mean [lindex [arrival_figures $top_pins SS] 2]
foreach inst [macros_of $slice] {
  set top_mean [lindex [arrival_figures $top_pins SS] 2]
  set iterm [$inst findITerm clk]
  set pin [get_pins [$inst getName]/clk]
  set box [$iterm getBBox]
  set inward [expr {[$box yCenter] > [lindex $spine_centre 1] * $dbu ? -2 : 2}]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu) + $inward}]]
  set arrival [slice_register_arrival $iterm SS]
  set lifted 0
  if {$arrival - $top_mean > 3} {
    set old_net [$iterm getNet]
    set leaf [net_driver $old_net]
    set feed [tree_input_net $leaf]
    set link_net  [odb::dbNet_create $block [$inst getName]_clock_link]
    set drive_net [odb::dbNet_create $block [$inst getName]_clock]
    $link_net setSigType CLOCK
    $drive_net setSigType CLOCK
    set tap [clock_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]] [$inst getName]_clock_tap \
      $leaf $feed $link_net]
    set drive [clock_buffer [[ord::get_db] findMaster $clock_root_buffer] [$inst getName]_clock_drive \
      $leaf $link_net $drive_net]
    $drive setLocation {*}[lmap value $location { expr {round($value * $dbu)} }]
    $iterm disconnect
    $iterm connect $drive_net

    # Each level up to the root's output, the nearest arrival kept
    set best [list [expr {abs($arrival - $top_mean)}] 0 $old_net $arrival]
    set level 0
    while {$feed ne "NULL" && [net_driver $feed] ne "NULL" && $level < 6} {
      incr level
      move_input $tap $feed [net_driver $feed]
      estimate_parasitics -placement
      set figure [slice_register_arrival $iterm SS]
      if {abs($figure - $top_mean) < [lindex $best 0]} { set best [list [expr {abs($figure - $top_mean)}] $level $feed $figure] }
      if {$figure < $top_mean - 10} break
      set feed [tree_input_net [net_driver $feed]]
    }
    lassign $best error lifted feed arrival
    if {$lifted == 0} {
      $iterm disconnect
      $iterm connect $old_net
      foreach cell [list $tap $drive] { odb::dbInst_destroy $cell }
      foreach net [list $link_net $drive_net] { odb::dbNet_destroy $net }
    } else {
      move_input $tap $feed [net_driver $feed]
      set net $old_net
      set leaf [net_driver $net]
      while {$leaf ne "NULL" && $net ne "NULL" && [llength [$net getITerms]] == 1} {
        set input [tree_input_net $leaf]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        set net $input
        set leaf [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      }
    }
    estimate_parasitics -placement
    set arrival [slice_register_arrival $iterm SS]
  }
  set delays 0
  while {$arrival < $top_mean && $delays < 8} {
    set buffer [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [[$iterm getNet] getName] -load_pins [list $pin] \
      -location $location -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay_net]
    estimate_parasitics -placement
    set before $arrival
    set arrival [slice_register_arrival $iterm SS]
    if {$arrival <= $before} { error "cts: a delay buffer before [$inst getName] added no latency" }
    if {abs($arrival - $top_mean) >= abs($before - $top_mean)} {
      remove_buffers [get_full_name $buffer]
      set arrival $before
      break
    }
    incr delays
  }

  # The cell that drives the pin is sized for the nearest arrival.
  set driver [net_driver [$iterm getNet]]
  set best [list [expr {abs($arrival - $top_mean)}] [[$driver getMaster] getName] $arrival]
  foreach master [concat $clock_buffers [list $clock_root_buffer]] {
    $driver swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set figure [slice_register_arrival $iterm SS]
    if {abs($figure - $top_mean) < [lindex $best 0]} { set best [list [expr {abs($figure - $top_mean)}] $master $figure] }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  set arrival [lindex $best 2]
  puts [format "cts: %s registers at %.1f ps against the top's %.1f ps at SS, %s, %d delay buffers, driven by %s" \
    [$inst getName] $arrival $top_mean [expr {$lifted ? "driven $lifted levels up" : "on its leaf"}] $delays [lindex $best 1]]
}

# ---- lite_clk against its clk registers -------------------------------------
# The lite_clk registers exchange data with the clk registers below in every
# lite_clk cycle, so their mean arrival must meet those registers' at SS and
# at FF. The clk tree's delay comes from repeaters on long wires and from
# buffers on short wires, with which the tree builder delays the top's
# registers to the slices' insertion, and the two scale differently between
# corners. lite_clk gets the same two kinds: the root's distance from the pin
# sets the wire, and buffers after the pin's repeater the rest. Their rates
# at each corner are measured on the built tree, the two counts solved for
# SS and FF, and the distance then set again for SS.
set lite_pins [register_clock_pins lite_clk]
set partner_pins [lite_partner_pins]
set lite_stages {}

proc lite_figures {} {
  global lite_pins partner_pins
  estimate_parasitics -placement
  set figures {}
  foreach corner {SS FF} {
    lappend figures [expr {[lindex [arrival_figures $lite_pins $corner] 2] - [lindex [arrival_figures $partner_pins $corner] 2]}]
  }
  return $figures
}

proc set_lite_stages {count} {
  global lite_stages block dbu clock_buffers
  while {[llength $lite_stages] > $count} {
    remove_buffers [lindex $lite_stages end]
    set lite_stages [lrange $lite_stages 0 end-1]
  }
  set first [$block findInst lite_clk_entry_pin_buffer]
  while {[llength $lite_stages] < $count} {
    lassign [$first getLocation] x y
    set stage [insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [[[$first findITerm Y] getNet] getName] \
      -location [list [expr {$x / double($dbu) - 4 - 2 * [llength $lite_stages]}] [expr {$y / double($dbu)}]] \
      -buffer_name lite_clk_delay_[llength $lite_stages] -net_name lite_clk_delay_net_[llength $lite_stages]]
    lappend lite_stages [get_full_name $stage]
  }
}

# Figures on legal places: the legalizer moved the stages and the root by up
# to 27 um in a trial, and took lite_clk 10 ps from where it was set.
proc report_lite {label} {
  global lite_reach lite_stages
  detailed_placement
  lassign [lite_figures] ss ff
  puts [format "cts: lite_clk %s, root %.1f um from its pin, %d buffers, %+.1f ps (SS) and %+.1f ps (FF) from its clk registers" \
    $label $lite_reach [llength $lite_stages] $ss $ff]
  list $ss $ff
}

set start_reach $lite_reach
lassign [report_lite "first"] base_ss base_ff
set lite_reach [expr {$start_reach + 120}]
place_lite_entry $lite_reach
lassign [report_lite "wire rate"] wire_ss wire_ff
set wire_ss [expr {($wire_ss - $base_ss) / 120.0}]
set wire_ff [expr {($wire_ff - $base_ff) / 120.0}]
set lite_reach $start_reach
place_lite_entry $lite_reach
set_lite_stages 4
lassign [report_lite "buffer rate"] cell_ss cell_ff
set cell_ss [expr {($cell_ss - $base_ss) / 4.0}]
set cell_ff [expr {($cell_ff - $base_ff) / 4.0}]
if {$wire_ss <= 0 || $cell_ss <= 0} { error "cts: lite_clk gained no delay from wire or buffers" }

# For each count of buffers near the solution the distance that evens out
# the two corners' errors, and the count with the least error
set det [expr {$wire_ss * $cell_ff - $wire_ff * $cell_ss}]
if {abs($det) < 1e-6} { error "cts: lite_clk's wire and buffers scale alike between corners" }
set solution [expr {($wire_ss * -$base_ff - $wire_ff * -$base_ss) / $det}]
proc lite_plan {count ss ff} {
  global wire_ss wire_ff
  set move [expr {-($ss + $ff) / ($wire_ss + $wire_ff)}]
  list [expr {max(abs($ss + $wire_ss * $move), abs($ff + $wire_ff * $move))}] $move
}
set best ""
for {set count [expr {max(0, int(floor($solution)) - 2)}]} {$count <= int(ceil($solution)) + 2} {incr count} {
  set ss [expr {$base_ss + $cell_ss * $count}]
  set ff [expr {$base_ff + $cell_ff * $count}]
  lassign [lite_plan $count $ss $ff] error move
  if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $count $move] }
}
lassign $best error count move
puts [format "cts: lite_clk rates %.3f / %.3f ps per um and %.1f / %.1f ps per buffer (SS / FF), %d buffers planned" \
  $wire_ss $wire_ff $cell_ss $cell_ff $count]
set_lite_stages $count
set lite_reach [expr {min($lite_pin_x - 60, max(20.0, $start_reach + $move))}]
place_lite_entry $lite_reach

# The distance is then set again on the measured errors, half a step at a
# time, and the best distance seen is kept.
set kept ""
for {set round 0} {$round < 5} {incr round} {
  lassign [report_lite "set"] ss ff
  set error [expr {max(abs($ss), abs($ff))}]
  if {$kept eq "" || $error < [lindex $kept 0]} { set kept [list $error $lite_reach] }
  if {$error < 2} break
  lassign [lite_plan $count $ss $ff] predicted move
  set lite_reach [expr {min($lite_pin_x - 60, max(20.0, $lite_reach + 0.5 * $move))}]
  place_lite_entry $lite_reach
}
set lite_reach [lindex $kept 1]
place_lite_entry $lite_reach
report_lite "final"

# ---- Clock trees kept ------------------------------------------------------
# Timing repair sizes, moves and rebuilds the cells of a clock tree, and
# took the top's registers 27 ps later than the slices' in a trial, and
# lite_clk 30 ps earlier than its clk registers. Every buffer of both trees,
# the hand-built ones included, is kept as it stands, with its nets, so that
# repair works on the data paths alone.
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend kept_cells [$inst getName]
    lappend kept_nets [[$iterm getNet] getName]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set input_pin [get_pins -quiet "[$inst getName]/[[$input getMTerm] getName]"]
      if {$input_pin ne "" && [sta::is_clock $input_pin]} { lappend kept_nets [[$input getNet] getName] }
    }
  }
}
set kept_nets [lsort -unique $kept_nets]
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $kept_nets]
puts "cts: [llength $kept_cells] clock tree cells and [llength $kept_nets] clock nets kept"
report_clock_figures [file join $build_dir cts_clocks_tree.txt] {clk lite_clk} $corners

# ---- Timing repair ----------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement

# Repair moves registers and cells beside the trees, so lite_clk's root is
# set once more on the repaired placement.
set kept ""
for {set round 0} {$round < 4} {incr round} {
  lassign [report_lite "after repair"] ss ff
  set error [expr {max(abs($ss), abs($ff))}]
  if {$kept eq "" || $error < [lindex $kept 0]} { set kept [list $error $lite_reach] }
  if {$error < 3} break
  lassign [lite_plan [llength $lite_stages] $ss $ff] predicted move
  set lite_reach [expr {min($lite_pin_x - 60, max(20.0, $lite_reach + 0.7 * $move))}]
  place_lite_entry $lite_reach
}
set lite_reach [lindex $kept 1]
place_lite_entry $lite_reach
report_lite "kept"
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
report_clock_groups [file join $build_dir cts_clock_groups.txt] $corners
report_clock_balance [file join $build_dir cts_clock_balance.txt] $corners
report_clock_skew -digits 1 > [file join $build_dir cts_skew.txt]
report_clock_latency -include_internal_latency -digits 1 > [file join $build_dir cts_latency.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir cts_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 -group_path_count 5 > [file join $build_dir cts_hold_FF.txt]

write_db  [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]
