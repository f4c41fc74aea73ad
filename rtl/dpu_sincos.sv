// ============================================================================
// dpu_sincos.sv : sine and cosine of a phase from a quarter table
// ============================================================================

module dpu_sincos (
  input  logic               clk,
  // The index truncates the phase, so bits 21 to 0 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [15:0] cos_out,
  output logic signed [15:0] sin_out
);

  `include "dpu_sine_table.svh"

  // ---- Stage 1: quadrant and index ---------------------------------------
  logic [1:0] quadrant_1;
  logic [7:0] index_1;

  always_ff @(posedge clk) begin
    quadrant_1 <= phase[31:30];
    index_1    <= phase[29:22];
  end

  // ---- Stage 2: table reads ----------------------------------------------
  logic [1:0]  quadrant_2;
  logic [14:0] rising_2;
  logic [14:0] falling_2;

  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    rising_2   <= dpu_sine_table(index_1);
    falling_2  <= dpu_sine_table(~index_1);
  end

  // ---- Stage 3: quadrant fold --------------------------------------------
  logic signed [15:0] rising_pos;
  logic signed [15:0] falling_pos;

  assign rising_pos  = {1'b0, rising_2};
  assign falling_pos = {1'b0, falling_2};

  always_ff @(posedge clk) begin
    case (quadrant_2)
      2'd0: begin
        cos_out <= falling_pos;
        sin_out <= rising_pos;
      end
      2'd1: begin
        cos_out <= -rising_pos;
        sin_out <= falling_pos;
      end
      2'd2: begin
        cos_out <= -falling_pos;
        sin_out <= -rising_pos;
      end
      default: begin
        cos_out <= rising_pos;
        sin_out <= -falling_pos;
      end
    endcase
  end

endmodule
