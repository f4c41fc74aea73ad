# ============================================================================
# cts.tcl : lapis_dpu clock trees and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir place.odb]
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ---- Chirp table clock ------------------------------------------------------
# The tree builder would give the chirp table a macro tree of its own, which
# clocks it well ahead of the flops around it. Its clock pin is taken off
# the net here and joined to the nearest leaf buffer of the register tree
# once that is built.
set table [lindex [macros_of fakeram7_128x64] 0]
set table_clock [$table findITerm clk]
$table_clock disconnect

# ---- Clock trees ------------------------------------------------------------
# clk enters at the north edge over the channel between pairs 2 and 3 and
# reaches the spine centre, where the tree branches along the spine. The
# slices' clock pins count with the insertion delay of their timing view, so
# the top's flops beside each slice are balanced against the slice's own.
# lite_clk gets its own tree at the east end in the same call.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30

# ---- Chirp table on the register tree ---------------------------------------
# The table takes the leaf net of the nearest clk flop.
lassign [$table getLocation] table_x table_y
set nearest ""
set best 1e18
foreach name [scan_flops_of_clock clk] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $table_x) + abs($y - $table_y)}]
  if {$distance < $best} {
    set best $distance
    set nearest [[$inst findITerm CLK] getNet]
  }
}
$table_clock connect $nearest
puts "cts: chirp table clocked from [$nearest getName]"

# ---- Port budgets behind the tree -------------------------------------------
# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc [file join $level_dir func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# ---- Timing repair ----------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_place_figures $build_dir cts $corners
report_clock_skew > [file join $build_dir cts_skew.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir cts_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir cts_hold_FF.txt]

write_db  [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]
