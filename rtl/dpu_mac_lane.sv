// ============================================================================
// dpu_mac_lane.sv : complex multiply-accumulate lane with result rounding
// ============================================================================

module dpu_mac_lane #(
  parameter int ACC_WIDTH = 41
) (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [31:0] twiddle,
  input  logic        accumulate,
  input  logic        first,
  input  logic        complete,
  input  logic [2:0]  shift,
  output logic [31:0] result
);

  // ---- Product --------------------------------------------------------------
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  dpu_cmul u_cmul (
    .clk    (clk),
    .a      (sample),
    .b      (twiddle),
    .re_out (product_re),
    .im_out (product_im)
  );

  // ---- Accumulator ----------------------------------------------------------
  // The first step adds the rounding constant 2^(14+s) instead of the old sum,
  // so the result stage needs only a shift and a saturation.
  logic signed [ACC_WIDTH-1:0] bias;
  logic signed [ACC_WIDTH-1:0] acc_re;
  logic signed [ACC_WIDTH-1:0] acc_im;

  assign bias = ACC_WIDTH'(1) << (14 + shift);

  always_ff @(posedge clk) begin
    if (accumulate) begin
      acc_re <= ACC_WIDTH'(product_re) + (first ? bias : acc_re);
      acc_im <= ACC_WIDTH'(product_im) + (first ? bias : acc_im);
    end
  end

  // ---- Shift and saturation -------------------------------------------------
  function automatic logic [15:0] saturate(input logic signed [ACC_WIDTH-1:0] value,
                                           input logic [2:0] amount);
    logic signed [ACC_WIDTH-1:0] shifted;
    shifted = value >>> (15 + amount);
    if (shifted[ACC_WIDTH-1:15] == {(ACC_WIDTH-15){shifted[15]}}) begin
      return shifted[15:0];
    end
    return shifted[ACC_WIDTH-1] ? 16'h8000 : 16'h7FFF;
  endfunction

  always_ff @(posedge clk) begin
    if (complete) begin
      result <= {saturate(acc_im, shift), saturate(acc_re, shift)};
    end
  end

endmodule
