// ============================================================================
// dpu_twiddle_gen.sv : Doppler twiddles for the lockstep engines
// ============================================================================

module dpu_twiddle_gen
  import dpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // ---- Raw schedule step from the sequencer -------------------------------
  input  logic                step_engine_on,
  input  logic                step_mac_valid,
  input  logic                step_mac_first,
  input  logic                step_mac_last,
  input  logic [6:0]          step_mac_c,
  input  logic                step_mac_half,
  input  logic [6:0]          step_mac_d0,
  input  logic [7:0]          step_mac_nd,
  input  logic [4:0]          step_mac_j,
  input  logic [1:0]          step_mac_k,
  input  logic [1:0]          step_op,
  input  logic [6:0]          step_op_index,
  input  logic [4:0]          step_op_j,
  input  logic [1:0]          step_op_k,
  input  logic                step_op_half,
  input  logic [2:0]          step_shift,
  input  logic [31:0]         step_freq,
  input  logic [31:0]         frame_step,

  // ---- Start time of the step's chirp, two cycles after the step ----------
  input  logic [31:0]         time_data,

  // ---- Aligned twiddles and schedule --------------------------------------
  output logic [32*LANES-1:0] twid_data,
  output logic                sched_engine_on,
  output logic                sched_mac_valid,
  output logic                sched_mac_first,
  output logic                sched_mac_last,
  output logic [6:0]          sched_mac_c,
  output logic                sched_mac_half,
  output logic [6:0]          sched_mac_d0,
  output logic [7:0]          sched_mac_nd,
  output logic [4:0]          sched_mac_j,
  output logic [1:0]          sched_mac_k,
  output logic [1:0]          sched_op,
  output logic [6:0]          sched_op_index,
  output logic [4:0]          sched_op_j,
  output logic [1:0]          sched_op_k,
  output logic                sched_op_half,
  output logic [2:0]          sched_shift
);

  // Lane frequency, table read, two multiplier stages, the sine table and
  // the output register
  localparam int DELAY        = 2 + 2 + SINCOS_LATENCY + 1;
  localparam int CONTROL_BITS = 6;
  localparam int FIELD_BITS   = 7 + 1 + 7 + 8 + 5 + 2 + 7 + 5 + 2 + 1 + 3;

  // ==========================================================================
  // Lane frequencies
  // ==========================================================================

  // f(d0 + l) = f(d0) + l x DOPPLER_STEP, with the lane offsets held in
  // registers because DOPPLER_STEP only changes between frames.
  logic [LANES-1:0][31:0] lane_offset;
  logic [LANES-1:0][31:0] lane_freq;
  logic [LANES-1:0][31:0] lane_freq_delayed;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l]       <= 32'(l) * frame_step;
      lane_freq[l]         <= step_freq + lane_offset[l];
      lane_freq_delayed[l] <= lane_freq[l];
    end
  end

  // ==========================================================================
  // Phase multipliers and sine tables
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // ---- Partial products, 16 x 8 bits --------------------------------
    logic [1:0][3:0][23:0] partial;

    always_ff @(posedge clk) begin
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 4; b++) begin
          partial[a][b] <= 24'(lane_freq_delayed[l][16*a +: 16] * time_data[8*b +: 8]);
        end
      end
    end

    // ---- Products of each frequency half -------------------------------
    // Only bits 47 to 16 of f x t are kept, so the low half's product keeps
    // its upper 32 bits and the high half's product its lower 32 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] low_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] high_sum;
    logic [31:0] low_product;
    logic [31:0] high_product;

    always_comb begin
      low_sum  = 48'(partial[0][0])
               + (48'(partial[0][1]) << 8)
               + (48'(partial[0][2]) << 16)
               + (48'(partial[0][3]) << 24);
      high_sum = 32'(partial[1][0])
               + (32'(partial[1][1]) << 8)
               + (32'(partial[1][2]) << 16)
               + (32'(partial[1][3]) << 24);
    end

    always_ff @(posedge clk) begin
      low_product  <= low_sum[47:16];
      high_product <= high_sum;
    end

    // ---- Phase and sine table ------------------------------------------
    logic [31:0]        phase;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    assign phase = low_product + high_product;

    dpu_sincos u_sincos (
      .clk     (clk),
      .phase   (phase),
      .cos_out (cosine),
      .sin_out (sine)
    );

    // ---- Twiddle W = cos - j sin ---------------------------------------
    always_ff @(posedge clk) begin
      twid_data[32*l +: 32] <= {-sine, cosine};
    end

  end

  // ==========================================================================
  // Schedule delay
  // ==========================================================================

  logic [DELAY-1:0][CONTROL_BITS-1:0] control_pipe;
  logic [DELAY-1:0][FIELD_BITS-1:0]   field_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_pipe <= '0;
    end else begin
      control_pipe <= {control_pipe[DELAY-2:0],
                       {step_engine_on, step_mac_valid, step_mac_first, step_mac_last, step_op}};
    end
  end

  always_ff @(posedge clk) begin
    field_pipe <= {field_pipe[DELAY-2:0],
                   {step_mac_c, step_mac_half, step_mac_d0, step_mac_nd, step_mac_j, step_mac_k,
                    step_op_index, step_op_j, step_op_k, step_op_half, step_shift}};
  end

  assign {sched_engine_on, sched_mac_valid, sched_mac_first, sched_mac_last, sched_op} =
         control_pipe[DELAY-1];
  assign {sched_mac_c, sched_mac_half, sched_mac_d0, sched_mac_nd, sched_mac_j, sched_mac_k,
          sched_op_index, sched_op_j, sched_op_k, sched_op_half, sched_shift} =
         field_pipe[DELAY-1];

endmodule
