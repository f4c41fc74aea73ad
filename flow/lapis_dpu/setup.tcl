# ============================================================================
# setup.tcl : lapis_dpu libraries, corners, layers and RC
# ============================================================================

set design      lapis_dpu
set slice       dpu_slice
set build_dir   [file join $::env(BUILD_DIR) $design]
set slice_dir   [file join $::env(BUILD_DIR) $slice]
set flow_dir    $::env(FLOW_DIR)
set level_dir   [file join $flow_dir $design]

foreach file [glob -directory [file join $flow_dir common] *.tcl] {
  if {[file tail $file] ne "check_floorplan.tcl"} { source $file }
}

# ---- Libraries --------------------------------------------------------------
# The slice enters as its abstract and its timing views, one per corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(SRAM_LEFS)] { read_lef $lef }
read_lef [file join $slice_dir $slice.lef]

# ---- Corners ----------------------------------------------------------------
# SS for setup, FF for hold. The chirp table has a typical view only, read at
# both corners under the SDC's 10% derate. A session that writes timing views
# loads one corner only, and the slice's own view. The layout stages read
# the slice's view with the mean register arrival as its clock tree paths.
set corners {SS FF}
set slice_view [file join $build_dir ${slice}_layout_%s.lib]
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
  set slice_view [file join $slice_dir ${slice}_%s.lib]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(SRAM_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [format $slice_view $corner]
}

# ---- Layers -----------------------------------------------------------------
# Signals on M2 to M7. The slices block M1 to M6, so M7 is the only layer
# that crosses them; M8 and M9 carry the SoC's power.
set signal_layers  {M2 M7}
set clock_layers   {M4 M7}
set pin_layer_hor  M4
set pin_layer_ver  M5

# Global route capacity held back on each layer for pin access and vias
set route_adjustments {M2 0.5 M3-M7 0.2}

# ---- RC ---------------------------------------------------------------------
source [file join $::env(PLATFORM_DIR) setRC.tcl]
# The clock trunk runs on M5 to M7, not at the platform's mean of all layers.
set_wire_rc -clock -layer M5
set extraction_rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# Settings and steps of the layout tool's own for this level. They come
# after the RC values, which they may replace.
if {[info exists ::env(PNR_TOP_HOOKS)] && $::env(PNR_TOP_HOOKS) ne ""} {
  source $::env(PNR_TOP_HOOKS)
}

# ---- Cells ------------------------------------------------------------------
set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
# Fill and decap cells of every threshold flavour, since a gap takes fill of
# its neighbours' flavour
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# LVT clock cells, as in the slice, so that the top's tree and the slice's
# own scale alike between corners
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_cell  BUFx2_ASAP7_75t_L

# ---- Targets ----------------------------------------------------------------
# Chains 0 to 7 run on clk, each through its slice's four chains and then a
# share of the top's flops; chain 8 holds the lite_clk flops.
set scan_chains_core 8
set scan_clock_core  clk
set scan_clock_lite  lite_clk

# Constraints that the stage checks evaluate
set sdc_files [list [file join $level_dir func.sdc] [file join $level_dir shift.sdc]]

