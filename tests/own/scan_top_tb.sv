// ============================================================================
// scan_top_tb.sv : scan shift through every chain of lapis_dpu
// ============================================================================

`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS       = 9;
  localparam int PATTERN_BITS = 256;

  logic              clk = 1'b0;
  logic              lite_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              lite_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       rfft_tdata = '0;
  logic              rfft_tvalid = 1'b0;
  logic              rfft_tlast = 1'b0;
  logic              rfft_tuser = 1'b0;
  logic              rfft_tready;
  logic [31:0]       map_tdata;
  logic              map_tvalid;
  logic              map_tlast;
  logic              map_tready = 1'b1;
  logic              det_req_valid = 1'b0;
  logic [15:0]       det_req_addr = '0;
  logic              det_req_ready;
  logic              det_rsp_valid;
  logic [63:0]       det_rsp_data;
  logic              det_rsp_ready = 1'b1;
  logic              axil_awvalid = 1'b0;
  logic              axil_awready;
  logic [11:0]       axil_awaddr = '0;
  logic              axil_wvalid = 1'b0;
  logic              axil_wready;
  logic [31:0]       axil_wdata = '0;
  logic [3:0]        axil_wstrb = 4'hF;
  logic              axil_bvalid;
  logic              axil_bready = 1'b1;
  logic [1:0]        axil_bresp;
  logic              axil_arvalid = 1'b0;
  logic              axil_arready;
  logic [11:0]       axil_araddr = '0;
  logic              axil_rvalid;
  logic              axil_rready = 1'b1;
  logic [31:0]       axil_rdata;
  logic [1:0]        axil_rresp;

  lapis_dpu dut (.*);

  // Shift clock, 100 MHz on both clocks, in phase
  always begin
    #5;
    clk = 1'b1;
    lite_clk = 1'b1;
    #5;
    clk = 1'b0;
    lite_clk = 1'b0;
  end

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Lengths and polarity come from the netlists: chains 0 to 7 run through
  // the four chains of one slice before the top's own flops, and an ASAP7
  // scan flop has only QN, so a chain inverts once for every flop and every
  // inverter on it.
  int length [CHAINS];
  int invert [CHAINS];

  function automatic bit read_list(string name, ref int values [CHAINS]);
    string text;
    int    count;
    int    start;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return 1'b0;
    end
    count = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (count < CHAINS) begin
          values[count] = text.substr(start, i - 1).atoi();
        end
        count++;
        start = i + 1;
      end
    end
    return count == CHAINS;
  endfunction

  initial begin
    if (!read_list("lengths", length)) begin
      $fatal(1, "SCAN FAIL no +lengths= with %0d values given", CHAINS);
    end
    if (!read_list("inverts", invert)) begin
      $fatal(1, "SCAN FAIL no +inverts= with %0d values given", CHAINS);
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
  int unsigned failed [CHAINS];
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
            failed[i]++;
            failures++;
            if (failed[i] <= 4) begin
              $display("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", i, k - length[i], scan_out[i], expected);
            end
          end
        end
        sent[i].push_back(1'($urandom));
        scan_in[i] = sent[i][k];
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d: %0d bits checked after %0d shifts, %0d wrong", i, checked[i], length[i], failed[i]);
      if (checked[i] != PATTERN_BITS || length[i] < 1) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL lapis_dpu: %0d mismatches", failures);
    end else begin
      $display("SCAN PASS lapis_dpu");
    end
    $finish;
  end

endmodule
