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

  // ---- Start time of the step's chirp, one cycle after the step -----------
  // One copy for each lane, so that no register drives all four multipliers
  input  logic [LANES-1:0][31:0] time_data,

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

  // Lane frequency, three multiplier stages, the sine table and the output
  // register
  localparam int DELAY        = 1 + 3 + SINCOS_LATENCY + 1;
  localparam int CONTROL_BITS = 6;
  localparam int FIELD_BITS   = 7 + 1 + 7 + 8 + 5 + 2 + 7 + 5 + 2 + 1 + 3;

  // ==========================================================================
  // Lane frequencies
  // ==========================================================================

  // f(d0 + l) = f(d0) + l x DOPPLER_STEP, with the lane offsets held in
  // registers because DOPPLER_STEP only changes between frames.
  logic [LANES-1:0][31:0] lane_offset;
  logic [LANES-1:0][31:0] lane_freq;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] <= 32'(l) * frame_step;
      lane_freq[l]   <= step_freq + lane_offset[l];
    end
  end

  // ==========================================================================
  // Phase multipliers and sine tables
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // ---- Partial products, 16 x 4 bits --------------------------------
    // f x t is split into the 16-bit halves of f and the nibbles of t. Only
    // bits 47 to 16 of the product are kept, so f_high x t_high is needed
    // modulo 2^16 alone, and its partial products are cut to that width.
    logic [15:0] freq_low;
    logic [15:0] freq_high;

    assign freq_low  = lane_freq[l][15:0];
    assign freq_high = lane_freq[l][31:16];

    logic [7:0][19:0] partial_low;
    logic [3:0][19:0] partial_cross;
    logic [15:0]      partial_top_0;
    logic [11:0]      partial_top_1;
    logic [7:0]       partial_top_2;
    logic [3:0]       partial_top_3;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 8; b++) begin
        partial_low[b] <= 20'(freq_low * time_data[l][4*b +: 4]);
      end
      for (int b = 0; b < 4; b++) begin
        partial_cross[b] <= 20'(freq_high * time_data[l][4*b +: 4]);
      end
      partial_top_0 <= 16'(freq_high * time_data[l][19:16]);
      partial_top_1 <= 12'(freq_high[11:0] * time_data[l][23:20]);
      partial_top_2 <= 8'(freq_high[7:0] * time_data[l][27:24]);
      partial_top_3 <= 4'(freq_high[3:0] * time_data[l][31:28]);
    end

    // ---- Half products ---------------------------------------------------
    // f_low x t_low keeps only its upper half, which still needs the carries
    // of the lower one.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] low_low_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] low_low;
    logic [31:0] low_high;
    logic [31:0] high_low;
    logic [15:0] high_high;

    assign low_low_sum = 32'(partial_low[0])
                       + (32'(partial_low[1]) << 4)
                       + (32'(partial_low[2]) << 8)
                       + (32'(partial_low[3]) << 12);

    always_ff @(posedge clk) begin
      low_low   <= low_low_sum[31:16];
      low_high  <= 32'(partial_low[4])
                 + (32'(partial_low[5]) << 4)
                 + (32'(partial_low[6]) << 8)
                 + (32'(partial_low[7]) << 12);
      high_low  <= 32'(partial_cross[0])
                 + (32'(partial_cross[1]) << 4)
                 + (32'(partial_cross[2]) << 8)
                 + (32'(partial_cross[3]) << 12);
      high_high <= partial_top_0
                 + {partial_top_1, 4'd0}
                 + {partial_top_2, 8'd0}
                 + {partial_top_3, 12'd0};
    end

    // ---- Pair sums -------------------------------------------------------
    // bits 47 to 16 of f x t = f_low x t_low / 2^16 + f_low x t_high
    //                        + f_high x t_low + (f_high x t_high) x 2^16
    logic [31:0] low_product;
    logic [31:0] high_product;

    always_ff @(posedge clk) begin
      low_product  <= 32'(low_low) + low_high;
      high_product <= high_low + {high_high, 16'd0};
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
