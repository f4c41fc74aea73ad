# ============================================================================
# slice_budgets_100ps.sdc : slice port budgets with a 100 ps outside share
# ============================================================================
# Read as a budget list by the slice budget check, never by a timer. Its
# outside share is a quarter of the slice's own, so that every placement
# must miss it.

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- Outputs ----------------------------------------------------------------
set_output_delay {*}$outside -max 100 [get_ports {eng_req_* bank_rsp_* map_* slice_idle scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {eng_req_* bank_rsp_* map_* slice_idle scan_out*}]

# ---- Inputs -----------------------------------------------------------------
set_input_delay  {*}$outside -max 100 [get_ports {eng_rsp_* bank_req_* twid_data* sched_* slice_index* rst_n scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {eng_rsp_* bank_req_* twid_data* sched_* slice_index* rst_n scan_en test_mode scan_in*}]
