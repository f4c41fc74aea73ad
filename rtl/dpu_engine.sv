// ============================================================================
// dpu_engine.sv : column loader, MAC lanes and write-back queue
// ============================================================================

module dpu_engine
  import dpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            slice_index,

  input  logic                  mac_valid,
  input  logic                  mac_first,
  input  logic                  mac_last,
  input  logic [6:0]            mac_c,
  input  logic                  mac_half,
  input  logic [6:0]            mac_d0,
  input  logic [7:0]            mac_nd,
  input  logic [4:0]            mac_j,
  input  logic [1:0]            mac_k,
  input  logic [32*LANES-1:0]   twid_data,
  input  logic [2:0]            shift,

  input  logic [1:0]            op,
  input  logic [6:0]            op_index,
  input  logic [4:0]            op_j,
  input  logic [1:0]            op_k,
  input  logic                  op_half,

  input  logic                  rsp_valid,
  input  logic [31:0]           rsp_data,

  output logic                  req_valid,
  output logic                  req_write,
  output logic [1:0]            req_lane,
  output logic [2:0]            req_slice,
  output logic [3:0]            req_bank,
  output logic [7:0]            req_word,
  output logic [31:0]           req_data,

  output logic                  group_done,
  output logic [32*LANES-1:0]   results,
  output logic [6:0]            group_d0,
  output logic [4:0]            group_j,
  output logic [1:0]            group_k,
  output logic [LANES-1:0]      group_lanes,
  output logic                  busy
);

  localparam int LANE_BITS = $clog2(LANES);

  // The load slot sits in the input register one cycle before stage 1, so its
  // tag needs XBAR_LATENCY registers to line up with the stage-12 response.
  localparam int TAG_STAGES = XBAR_LATENCY;

  // Step control is numbered by the cycles after the step's input register:
  // 1 buffer read, 2 sample register, 3 to 5 multiplier, 6 accumulator.
  localparam int STEP_STAGES = 3 + CMUL_LATENCY;

  // ---- Column load tags -----------------------------------------------------
  logic [7:0] tag [TAG_STAGES];

  always_ff @(posedge clk) begin
    tag[0] <= {op_half, op_index};
    for (int n = 1; n < TAG_STAGES; n++) begin
      tag[n] <= tag[n-1];
    end
  end

  // ---- Ping-pong buffer -----------------------------------------------------
  // Word c holds sample c of both halves: half 0 in bits [31:0], half 1 in
  // bits [63:32]. A load writes one half through the mask.
  logic        load_half;
  logic [6:0]  load_c;
  logic [63:0] load_mask;
  logic [63:0] buffer_data;

  assign load_half = tag[TAG_STAGES-1][7];
  assign load_c    = tag[TAG_STAGES-1][6:0];
  assign load_mask = load_half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  dpu_regfile_128x64 u_buffer (
    .clk          (clk),
    .write_enable (rsp_valid),
    .write_addr   (load_c),
    .write_data   ({rsp_data, rsp_data}),
    .write_mask   (load_mask),
    .read_enable  (mac_valid),
    .read_addr    (mac_c),
    .read_data    (buffer_data)
  );

  // ---- Step control ---------------------------------------------------------
  logic [STEP_STAGES:1] step_valid;
  logic [STEP_STAGES-2:1] step_first;
  logic [STEP_STAGES:1] step_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[STEP_STAGES-1:1], mac_valid};
    end
  end

  always_ff @(posedge clk) begin
    step_first <= {step_first[STEP_STAGES-3:1], mac_first};
    step_last  <= {step_last[STEP_STAGES-1:1], mac_last};
  end

  // ---- Sample and twiddle alignment -----------------------------------------
  logic                read_half;
  logic [31:0]         read_sample;
  logic [32*LANES-1:0] twiddle_delay;
  logic [32*LANES-1:0] twiddle;

  assign read_sample = read_half ? buffer_data[63:32] : buffer_data[31:0];

  always_ff @(posedge clk) begin
    read_half     <= mac_half;
    twiddle_delay <= twid_data;
    twiddle       <= twiddle_delay;
  end

  // ---- MAC lanes ------------------------------------------------------------
  assign group_done = step_valid[STEP_STAGES] & step_last[STEP_STAGES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Every lane registers its own copy of the sample and of the accumulator
    // controls, so that one flop drives the multipliers or the accumulator of
    // one lane only. Synthesis keeps the equal copies apart.
    logic [31:0] sample;
    logic        accumulate;
    logic        first;

    always_ff @(posedge clk) begin
      sample <= read_sample;
      first  <= step_first[STEP_STAGES-2];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accumulate <= 1'b0;
      end else begin
        accumulate <= step_valid[STEP_STAGES-2];
      end
    end

    dpu_mac_lane u_lane (
      .clk        (clk),
      .sample     (sample),
      .twiddle    (twiddle[32*l +: 32]),
      .accumulate (accumulate),
      .first      (first),
      .complete   (group_done),
      .shift      (shift),
      .result     (results[32*l +: 32])
    );
  end

  // ---- Group fields ---------------------------------------------------------
  // Held from the last step until the results are complete, then moved beside
  // the results, where they stay until the next group completes.
  logic [6:0]       hold_d0;
  logic [4:0]       hold_j;
  logic [1:0]       hold_k;
  logic [LANES-1:0] hold_lanes;

  always_ff @(posedge clk) begin
    if (mac_valid && mac_last) begin
      hold_d0 <= mac_d0;
      hold_j  <= mac_j;
      hold_k  <= mac_k;
      for (int l = 0; l < LANES; l++) begin
        hold_lanes[l] <= 8'(mac_d0) + 8'(l) < mac_nd;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      group_d0    <= hold_d0;
      group_j     <= hold_j;
      group_k     <= hold_k;
      group_lanes <= hold_lanes;
    end
  end

  // ---- Write-back queue -----------------------------------------------------
  logic                 slot_load;
  logic                 slot_write;
  logic [LANE_BITS-1:0] slot_lane;
  logic [LANES-1:0]     pending;

  assign slot_load  = op == OP_LOAD;
  assign slot_write = op == OP_WRITE;
  assign slot_lane  = op_index[LANE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (group_done) begin
      pending <= hold_lanes;
    end else if (slot_write) begin
      pending[slot_lane] <= 1'b0;
    end
  end

  // ---- Requests -------------------------------------------------------------
  logic [6:0] write_d;
  logic [6:0] cell_c;

  assign write_d = group_d0 + 7'(slot_lane);
  assign cell_c  = slot_write ? write_d : op_index;

  assign req_valid = slot_load | (slot_write & group_lanes[slot_lane]);
  assign req_write = slot_write;
  assign req_lane  = slot_write ? group_k : op_k;
  assign req_slice = cell_c[2:0] + slice_index;
  assign req_bank  = cell_c[3:0];
  assign req_word  = {cell_c[6:4], slot_write ? group_j : op_j};
  assign req_data  = results[32*slot_lane +: 32];

  assign busy = mac_valid | (|step_valid) | (|pending);

endmodule
