// ============================================================================
// dpu_spine_port.sv : spine registers beside one slice
// ============================================================================

module dpu_spine_port (
  input  logic         clk,
  input  logic         rst_n,

  // ---- Engine request, stage 1 in, stage 3 out ----------------------------
  input  logic         slice_eng_req_valid,
  input  logic         slice_eng_req_write,
  input  logic [1:0]   slice_eng_req_lane,
  input  logic [2:0]   slice_eng_req_slice,
  input  logic [3:0]   slice_eng_req_bank,
  input  logic [7:0]   slice_eng_req_word,
  input  logic [31:0]  slice_eng_req_data,
  output logic         hub_eng_req_valid,
  output logic         hub_eng_req_write,
  output logic [1:0]   hub_eng_req_lane,
  output logic [2:0]   hub_eng_req_slice,
  output logic [3:0]   hub_eng_req_bank,
  output logic [7:0]   hub_eng_req_word,
  output logic [31:0]  hub_eng_req_data,

  // ---- Bank request, stage 4 in, stage 5 out ------------------------------
  input  logic         hub_bank_req_valid,
  input  logic         hub_bank_req_write,
  input  logic [3:0]   hub_bank_req_mask,
  input  logic [3:0]   hub_bank_req_bank,
  input  logic [7:0]   hub_bank_req_word,
  input  logic [127:0] hub_bank_req_data,
  output logic         slice_bank_req_valid,
  output logic         slice_bank_req_write,
  output logic [3:0]   slice_bank_req_mask,
  output logic [3:0]   slice_bank_req_bank,
  output logic [7:0]   slice_bank_req_word,
  output logic [127:0] slice_bank_req_data,

  // ---- Bank response, stage 8 in, stage 9 out -----------------------------
  input  logic         slice_bank_rsp_valid,
  input  logic [63:0]  slice_bank_rsp_data,
  output logic         hub_bank_rsp_valid,
  output logic [63:0]  hub_bank_rsp_data,

  // ---- Engine response, stage 10 in, stage 11 out -------------------------
  input  logic         hub_eng_rsp_valid,
  input  logic [31:0]  hub_eng_rsp_data,
  output logic         slice_eng_rsp_valid,
  output logic [31:0]  slice_eng_rsp_data,

  // ---- Map return ---------------------------------------------------------
  input  logic         slice_map_valid,
  input  logic [31:0]  slice_map_data,
  output logic         unit_map_valid,
  output logic [31:0]  unit_map_data
);

  // ---- Stage 2: spine input -----------------------------------------------
  logic        input_valid;
  logic [49:0] input_fields;

  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (50)
  ) u_stage_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (slice_eng_req_valid),
    .data_in     ({slice_eng_req_write, slice_eng_req_lane, slice_eng_req_slice,
                   slice_eng_req_bank, slice_eng_req_word, slice_eng_req_data}),
    .control_out (input_valid),
    .data_out    (input_fields)
  );

  // ---- Stage 3: spine repeater --------------------------------------------
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (50)
  ) u_stage_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (input_valid),
    .data_in     (input_fields),
    .control_out (hub_eng_req_valid),
    .data_out    ({hub_eng_req_write, hub_eng_req_lane, hub_eng_req_slice,
                   hub_eng_req_bank, hub_eng_req_word, hub_eng_req_data})
  );

  // ---- Stage 5: spine output ----------------------------------------------
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (145)
  ) u_stage_5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (hub_bank_req_valid),
    .data_in     ({hub_bank_req_write, hub_bank_req_mask, hub_bank_req_bank,
                   hub_bank_req_word, hub_bank_req_data}),
    .control_out (slice_bank_req_valid),
    .data_out    ({slice_bank_req_write, slice_bank_req_mask, slice_bank_req_bank,
                   slice_bank_req_word, slice_bank_req_data})
  );

  // ---- Stage 9: spine input -----------------------------------------------
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (64)
  ) u_stage_9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (slice_bank_rsp_valid),
    .data_in     (slice_bank_rsp_data),
    .control_out (hub_bank_rsp_valid),
    .data_out    (hub_bank_rsp_data)
  );

  // ---- Stage 11: spine output ---------------------------------------------
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (32)
  ) u_stage_11 (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (hub_eng_rsp_valid),
    .data_in     (hub_eng_rsp_data),
    .control_out (slice_eng_rsp_valid),
    .data_out    (slice_eng_rsp_data)
  );

  // ---- Map return ---------------------------------------------------------
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (32)
  ) u_map_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (slice_map_valid),
    .data_in     (slice_map_data),
    .control_out (unit_map_valid),
    .data_out    (unit_map_data)
  );

endmodule
