// ============================================================================
// dpu_cube_writer.sv : range-bin words into the skewed cube
// ============================================================================

module dpu_cube_writer (
  input  logic         clk,
  input  logic         rst_n,

  // ---- Corrected beats ----------------------------------------------------
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic [6:0]   in_chirp,
  input  logic [7:0]   in_range,
  input  logic         in_second,

  // ---- Crossbar request, requester 8 --------------------------------------
  output logic         wr_req_valid,
  output logic [2:0]   wr_req_slice,
  output logic [3:0]   wr_req_bank,
  output logic [7:0]   wr_req_word,
  output logic [127:0] wr_req_data,
  output logic         busy
);

  // ---- First beat, receivers 0 and 1 --------------------------------------
  logic [63:0] first_beat;

  always_ff @(posedge clk) begin
    if (in_valid && !in_second) begin
      first_beat <= in_data;
    end
  end

  // ---- Request register ---------------------------------------------------
  logic issue;

  assign issue = in_valid && in_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_req_valid <= 1'b0;
    end else begin
      wr_req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      wr_req_slice <= in_chirp[2:0] + in_range[2:0];
      wr_req_bank  <= in_chirp[3:0];
      wr_req_word  <= {in_chirp[6:4], in_range[7:3]};
      wr_req_data  <= {in_data, first_beat};
    end
  end

  assign busy = wr_req_valid;

endmodule
