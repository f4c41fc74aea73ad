// ============================================================================
// reset_x_slice_tb.sv : four-state reset check of dpu_slice control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_x_slice_tb;
  import dpu_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [3:0]          scan_in = '0;
  logic [3:0]          scan_out;
  logic [2:0]          slice_index = 3'd5;
  logic                eng_req_valid;
  logic                eng_req_write;
  logic [1:0]          eng_req_lane;
  logic [2:0]          eng_req_slice;
  logic [3:0]          eng_req_bank;
  logic [7:0]          eng_req_word;
  logic [31:0]         eng_req_data;
  logic                eng_rsp_valid = 1'b0;
  logic [31:0]         eng_rsp_data = '0;
  logic                bank_req_valid = 1'b0;
  logic                bank_req_write = 1'b0;
  logic [3:0]          bank_req_mask = '0;
  logic [3:0]          bank_req_bank = '0;
  logic [7:0]          bank_req_word = '0;
  logic [127:0]        bank_req_data = '0;
  logic                bank_rsp_valid;
  logic [63:0]         bank_rsp_data;
  logic [32*LANES-1:0] twid_data = '0;
  logic                sched_engine_on = 1'b0;
  logic                sched_mac_valid = 1'b0;
  logic                sched_mac_first = 1'b0;
  logic                sched_mac_last = 1'b0;
  logic [6:0]          sched_mac_c = '0;
  logic                sched_mac_half = 1'b0;
  logic [6:0]          sched_mac_d0 = '0;
  logic [7:0]          sched_mac_nd = 8'd32;
  logic [4:0]          sched_mac_j = '0;
  logic [1:0]          sched_mac_k = '0;
  logic [1:0]          sched_op = '0;
  logic [6:0]          sched_op_index = '0;
  logic [4:0]          sched_op_j = '0;
  logic [1:0]          sched_op_k = '0;
  logic                sched_op_half = 1'b0;
  logic [2:0]          sched_shift = 3'd5;
  logic                map_valid;
  logic [31:0]         map_data;
  logic                slice_idle;

  dpu_slice dut (.*);

  always begin
    #0.347;
    clk = 1'b1;
    #0.347;
    clk = 1'b0;
  end

  // ==========================================================================
  // Four-state check
  // ==========================================================================

  int unsigned failures = 0;
  int unsigned checked  = 0;
  bit          watching = 1'b0;
  int          cycle    = 0;

  task automatic expect_known(input string name, input logic value);
    checked++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("RESET-X FAIL %s is %b (cycle %0d after reset)", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      expect_known("eng_req_valid",  eng_req_valid);
      expect_known("eng_req_write",  eng_req_write);
      expect_known("bank_rsp_valid", bank_rsp_valid);
      expect_known("map_valid",      map_valid);
      expect_known("slice_idle",     slice_idle);
      cycle++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    watching = 1'b1;

    // First cycle after reset: a bank read, a column load slot and an
    // engine response, each for one cycle.
    bank_req_valid  = 1'b1;
    bank_req_bank   = 4'd9;
    bank_req_word   = 8'd33;
    bank_req_mask   = 4'b0100;
    sched_engine_on = 1'b1;
    sched_op        = OP_LOAD;
    sched_op_index  = 7'd3;
    eng_rsp_valid   = 1'b1;
    @(negedge clk);
    bank_req_valid  = 1'b0;
    sched_op        = OP_IDLE;
    eng_rsp_valid   = 1'b0;

    while (cycle < WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;

    $display("RESET-X checked %0d output samples over %0d cycles, %0d unknown", checked, cycle, failures);
    if (failures != 0) begin
      $error("RESET-X FAIL dpu_slice");
    end else begin
      $display("RESET-X PASS dpu_slice");
    end
    $finish;
  end

endmodule
