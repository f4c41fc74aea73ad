// ============================================================================
// lapis_dpu_tb.sv : self-checking testbench of the Lapis-DPU top
// ============================================================================

`timescale 1ns/1ps

module lapis_dpu_tb;

  localparam int CASE_BEATS = 32768;

  `include "tb/top/lapis_dpu_tb_env.svh"

  localparam string FRAME   = "tests/cases/frame_32x32";
  localparam string FRAME_B = "tests/cases/frame_32x32_b";
  localparam string ODD     = "tests/cases/frame_48x40";
  localparam string RESYNC  = "tests/cases/resync";

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic start_run(input longint limit);
    logic [31:0] id;
    watchdog(limit);
    reset_all();
    read_register(REG_ID, id);
    if (id[31:8] !== 24'h4450_01) begin
      fail($sformatf("ID is 0x%08h, expected 0x445001LL", id));
    end
    if (id[7:0] !== 8'd4 && id[7:0] !== 8'd2) begin
      fail($sformatf("ID gives %0d lanes, expected 4 or 2", id[7:0]));
      finish_run();
    end
    lanes = int'(id[7:0]);
    case_map_lanes();
  endtask

  task automatic wait_beats(input int count);
    while (input_taken < count) begin
      @(negedge clk);
    end
  endtask

  // One frame from release to the held state, with map and state checks
  task automatic run_frame(input int slot, input int frames, input int gap_percent, input string what);
    release_frame({what, ": release"});
    map_expect(slot);
    input_taken = 0;
    fork
      stream_case(slot, gap_percent);
      begin
        wait_beats(64);
        expect_state(STATE_INPUT, {what, ": state while streaming"});
      end
    join
    expect_state(STATE_COMPUTE, {what, ": state after the last beat"});
    finish_frame(slot, frames, what);
  endtask

  // ==========================================================================
  // workload: one 32 x 32 frame at full rate, whole cube read back
  // ==========================================================================

  task automatic run_workload();
    longint cycles_taken;
    start_run(200000);
    expect_state(STATE_HELD, "state after reset");
    read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT after reset");
    check_config(RESET_CHIRPS, RESET_DOPPLER_BINS, RESET_DOPPLER_STEP, RESET_RESULT_SHIFT, "reset values");
    program_case(0);
    run_frame(0, 1, 0, "workload");
    cycles_taken = map_last_edge - input_last_edge;
    read_cube(0, 1, 0, "workload cube");
    $display("FIGURE frame_cycles %0d", cycles_taken);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE chirps %0d", case_chirps[0]);
    $display("FIGURE doppler_bins %0d", case_bins[0]);
  endtask

  // ==========================================================================
  // odd_counts: 48 chirps by 40 Doppler bins
  // ==========================================================================

  task automatic run_odd_counts();
    start_run(200000);
    program_case(0);
    run_frame(0, 1, 0, "frame_48x40");
    read_cube(0, 1, 0, "frame_48x40 cube");
  endtask

  // ==========================================================================
  // config_lock: table and configuration writes outside IDLE and HELD
  // ==========================================================================

  task automatic locked_writes(input logic [1:0] state, input string name);
    logic [63:0] entry3;
    logic [63:0] entry7;
    entry3 = case_table[3];
    entry7 = case_table[7];
    expect_state(state, {name, ": state before locked writes"});
    write_expect(table_address(3, 0), ~entry3[31:0], 4'hF, RESP_SLVERR, {name, ": chirp offset write"});
    write_expect(table_address(7, 1), ~entry7[63:32], 4'hF, RESP_SLVERR, {name, ": chirp start time write"});
    write_expect(REG_CHIRPS, 32'd64, 4'hF, RESP_SLVERR, {name, ": CHIRPS write"});
    write_expect(REG_DOPPLER_BINS, 32'd64, 4'hF, RESP_SLVERR, {name, ": DOPPLER_BINS write"});
    write_expect(REG_DOPPLER_STEP, ~case_step[0], 4'hF, RESP_SLVERR, {name, ": DOPPLER_STEP write"});
    write_expect(REG_RESULT_SHIFT, (case_shift[0] + 1) % 8, 4'hF, RESP_SLVERR, {name, ": RESULT_SHIFT write"});
    read_expect(table_address(3, 0), 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, {name, ": chirp table read"});
    check_case_config(0, {name, ": configuration after locked writes"});
    write_expect(REG_CONTROL, 32'h1, 4'hF, RESP_OKAY, {name, ": release write"});
    expect_state(state, {name, ": state after locked writes and release"});
  endtask

  task automatic run_config_lock();
    logic [63:0] entry3;
    logic [63:0] entry7;
    logic [3:0]  strobes [9];
    logic [11:0] unmapped [6];
    start_run(150000);
    @(posedge clk);
    lite_ready_percent = 60;
    program_case(0);
    release_frame("release");
    locked_writes(STATE_IDLE, "IDLE");

    map_expect(0);
    input_taken = 0;
    fork
      stream_case(0, 0);
      begin
        wait_beats(256);
        locked_writes(STATE_INPUT, "INPUT");
      end
    join
    locked_writes(STATE_COMPUTE, "COMPUTE");
    finish_frame(0, 1, "frame after locked writes");
    read_cube(0, 4, 1, "cube after locked writes");

    // the table is the old one, and the same writes now succeed
    check_table(0, 0, case_chirps[0], "HELD: chirp table after locked writes");
    entry3 = case_table[3];
    entry7 = case_table[7];
    write_okay(table_address(3, 0), ~entry3[31:0], "HELD: chirp offset write");
    write_okay(table_address(7, 1), ~entry7[63:32], "HELD: chirp start time write");
    read_expect(table_address(3, 0), ~entry3[31:0], 32'hFFFF_FFFF, RESP_OKAY, "HELD: chirp offset read back");
    read_expect(table_address(3, 1), entry3[63:32], 32'hFFFF_FFFF, RESP_OKAY, "HELD: other half of entry 3");
    read_expect(table_address(7, 1), ~entry7[63:32], 32'hFFFF_FFFF, RESP_OKAY, "HELD: chirp start time read back");
    read_expect(table_address(7, 0), entry7[31:0], 32'hFFFF_FFFF, RESP_OKAY, "HELD: other half of entry 7");
    write_okay(REG_CHIRPS, 32'd64, "HELD: CHIRPS write");
    write_okay(REG_DOPPLER_BINS, 32'd64, "HELD: DOPPLER_BINS write");
    write_okay(REG_DOPPLER_STEP, ~case_step[0], "HELD: DOPPLER_STEP write");
    write_okay(REG_RESULT_SHIFT, (case_shift[0] + 1) % 8, "HELD: RESULT_SHIFT write");
    check_config(32'd64, 32'd64, ~case_step[0], (case_shift[0] + 1) % 8, "HELD: configuration read back");

    // range limits
    write_okay(REG_CHIRPS, 32'd32, "CHIRPS 32");
    write_okay(REG_CHIRPS, 32'd128, "CHIRPS 128");
    write_okay(REG_DOPPLER_BINS, 32'd32, "DOPPLER_BINS 32");
    write_okay(REG_DOPPLER_BINS, 32'd128, "DOPPLER_BINS 128");
    write_okay(REG_RESULT_SHIFT, 32'd0, "RESULT_SHIFT 0");
    write_okay(REG_RESULT_SHIFT, 32'd7, "RESULT_SHIFT 7");
    write_okay(REG_CHIRPS, 32'd64, "CHIRPS 64");
    write_okay(REG_DOPPLER_BINS, 32'd96, "DOPPLER_BINS 96");
    write_expect(REG_CHIRPS, 32'd31, 4'hF, RESP_SLVERR, "CHIRPS 31");
    write_expect(REG_CHIRPS, 32'd129, 4'hF, RESP_SLVERR, "CHIRPS 129");
    write_expect(REG_CHIRPS, 32'd0, 4'hF, RESP_SLVERR, "CHIRPS 0");
    write_expect(REG_CHIRPS, 32'd255, 4'hF, RESP_SLVERR, "CHIRPS 255");
    write_expect(REG_DOPPLER_BINS, 32'd31, 4'hF, RESP_SLVERR, "DOPPLER_BINS 31");
    write_expect(REG_DOPPLER_BINS, 32'd129, 4'hF, RESP_SLVERR, "DOPPLER_BINS 129");
    write_expect(REG_DOPPLER_BINS, 32'd0, 4'hF, RESP_SLVERR, "DOPPLER_BINS 0");
    write_expect(REG_RESULT_SHIFT, 32'd8, 4'hF, RESP_SLVERR, "RESULT_SHIFT 8");
    write_expect(REG_RESULT_SHIFT, 32'd15, 4'hF, RESP_SLVERR, "RESULT_SHIFT 15");
    check_config(32'd64, 32'd96, ~case_step[0], 32'd7, "configuration after out-of-range writes");

    // partial strobes
    strobes = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'hE, 4'hC};
    foreach (strobes[i]) begin
      write_expect(REG_CHIRPS, 32'd48, strobes[i], RESP_SLVERR, "CHIRPS with a partial strobe");
    end
    write_expect(REG_DOPPLER_STEP, 32'h1357_9BDF, 4'hC, RESP_SLVERR, "DOPPLER_STEP with a partial strobe");
    write_expect(REG_RESULT_SHIFT, 32'd2, 4'h1, RESP_SLVERR, "RESULT_SHIFT with a partial strobe");
    write_expect(table_address(9, 0), 32'h1234_5678, 4'h7, RESP_SLVERR, "chirp offset with a partial strobe");
    write_expect(table_address(9, 1), 32'h1234_5678, 4'hE, RESP_SLVERR, "chirp start time with a partial strobe");
    write_expect(REG_CONTROL, 32'h1, 4'h1, RESP_SLVERR, "release with a partial strobe");
    check_config(32'd64, 32'd96, ~case_step[0], 32'd7, "configuration after partial strobes");
    check_table(0, 9, 1, "chirp entry 9 after partial strobes");
    expect_state(STATE_HELD, "state after a release with a partial strobe");

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "unmapped write");
      read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_DECERR, "unmapped read");
    end

    // read-only registers, CONTROL read, ignored low address bits
    write_expect(REG_ID, 32'h0, 4'hF, RESP_SLVERR, "ID write");
    write_expect(REG_STATUS, 32'h1, 4'hF, RESP_SLVERR, "STATUS write");
    write_expect(REG_FRAME_COUNT, 32'h0, 4'hF, RESP_SLVERR, "FRAME_COUNT write");
    read_expect(REG_ID, {24'h4450_01, 8'(lanes)}, 32'hFFFF_FFFF, RESP_OKAY, "ID after a write");
    read_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CONTROL read");
    read_expect(REG_CHIRPS | 12'h3, 32'd64, 32'hFFFF_FFFF, RESP_OKAY, "CHIRPS read at offset 0x00F");
    write_expect(REG_DOPPLER_BINS | 12'h2, 32'd80, 4'hF, RESP_OKAY, "DOPPLER_BINS write at offset 0x012");
    read_expect(REG_DOPPLER_BINS, 32'd80, 32'hFFFF_FFFF, RESP_OKAY, "DOPPLER_BINS after a write at 0x012");
    write_okay(REG_DOPPLER_BINS, 32'd96, "DOPPLER_BINS 96 again");
    check_config(32'd64, 32'd96, ~case_step[0], 32'd7, "configuration after unmapped writes");
    expect_state(STATE_HELD, "state at the end");
    read_expect(REG_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT at the end");
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS at the end");
  endtask

  // ==========================================================================
  // core_reset: rst_n alone in mid-compute, with accesses in flight, at its
  // shortest, then a whole frame
  // ==========================================================================

  // Falling clk edge just after the given edge
  task automatic wait_edge(input longint number);
    while (edges < number) begin
      @(negedge clk);
    end
  endtask

  // rst_n low from the next clk edge (R0) for a number of clk cycles
  task automatic pulse_core_reset(input int clk_cycles);
    rst_n = 1'b0;
    cycles(clk_cycles);
    rst_n = 1'b1;
  endtask

  // rst_n low from a lite_clk edge for a number of lite_clk cycles, so that
  // E, S and F at every port are lite_clk edges
  task automatic hold_core_reset(input int lite_cycles);
    before_lite_edge();
    pulse_core_reset(2 * lite_cycles);
  endtask

  // Falling clk edge just after S of a new rst_n at the AXI4-Lite port
  task automatic wait_core_reset_lite();
    longint previous;
    previous = core_low_edge;
    while (core_low_edge == previous || !core_lite_in_reset()) begin
      @(negedge clk);
    end
  endtask

  // The first cycle after F: a read and a write on offer are taken at the
  // next edge
  task automatic check_first_cycle(input bit read_offered, input bit write_offered, input string what);
    while (core_end() == NEVER) begin
      @(negedge clk);
    end
    wait_edge(core_end());
    if (read_offered && (det_req_valid !== 1'b1 || det_req_ready !== 1'b1)) begin
      fail($sformatf("%s: read on offer not taken at F + 1 = edge %0d (det_req_ready %b)", what, core_end() + 1,
                     det_req_ready));
    end
    wait_edge(core_lite_end());
    if (write_offered && (axil_awready !== 1'b1 || axil_wready !== 1'b1)) begin
      fail($sformatf("%s: write on offer not taken in the first lite_clk cycle after F (awready %b, wready %b)",
                     what, axil_awready, axil_wready));
    end
  endtask

  task automatic check_lite_taken_after_reset(input longint ended, input string what);
    if (lite_result_accept_edge != ended + 2) begin
      fail($sformatf("%s: access on offer taken at edge %0d, expected F + 2 = %0d", what, lite_result_accept_edge,
                     ended + 2));
    end
  endtask

  // A table access or release offered in the cycle after R0, so that it is
  // taken at S, with rst_n low for 16 lite_clk cycles
  task automatic access_at_reset_start(input bit write, input logic [11:0] address, input logic [31:0] data,
                                       input string what);
    logic [31:0] result;
    logic [1:0]  response;
    bit          done;
    fork
      hold_core_reset(16);
      begin
        before_lite_edge();
        lite_start(write, address, data, 4'hF);
        lite_wait(result, response, done);
      end
    join
    if (!done) begin
      fail($sformatf("%s: no response", what));
    end
    else if (lite_result_accept_edge != core_lite_start()) begin
      fail($sformatf("%s: taken at edge %0d, expected S = %0d", what, lite_result_accept_edge, core_lite_start()));
    end
  endtask

  // rst_n for two clk cycles in HELD, with reads flowing and an AXI4-Lite
  // access as the phase asks: R0 on a lite_clk edge with a table read taken
  // at S, or between two with a read offered during the reset
  task automatic shortest_core_reset(input bit lite_phase, input string what);
    longint r0;
    logic [31:0] result;
    logic [1:0]  response;
    bit          done;
    det_list_cube(0, 8, 1);
    det_start(0);
    cycles(80);
    if (lite_phase) begin
      before_lite_edge();
    end
    else begin
      lite_cycle();
    end
    r0 = edges + 1;
    fork
      pulse_core_reset(2);
      begin
        if (!lite_phase) begin
          wait_edge(r0 + 2);
        end
        lite_start(1'b0, lite_phase ? table_address(11, 1) : REG_ID, 32'h0, 4'h0);
        lite_wait(result, response, done);
      end
      begin
        wait_edge(r0);
        if (det_req_ready !== 1'b1) fail($sformatf("%s: det_req_ready is %b at R0", what, det_req_ready));
        wait_edge(r0 + 1);
        if (det_req_ready !== 1'b1) fail($sformatf("%s: det_req_ready is %b at R0 + 1", what, det_req_ready));
        wait_edge(r0 + 2);
        det_check_data = 1'b0;
        check_first_cycle(1'b1, 1'b0, what);
      end
    join
    if (lite_phase) begin
      if (!done || lite_result_accept_edge != core_lite_start()) begin
        fail($sformatf("%s: table read offered after R0 taken at edge %0d, expected S = %0d", what,
                       lite_result_accept_edge, core_lite_start()));
      end
    end
    else begin
      check_lite_taken_after_reset(core_lite_end(), what);
      if (!done || response !== RESP_OKAY || result !== {24'h4450_01, 8'(lanes)}) begin
        fail($sformatf("%s: ID read after the reset gave 0x%08h, %s", what, result, response_name(response)));
      end
    end
    det_wait(det_list.size() * 4 + 2000, {what, ": reads through the reset"});
    det_check_data = 1'b1;
    if (det_dropped == 0 || det_received <= det_dropped) begin
      fail($sformatf("%s: %0d reads answered and %0d dropped around the reset", what, det_received, det_dropped));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [63:0] entry0;
    start_run(200000);
    program_case(0);
    release_frame("first frame: release");
    map_expect(0);
    stream_case(0, 0);
    expect_state(STATE_COMPUTE, "first frame: state after the last beat");
    cycles(3000);
    if (map_index == 0) begin
      fail("first frame: no map word before the reset in mid-compute");
    end

    // rst_n in mid-compute, with reads and a write on offer through it
    det_list.delete();
    for (int i = 0; i < 16; i++) begin
      det_list.push_back(cube_address(i, i, i % 2));
    end
    det_check_data = 1'b0;
    det_start(0);
    fork
      hold_core_reset(12);
      begin
        wait_core_reset_lite();
        lite_start(1'b1, REG_RESULT_SHIFT, 32'd3, 4'hF);
        check_first_cycle(1'b1, 1'b1, "rst_n in mid-compute");
        lite_wait(data, response, done);
      end
    join
    check_lite_taken_after_reset(core_lite_end(), "write on offer through rst_n");
    if (!done || response !== RESP_OKAY) begin
      fail($sformatf("write on offer through rst_n gave %s", response_name(response)));
    end
    if (map_index == case_words[0]) begin
      fail("first frame: every map word was sent before the reset");
    end
    det_wait(2000, "reads offered through rst_n");
    det_check_data = 1'b1;
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after rst_n");
    read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT after rst_n");
    check_config(case_chirps[0], case_bins[0], case_step[0], 32'd3, "configuration kept through rst_n");

    // accesses taken at S, and one taken before R0
    entry0 = case_table[0];
    access_at_reset_start(1'b1, table_address(0, 0), entry0[31:0], "table write taken at S");
    access_at_reset_start(1'b0, table_address(0, 1), 32'h0, "table read taken at S");
    access_at_reset_start(1'b1, REG_CONTROL, 32'h1, "release taken at S");
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after a release cut by rst_n");
    fork
      begin
        reset_on_accept = 1'b1;
        read_expect(table_address(1, 1), 32'h0, 32'h0, RESP_OKAY, "table read taken before R0");
      end
      begin
        while (rst_n === 1'b1) begin
          @(negedge clk);
        end
        cycles(31);
        rst_n = 1'b1;
      end
    join
    cycles(8);

    // a read on offer through the reset is taken in the first cycle after it
    fork
      hold_core_reset(8);
      begin
        wait_core_reset_lite();
        lite_start(1'b0, REG_ID, 32'h0, 4'h0);
        lite_wait(data, response, done);
      end
    join
    check_lite_taken_after_reset(core_lite_end(), "ID read on offer through rst_n");
    if (!done || response !== RESP_OKAY || data !== {24'h4450_01, 8'(lanes)}) begin
      fail($sformatf("ID read on offer through rst_n gave 0x%08h, %s", data, response_name(response)));
    end

    // a whole frame after the reset, then the shortest resets
    program_case(0);
    run_frame(0, 1, 0, "frame after rst_n");
    read_cube(0, 4, 2, "cube after rst_n");
    shortest_core_reset(1'b1, "rst_n for two cycles from a lite_clk edge");
    shortest_core_reset(1'b0, "rst_n for two cycles between lite_clk edges");
    read_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT after the shortest rst_n");
    read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after the shortest rst_n");
    check_config(case_chirps[0], case_bins[0], case_step[0], case_shift[0], "configuration after the shortest rst_n");
  endtask

  // ==========================================================================
  // lite_reset: lite_rst_n alone in mid-traffic and in mid-frame
  // ==========================================================================

  // Assert lite_rst_n while an access is in flight, keep one on offer, and
  // check that it is taken in the first lite_clk cycle after the reset.
  task automatic lite_reset_in_traffic(input bit write_in_flight, input logic [1:0] offer_response,
                                       input string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    lite_reset_on_accept = 1'b1;
    if (write_in_flight) begin
      lite_write(REG_DOPPLER_BINS, 32'd64, 4'hF, response, done);
    end
    else begin
      lite_read(REG_STATUS, data, response, done);
    end
    lite_reset_on_accept = 1'b0;
    if (lite_rst_n === 1'b1) begin
      lite_cycle();
      lite_rst_n = 1'b0;
    end
    lite_cycle();
    lite_cycle();
    lite_abort = 1'b0;
    lite_start(1'b0, REG_CHIRPS, 32'h0, 4'h0);
    repeat (4) begin
      lite_cycle();
    end
    before_lite_edge();
    lite_rst_n = 1'b1;
    lite_wait(data, response, done);
    if (lite_result_accept_edge != lite_end_edge() + 2) begin
      fail($sformatf("%s: read on offer taken at edge %0d, expected E + 2 = %0d", what, lite_result_accept_edge,
                     lite_end_edge() + 2));
    end
    if (!done || response !== RESP_OKAY || data !== RESET_CHIRPS) begin
      fail($sformatf("%s: CHIRPS read in the first cycle after lite_rst_n gave 0x%08h, %s", what, data,
                     response_name(response)));
    end
    lite_abort = 1'b1;
    check_config(RESET_CHIRPS, RESET_DOPPLER_BINS, RESET_DOPPLER_STEP, RESET_RESULT_SHIFT,
                 {what, ": configuration after lite_rst_n"});
    write_expect(REG_RESULT_SHIFT, 32'd2, 4'hF, offer_response, {what, ": RESULT_SHIFT write after lite_rst_n"});
  endtask

  // lite_rst_n for one lite_clk cycle from the edge that takes a table write,
  // which is dropped without a response; a read offered in the first cycle
  // after the reset is taken at the next edge
  task automatic shortest_lite_reset(input int chirp, input string what);
    logic [63:0] entry;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    entry = case_table[chirp];
    lite_abort = 1'b1;
    before_lite_edge();
    lite_start(1'b1, table_address(chirp, 1), ~entry[63:32], 4'hF);
    if (lite_clk === 1'b1) begin
      before_lite_edge();
    end
    lite_rst_n = 1'b0;
    wait_edge(lite_edge_from(edges) + 1);
    lite_rst_n = 1'b1;
    lite_wait(data, response, done);
    if (done) begin
      fail($sformatf("%s: table write taken at R0 answered with %s", what, response_name(response)));
    end
    else if (lite_result_accept_edge != 0 && lite_result_accept_edge != lite_start_edge()) begin
      fail($sformatf("%s: table write taken at edge %0d, expected R0 = %0d", what, lite_result_accept_edge,
                     lite_start_edge()));
    end
    lite_abort = 1'b0;
    lite_start(1'b0, table_address(chirp, 0), 32'h0, 4'h0);
    lite_wait(data, response, done);
    if (lite_result_accept_edge != lite_end_edge() + 2) begin
      fail($sformatf("%s: read offered after the reset taken at edge %0d, expected E + 2 = %0d", what,
                     lite_result_accept_edge, lite_end_edge() + 2));
    end
    if (!done || response !== RESP_OKAY || data !== entry[31:0]) begin
      fail($sformatf("%s: chirp offset read after the reset gave 0x%08h, %s", what, data, response_name(response)));
    end
    write_okay(table_address(chirp, 1), entry[63:32], {what, ": table write after the reset"});
    check_table(0, chirp, 1, {what, ": chirp table after the reset"});
  endtask

  task automatic run_lite_reset();
    logic [63:0] entry5;
    start_run(200000);
    program_case(0);
    release_frame("release");
    lite_abort = 1'b1;
    map_expect(0);
    input_taken = 0;
    fork
      stream_case(0, 0);
      begin
        wait_beats(2000);
        expect_state(STATE_INPUT, "INPUT: state before lite_rst_n");
        lite_reset_in_traffic(1'b0, RESP_SLVERR, "INPUT");
        expect_state(STATE_INPUT, "INPUT: state after lite_rst_n");
      end
    join
    expect_state(STATE_COMPUTE, "COMPUTE: state before lite_rst_n");
    cycles(2000);
    lite_reset_in_traffic(1'b1, RESP_SLVERR, "COMPUTE");
    expect_state(STATE_COMPUTE, "COMPUTE: state after lite_rst_n");
    check_config(RESET_CHIRPS, RESET_DOPPLER_BINS, RESET_DOPPLER_STEP, RESET_RESULT_SHIFT,
                 "COMPUTE: configuration after lite_rst_n");
    finish_frame(0, 1, "frame through lite_rst_n");
    read_cube(0, 4, 3, "cube through lite_rst_n");

    // a table write handed over when lite_rst_n comes, then table and registers work
    entry5 = case_table[5];
    lite_reset_on_accept = 1'b1;
    write_expect(table_address(5, 0), ~entry5[31:0], 4'hF, RESP_OKAY, "HELD: table write cut by lite_rst_n");
    lite_reset_on_accept = 1'b0;
    if (lite_rst_n === 1'b1) begin
      lite_cycle();
      lite_rst_n = 1'b0;
    end
    repeat (4) begin
      lite_cycle();
    end
    before_lite_edge();
    lite_rst_n = 1'b1;
    lite_abort = 1'b0;
    write_okay(table_address(5, 0), entry5[31:0], "HELD: table write after lite_rst_n");
    check_table(0, 4, 3, "HELD: chirp table after lite_rst_n");
    write_okay(REG_CHIRPS, 32'd40, "HELD: CHIRPS write after lite_rst_n");
    read_expect(REG_CHIRPS, 32'd40, 32'h0000_00FF, RESP_OKAY, "HELD: CHIRPS read back after lite_rst_n");
    expect_state(STATE_HELD, "HELD: state after lite_rst_n");
    read_expect(REG_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, RESP_OKAY, "HELD: FRAME_COUNT after lite_rst_n");
    shortest_lite_reset(9, "HELD: lite_rst_n for one cycle");
    read_expect(REG_CHIRPS, RESET_CHIRPS, 32'hFFFF_FFFF, RESP_OKAY, "HELD: CHIRPS after the shortest lite_rst_n");
  endtask

  // ==========================================================================
  // map_stall: map_tready low for 1,000 cycles, then at random
  // ==========================================================================

  task automatic run_map_stall();
    start_run(200000);
    program_case(0);
    @(posedge clk);
    map_stall_length  = 1000;
    map_stall_armed   = 1'b1;
    map_ready_percent = 50;
    map_end_words     = 64;
    map_end_period    = 3;
    run_frame(0, 1, 0, "map stall");
    read_cube(0, 8, 5, "cube after map stall");
  endtask

  // ==========================================================================
  // back_to_back: the next frame is offered during compute and held
  // ==========================================================================

  bit tready_watch = 1'b0;

  task automatic run_back_to_back();
    int waited;
    start_run(300000);
    program_case(0);
    release_frame("frame one: release");
    map_expect(0);
    stream_case(0, 0);
    tready_watch = 1'b1;
    fork
      begin
        input_taken = 0;
        stream_beats(1, 0, case_beats[1], 0, 200000);
      end
      while (tready_watch) begin
        if (rfft_tready !== 1'b0) begin
          fail("rfft_tready high between frame one's last beat and the release");
        end
        @(negedge clk);
      end
      begin
        expect_state(STATE_COMPUTE, "frame one: state after the last beat");
        finish_frame(0, 1, "frame one");
        read_cube(0, 8, 0, "frame one cube, held");
        program_case(1);
        read_cube(0, 8, 4, "frame one cube after the table writes");

        // reads run into the release and stop when the port closes
        det_list_cube(0, 1, 0);
        det_start(0);
        cycles(200);
        map_expect(1);
        tready_watch = 1'b0;
        write_okay(REG_CONTROL, 32'h1, "frame two: release");
        if (lite_result_det_ready !== 1'b0) begin
          fail($sformatf("frame two: det_req_ready is %b when the release is answered", lite_result_det_ready));
        end
        waited = 0;
        while (det_req_ready !== 1'b0 && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (waited >= 200) begin
          fail("det_req_ready still high 200 cycles after the release");
        end
        @(posedge clk);
        det_job    = 1'b0;
        det_closed = 1'b1;
        det_open_at_map_end = 1'b1;
        waited = 0;
        while (det_inflight.size() > 0 && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        if (det_inflight.size() > 0) begin
          fail($sformatf("%0d reads taken before the release were not answered", det_inflight.size()));
        end
        if (det_received < 64) begin
          fail($sformatf("only %0d reads answered before the release", det_received));
        end
        expect_state(STATE_INPUT, "frame two: state after the release");
      end
    join
    expect_state(STATE_COMPUTE, "frame two: state after the last beat");
    finish_frame(1, 2, "frame two");
    read_cube(1, 1, 0, "frame two cube");
  endtask

  // ==========================================================================
  // backpressure: gaps on every stream
  // ==========================================================================

  task automatic run_backpressure();
    start_run(250000);
    program_case(0);
    input_garbage = 1'b1;
    @(posedge clk);
    map_ready_percent  = 80;
    lite_ready_percent = 50;
    run_frame(0, 1, 30, "backpressure");
    @(posedge clk);
    det_req_percent = 70;
    det_rsp_percent = 60;
    det_list_cube(0, 4, 0);
    det_start(0);
    cycles(500);
    @(posedge clk);
    det_rsp_block = 300;
    det_wait(det_list.size() * 8 + 2000, "cube with backpressure");
  endtask

  // ==========================================================================
  // resync: stray beats without tuser in IDLE
  // ==========================================================================

  task automatic run_resync();
    int strays;
    start_run(200000);
    strays = 0;
    while (strays < case_beats[0] && case_input[strays][65] !== 1'b1) begin
      strays++;
    end
    if (strays == 0 || strays == case_beats[0]) begin
      fail("resync case has no stray beats before the frame");
    end
    program_case(0);
    release_frame("release");
    map_expect(0);
    stream_beats(0, 0, strays, 0, 4000);
    expect_state(STATE_IDLE, "state after stray beats");
    input_taken = 0;
    stream_beats(0, strays, case_beats[0], 0, 4000);
    expect_state(STATE_COMPUTE, "state after the last beat");
    finish_frame(0, 1, "frame after stray beats");
    read_cube(0, 4, 0, "cube after stray beats");
  endtask

  // ==========================================================================
  // framing: misplaced tlast and tuser set the sticky framing_error only
  // ==========================================================================

  task automatic run_framing();
    start_run(200000);
    program_case(0);
    case_input[700][64]  = 1'b1;
    case_input[1023][64] = 1'b0;
    case_input[5000][65] = 1'b1;
    release_frame("release");
    map_expect(0);
    input_taken = 0;
    fork
      stream_case(0, 0);
      begin
        wait_beats(512);
        read_expect(REG_STATUS, {23'd0, 1'b0, 6'd0, STATE_INPUT}, 32'hFFFF_FFFF, RESP_OKAY,
                    "STATUS before the first framing fault");
        wait_beats(800);
        read_expect(REG_STATUS, {23'd0, 1'b1, 6'd0, STATE_INPUT}, 32'hFFFF_FFFF, RESP_OKAY,
                    "STATUS after a tlast inside a chirp");
      end
    join
    wait_map_done(frame_allowance(0), "frame with framing faults");
    wait_state(STATE_HELD, 4000, "frame with framing faults: held after the last map word");
    read_expect(REG_STATUS, {23'd0, 1'b1, 6'd0, STATE_HELD}, 32'hFFFF_FFFF, RESP_OKAY,
                "STATUS after a frame with framing faults");
    read_expect(REG_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, RESP_OKAY, "FRAME_COUNT after a frame with framing faults");
    read_cube(0, 4, 1, "cube of a frame with framing faults");
    write_okay(REG_CONTROL, 32'h1, "release after framing faults");
    read_expect(REG_STATUS, {23'd0, 1'b0, 6'd0, STATE_IDLE}, 32'hFFFF_FFFF, RESP_OKAY,
                "STATUS after the release");
  endtask

  // ==========================================================================
  // held_reads: the read port takes requests only in HELD, one per cycle
  // ==========================================================================

  task automatic run_held_reads();
    longint span;
    int     count;
    start_run(200000);
    program_case(0);
    release_frame("release");
    @(posedge clk);
    det_closed          = 1'b1;
    det_offer           = 1'b1;
    det_open_at_map_end = 1'b1;
    cycles(100);
    map_expect(0);
    stream_case(0, 0);
    expect_state(STATE_COMPUTE, "state after the last beat");
    finish_frame(0, 1, "frame with reads on offer");
    if (det_closed || det_offer) begin
      fail("read port still closed after the frame");
    end

    // consecutive addresses, then one bank of one slice every cycle
    det_list_cube(0, 8, 0);
    count = det_list.size();
    det_start(0);
    det_wait(count * 4 + 1000, "reads in address order");
    span = det_last_edge - det_first_edge;
    if (det_refused > 0 || span > longint'(count + 24)) begin
      fail($sformatf("%0d reads in address order took %0d cycles with %0d refused", count, span, det_refused));
    end
    det_list.delete();
    for (int c = 0; c < 8; c++) begin
      for (int r = c; r < RANGE_BINS; r += 8) begin
        det_list.push_back(cube_address(r, c, 0));
        det_list.push_back(cube_address(r, c, 1));
      end
    end
    count = det_list.size();
    det_start(0);
    det_wait(count * 4 + 1000, "reads of one bank");
    span = det_last_edge - det_first_edge;
    if (det_refused > 0 || span > longint'(count + 24)) begin
      fail($sformatf("%0d reads of one bank took %0d cycles with %0d refused", count, span, det_refused));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run has its own process, so that no one procedure holds them all.
  localparam int RUNS = 11;
  localparam string RUN_NAMES [RUNS] = '{"workload", "odd_counts", "config_lock", "core_reset", "lite_reset",
                                         "map_stall", "back_to_back", "backpressure", "resync", "held_reads",
                                         "framing"};

  function automatic bit selected(input string name);
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    return test == name;
  endfunction

  initial begin
    int unsigned seed;
    bit          known;
    string       test;
    string       first;
    string       second;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    known = 1'b0;
    foreach (RUN_NAMES[i]) begin
      known = known || test == RUN_NAMES[i];
    end
    $display("run %s, seed %0d", test, seed);
    if (!known) begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
    first  = test == "odd_counts" ? ODD : test == "resync" ? RESYNC : FRAME;
    second = test == "back_to_back" ? FRAME_B : "";
    case_load(0, first);
    if (second != "") begin
      case_load(1, second);
    end
  end

  initial if (selected("workload")) begin
    run_workload();
    finish_run();
  end

  initial if (selected("odd_counts")) begin
    run_odd_counts();
    finish_run();
  end

  initial if (selected("config_lock")) begin
    run_config_lock();
    finish_run();
  end

  initial if (selected("core_reset")) begin
    run_core_reset();
    finish_run();
  end

  initial if (selected("lite_reset")) begin
    run_lite_reset();
    finish_run();
  end

  initial if (selected("map_stall")) begin
    run_map_stall();
    finish_run();
  end

  initial if (selected("back_to_back")) begin
    run_back_to_back();
    finish_run();
  end

  initial if (selected("backpressure")) begin
    run_backpressure();
    finish_run();
  end

  initial if (selected("resync")) begin
    run_resync();
    finish_run();
  end

  initial if (selected("held_reads")) begin
    run_held_reads();
    finish_run();
  end

  initial if (selected("framing")) begin
    run_framing();
    finish_run();
  end

endmodule
