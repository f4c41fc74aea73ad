# ============================================================================
# cts.tcl : dpu_slice clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir place.odb]
read_func_sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---- Memory clock pins ------------------------------------------------------
# The tree builder would balance the banks and the ping-pong buffer apart from
# the registers, on a macro tree that clocks them well ahead of those. Their
# clock pins leave the net here, each noted with the clock net it had, and
# join the register tree once that is built.
set memory_clocks [detach_macro_clocks]
set registers_of [register_clock_pins_by_net]

# ---- Clock tree -------------------------------------------------------------
# One tree from the clk pin in the middle of the spine edge. The engine's
# clock gate stands in it, and its branch is balanced against the free one.
# LVT buffers keep the insertion delay and its spread between corners small.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}[tool_options cts]

# ---- Memories on the register tree ------------------------------------------
# Each clock pin gets buffers on the branch of the registers nearest to it
# that shared its clock net before the tree: the banks on clk, the ping-pong
# buffer behind the gate. The memories are clocked no later than 10 ps after
# the registers' mean arrival at SS.
set ::clock_tree_built 1
attach_macro_clocks $memory_clocks $registers_of BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L SS 10

# ---- Port budgets behind the tree -------------------------------------------
# With the tree built the port delays count from the mean clock arrival at
# the registers, at each corner.
read_func_sdc
estimate_parasitics -placement
report_clock_skew -digits 1 > [file join $build_dir cts_skew_tree.txt]

# ---- Timing repair ----------------------------------------------------------
# Hold keeps 10 ps in hand, since hold inside the slice reads a few ps worse
# in the flat timing of the top.
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Clock and repair buffers join the supply nets.
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_place_figures $build_dir cts $corners
report_stage_checks $build_dir cts $sdc_files
report_clock_skew -digits 1 > [file join $build_dir cts_skew.txt]
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir cts_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir cts_hold_FF.txt]

write_db  [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]
