# ============================================================================
# picture.tcl : lapis_dpu layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(SRAM_LEFS)] { read_lef $lef }
read_lef [file join $::env(BUILD_DIR) dpu_slice dpu_slice.lef]
read_def $::env(PICTURE_DEF)

# ---- Display ----------------------------------------------------------------
# The supply straps on M7 to M9 cover the whole die, so supplies are left
# out and the cells, slices and signal wires show.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_OUT)
