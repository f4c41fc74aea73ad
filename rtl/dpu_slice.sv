// ============================================================================
// dpu_slice.sv : hardened slice with bank array, engine and map stage
// ============================================================================

module dpu_slice
  import dpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic [2:0]          slice_index,

  output logic                eng_req_valid,
  output logic                eng_req_write,
  output logic [1:0]          eng_req_lane,
  output logic [2:0]          eng_req_slice,
  output logic [3:0]          eng_req_bank,
  output logic [7:0]          eng_req_word,
  output logic [31:0]         eng_req_data,
  input  logic                eng_rsp_valid,
  input  logic [31:0]         eng_rsp_data,

  input  logic                bank_req_valid,
  input  logic                bank_req_write,
  input  logic [3:0]          bank_req_mask,
  input  logic [3:0]          bank_req_bank,
  input  logic [7:0]          bank_req_word,
  input  logic [127:0]        bank_req_data,
  output logic                bank_rsp_valid,
  output logic [63:0]         bank_rsp_data,

  input  logic [32*LANES-1:0] twid_data,
  input  logic                sched_engine_on,
  input  logic                sched_mac_valid,
  input  logic                sched_mac_first,
  input  logic                sched_mac_last,
  input  logic [6:0]          sched_mac_c,
  input  logic                sched_mac_half,
  input  logic [6:0]          sched_mac_d0,
  input  logic [7:0]          sched_mac_nd,
  input  logic [4:0]          sched_mac_j,
  input  logic [1:0]          sched_mac_k,
  input  logic [1:0]          sched_op,
  input  logic [6:0]          sched_op_index,
  input  logic [4:0]          sched_op_j,
  input  logic [1:0]          sched_op_k,
  input  logic                sched_op_half,
  input  logic [2:0]          sched_shift,

  output logic                map_valid,
  output logic [31:0]         map_data,
  output logic                slice_idle
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ---- Reset and index registers --------------------------------------------
  // Input valid registers take rst_n straight from the pin, so a transfer in
  // the first cycle after reset is kept. All other control takes core_rst_n.
  logic       core_rst_n;
  logic [2:0] index;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    index      <= slice_index;
  end

  // ---- Schedule input registers ---------------------------------------------
  logic                engine_on;
  logic                mac_valid;
  logic                mac_first;
  logic                mac_last;
  logic [6:0]          mac_c;
  logic                mac_half;
  logic [6:0]          mac_d0;
  logic [7:0]          mac_nd;
  logic [4:0]          mac_j;
  logic [1:0]          mac_k;
  logic [1:0]          op;
  logic [6:0]          op_index;
  logic [4:0]          op_j;
  logic [1:0]          op_k;
  logic                op_half;
  logic [2:0]          shift;
  logic [32*LANES-1:0] twiddle;

  // A slot that arrives with the engine gate closed is dropped, because the
  // engine's gated state still holds the last group and would resend it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_on <= 1'b0;
      mac_valid <= 1'b0;
      op        <= OP_IDLE;
    end else begin
      engine_on <= sched_engine_on;
      mac_valid <= sched_mac_valid;
      op        <= sched_engine_on ? sched_op : OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    mac_first <= sched_mac_first;
    mac_last  <= sched_mac_last;
    mac_c     <= sched_mac_c;
    mac_half  <= sched_mac_half;
    mac_d0    <= sched_mac_d0;
    mac_nd    <= sched_mac_nd;
    mac_j     <= sched_mac_j;
    mac_k     <= sched_mac_k;
    op_index  <= sched_op_index;
    op_j      <= sched_op_j;
    op_k      <= sched_op_k;
    op_half   <= sched_op_half;
    shift     <= sched_shift;
    twiddle   <= twid_data;
  end

  // ---- Engine response input register ---------------------------------------
  logic        rsp_valid;
  logic [31:0] rsp_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= eng_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= eng_rsp_data;
  end

  // ---- Engine clock gate ----------------------------------------------------
  // Open during reset as well, so the synchronous reset reaches every gated
  // register.
  logic engine_clk;

  dpu_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_on | ~core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // ---- Engine ---------------------------------------------------------------
  logic                req_valid;
  logic                req_write;
  logic [1:0]          req_lane;
  logic [2:0]          req_slice;
  logic [3:0]          req_bank;
  logic [7:0]          req_word;
  logic [31:0]         req_data;
  logic                group_done;
  logic [32*LANES-1:0] results;
  logic [6:0]          group_d0;
  logic [4:0]          group_j;
  logic [1:0]          group_k;
  logic [LANES-1:0]    group_lanes;
  logic                engine_busy;

  dpu_engine u_engine (
    .clk         (engine_clk),
    .rst_n       (core_rst_n),
    .slice_index (index),
    .mac_valid   (mac_valid),
    .mac_first   (mac_first),
    .mac_last    (mac_last),
    .mac_c       (mac_c),
    .mac_half    (mac_half),
    .mac_d0      (mac_d0),
    .mac_nd      (mac_nd),
    .mac_j       (mac_j),
    .mac_k       (mac_k),
    .twid_data   (twiddle),
    .shift       (shift),
    .op          (op),
    .op_index    (op_index),
    .op_j        (op_j),
    .op_k        (op_k),
    .op_half     (op_half),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_lane    (req_lane),
    .req_slice   (req_slice),
    .req_bank    (req_bank),
    .req_word    (req_word),
    .req_data    (req_data),
    .group_done  (group_done),
    .results     (results),
    .group_d0    (group_d0),
    .group_j     (group_j),
    .group_k     (group_k),
    .group_lanes (group_lanes),
    .busy        (engine_busy)
  );

  // ---- Map stage ------------------------------------------------------------
  logic        word_valid;
  logic [31:0] word_data;
  logic        map_busy;

  dpu_map_stage u_map (
    .clk         (engine_clk),
    .rst_n       (core_rst_n),
    .slice_index (index),
    .group_done  (group_done),
    .results     (results),
    .group_d0    (group_d0),
    .group_j     (group_j),
    .group_k     (group_k),
    .group_lanes (group_lanes),
    .map_valid   (word_valid),
    .map_data    (word_data),
    .busy        (map_busy)
  );

  // ---- Output registers -----------------------------------------------------
  // The valid outputs also take rst_n from the pin, so they are low from the
  // first edge that samples the reset, one cycle before core_rst_n acts.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      eng_req_valid <= 1'b0;
      map_valid     <= 1'b0;
    end else begin
      eng_req_valid <= req_valid;
      map_valid     <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_idle <= 1'b1;
    end else begin
      slice_idle <= ~engine_busy & ~map_busy;
    end
  end

  always_ff @(posedge clk) begin
    eng_req_write <= req_write;
    eng_req_lane  <= req_lane;
    eng_req_slice <= req_slice;
    eng_req_bank  <= req_bank;
    eng_req_word  <= req_word;
    eng_req_data  <= req_data;
    map_data      <= word_data;
  end

  // ---- Bank array -----------------------------------------------------------
  dpu_bank_array u_banks (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .req_valid  (bank_req_valid),
    .req_write  (bank_req_write),
    .req_mask   (bank_req_mask),
    .req_bank   (bank_req_bank),
    .req_word   (bank_req_word),
    .req_data   (bank_req_data),
    .rsp_valid  (bank_rsp_valid),
    .rsp_data   (bank_rsp_data)
  );

endmodule
