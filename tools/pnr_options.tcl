# ============================================================================
# pnr_options.tcl : laypnr options beyond OpenROAD's, by step
# ============================================================================
# flow/common/options.tcl reads this file through PNR_OPTIONS (tools.mk) and
# hands each list to the step's command. Another tool gets empty lists.

set ::pnr_options [dict create \
  cts {-max_skew 30} \
]
