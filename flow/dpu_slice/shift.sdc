# ============================================================================
# shift.sdc : dpu_slice scan shift mode constraints
# ============================================================================
# Units: ps and fF.

source /opt/signoff/sdc.tcl

# ---- Clock ------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ---- Port electrical --------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Port budgets -----------------------------------------------------------
# The tester drives and samples the slice through the top's scan ports, so
# every port takes half of the 10 ns shift cycle on each side.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
