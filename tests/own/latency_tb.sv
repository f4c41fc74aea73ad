// ============================================================================
// latency_tb.sv : crossbar read latency of every engine and bank
// ============================================================================

`timescale 1ns/1ps

module latency_tb;
  import dpu_pkg::*;

  localparam int MAX_BEATS = 512 * MAX_CHIRPS;
  localparam int MAX_CELLS = RANGE_BINS * MAX_CHIRPS;
  localparam int WATCHDOG  = 400000;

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

  always begin
    #0.347;
    clk = 1'b1;
    lite_clk = ~lite_clk;
    #0.347;
    clk = 1'b0;
  end

  // ==========================================================================
  // Slice port probes
  // ==========================================================================

  // This bench reads the slices' ports by hierarchical reference, which the
  // sign-off bench may not do. The slice instances keep their names and ports
  // in the netlists because the slice is a hardened block.
  logic [SLICES-1:0] req_valid;
  logic [SLICES-1:0] req_write;
  logic [SLICES-1:0] rsp_valid;
  logic [2:0]        req_slice [SLICES];
  logic [3:0]        req_bank  [SLICES];
  logic [7:0]        req_word  [SLICES];
  logic [1:0]        req_lane  [SLICES];
  logic [31:0]       rsp_data  [SLICES];

`define LATENCY_PROBE(e) \
  assign req_valid[e] = dut.u_slice_``e.eng_req_valid; \
  assign req_write[e] = dut.u_slice_``e.eng_req_write; \
  assign req_slice[e] = dut.u_slice_``e.eng_req_slice; \
  assign req_bank[e]  = dut.u_slice_``e.eng_req_bank; \
  assign req_word[e]  = dut.u_slice_``e.eng_req_word; \
  assign req_lane[e]  = dut.u_slice_``e.eng_req_lane; \
  assign rsp_valid[e] = dut.u_slice_``e.eng_rsp_valid; \
  assign rsp_data[e]  = dut.u_slice_``e.eng_rsp_data;

  `LATENCY_PROBE(0)
  `LATENCY_PROBE(1)
  `LATENCY_PROBE(2)
  `LATENCY_PROBE(3)
  `LATENCY_PROBE(4)
  `LATENCY_PROBE(5)
  `LATENCY_PROBE(6)
  `LATENCY_PROBE(7)

`undef LATENCY_PROBE

  // ==========================================================================
  // Test case
  // ==========================================================================

  string       case_dir = "tests/cases/frame_32x32";
  int          expected_latency = XBAR_LATENCY;
  logic [31:0] case_config [7];
  logic [63:0] case_table [MAX_CHIRPS];
  logic [65:0] case_input [MAX_BEATS];
  logic [127:0] case_corrected [MAX_CELLS];
  int          chirps;
  int          doppler_bins;
  int          beats;
  int          map_words;
  int          cube_rows;

  // ==========================================================================
  // Request and response pairs
  // ==========================================================================

  // Times count clk cycles. A request is in the stage-1 register in cycle t;
  // a response on the slice's eng_rsp_valid pin in cycle u is in the stage-12
  // register in cycle u + 1, so the latency in stages is u + 1 - t + 1.
  int          cycle = 0;
  int          pending_cycle [SLICES][$];
  int          pending_slice [SLICES][$];
  int          pending_bank  [SLICES][$];
  logic [31:0] pending_data  [SLICES][$];
  int          latency_min [SLICES][SLICES];
  int          latency_max [SLICES][SLICES];
  int          pair_count  [SLICES][SLICES];
  int          bank_count  [SLICES][BANKS];
  int          reads = 0;
  int          errors = 0;

  function automatic logic [31:0] sample_of(input int engine, input logic [7:0] word, input logic [3:0] bank,
                                            input logic [1:0] lane);
    int range_bin;
    int chirp;
    range_bin = 8 * int'(word[4:0]) + engine;
    chirp     = 16 * int'(word[7:5]) + int'(bank);
    return case_corrected[range_bin * cube_rows + chirp][32*lane +: 32];
  endfunction

  task automatic note_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("LATENCY ERROR %s", text);
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    for (int e = 0; e < SLICES; e++) begin
      if (req_valid[e] === 1'b1 && req_write[e] === 1'b0) begin
        pending_cycle[e].push_back(cycle);
        pending_slice[e].push_back(int'(req_slice[e]));
        pending_bank[e].push_back(int'(req_bank[e]));
        pending_data[e].push_back(sample_of(e, req_word[e], req_bank[e], req_lane[e]));
      end
      if (rsp_valid[e] === 1'b1) begin
        if (pending_cycle[e].size() == 0) begin
          note_error($sformatf("engine %0d: response in cycle %0d without a request", e, cycle));
        end else begin
          int          latency;
          int          target;
          int          bank;
          logic [31:0] expected;
          latency  = cycle + 1 - pending_cycle[e].pop_front() + 1;
          target   = pending_slice[e].pop_front();
          bank     = pending_bank[e].pop_front();
          expected = pending_data[e].pop_front();
          reads++;
          pair_count[e][target]++;
          bank_count[e][bank]++;
          if (latency < latency_min[e][target]) latency_min[e][target] = latency;
          if (latency > latency_max[e][target]) latency_max[e][target] = latency;
          if (rsp_data[e] !== expected) begin
            note_error($sformatf("engine %0d: response from slice %0d bank %0d is %h, the sample read is %h",
                                 e, target, bank, rsp_data[e], expected));
          end
        end
      end else if (rsp_valid[e] !== 1'b0 && rst_n === 1'b1) begin
        note_error($sformatf("engine %0d: eng_rsp_valid is %b in cycle %0d", e, rsp_valid[e], cycle));
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite and stream drivers
  // ==========================================================================

  // Inputs change at the falling edge of clk. A ready output is stable from
  // one rising edge to the next, so its value at the falling edge decides the
  // handshake at the following rising edge.
  task automatic lite_cycle();
    do @(negedge clk); while (lite_clk !== 1'b0);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    lite_cycle();
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    while (!(address_taken && data_taken)) begin
      if (axil_awvalid && axil_awready === 1'b1) address_taken = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_taken = 1'b1;
      lite_cycle();
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
    end
    while (axil_bvalid !== 1'b1) lite_cycle();
    if (axil_bresp !== 2'b00) begin
      note_error($sformatf("write of %h to 0x%03h answered with %b", data, address, axil_bresp));
    end
    lite_cycle();
  endtask

  task automatic send_frame();
    int beat;
    beat = 0;
    @(negedge clk);
    while (beat < beats) begin
      bit taken;
      rfft_tvalid = 1'b1;
      {rfft_tuser, rfft_tlast, rfft_tdata} = case_input[beat];
      taken = rfft_tready === 1'b1;
      @(negedge clk);
      if (taken) beat++;
    end
    rfft_tvalid = 1'b0;
    rfft_tuser  = 1'b0;
    rfft_tlast  = 1'b0;
  endtask

  int map_seen = 0;
  bit map_done = 1'b0;

  always @(negedge clk) begin
    if (map_tvalid === 1'b1 && map_tready) begin
      map_seen++;
      if (map_tlast === 1'b1) map_done = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("expect_latency=%d", expected_latency));
    $readmemh({case_dir, "/config.hex"}, case_config);
    $readmemh({case_dir, "/table.hex"}, case_table);
    chirps    = int'(case_config[0]);
    doppler_bins      = int'(case_config[1]);
    beats     = int'(case_config[4]);
    map_words = int'(case_config[5]);
    cube_rows = int'(case_config[6]);
    $readmemh({case_dir, "/input.hex"}, case_input, 0, beats - 1);
    $readmemh({case_dir, "/corrected.hex"}, case_corrected, 0, RANGE_BINS * cube_rows - 1);
    for (int e = 0; e < SLICES; e++) begin
      for (int s = 0; s < SLICES; s++) begin
        latency_min[e][s] = 1 << 30;
        latency_max[e][s] = -1;
      end
    end
    $display("LATENCY case %s: %0d chirps, %0d Doppler bins, expecting %0d stages", case_dir, chirps, doppler_bins,
             expected_latency);

    repeat (16) @(negedge clk);
    while (lite_clk !== 1'b0) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;

    // Chirp table and configuration, then the release
    for (int c = 0; c < chirps; c++) begin
      lite_write(12'h400 + 12'(8 * c), case_table[c][31:0]);
      lite_write(12'h404 + 12'(8 * c), case_table[c][63:32]);
    end
    lite_write(12'h00C, case_config[0]);
    lite_write(12'h010, case_config[1]);
    lite_write(12'h014, case_config[2]);
    lite_write(12'h018, case_config[3]);
    lite_write(12'h004, 32'd1);

    send_frame();
    while (!map_done && cycle < WATCHDOG) @(negedge clk);
    repeat (4 * XBAR_LATENCY) @(negedge clk);
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    string line;
    bit    passed;
    passed = errors == 0;

    if (!map_done) begin
      $display("LATENCY ERROR the frame did not end within %0d cycles", WATCHDOG);
      passed = 1'b0;
    end
    if (map_seen != map_words) begin
      $display("LATENCY ERROR %0d map words, the case has %0d", map_seen, map_words);
      passed = 1'b0;
    end

    $display("LATENCY read latency in stages, min-max, by engine (row) and target slice (column)");
    line = "engine";
    for (int s = 0; s < SLICES; s++) line = {line, $sformatf("  slice %0d", s)};
    $display("%s", line);
    for (int e = 0; e < SLICES; e++) begin
      line = $sformatf("%6d", e);
      for (int s = 0; s < SLICES; s++) begin
        if (pair_count[e][s] == 0) begin
          line = {line, "     none"};
          passed = 1'b0;
        end else begin
          line = {line, $sformatf("  %4d-%2d", latency_min[e][s], latency_max[e][s])};
          if (latency_min[e][s] != expected_latency || latency_max[e][s] != expected_latency) begin
            passed = 1'b0;
          end
        end
      end
      $display("%s", line);
    end

    for (int e = 0; e < SLICES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_count[e][b] == 0) begin
          $display("LATENCY ERROR engine %0d never read bank %0d", e, b);
          passed = 1'b0;
        end
      end
      if (pending_cycle[e].size() != 0) begin
        $display("LATENCY ERROR engine %0d: %0d requests without a response", e, pending_cycle[e].size());
        passed = 1'b0;
      end
    end

    $display("LATENCY %0d reads paired, %0d errors, %0d map words", reads, errors, map_seen);
    if (passed) begin
      $display("LATENCY PASS every read took %0d stages", expected_latency);
    end else begin
      $error("LATENCY FAIL");
    end
  endtask

endmodule
