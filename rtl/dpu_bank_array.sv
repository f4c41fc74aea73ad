// ============================================================================
// dpu_bank_array.sv : sixteen cube banks with lane-masked writes
// ============================================================================

module dpu_bank_array
  import dpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [3:0]   req_mask,
  input  logic [3:0]   req_bank,
  input  logic [7:0]   req_word,
  input  logic [127:0] req_data,

  output logic         rsp_valid,
  output logic [63:0]  rsp_data
);

  // ---- Stage 6: request port register -------------------------------------
  logic         s6_valid;
  logic         s6_write;
  logic [3:0]   s6_mask;
  logic [3:0]   s6_bank;
  logic [7:0]   s6_word;
  logic [127:0] s6_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_write <= req_write;
    s6_mask  <= req_mask;
    s6_bank  <= req_bank;
    s6_word  <= req_word;
    s6_data  <= req_data;
  end

  logic s6_read;
  logic s6_store;
  logic s6_merge;

  assign s6_read  = s6_valid & ~s6_write;
  assign s6_store = s6_valid & s6_write & (s6_mask == 4'hF);
  assign s6_merge = s6_valid & s6_write & (s6_mask != 4'hF) & (s6_mask != 4'h0);

  // ---- Stage 7: SRAM access -------------------------------------------------
  logic         s7_read;
  logic         s7_merge;
  logic         s7_half;
  logic [3:0]   s7_bank;
  logic [15:0]  s7_select;
  logic [3:0]   s7_mask;
  logic [7:0]   s7_word;
  logic [127:0] s7_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s7_read  <= 1'b0;
      s7_merge <= 1'b0;
    end else begin
      s7_read  <= s6_read;
      s7_merge <= s6_merge;
    end
  end

  always_ff @(posedge clk) begin
    s7_half   <= s6_mask[2] | s6_mask[3];
    s7_bank   <= s6_bank;
    s7_select <= 16'(1) << s6_bank;
    s7_mask <= s6_mask;
    s7_word <= s6_word;
    s7_data <= s6_data;
  end

  // ---- Stage 8: read mux and response port register -------------------------
  // The bank select is decoded a cycle early into a one-hot register, so the
  // whole cycle after the SRAM access is left to the AND-OR mux and its wires.
  // The low half register doubles as the response, so a read-modify-write
  // keeps its old word as {s8_high, rsp_data}.
  logic [127:0] bank_rdata [BANKS];
  logic [127:0] read_word;
  logic         s8_merge;
  logic [3:0]   s8_bank;
  logic [3:0]   s8_mask;
  logic [7:0]   s8_word;
  logic [127:0] s8_data;
  logic [63:0]  s8_high;

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_word = read_word | (bank_rdata[b] & {128{s7_select[b]}});
    end
  end

  // The response valid also takes rst_n from the pin, so it is low from the
  // first edge that samples the reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s7_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s8_merge <= 1'b0;
    end else begin
      s8_merge <= s7_merge;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= (s7_read && s7_half) ? read_word[127:64] : read_word[63:0];
    s8_high  <= read_word[127:64];
    s8_bank  <= s7_bank;
    s8_mask  <= s7_mask;
    s8_word  <= s7_word;
    s8_data  <= s7_data;
  end

  // ---- Stage 9: merged write ------------------------------------------------
  logic [127:0] old_word;
  logic [127:0] merged;
  logic [127:0] write_data;

  assign old_word = {s8_high, rsp_data};

  for (genvar k = 0; k < RECEIVERS; k++) begin : g_merge
    assign merged[32*k +: 32] = s8_mask[k] ? s8_data[32*k +: 32] : old_word[32*k +: 32];
  end

  // Plain writes and merged writes share one data bus. The schedule never puts
  // a plain write in the write cycle of a merge, since only the engines merge.
  assign write_data = s8_merge ? merged : s6_data;

  // ---- Banks ----------------------------------------------------------------
  // A merge write takes its bank over a new request to the same bank, which
  // the schedule rules out.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic merge_hit;
    logic request_hit;

    assign merge_hit   = s8_merge & (s8_bank == 4'(b));
    assign request_hit = s6_bank == 4'(b);

    dpu_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (merge_hit | (request_hit & (s6_read | s6_store | s6_merge))),
      .we    (merge_hit | (request_hit & s6_store)),
      .addr  (merge_hit ? s8_word : s6_word),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

endmodule
