# ============================================================================
# eco_synth.sdc : stage 2 of the map held for the routed slice
# ============================================================================
# Read after func.sdc by the synthesis of the patched slice only.

# ---- Map stage 2 ------------------------------------------------------------
# In the routed slice the scan flops' clock-to-output is 58 ps above the
# plain flops' and u_map.m2_mag is clocked 45 ps before u_map.m1_*, and the
# clock tree is frozen. The path is therefore synthesized to 560 ps, which
# leaves about 30 ps for the wires of the new cells.
set_max_delay 560 -from [get_cells {u_map.m1_re* u_map.m1_im*}] -to [get_cells {u_map.m2_mag*}]
