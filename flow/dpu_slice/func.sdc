# ============================================================================
# func.sdc : dpu_slice functional mode constraints
# ============================================================================
# Units: ps and fF.

source /opt/signoff/sdc.tcl

# ---- Clock ------------------------------------------------------------------
create_clock -name clk -period 694 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---- Derates ----------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks and the ping-pong buffer have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---- Mode -------------------------------------------------------------------
# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the clock gates' test enable is held low.
set_case_analysis 0 [get_ports test_mode]

# ---- Port electrical --------------------------------------------------------
# A slice pin sees about 50 um of spine wire and one register pin at the top.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Port budgets -----------------------------------------------------------
# Every slice port is registered, and so is the spine register on the other
# side of the hop (crossbar stages 1-2, 5-6, 8-9 and 11-12, and the trunk's
# last stage for twid_ and sched_). Each such hop has one cycle of 694 ps.
# The slice's side runs from its port registers in the band along the spine
# edge to the pin, about 20 um; the top's side crosses the 10 um channel and
# up to 50 um of spine to a register beside the slice. The slice takes 40% of
# the cycle (278 ps) and the top 60% (416 ps), in every one of the eight
# placements. Hold is budgeted at 0 from the mean clock arrival.
set outside [at_mean_arrival clk]

# engine request out, engine response in
set_output_delay {*}$outside -max 416 [get_ports {eng_req_*}]
set_output_delay {*}$outside -min 0   [get_ports {eng_req_*}]
set_input_delay  {*}$outside -max 416 [get_ports {eng_rsp_*}]
set_input_delay  {*}$outside -min 0   [get_ports {eng_rsp_*}]

# bank request in, bank response out
set_input_delay  {*}$outside -max 416 [get_ports {bank_req_*}]
set_input_delay  {*}$outside -min 0   [get_ports {bank_req_*}]
set_output_delay {*}$outside -max 416 [get_ports {bank_rsp_*}]
set_output_delay {*}$outside -min 0   [get_ports {bank_rsp_*}]

# twiddle and schedule broadcast
set_input_delay  {*}$outside -max 416 [get_ports {twid_data* sched_*}]
set_input_delay  {*}$outside -min 0   [get_ports {twid_data* sched_*}]

# map values and status
set_output_delay {*}$outside -max 416 [get_ports {map_* slice_idle}]
set_output_delay {*}$outside -min 0   [get_ports {map_* slice_idle}]

# slice index, tied at the top
set_input_delay  {*}$outside -max 416 [get_ports {slice_index*}]
set_input_delay  {*}$outside -min 0   [get_ports {slice_index*}]

# reset and test
set_input_delay  {*}$outside -max 416 [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 416 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out*}]
