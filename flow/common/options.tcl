# ============================================================================
# options.tcl : tool options by step, from the tool folder
# ============================================================================

if {[info exists ::env(PNR_OPTIONS)] && [file exists $::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

# Extra options of the layout tool for one step, or an empty list
proc tool_options {step} {
  if {[info exists ::pnr_options] && [dict exists $::pnr_options $step]} {
    return [dict get $::pnr_options $step]
  }
  return {}
}
