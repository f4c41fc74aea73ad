# ============================================================================
# pnr_top.tcl : laypnr settings and steps of the top level
# ============================================================================
# flow/lapis_dpu/setup.tcl sources this file through PNR_TOP_HOOKS in every
# stage of the top. The slice keeps the settings it was signed off with.

# ---- Effort -----------------------------------------------------------------
# Not kept in the database, so it is set in every stage. High effort adds
# setup repair and places again on new logic.
set_effort high

# ---- Repair on extracted parasitics -----------------------------------------
# Setup and hold at both corners. Each round is routed again and kept only if
# it gains; -all_gains also takes small gains and reroutes late nets that go
# round at the end of a narrow miss.
proc routed_repair {hold_margin rules route_layers time_limit} {
  repair_routed_timing -hold_margin $hold_margin -all_gains -more_rounds \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list {*}$route_layers -droute_time_limit $time_limit]
}
