# ============================================================================
# setup.tcl : dpu_slice libraries, corners, layers and RC
# ============================================================================

set design      dpu_slice
set build_dir   [file join $::env(BUILD_DIR) $design]
set flow_dir    $::env(FLOW_DIR)
set level_dir   [file join $flow_dir $design]

foreach file [glob -directory [file join $flow_dir common] *.tcl] {
  if {[file tail $file] ne "check_floorplan.tcl"} { source $file }
}

# ---- Libraries --------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(SRAM_LEFS)] { read_lef $lef }

# ---- Corners ----------------------------------------------------------------
# SS for setup, FF for hold. The SRAM macros have a typical view only, read
# at both corners under a 10% derate. A session that writes timing views
# loads one corner only.
set corners {SS FF}
if {[info exists ::env(VIEW_CORNER)]} { set corners [list $::env(VIEW_CORNER)] }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(SRAM_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# ---- Layers -----------------------------------------------------------------
# Signals on M2 to M6; M6 also carries the slice's supply pins.
set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set pin_layer_hor    M4
set pin_layer_ver    M5
set supply_pin_layer M6

# ---- RC ---------------------------------------------------------------------
source [file join $::env(PLATFORM_DIR) setRC.tcl]
# Clock nets run on M5 and M6, not at the platform's mean of all layers.
set_wire_rc -clock -layer M5

# ---- Cells ------------------------------------------------------------------
set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
# Fill and decap cells of every threshold flavour, since a gap takes fill of
# its neighbours' flavour
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set_dont_use $::env(DONT_USE_CELLS)
# Scan flops are barred from synthesis only; the layout sizes them.
unset_dont_use {SDFHx*}

# ---- Constraints ------------------------------------------------------------
# Every mode's constraints, for the stage checks of their object queries
set sdc_files [list [file join $level_dir func.sdc] [file join $level_dir shift.sdc]]

# The layout leaves scan enable free, so that shift paths get hold repair.
# Its setup is timed in shift mode at sign-off, at 10 ns.
proc read_func_sdc {} {
  read_sdc [file join $::level_dir func.sdc]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# ---- Targets ----------------------------------------------------------------
set utilization_target 0.63
set scan_chains        4
set scan_clock         clk
set slvt_limit_pct     30
