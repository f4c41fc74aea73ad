// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of dpu_slice
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;
  import dpu_pkg::*;

  localparam int CHAINS       = 4;
  localparam int PATTERN_BITS = 256;

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [2:0]          slice_index = 3'd0;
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

  // Shift clock, 100 MHz
  always begin
    #5;
    clk = 1'b1;
    #5;
    clk = 1'b0;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Lengths and polarity come from the netlist: an ASAP7 scan flop has only
  // QN, so a chain inverts once for every flop and every inverter on it.
  int length [CHAINS];
  int invert [CHAINS];

  initial begin
    string text;
    if (!$value$plusargs("lengths=%s", text) ||
        $sscanf(text, "%d,%d,%d,%d", length[0], length[1], length[2], length[3]) != CHAINS) begin
      $fatal(1, "SCAN FAIL no +lengths=N,N,N,N given");
    end
    if (!$value$plusargs("inverts=%s", text) ||
        $sscanf(text, "%d,%d,%d,%d", invert[0], invert[1], invert[2], invert[3]) != CHAINS) begin
      $fatal(1, "SCAN FAIL no +inverts=B,B,B,B given");
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A random bit enters every chain on each falling edge. The bit driven
  // k edges before must leave the chain of length L when k equals L, and the
  // first PATTERN_BITS bits are checked so.
  bit          sent [CHAINS][$];
  int unsigned checked [CHAINS];
  int unsigned failures = 0;

  initial begin
    int longest;
    #1;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
      $display("SCAN chain %0d: %0d flops, %0s", i, length[i], invert[i] ? "inverting" : "not inverting");
    end

    for (int k = 0; k < longest + PATTERN_BITS; k++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= length[i] && k < length[i] + PATTERN_BITS) begin
          logic expected;
          expected = sent[i][k - length[i]] ^ invert[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            failures++;
            if (failures <= 20) begin
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", i, k - length[i], scan_out[i], expected);
            end
          end
        end
        sent[i].push_back(1'($urandom));
        scan_in[i] = sent[i][k];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d: %0d bits checked after %0d shifts", i, checked[i], length[i]);
      if (checked[i] != PATTERN_BITS || length[i] < 1) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL dpu_slice: %0d mismatches", failures);
    end else begin
      $display("SCAN PASS dpu_slice");
    end
    $finish;
  end

endmodule
