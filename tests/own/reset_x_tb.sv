// ============================================================================
// reset_x_tb.sv : four-state reset check of lapis_dpu control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Both resets are held for RESET_CYCLES clk cycles (an even number, so they
  // end on an edge of both clocks) and the outputs are watched for
  // WATCH_CYCLES clk cycles from the first edge that samples them high.
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 64;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic [63:0] rfft_tdata = '0;
  logic        rfft_tvalid = 1'b0;
  logic        rfft_tlast = 1'b0;
  logic        rfft_tuser = 1'b0;
  logic        rfft_tready;
  logic [31:0] map_tdata;
  logic        map_tvalid;
  logic        map_tlast;
  logic        map_tready = 1'b1;
  logic        det_req_valid = 1'b0;
  logic [15:0] det_req_addr = '0;
  logic        det_req_ready;
  logic        det_rsp_valid;
  logic [63:0] det_rsp_data;
  logic        det_rsp_ready = 1'b1;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hF;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  lapis_dpu dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // lite_clk rises with every second rising edge of clk. Both are driven
  // from one process so that the two domains see one edge order.
  always begin
    #0.347;
    clk = 1'b1;
    lite_clk = ~lite_clk;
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

  task automatic expect_known(input string name, input logic [1:0] value, input int width, input string phase);
    checked++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("RESET-X FAIL %s is %s %s (cycle %0d after reset)", name,
                 width == 2 ? $sformatf("%b", value) : $sformatf("%b", value[0]), phase, cycle);
      end
    end
  endtask

  task automatic check_outputs(input string phase);
    expect_known("rfft_tready",   {1'b0, rfft_tready},   1, phase);
    expect_known("map_tvalid",    {1'b0, map_tvalid},    1, phase);
    expect_known("map_tlast",     {1'b0, map_tlast},     1, phase);
    expect_known("det_req_ready", {1'b0, det_req_ready}, 1, phase);
    expect_known("det_rsp_valid", {1'b0, det_rsp_valid}, 1, phase);
    expect_known("axil_awready",  {1'b0, axil_awready},  1, phase);
    expect_known("axil_wready",   {1'b0, axil_wready},   1, phase);
    expect_known("axil_bvalid",   {1'b0, axil_bvalid},   1, phase);
    expect_known("axil_bresp",    axil_bresp,            2, phase);
    expect_known("axil_arready",  {1'b0, axil_arready},  1, phase);
    expect_known("axil_rvalid",   {1'b0, axil_rvalid},   1, phase);
    expect_known("axil_rresp",    axil_rresp,            2, phase);
  endtask

  // Outputs are sampled in the middle of each clk cycle, after the
  // registers have settled.
  string phase = "after reset";

  always @(negedge clk) begin
    if (watching) begin
      check_outputs(phase);
      cycle++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int unsigned write_taken = 0;
  int unsigned read_taken  = 0;
  int unsigned det_taken   = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);

    // Release both resets so that the next clk edge is also a lite_clk
    // rising edge (E0 of both domains).
    while (lite_clk !== 1'b1) @(posedge clk);
    @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    watching   = 1'b1;

    // Accesses offered in the first cycle after reset: an AXI4-Lite write
    // and read, a detection read and a range-FFT beat, each held until taken.
    phase         = "during the first-cycle accesses";
    axil_awvalid  = 1'b1;
    axil_awaddr   = 12'h00C;
    axil_wvalid   = 1'b1;
    axil_wdata    = 32'd64;
    axil_arvalid  = 1'b1;
    axil_araddr   = 12'h000;
    det_req_valid = 1'b1;
    det_req_addr  = 16'h0102;
    rfft_tvalid   = 1'b1;
    rfft_tuser    = 1'b1;
    rfft_tdata    = 64'h0001_0002_0003_0004;

    fork
      begin
        do @(posedge lite_clk); while (!(axil_awready === 1'b1 && axil_wready === 1'b1));
        write_taken++;
        @(negedge clk);
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
      end
      begin
        do @(posedge lite_clk); while (axil_arready !== 1'b1);
        read_taken++;
        @(negedge clk);
        axil_arvalid = 1'b0;
      end
      begin
        do @(posedge clk); while (det_req_ready !== 1'b1);
        det_taken++;
        @(negedge clk);
        det_req_valid = 1'b0;
      end
      begin
        repeat (WATCH_CYCLES / 2) @(posedge clk);
      end
    join_any

    // In HELD the beat is never taken, so it is withdrawn here.
    @(negedge clk);
    rfft_tvalid = 1'b0;
    rfft_tuser  = 1'b0;
    phase       = "after reset";

    while (cycle < WATCH_CYCLES) @(negedge clk);
    watching = 1'b0;
    disable fork;

    $display("RESET-X checked %0d output samples over %0d cycles, %0d unknown", checked, cycle, failures);
    $display("RESET-X accesses taken after reset: write %0d, read %0d, detection read %0d",
             write_taken, read_taken, det_taken);
    if (write_taken == 0 || read_taken == 0 || det_taken == 0) begin
      $error("RESET-X an access offered in the first cycle after reset was never taken");
      failures++;
    end
    if (failures != 0) begin
      $error("RESET-X FAIL lapis_dpu");
    end else begin
      $display("RESET-X PASS lapis_dpu");
    end
    $finish;
  end

endmodule
