# ============================================================================
# shift.sdc : lapis_dpu scan shift mode constraints
# ============================================================================
# Units: ps and fF.

# ---- Clocks -----------------------------------------------------------------
# The tester shifts both clocks at 10 ns, in phase.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name lite_clk -period 10000 -waveform {0 5000} [get_ports lite_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk lite_clk}]

# ---- Derates ----------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The chirp table has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ---- Mode -------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate in the slices is held open.
set_case_analysis 1 [get_ports test_mode]

# ---- Port electrical --------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---- Port budgets -----------------------------------------------------------
# The tester drives and samples every port at half the shift cycle. Each
# port keeps the clock of its interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

set core_inputs  [get_ports {rfft_tdata* rfft_tvalid rfft_tlast rfft_tuser map_tready det_req_valid det_req_addr* det_rsp_ready rst_n}]
set core_outputs [get_ports {rfft_tready map_tdata* map_tvalid map_tlast det_req_ready det_rsp_valid det_rsp_data*}]
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set lite_inputs  [get_ports {axil_* lite_rst_n} -filter "direction == input"]
set lite_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay  {*}$lite -max 5000 $lite_inputs
set_input_delay  {*}$lite -min 0    $lite_inputs
set_output_delay {*}$lite -max 5000 $lite_outputs
set_output_delay {*}$lite -min 0    $lite_outputs

# scan chains: 0 to 7 on clk, 8 on lite_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 5000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out
set_input_delay  {*}$lite -max 5000 [get_ports {scan_in[8]}]
set_input_delay  {*}$lite -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$lite -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$lite -min 0    [get_ports {scan_out[8]}]
