// ============================================================================
// dpu_correction.sv : per-sample phase rotation of the range-FFT beats
// ============================================================================

module dpu_correction
  import dpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ---- Accepted beats -----------------------------------------------------
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [6:0]  beat_chirp,
  input  logic [7:0]  beat_range,
  input  logic        beat_second,
  input  logic [31:0] chirp_offset,

  // ---- Corrected beats ----------------------------------------------------
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [6:0]  out_chirp,
  output logic [7:0]  out_range,
  output logic        out_second,
  output logic        busy
);

  // Beat fields wait for the phase register, the sine table and the
  // multiplier before the rounding register.
  localparam int SAMPLE_DELAY = 1 + SINCOS_LATENCY;
  localparam int SIDE_DELAY   = SAMPLE_DELAY + CMUL_LATENCY;

  // ---- Input register -----------------------------------------------------
  logic        in_valid;
  logic [63:0] in_data;
  logic [6:0]  in_chirp;
  logic [7:0]  in_range;
  logic        in_second;
  logic [31:0] in_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data   <= beat_data;
    in_chirp  <= beat_chirp;
    in_range  <= beat_range;
    in_second <= beat_second;
    in_offset <= chirp_offset;
  end

  // ---- Phase accumulator --------------------------------------------------
  // Range bins arrive in order, so offset x r is built by one addition per
  // bin. The sum is taken after the second beat and used by the next bin.
  logic [31:0] phase_sum;
  logic [31:0] phase_now;
  logic [31:0] phase;

  assign phase_now = (in_range == 8'd0) ? 32'd0 : phase_sum;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      phase <= phase_now;
    end
    if (in_valid && in_second) begin
      phase_sum <= phase_now + in_offset;
    end
  end

  // ---- Rotator ------------------------------------------------------------
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  dpu_sincos u_sincos (
    .clk     (clk),
    .phase   (phase),
    .cos_out (cosine),
    .sin_out (sine)
  );

  // ---- Sample delay -------------------------------------------------------
  logic [SAMPLE_DELAY-1:0][63:0] sample_pipe;

  always_ff @(posedge clk) begin
    sample_pipe <= {sample_pipe[SAMPLE_DELAY-2:0], in_data};
  end

  // ---- Complex multiply ---------------------------------------------------
  // y = x (cos - j sin) is formed as (x.im + j x.re)(cos + j sin), whose real
  // part is y.im and imaginary part y.re, so no operand is negated.
  logic [63:0]        sample;
  logic signed [32:0] product_im [2];
  logic signed [32:0] product_re [2];

  assign sample = sample_pipe[SAMPLE_DELAY-1];

  for (genvar n = 0; n < 2; n++) begin : g_receiver
    dpu_cmul u_cmul (
      .clk    (clk),
      .a      ({sample[32*n +: 16], sample[32*n+16 +: 16]}),
      .b      ({sine, cosine}),
      .re_out (product_im[n]),
      .im_out (product_re[n])
    );
  end

  // ---- Beat fields delay --------------------------------------------------
  logic [SIDE_DELAY-1:0]       valid_pipe;
  logic [SIDE_DELAY-1:0][15:0] field_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SIDE_DELAY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    field_pipe <= {field_pipe[SIDE_DELAY-2:0], {in_chirp, in_range, in_second}};
  end

  // ---- Rounding and saturation --------------------------------------------
  // The argument is bits 32 to 14 of the product, the rest only rounds down
  function automatic logic [15:0] round_saturate(input logic [18:0] value);
    logic [18:0] rounded;
    rounded = {value[18], value[18:1]} + {18'd0, value[0]};
    if (!rounded[18] && (rounded[17:15] != 3'b000)) begin
      return 16'h7FFF;
    end
    if (rounded[18] && (rounded[17:15] != 3'b111)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[SIDE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      out_data[32*n +: 16]    <= round_saturate(product_re[n][32:14]);
      out_data[32*n+16 +: 16] <= round_saturate(product_im[n][32:14]);
    end
    {out_chirp, out_range, out_second} <= field_pipe[SIDE_DELAY-1];
  end

  // ---- Pipeline occupancy -------------------------------------------------
  assign busy = in_valid || (|valid_pipe) || out_valid;

endmodule
