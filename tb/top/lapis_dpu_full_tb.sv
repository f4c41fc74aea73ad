// ============================================================================
// lapis_dpu_full_tb.sv : full-size frame bench of the Lapis-DPU top
// ============================================================================

`timescale 1ns/1ps

module lapis_dpu_full_tb;

  localparam int CASE_BEATS = 65536 + 4096;

  `include "tb/top/lapis_dpu_tb_env.svh"

  initial begin
    string       folder;
    logic [31:0] id;
    longint      cycles_taken;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/cases/frame_128x128";
    end
    random_seed(1);
    $display("full-size frame from %s", folder);
    case_load(0, folder);
    watchdog(2000000);
    reset_all();
    read_register(REG_ID, id);
    if (id[31:8] !== 24'h4450_01 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd2)) begin
      fail($sformatf("ID is 0x%08h, expected 0x445001LL with 2 or 4 lanes", id));
      finish_run();
    end
    lanes = int'(id[7:0]);
    case_map_lanes();
    program_case(0);
    release_frame("full-size frame: release");
    map_expect(0);
    stream_case(0, 0);
    expect_state(STATE_COMPUTE, "full-size frame: state after the last beat");
    finish_frame(0, 1, "full-size frame");
    cycles_taken = map_last_edge - input_last_edge;
    read_cube(0, 1, 0, "full-size cube");
    $display("FIGURE frame_cycles %0d", cycles_taken);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE chirps %0d", case_chirps[0]);
    $display("FIGURE doppler_bins %0d", case_bins[0]);
    finish_run();
  end

endmodule
