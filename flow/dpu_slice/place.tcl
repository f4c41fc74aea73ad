# ============================================================================
# place.tcl : dpu_slice scan stitching and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir floorplan.odb]
read_func_sdc

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_max_fanout 24 [current_design]

# ---- Port buffers -----------------------------------------------------------
# Inputs that reach logic other than registers get a buffer at the port, the
# clock aside.
buffer_logic_inputs BUFx4_ASAP7_75t_R clk

# ---- First placement --------------------------------------------------------
global_placement -density 0.55

# ---- Scan chains ------------------------------------------------------------
set chains [scan_order [scan_flops_of_clock $scan_clock] $scan_chains]
scan_stitch $chains [ports_matching {scan_in*}] [ports_matching {scan_out*}]

# ---- Timing-driven placement ------------------------------------------------
global_placement -timing_driven -virtual_cts -density 0.55 -incremental
estimate_parasitics -placement

# Buffer trees for scan enable and other wide nets, and slew and load limits
repair_design
repair_tie_fanout -separation 2

detailed_placement

# ---- Setup repair -----------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# SLVT cells with slack to spare go back to LVT.
limit_slvt $slvt_limit_pct 40
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added by the repairs join the supply nets.
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_place_figures $build_dir place $corners
report_stage_checks $build_dir place $sdc_files
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir place_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir place_hold_FF.txt]

write_db  [file join $build_dir place.odb]
write_def [file join $build_dir place.def]
