# ============================================================================
# func.sdc : lapis_dpu functional mode constraints
# ============================================================================
# Units: ps and fF.

# ---- Clocks -----------------------------------------------------------------
# lite_clk comes from the same source as clk and rises with every second clk
# edge, so both are timed together on one waveform origin.
create_clock -name clk      -period 694  -waveform {0 347} [get_ports clk]
create_clock -name lite_clk -period 1388 -waveform {0 694} [get_ports lite_clk]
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
# Functional mode: scan shift is off, every scan flop takes its functional
# input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the slices' clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# ---- Port electrical --------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [get_ports rfft_* -filter "direction == output"]
set_load 5  [get_ports map_*  -filter "direction == output"]
set_load 10 [get_ports det_*  -filter "direction == output"]
set_load 5  [get_ports axil_* -filter "direction == output"]
set_load 5  [get_ports scan_out*]

# ---- Port budgets -----------------------------------------------------------
# Delays count from the mean clock arrival at the port registers. Hold is
# budgeted at 0 on every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# range-FFT stream, west edge
set_input_delay  {*}$core -max 280 [get_ports {rfft_tdata* rfft_tvalid rfft_tlast rfft_tuser}]
set_input_delay  {*}$core -min 0   [get_ports {rfft_tdata* rfft_tvalid rfft_tlast rfft_tuser}]
set_output_delay {*}$core -max 280 [get_ports rfft_tready]
set_output_delay {*}$core -min 0   [get_ports rfft_tready]

# map stream, east edge
set_input_delay  {*}$core -max 310 [get_ports map_tready]
set_input_delay  {*}$core -min 0   [get_ports map_tready]
set_output_delay {*}$core -max 310 [get_ports {map_tdata* map_tvalid map_tlast}]
set_output_delay {*}$core -min 0   [get_ports {map_tdata* map_tvalid map_tlast}]

# detection read port, east edge
set_input_delay  {*}$core -max 380 [get_ports {det_req_valid det_req_addr* det_rsp_ready}]
set_input_delay  {*}$core -min 0   [get_ports {det_req_valid det_req_addr* det_rsp_ready}]
set_output_delay {*}$core -max 380 [get_ports {det_req_ready det_rsp_valid det_rsp_data*}]
set_output_delay {*}$core -min 0   [get_ports {det_req_ready det_rsp_valid det_rsp_data*}]

# AXI4-Lite, east edge
set_input_delay  {*}$lite -max 690 [get_ports axil_* -filter "direction == input"]
set_input_delay  {*}$lite -min 0   [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$lite -max 690 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$lite -min 0   [get_ports axil_* -filter "direction == output"]

# Resets: each is budgeted like any other input, at half a period of its
# own clock.
set_input_delay  {*}$core -max 347 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]
set_input_delay  {*}$lite -max 694 [get_ports lite_rst_n]
set_input_delay  {*}$lite -min 0   [get_ports lite_rst_n]

# scan chains, east edge: 0 to 7 on clk, 8 on lite_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 347 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 347 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$lite -max 694 [get_ports {scan_in[8]}]
set_input_delay  {*}$lite -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$lite -max 694 [get_ports {scan_out[8]}]
set_output_delay {*}$lite -min 0   [get_ports {scan_out[8]}]

# With scan_en at 0 the chains carry no data, so their ports' setup is left
# to shift mode, where they are timed at 10 ns. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
