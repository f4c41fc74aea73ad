# ============================================================================
# handoff_crossings.tcl : slack between clk and lite_clk on the views
# ============================================================================
# Times the top's hand-off netlist, parasitics and functional constraints at
# the corner in CROSS_CORNER, with the slice's timing view, and prints the
# worst slack of each direction between the two clocks. The integration
# notes derive from it how far apart the SoC may deliver the two clocks.

set corner $::env(CROSS_CORNER)
set views  $::env(HANDOFF_VIEWS)
foreach lib [concat $::env(LIB_FILES_$corner) $::env(SRAM_LIBS)] { read_liberty $lib }
read_liberty [file join $views dpu_slice dpu_slice_$corner.lib]
read_verilog [file join $views lapis_dpu lapis_dpu.v]
link_design lapis_dpu
read_spef [file join $views lapis_dpu lapis_dpu_$corner.spef]
read_sdc [file join $views lapis_dpu lapis_dpu_func.sdc]
set_propagated_clock [all_clocks]

foreach {from to} {clk lite_clk lite_clk clk} {
  foreach side {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side] 0]
    if {$path eq ""} { error "crossings: no $side path from $from to $to" }
    puts [format "CROSS %s %s -> %s %s slack %.1f ps at %s" $corner $from $to $side \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
