# ============================================================================
# pnr_top.tcl : laypnr settings and steps of the top level
# ============================================================================
# flow/lapis_dpu/setup.tcl sources this file through PNR_TOP_HOOKS in every
# stage of the top. The slice keeps the settings it was signed off with.

# ---- Effort -----------------------------------------------------------------
# Not kept in the database, so it is set in every stage. High effort adds
# setup repair and places again on new logic.
set_effort high

# ---- Estimates --------------------------------------------------------------
# Estimates of wire delay follow the extraction rules instead of the
# one-layer values of set_wire_rc. With clock wires taken at M5's values the
# clock tree stage put the top's registers 90 ps later at SS than routing
# and extraction did, and balanced the slices and lite_clk on that.
set_extraction_rules_file $extraction_rules

# ---- Repair on extracted parasitics -----------------------------------------
# Setup and hold at both corners. Each round is routed again and kept only if
# it gains; -all_gains also takes small gains and reroutes late nets that go
# round at the end of a narrow miss.
proc routed_repair {hold_margin rules route_layers time_limit} {
  repair_routed_timing -hold_margin $hold_margin -all_gains -more_rounds \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list {*}$route_layers -droute_time_limit $time_limit]
}
