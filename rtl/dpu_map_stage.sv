// ============================================================================
// dpu_map_stage.sv : magnitude, log2 and receiver sum of results
// ============================================================================

module dpu_map_stage
  import dpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          slice_index,

  input  logic                group_done,
  input  logic [32*LANES-1:0] results,
  input  logic [6:0]          group_d0,
  input  logic [4:0]          group_j,
  input  logic [1:0]          group_k,
  input  logic [LANES-1:0]    group_lanes,

  output logic                map_valid,
  output logic [31:0]         map_data,
  output logic                busy
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(SLICES * LANES);

  // ---- Slot counter ---------------------------------------------------------
  // Every slice counts the same slots after a group, and takes its own L of
  // them, so the slices' map words never meet at the top.
  logic                  active;
  logic [COUNT_BITS-1:0] count;
  logic                  issue;
  logic [LANE_BITS-1:0]  lane;

  assign issue = active & (count[COUNT_BITS-1:LANE_BITS] == slice_index);
  assign lane  = count[LANE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
    end else if (group_done) begin
      active <= 1'b1;
      count  <= '0;
    end else if (active) begin
      count <= count + 1'b1;
      if (issue && lane == LANE_BITS'(LANES - 1)) begin
        active <= 1'b0;
      end
    end
  end

  // ---- Stage 0: lane select -------------------------------------------------
  logic        m0_valid;
  logic [31:0] m0_value;
  logic [6:0]  m0_d;
  logic [4:0]  m0_j;
  logic [1:0]  m0_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= issue & group_lanes[lane];
    end
  end

  always_ff @(posedge clk) begin
    m0_value <= results[32*lane +: 32];
    m0_d     <= group_d0 + 7'(lane);
    m0_j     <= group_j;
    m0_k     <= group_k;
  end

  // ---- Stage 1: absolute values ---------------------------------------------
  logic        m1_valid;
  logic [15:0] m1_re;
  logic [15:0] m1_im;
  logic [6:0]  m1_d;
  logic [4:0]  m1_j;
  logic [1:0]  m1_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= m0_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_re <= m0_value[15] ? -m0_value[15:0] : m0_value[15:0];
    m1_im <= m0_value[31] ? -m0_value[31:16] : m0_value[31:16];
    m1_d  <= m0_d;
    m1_j  <= m0_j;
    m1_k  <= m0_k;
  end

  // ---- Stage 2: magnitude ---------------------------------------------------
  logic        m2_valid;
  logic [15:0] m2_mag;
  logic [6:0]  m2_d;
  logic [4:0]  m2_j;
  logic [1:0]  m2_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_mag <= (m1_re >= m1_im) ? m1_re + (m1_im >> 2) : m1_im + (m1_re >> 2);
    m2_d   <= m1_d;
    m2_j   <= m1_j;
    m2_k   <= m1_k;
  end

  // ---- Stage 3: log2 and stored sum -----------------------------------------
  function automatic logic [11:0] log2_value(input logic [15:0] value);
    logic [15:0] norm;
    logic [3:0]  zeros;
    norm  = value;
    zeros = '0;
    if (norm[15:8] == '0) begin
      norm     = norm << 8;
      zeros[3] = 1'b1;
    end
    if (norm[15:12] == '0) begin
      norm     = norm << 4;
      zeros[2] = 1'b1;
    end
    if (norm[15:14] == '0) begin
      norm     = norm << 2;
      zeros[1] = 1'b1;
    end
    if (!norm[15]) begin
      norm     = norm << 1;
      zeros[0] = 1'b1;
    end
    if (value == '0) begin
      return '0;
    end
    return {~zeros, norm[14:7]};
  endfunction

  logic [13:0] sums [MAX_CHIRPS];
  logic        m3_valid;
  logic [11:0] m3_log;
  logic [13:0] m3_prior;
  logic [6:0]  m3_d;
  logic [4:0]  m3_j;
  logic        m3_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    m3_log   <= log2_value(m2_mag);
    m3_prior <= (m2_k == 2'd0) ? '0 : sums[m2_d];
    m3_d     <= m2_d;
    m3_j     <= m2_j;
    m3_emit  <= m2_k == 2'(RECEIVERS - 1);
  end

  // ---- Receiver sum ---------------------------------------------------------
  logic [13:0] total;

  assign total = m3_prior + 14'(m3_log);

  always_ff @(posedge clk) begin
    if (m3_valid && !m3_emit) begin
      sums[m3_d] <= total;
    end
  end

  assign map_valid = m3_valid & m3_emit;
  assign map_data  = {1'b0, m3_j, slice_index, m3_d, 2'b00, total};

  assign busy = active | m0_valid | m1_valid | m2_valid | m3_valid;

endmodule
