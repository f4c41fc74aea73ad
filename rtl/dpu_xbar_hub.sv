// ============================================================================
// dpu_xbar_hub.sv : spine crossbar hub, target and requester select
// ============================================================================

module dpu_xbar_hub
  import dpu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- Engine requests, stage 3 -------------------------------------------
  input  logic [SLICES-1:0]        eng_req_valid,
  input  logic [SLICES-1:0]        eng_req_write,
  input  logic [SLICES-1:0][1:0]   eng_req_lane,
  input  logic [SLICES-1:0][2:0]   eng_req_slice,
  input  logic [SLICES-1:0][3:0]   eng_req_bank,
  input  logic [SLICES-1:0][7:0]   eng_req_word,
  input  logic [SLICES-1:0][31:0]  eng_req_data,

  // ---- Cube writer request ------------------------------------------------
  input  logic                     wr_req_valid,
  input  logic [2:0]               wr_req_slice,
  input  logic [3:0]               wr_req_bank,
  input  logic [7:0]               wr_req_word,
  input  logic [127:0]             wr_req_data,

  // ---- Read port request --------------------------------------------------
  input  logic                     rd_req_valid,
  input  logic [2:0]               rd_req_slice,
  input  logic [3:0]               rd_req_bank,
  input  logic [7:0]               rd_req_word,
  input  logic                     rd_req_half,

  // ---- Bank requests, stage 4 ---------------------------------------------
  output logic [SLICES-1:0]        bank_req_valid,
  output logic [SLICES-1:0]        bank_req_write,
  output logic [SLICES-1:0][3:0]   bank_req_mask,
  output logic [SLICES-1:0][3:0]   bank_req_bank,
  output logic [SLICES-1:0][7:0]   bank_req_word,
  output logic [SLICES-1:0][127:0] bank_req_data,

  // ---- Bank responses, stage 9 --------------------------------------------
  input  logic [SLICES-1:0]        bank_rsp_valid,
  input  logic [SLICES-1:0][63:0]  bank_rsp_data,

  // ---- Engine responses, stage 10 -----------------------------------------
  output logic [SLICES-1:0]        eng_rsp_valid,
  output logic [SLICES-1:0][31:0]  eng_rsp_data,

  // ---- Read port response, stage 10 ---------------------------------------
  output logic                     rd_rsp_valid,
  output logic [63:0]              rd_rsp_data
);

  // Tag registers run from stage 4 to stage 9, beside the bank request path
  localparam int TAG_STAGES = 6;

  // ---- Requester table ----------------------------------------------------
  logic [REQUESTERS-1:0]        req_valid;
  logic [REQUESTERS-1:0]        req_write;
  logic [REQUESTERS-1:0][3:0]   req_mask;
  logic [REQUESTERS-1:0][2:0]   req_slice;
  logic [REQUESTERS-1:0][3:0]   req_bank;
  logic [REQUESTERS-1:0][7:0]   req_word;
  logic [REQUESTERS-1:0][127:0] req_data;
  logic [REQUESTERS-1:0]        req_lane_low;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      req_valid[i]    = eng_req_valid[i];
      req_write[i]    = eng_req_write[i];
      req_mask[i]     = 4'b0001 << eng_req_lane[i];
      req_slice[i]    = eng_req_slice[i];
      req_bank[i]     = eng_req_bank[i];
      req_word[i]     = eng_req_word[i];
      req_lane_low[i] = eng_req_lane[i][0];
      for (int k = 0; k < RECEIVERS; k++) begin
        req_data[i][32*k +: 32] = req_mask[i][k] ? eng_req_data[i] : 32'd0;
      end
    end

    req_valid[WRITER_ID]    = wr_req_valid;
    req_write[WRITER_ID]    = 1'b1;
    req_mask[WRITER_ID]     = 4'b1111;
    req_slice[WRITER_ID]    = wr_req_slice;
    req_bank[WRITER_ID]     = wr_req_bank;
    req_word[WRITER_ID]     = wr_req_word;
    req_data[WRITER_ID]     = wr_req_data;
    req_lane_low[WRITER_ID] = 1'b0;

    req_valid[READER_ID]    = rd_req_valid;
    req_write[READER_ID]    = 1'b0;
    req_mask[READER_ID]     = rd_req_half ? 4'b1100 : 4'b0011;
    req_slice[READER_ID]    = rd_req_slice;
    req_bank[READER_ID]     = rd_req_bank;
    req_word[READER_ID]     = rd_req_word;
    req_data[READER_ID]     = 128'd0;
    req_lane_low[READER_ID] = 1'b0;
  end

  // ---- Target select ------------------------------------------------------
  // The schedule gives each target at most one requester a cycle, so the
  // select is a one-hot AND-OR and needs no priority chain.
  logic [SLICES-1:0][REQUESTERS-1:0] hit;
  logic [SLICES-1:0]                 next_valid;
  logic [SLICES-1:0]                 next_write;
  logic [SLICES-1:0][3:0]            next_mask;
  logic [SLICES-1:0][3:0]            next_bank;
  logic [SLICES-1:0][7:0]            next_word;
  logic [SLICES-1:0][127:0]          next_data;
  logic [SLICES-1:0]                 next_tag_valid;
  logic [SLICES-1:0][3:0]            next_tag_id;
  logic [SLICES-1:0]                 next_tag_lane;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      next_write[s]     = 1'b0;
      next_mask[s]      = 4'd0;
      next_bank[s]      = 4'd0;
      next_word[s]      = 8'd0;
      next_data[s]      = 128'd0;
      next_tag_valid[s] = 1'b0;
      next_tag_id[s]    = 4'd0;
      next_tag_lane[s]  = 1'b0;
      for (int i = 0; i < REQUESTERS; i++) begin
        hit[s][i] = req_valid[i] && (req_slice[i] == 3'(s));
        if (hit[s][i]) begin
          next_write[s]     = next_write[s] | req_write[i];
          next_mask[s]      = next_mask[s] | req_mask[i];
          next_bank[s]      = next_bank[s] | req_bank[i];
          next_word[s]      = next_word[s] | req_word[i];
          next_data[s]      = next_data[s] | req_data[i];
          next_tag_valid[s] = next_tag_valid[s] | !req_write[i];
          next_tag_id[s]    = next_tag_id[s] | 4'(i);
          next_tag_lane[s]  = next_tag_lane[s] | req_lane_low[i];
        end
      end
      next_valid[s] = |hit[s];
    end
  end

  // ---- Stage 4: bank request ----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
    end else begin
      bank_req_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_req_write <= next_write;
    bank_req_mask  <= next_mask;
    bank_req_bank  <= next_bank;
    bank_req_word  <= next_word;
    bank_req_data  <= next_data;
  end

  // ---- Read tags, stage 4 to stage 9 --------------------------------------
  logic [TAG_STAGES-1:0][SLICES-1:0]      tag_valid;
  logic [TAG_STAGES-1:0][SLICES-1:0][3:0] tag_id;
  logic [TAG_STAGES-1:0][SLICES-1:0]      tag_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], next_tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_id   <= {tag_id[TAG_STAGES-2:0], next_tag_id};
    tag_lane <= {tag_lane[TAG_STAGES-2:0], next_tag_lane};
  end

  // ---- Requester select ---------------------------------------------------
  logic [SLICES-1:0]                 rsp_hit;
  logic [SLICES-1:0][31:0]           rsp_lane_data;
  logic [SLICES-1:0][REQUESTERS-1:0] rsp_select;
  logic [SLICES-1:0]                 next_eng_valid;
  logic [SLICES-1:0][31:0]           next_eng_data;
  logic                              next_rd_valid;
  logic [63:0]                       next_rd_data;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      rsp_hit[s]       = bank_rsp_valid[s] && tag_valid[TAG_STAGES-1][s];
      rsp_lane_data[s] = tag_lane[TAG_STAGES-1][s] ? bank_rsp_data[s][63:32] : bank_rsp_data[s][31:0];
      for (int i = 0; i < REQUESTERS; i++) begin
        rsp_select[s][i] = rsp_hit[s] && (tag_id[TAG_STAGES-1][s] == 4'(i));
      end
    end

    for (int i = 0; i < SLICES; i++) begin
      next_eng_valid[i] = 1'b0;
      next_eng_data[i]  = 32'd0;
      for (int s = 0; s < SLICES; s++) begin
        if (rsp_select[s][i]) begin
          next_eng_valid[i] = 1'b1;
          next_eng_data[i]  = next_eng_data[i] | rsp_lane_data[s];
        end
      end
    end

    next_rd_valid = 1'b0;
    next_rd_data  = 64'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (rsp_select[s][READER_ID]) begin
        next_rd_valid = 1'b1;
        next_rd_data  = next_rd_data | bank_rsp_data[s];
      end
    end
  end

  // ---- Stage 10: responses ------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_rsp_valid <= '0;
      rd_rsp_valid  <= 1'b0;
    end else begin
      eng_rsp_valid <= next_eng_valid;
      rd_rsp_valid  <= next_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    eng_rsp_data <= next_eng_data;
    rd_rsp_data  <= next_rd_data;
  end

  // ---- Schedule checks ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        assert ($onehot0(hit[s]))
          else $error("xbar hub: two requesters for target slice %0d", s);
      end
      assert (bank_rsp_valid == tag_valid[TAG_STAGES-1])
        else $error("xbar hub: bank response out of step with its tag");
    end
  end

endmodule
