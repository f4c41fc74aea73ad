# ============================================================================
# place.tcl : lapis_dpu scan stitching and placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build_dir floorplan.odb]
read_sdc [file join $level_dir func.sdc]

# The layout leaves scan enable free, so that shift paths get hold repair.
# Its setup is timed in shift mode at sign-off, at 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_max_fanout 24 [current_design]

set block [ord::get_db_block]

# Every port that switches gets a buffer of its own between the pin and its
# register. buffer_ports passes by test_mode, which case analysis holds in
# both modes, so that one gets its buffer by hand.
buffer_ports
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# ---- First placement --------------------------------------------------------
set place_density 0.6
global_placement -density $place_density

# ---- Scan chains ------------------------------------------------------------
# Chain k (0 to 7) leaves slice k's last chain and runs through one eighth
# of the top's clk flops: those are cut into four groups along the spine by
# x and each group into a north and a south half, next to the pair's north
# and south slice. Chain 8 holds the lite_clk flops.
set keyed {}
foreach name [scan_flops_of_clock $scan_clock_core] {
  lassign [[$block findInst $name] getLocation] x y
  lappend keyed [list $x $y $name]
}
set keyed   [lsort -integer -index 0 $keyed]
set quarter [expr {int(ceil([llength $keyed] / 4.0))}]
set slices  [macros_of $slice]
for {set pair 0} {$pair < 4} {incr pair} {
  set group [lsort -integer -index 1 [lrange $keyed [expr {$pair * $quarter}] [expr {($pair + 1) * $quarter - 1}]]]
  set half  [expr {int(ceil([llength $group] / 2.0))}]
  foreach chain [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] part [list [lrange $group $half end] [lrange $group 0 [expr {$half - 1}]]] {
    set names [lindex [scan_order [lmap entry $part { lindex $entry 2 }] 1] 0]

    # The chain starts at the slice's last scan output, which the RTL leaves
    # open, and ends at the top's scan output.
    set slice_out [[lindex $slices $chain] findITerm {scan_out[3]}]
    set previous  [$slice_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block slice_${chain}_scan_out]
      $slice_out connect $previous
    }
    foreach name $names {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_scan_qn]
        $qn connect $previous
      }
    }
    set out_port "scan_out\[$chain\]"
    scan_free_output $out_port
    if {[llength [$previous getBTerms]] > 0} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_${chain}_buffer]
      $buffer setLocation {*}[[$block findInst [lindex $names end]] getLocation]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block scan_out_${chain}_net]
      [$buffer findITerm Y] connect $previous
    }
    [$block findBTerm $out_port] connect $previous
    puts "scan: chain $chain from [[lindex $slices $chain] getName], [llength $names] flops"
  }
}

scan_stitch [scan_order [scan_flops_of_clock $scan_clock_lite] 1] {scan_in[8]} {scan_out[8]}

# ---- Timing-driven placement ------------------------------------------------
# Cells swell where global routes crowd, as they did round the flop FIFOs
# and read muxes at the east end.
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density -incremental
estimate_parasitics -placement

# The unit regions guide global placement only. Repair buffers join no
# group, and the legalizer would push them out of the regions, up to
# hundreds of um from their nets.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Buffer trees for scan enable, test mode, reset and other wide nets, and
# slew and load limits. test_mode is held by case analysis in both modes but
# crosses the die to every slice, so it is buffered as well.
repair_design -case_ports
repair_tie_fanout -separation 2

# ---- Timing repair ----------------------------------------------------------
# The spine's hops run up to 380 um in one cycle, so long wires get their
# repeaters and sizes here, ahead of the clock tree.
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---- Reports ----------------------------------------------------------------
estimate_parasitics -placement
report_place_figures $build_dir place $corners
# The checks judge functional mode, so scan_en is held at 0 again as
# the constraints hold it; repair above ran with it free.
set_case_analysis 0 [get_ports scan_en]
report_stage_checks $build_dir place $sdc_files
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > [file join $build_dir place_setup_SS.txt]
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 > [file join $build_dir place_hold_FF.txt]

write_db  [file join $build_dir place.odb]
write_def [file join $build_dir place.def]
