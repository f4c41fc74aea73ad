// ============================================================================
// dpu_cmul.sv : pipelined full-precision complex multiplier
// ============================================================================

module dpu_cmul (
  input  logic               clk,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  output logic signed [32:0] re_out,
  output logic signed [32:0] im_out
);

  localparam int DIGITS = 4;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;

  assign a_re = a[15:0];
  assign a_im = a[31:16];

  // ---- Digits of b ----------------------------------------------------------
  // The three low digits of each b part are unsigned and take a zero sign bit;
  // the top digit carries the sign of the part.
  logic signed [4:0] b_re_digit [DIGITS];
  logic signed [4:0] b_im_digit [DIGITS];

  for (genvar n = 0; n < DIGITS; n++) begin : g_digit
    if (n == DIGITS - 1) begin : g_top
      assign b_re_digit[n] = {b[15], b[15:12]};
      assign b_im_digit[n] = {b[31], b[31:28]};
    end else begin : g_low
      assign b_re_digit[n] = {1'b0, b[4*n +: 4]};
      assign b_im_digit[n] = {1'b0, b[16 + 4*n +: 4]};
    end
  end

  // ---- Stage 1: 16x4 partial products ---------------------------------------
  logic signed [19:0] rr_part [DIGITS];
  logic signed [19:0] ii_part [DIGITS];
  logic signed [19:0] ri_part [DIGITS];
  logic signed [19:0] ir_part [DIGITS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < DIGITS; n++) begin
      rr_part[n] <= 20'(a_re * b_re_digit[n]);
      ii_part[n] <= 20'(a_im * b_im_digit[n]);
      ri_part[n] <= 20'(a_re * b_im_digit[n]);
      ir_part[n] <= 20'(a_im * b_re_digit[n]);
    end
  end

  // ---- Stage 2: products ----------------------------------------------------
  logic signed [31:0] rr;
  logic signed [31:0] ii;
  logic signed [31:0] ri;
  logic signed [31:0] ir;

  always_ff @(posedge clk) begin
    rr <= 32'(rr_part[0]) + (32'(rr_part[1]) <<< 4) + (32'(rr_part[2]) <<< 8) + (32'(rr_part[3]) <<< 12);
    ii <= 32'(ii_part[0]) + (32'(ii_part[1]) <<< 4) + (32'(ii_part[2]) <<< 8) + (32'(ii_part[3]) <<< 12);
    ri <= 32'(ri_part[0]) + (32'(ri_part[1]) <<< 4) + (32'(ri_part[2]) <<< 8) + (32'(ri_part[3]) <<< 12);
    ir <= 32'(ir_part[0]) + (32'(ir_part[1]) <<< 4) + (32'(ir_part[2]) <<< 8) + (32'(ir_part[3]) <<< 12);
  end

  // ---- Stage 3: real and imaginary sums -------------------------------------
  always_ff @(posedge clk) begin
    re_out <= 33'(rr) - 33'(ii);
    im_out <= 33'(ri) + 33'(ir);
  end

endmodule
