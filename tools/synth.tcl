# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Settings come from the environment that make exports (tools/tools.mk).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

set design   [setting DESIGN]
set netlist  [setting NETLIST]
set reports  [setting REPORT_DIR [file dirname $netlist]]
file mkdir $reports [file dirname $netlist]

set_thread_count [setting NUM_CORES 8]

# ---- Libraries --------------------------------------------------------------
# The first file sets the time unit (ps); macros' views come last.
read_liberty {*}[setting LIB_FILES] {*}[setting MACRO_LIB_FILES]
read_lef {*}[setting LEF_FILES]

# The platform's barred cells, the x4 flop that has no scan twin, and the scan
# flops and clock gates, which only the scan step and the RTL's wrappers
# place. Instantiated clock gates stay.
set_dont_use [setting DONT_USE_CELLS]

# ---- Registers --------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the layout's
# scan chains and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs [setting RESET_INPUTS rst_n]

# ---- Design -----------------------------------------------------------------
set read_options [list -top $design -ignore_assertions]
foreach box [setting BLACKBOXES] { lappend read_options -blackbox $box }
foreach dir [setting INCLUDE_DIRS] { lappend read_options -include $dir }
foreach dir [setting LIBRARY_DIRS] { lappend read_options -library_dir $dir }
read_rtl {*}$read_options {*}[setting RTL_FILES]

set_tie_cells -per_port

# The leakage price of SLVT twins sets the threshold mix. The estimate does
# not apply the SDC's derates, so the 5% late derate of sign-off is given as
# a figure, and the aim keeps a share of the period for what placement, the
# clock tree and routing take from every path.
set_layout_estimate -figures [list \
  leak_price [setting SYNTH_LEAK_PRICE 0.04] \
  derate     [setting SYNTH_DERATE 0.05] \
  aim        [setting SYNTH_AIM 0.95]]

read_sdc -read_dir [setting SDC_DIR /opt/signoff] [setting SDC_FILE]

# ---- Build ------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium] -stages [file join $reports stages]

report_results
report_results > [file join $reports synth_results.txt]
report_cell_usage > [file join $reports synth_cells.txt]
report_estimate > [file join $reports synth_estimate.txt]

# ---- Threshold voltage share ------------------------------------------------
set counts [dict create]
set total 0
foreach cell [get_cells *] {
  set master [get_name [get_lib_cells -of_objects $cell]]
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} continue
  dict incr counts $flavour
  incr total
}
set share [expr {$total ? 100.0 * [dict get [dict merge {SL 0} $counts] SL] / $total : 0.0}]
puts [format "Vt mix: %s, SLVT %.1f%% of %d cells" $counts $share $total]
set out [open [file join $reports synth_vt.txt] w]
puts $out [format "slvt_pct %.2f\ncells %d\n%s" $share $total $counts]
close $out

write_netlist $netlist
