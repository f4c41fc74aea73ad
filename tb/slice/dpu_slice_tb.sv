// ============================================================================
// dpu_slice_tb.sv : self-checking testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module dpu_slice_tb;

  import dpu_pkg::*;
  import dpu_slice_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int L = LANES;

  // Pin-to-pin delays of the top around the slice, in cycles
  localparam int REQ_TO_BANK = 4;
  localparam int BANK_TO_RSP = 3;
  localparam int RSP_TO_ENGINE = 3;
  localparam int REQ_TO_RSP = REQ_TO_BANK + BANK_TO_RSP + RSP_TO_ENGINE;

  // Latencies published with the slice, counted between its input registers
  localparam int W_LAT = dpu_slice_pkg::W_LAT;
  localparam int M_LAT = dpu_slice_pkg::M_LAT;
  localparam int LOAD_LAT = dpu_slice_pkg::LOAD_LAT;

  localparam int SLOT_RING = 64;
  localparam int PIPE_RING = 16;
  localparam int HISTORY = 256;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 200000;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [3:0]        scan_in = '0;
  logic [3:0]        scan_out;
  logic [2:0]        slice_index = '0;

  logic              eng_req_valid;
  logic              eng_req_write;
  logic [1:0]        eng_req_lane;
  logic [2:0]        eng_req_slice;
  logic [3:0]        eng_req_bank;
  logic [7:0]        eng_req_word;
  logic [31:0]       eng_req_data;
  logic              eng_rsp_valid = 1'b0;
  logic [31:0]       eng_rsp_data = '0;

  logic              bank_req_valid = 1'b0;
  logic              bank_req_write = 1'b0;
  logic [3:0]        bank_req_mask = '0;
  logic [3:0]        bank_req_bank = '0;
  logic [7:0]        bank_req_word = '0;
  logic [127:0]      bank_req_data = '0;
  logic              bank_rsp_valid;
  logic [63:0]       bank_rsp_data;

  logic [32*L-1:0]   twid_data = '0;
  logic              sched_engine_on = 1'b0;
  logic              sched_mac_valid = 1'b0;
  logic              sched_mac_first = 1'b0;
  logic              sched_mac_last = 1'b0;
  logic [6:0]        sched_mac_c = '0;
  logic              sched_mac_half = 1'b0;
  logic [6:0]        sched_mac_d0 = '0;
  logic [7:0]        sched_mac_nd = 8'd32;
  logic [4:0]        sched_mac_j = '0;
  logic [1:0]        sched_mac_k = '0;
  logic [1:0]        sched_op = OP_IDLE;
  logic [6:0]        sched_op_index = '0;
  logic [4:0]        sched_op_j = '0;
  logic [1:0]        sched_op_k = '0;
  logic              sched_op_half = 1'b0;
  logic [2:0]        sched_shift = 3'd5;

  logic              map_valid;
  logic [31:0]       map_data;
  logic              slice_idle;

  dpu_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .slice_index     (slice_index),
    .eng_req_valid   (eng_req_valid),
    .eng_req_write   (eng_req_write),
    .eng_req_lane    (eng_req_lane),
    .eng_req_slice   (eng_req_slice),
    .eng_req_bank    (eng_req_bank),
    .eng_req_word    (eng_req_word),
    .eng_req_data    (eng_req_data),
    .eng_rsp_valid   (eng_rsp_valid),
    .eng_rsp_data    (eng_rsp_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_write  (bank_req_write),
    .bank_req_mask   (bank_req_mask),
    .bank_req_bank   (bank_req_bank),
    .bank_req_word   (bank_req_word),
    .bank_req_data   (bank_req_data),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_data   (bank_rsp_data),
    .twid_data       (twid_data),
    .sched_engine_on (sched_engine_on),
    .sched_mac_valid (sched_mac_valid),
    .sched_mac_first (sched_mac_first),
    .sched_mac_last  (sched_mac_last),
    .sched_mac_c     (sched_mac_c),
    .sched_mac_half  (sched_mac_half),
    .sched_mac_d0    (sched_mac_d0),
    .sched_mac_nd    (sched_mac_nd),
    .sched_mac_j     (sched_mac_j),
    .sched_mac_k     (sched_mac_k),
    .sched_op        (sched_op),
    .sched_op_index  (sched_op_index),
    .sched_op_j      (sched_op_j),
    .sched_op_k      (sched_op_k),
    .sched_op_half   (sched_op_half),
    .sched_shift     (sched_shift),
    .map_valid       (map_valid),
    .map_data        (map_data),
    .slice_idle      (slice_idle)
  );

  // ==========================================================================
  // Clock, run control and random numbers
  // ==========================================================================

  real     period_ns = 0.694;
  string   test_name = "engine";
  int      seed = 1;
  int      errors = 0;
  int      cyc = 0;
  bit      finished = 1'b0;

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog: run exceeded %0d cycles", WATCHDOG_CYCLES);
    errors++;
    finish_bench();
  end

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic logic [127:0] rand128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("slice bench %s seed %0d: %0d cycles, %0d errors", test_name, seed, cyc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("slice bench failed");
    end
    $finish;
  endtask

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, text);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic         valid;
    logic         write;
    logic [3:0]   mask;
    logic [3:0]   bank;
    logic [7:0]   word;
    logic [127:0] data;
    logic         forward;
    logic [1:0]   lane;
    int           stamp;
  } bank_req_t;

  typedef struct {
    logic            engine_on;
    logic            mac_valid;
    logic            mac_first;
    logic            mac_last;
    logic [6:0]      mac_c;
    logic            mac_half;
    logic [6:0]      mac_d0;
    logic [4:0]      mac_j;
    logic [1:0]      mac_k;
    logic [32*L-1:0] twid;
    logic [1:0]      op;
    logic [6:0]      op_index;
    logic [4:0]      op_j;
    logic [1:0]      op_k;
    logic            op_half;
    int              mac_group;
    int              op_group;
  } slot_t;

  typedef enum int {SLOT_NONE, SLOT_LOAD, SLOT_WRITE, SLOT_MASKED} slot_kind_t;

  typedef struct {
    slot_kind_t  kind;
    int          stamp;
    logic [1:0]  lane;
    logic [2:0]  slice;
    logic [3:0]  bank;
    logic [7:0]  word;
    logic [31:0] data;
  } slot_expect_t;

  typedef struct {
    int          t_last;
    int          lane;
    logic [31:0] word;
  } map_expect_t;

  typedef struct {
    int ready;
    int group;
    int order[L];
    bit tail;
  } writeback_t;

  typedef struct {
    int    from;
    int    to;
    string what;
  } idle_window_t;

  // ==========================================================================
  // Models
  // ==========================================================================

  // Cube of all eight slices; the slice of this device is checked through its
  // banks, the other seven answer the engine directly
  logic [127:0] cube [8][16][256];
  logic [3:0]   known [16][256];

  // Frame settings that the top's sequencer would broadcast
  int frame_nc = 32;
  int frame_nd = 32;
  int frame_shift = 5;
  int engine_index = 0;
  bit noise = 1'b1;

  // Engine model
  logic [31:0] buffer_x [2][128];
  logic        buffer_ok [2][128];
  longint      acc_re [L];
  longint      acc_im [L];
  logic [31:0] result_x [64][L];
  int          result_j [64];
  int          result_k [64];
  int          result_d0 [64];
  int          result_last [64];
  int          log_sum [32][128];

  // Stimulus queues, filled by the test process at the falling edge
  slot_t     sched_q [$];
  bank_req_t bank_q [$];
  int        reset_request = 4;
  logic      engine_on_rest = 1'b0;
  bit        expect_idle_high = 1'b0;

  // Schedule shape: idle cycles between the steps of a group, and write-backs
  // of a block's last group held back and spread out
  int        step_gap_percent = 0;
  int        tail_wait = 0;
  int        tail_spread = 0;
  int        tail_last_lane = -1;

  // Crossbar and bank pipelines, indexed by cycle
  bank_req_t   xbar_bank [PIPE_RING];
  logic        rsp_valid [PIPE_RING];
  int          rsp_stamp [PIPE_RING];
  logic [31:0] rsp_data [PIPE_RING];
  bank_req_t   bank_hist [PIPE_RING];
  logic [127:0] merge_data [PIPE_RING];
  logic [3:0]   merge_known [PIPE_RING];
  logic         bank_expect [PIPE_RING];
  int           bank_expect_stamp [PIPE_RING];
  logic [63:0]  bank_expect_data [PIPE_RING];
  logic [1:0]   bank_expect_known [PIPE_RING];
  logic         bank_expect_forward [PIPE_RING];
  logic [1:0]   bank_expect_lane [PIPE_RING];
  int           last_access [16];

  // Engine request and map expectations
  slot_expect_t slot_exp [SLOT_RING];
  map_expect_t  map_q [$];
  int           op_lat = -1;
  int           map_offset = -1;
  int           first_slot = -1;
  int           outstanding = 0;

  // slice_idle history for checks made after the fact, and windows in which
  // it must be low
  logic         idle_hist [HISTORY];
  int           idle_stamp [HISTORY];
  idle_window_t idle_low_q [$];

  // Counters printed at the end
  int count_loads = 0;
  int count_writebacks = 0;
  int count_map = 0;
  int count_bank_reads = 0;
  int count_bank_rmw = 0;
  int count_bank_writes = 0;

  // ==========================================================================
  // Address and sample helpers
  // ==========================================================================

  function automatic logic [2:0] cell_slice(int c, int r);
    return 3'((c + r) % 8);
  endfunction

  function automatic logic [3:0] cell_bank(int c);
    return 4'(c % 16);
  endfunction

  function automatic logic [7:0] cell_word(int c, int j);
    return 8'((c / 16) * 32 + j);
  endfunction

  function automatic logic [127:0] lane_mask(logic [3:0] mask);
    logic [127:0] bits;
    for (int k = 0; k < 4; k++)
      bits[32*k +: 32] = {32{mask[k]}};
    return bits;
  endfunction

  function automatic logic read_half(logic [3:0] mask);
    return mask[2] | mask[3];
  endfunction

  // Sample x(8j+e, k, c) as the engine of this device loads it
  function automatic logic [31:0] engine_sample(int j, int k, int c);
    return cube[(c + engine_index) % 8][c % 16][(c / 16) * 32 + j][32*k +: 32];
  endfunction

  // ==========================================================================
  // Per-cycle process
  // ==========================================================================

  logic rst_prev = 1'b0;

  always @(posedge clk) begin
    logic rst_cur;
    rst_cur = rst_n;

    if (!finished) begin
      observe(rst_cur);
      if (!rst_cur)
        reset_models(rst_prev);
      else begin
        route_engine_request();
        bank_edge();
      end
      drive_next();
      rst_prev = rst_cur;
      cyc++;
    end
  end

  // --------------------------------------------------------------------------
  // Checks on the outputs of the cycle that ends at this edge
  // --------------------------------------------------------------------------

  task automatic observe(logic rst_cur);
    idle_hist[cyc % HISTORY] = slice_idle;
    idle_stamp[cyc % HISTORY] = cyc;

    if (cyc >= 2 && $isunknown({eng_req_valid, bank_rsp_valid, map_valid, slice_idle}))
      fail($sformatf("control output unknown: eng_req_valid %b bank_rsp_valid %b map_valid %b slice_idle %b",
                     eng_req_valid, bank_rsp_valid, map_valid, slice_idle));

    // In the first reset cycle the slice still shows older outputs, which the
    // top drops; from the second on they must be quiet
    if (!rst_cur && !rst_prev && cyc >= 2 && (eng_req_valid !== 1'b0 || bank_rsp_valid !== 1'b0 || map_valid !== 1'b0))
      fail($sformatf("slice output valid while rst_n is low: eng_req_valid %b bank_rsp_valid %b map_valid %b",
                     eng_req_valid, bank_rsp_valid, map_valid));
    if (!rst_cur || cyc < 2)
      return;

    check_engine_request();
    check_bank_response();
    check_map();
    check_idle_windows();

    if (expect_idle_high && slice_idle !== 1'b1)
      fail("slice_idle low while the slice has no work");
  endtask

  task automatic check_idle_windows();
    int keep;
    keep = 0;
    foreach (idle_low_q[i]) begin
      if (cyc >= idle_low_q[i].from && cyc <= idle_low_q[i].to && slice_idle !== 1'b0) begin
        fail($sformatf("slice_idle high in cycle %0d while %s (cycles %0d to %0d)",
                       cyc, idle_low_q[i].what, idle_low_q[i].from, idle_low_q[i].to));
        idle_low_q[i].to = cyc;
      end
      if (idle_low_q[i].to > cyc) begin
        idle_low_q[keep] = idle_low_q[i];
        keep++;
      end
    end
    while (idle_low_q.size() > keep)
      void'(idle_low_q.pop_back());
  endtask

  task automatic check_engine_request();
    slot_expect_t expected;
    int slot_cycle;

    if (op_lat < 0) begin
      if (eng_req_valid === 1'b1) begin
        if (first_slot < 0) begin
          fail($sformatf("engine request without any slot: write %b slice %0d bank %0d word %0d lane %0d",
                         eng_req_write, eng_req_slice, eng_req_bank, eng_req_word, eng_req_lane));
          return;
        end
        op_lat = cyc - first_slot;
        $display("slot to engine request latency: %0d cycles", op_lat);
        if (op_lat < 1 || op_lat > SLOT_RING / 2)
          fail($sformatf("slot to request latency %0d out of range", op_lat));
      end
      else begin
        if (first_slot >= 0 && cyc - first_slot > SLOT_RING / 2)
          fail("no engine request for the first slot");
        return;
      end
    end

    slot_cycle = cyc - op_lat;
    expected.kind = SLOT_NONE;
    if (slot_cycle >= 0 && slot_exp[slot_cycle % SLOT_RING].stamp == slot_cycle)
      expected = slot_exp[slot_cycle % SLOT_RING];

    if (expected.kind == SLOT_LOAD || expected.kind == SLOT_WRITE) begin
      outstanding--;
      slot_exp[slot_cycle % SLOT_RING].kind = SLOT_NONE;
      if (eng_req_valid !== 1'b1) begin
        fail($sformatf("missing engine request for the slot of cycle %0d", slot_cycle));
        return;
      end
      if (eng_req_write !== (expected.kind == SLOT_WRITE) ||
          eng_req_lane !== expected.lane ||
          eng_req_slice !== expected.slice ||
          eng_req_bank !== expected.bank ||
          eng_req_word !== expected.word)
        fail($sformatf("engine request write %b lane %0d slice %0d bank %0d word %0d, expected write %b lane %0d slice %0d bank %0d word %0d",
                       eng_req_write, eng_req_lane, eng_req_slice, eng_req_bank, eng_req_word,
                       expected.kind == SLOT_WRITE, expected.lane, expected.slice, expected.bank, expected.word));
      else if (expected.kind == SLOT_WRITE && eng_req_data !== expected.data)
        fail($sformatf("write-back data %08h, expected %08h (slice %0d bank %0d word %0d lane %0d)",
                       eng_req_data, expected.data, expected.slice, expected.bank, expected.word, expected.lane));
      if (expected.kind == SLOT_LOAD)
        count_loads++;
      else
        count_writebacks++;
    end
    else if (eng_req_valid !== 1'b0)
      fail($sformatf("unexpected engine request write %b slice %0d bank %0d word %0d lane %0d data %08h",
                     eng_req_write, eng_req_slice, eng_req_bank, eng_req_word, eng_req_lane, eng_req_data));
  endtask

  task automatic check_bank_response();
    int index;
    index = cyc % PIPE_RING;
    if (bank_expect[index] && bank_expect_stamp[index] == cyc) begin
      bank_expect[index] = 1'b0;
      outstanding--;
      if (bank_rsp_valid !== 1'b1) begin
        fail("missing bank response");
        return;
      end
      for (int half_lane = 0; half_lane < 2; half_lane++)
        if (bank_expect_known[index][half_lane] &&
            bank_rsp_data[32*half_lane +: 32] !== bank_expect_data[index][32*half_lane +: 32])
          fail($sformatf("bank response %016h, expected %016h (known lanes %b)",
                         bank_rsp_data, bank_expect_data[index], bank_expect_known[index]));
      count_bank_reads++;
      if (bank_expect_forward[index]) begin
        int target;
        target = (cyc + RSP_TO_ENGINE) % PIPE_RING;
        rsp_valid[target] = 1'b1;
        rsp_stamp[target] = cyc + RSP_TO_ENGINE;
        rsp_data[target] = bank_rsp_data[32*bank_expect_lane[index][0] +: 32];
      end
    end
    else if (bank_rsp_valid !== 1'b0)
      fail("unexpected bank response");
  endtask

  task automatic check_map();
    map_expect_t expected;
    if (map_q.size() == 0) begin
      if (map_valid !== 1'b0)
        fail($sformatf("unexpected map word %08h", map_data));
      return;
    end
    expected = map_q[0];
    if (map_valid === 1'b1) begin
      void'(map_q.pop_front());
      outstanding--;
      count_map++;
      if (map_offset < 0) begin
        map_offset = cyc - expected.t_last - expected.lane;
        $display("map offset after the last MAC step at the pins: %0d cycles (slice %0d)", map_offset, engine_index);
        if (map_offset != 1 + M_LAT + engine_index * L)
          fail($sformatf("map words start %0d cycles after the last MAC step, expected 1 + M_LAT + e*LANES = %0d",
                         map_offset, 1 + M_LAT + engine_index * L));
      end
      else if (cyc != expected.t_last + map_offset + expected.lane)
        fail($sformatf("map word in cycle %0d, expected in cycle %0d", cyc, expected.t_last + map_offset + expected.lane));
      if (map_data !== expected.word)
        fail($sformatf("map word %08h, expected %08h (r %0d d %0d sum %0d)", map_data, expected.word,
                       expected.word[30:23], expected.word[22:16], expected.word[15:0]));
      if (map_q.size() > 0 && map_q[0].t_last == expected.t_last && slice_idle !== 1'b0)
        fail("slice_idle high while map words are pending");
    end
    else if (map_offset >= 0 && cyc >= expected.t_last + map_offset + expected.lane) begin
      void'(map_q.pop_front());
      outstanding--;
      fail($sformatf("missing map word %08h", expected.word));
    end
    else if (map_offset < 0 && cyc > expected.t_last + 200) begin
      void'(map_q.pop_front());
      outstanding--;
      fail($sformatf("no map word %08h within 200 cycles", expected.word));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset of the top's registers and of the models
  // --------------------------------------------------------------------------

  task automatic forget_request(int stamp, bit pending_read);
    bank_req_t request;
    request = bank_hist[stamp % PIPE_RING];
    if (stamp < 0 || !request.valid || request.stamp != stamp || !request.write)
      return;
    if (request.mask == 4'hF) begin
      if (pending_read)
        known[request.bank][request.word] = 4'h0;
    end
    else
      known[request.bank][request.word] = known[request.bank][request.word] & ~request.mask;
  endtask

  task automatic reset_models(logic rst_prev_cycle);
    // Accesses still in flight at the first reset edge may or may not land
    if (rst_prev_cycle) begin
      forget_request(cyc - 1, 1'b1);
      forget_request(cyc - 2, 1'b0);
      forget_request(cyc - 3, 1'b0);
    end
    for (int i = 0; i < PIPE_RING; i++) begin
      xbar_bank[i].valid = 1'b0;
      rsp_valid[i] = 1'b0;
      bank_hist[i].valid = 1'b0;
      bank_expect[i] = 1'b0;
    end
    for (int i = 0; i < SLOT_RING; i++)
      slot_exp[i].kind = SLOT_NONE;
    for (int b = 0; b < 16; b++)
      last_access[b] = -1;
    for (int h = 0; h < 2; h++)
      for (int c = 0; c < 128; c++)
        buffer_ok[h][c] = 1'b0;
    map_q.delete();
    idle_low_q.delete();
    outstanding = 0;
  endtask

  // --------------------------------------------------------------------------
  // Crossbar: route the engine request of this cycle
  // --------------------------------------------------------------------------

  task automatic route_engine_request();
    bank_req_t request;
    int k;
    int target;

    if (eng_req_valid !== 1'b1)
      return;

    k = int'(eng_req_lane);
    target = int'(eng_req_slice);
    request.valid = 1'b1;
    request.write = eng_req_write;
    request.mask = 4'(1 << k);
    request.bank = eng_req_bank;
    request.word = eng_req_word;
    request.lane = eng_req_lane;
    request.forward = 1'b0;
    request.stamp = cyc + REQ_TO_BANK;
    request.data = rand128();

    // Every slot sends one request to every slice, so this slice's banks see
    // the same bank, word and lane from the engine that targets this slice
    if (target == engine_index) begin
      if (eng_req_write)
        request.data[32*k +: 32] = eng_req_data;
      else
        request.forward = 1'b1;
    end
    else if (eng_req_write)
      cube[target][eng_req_bank][eng_req_word][32*k +: 32] = eng_req_data;
    else begin
      int index;
      index = (cyc + REQ_TO_RSP) % PIPE_RING;
      rsp_valid[index] = 1'b1;
      rsp_stamp[index] = cyc + REQ_TO_RSP;
      rsp_data[index] = cube[target][eng_req_bank][eng_req_word][32*k +: 32];
    end
    xbar_bank[request.stamp % PIPE_RING] = request;
  endtask

  // --------------------------------------------------------------------------
  // Bank array model: SRAM accesses at this edge
  // --------------------------------------------------------------------------

  task automatic bank_access(logic [3:0] bank, string what);
    if (last_access[bank] == cyc)
      fail($sformatf("bank %0d gets two accesses at one edge (%s)", bank, what));
    last_access[bank] = cyc;
  endtask

  task automatic bank_edge();
    bank_req_t request;
    int index;

    // Read-modify-write of the request three cycles back writes at the stage-9 edge
    if (cyc >= 3) begin
      index = (cyc - 3) % PIPE_RING;
      request = bank_hist[index];
      if (request.valid && request.stamp == cyc - 3 && request.write && request.mask != 4'hF) begin
        bank_access(request.bank, "read-modify-write");
        cube[engine_index][request.bank][request.word] = merge_data[index];
        known[request.bank][request.word] = merge_known[index];
      end
    end

    // Request of the previous cycle reads or writes at the stage-7 edge
    if (cyc >= 1) begin
      index = (cyc - 1) % PIPE_RING;
      request = bank_hist[index];
      if (request.valid && request.stamp == cyc - 1) begin
        logic [127:0] stored;
        logic [3:0]   stored_known;
        bank_access(request.bank, request.write ? "write" : "read");
        stored = cube[engine_index][request.bank][request.word];
        stored_known = known[request.bank][request.word];
        if (!request.write) begin
          int target;
          target = (cyc + 2) % PIPE_RING;
          bank_expect[target] = 1'b1;
          bank_expect_stamp[target] = cyc + 2;
          bank_expect_data[target] = read_half(request.mask) ? stored[127:64] : stored[63:0];
          bank_expect_known[target] = read_half(request.mask) ? stored_known[3:2] : stored_known[1:0];
          bank_expect_forward[target] = request.forward;
          bank_expect_lane[target] = request.lane;
          outstanding++;
        end
        else if (request.mask == 4'hF) begin
          cube[engine_index][request.bank][request.word] = request.data;
          known[request.bank][request.word] = 4'hF;
          count_bank_writes++;
        end
        else begin
          merge_data[index] = (stored & ~lane_mask(request.mask)) | (request.data & lane_mask(request.mask));
          merge_known[index] = stored_known | request.mask;
          count_bank_rmw++;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Inputs for the next cycle
  // --------------------------------------------------------------------------

  task automatic drive_next();
    int next;
    logic rst_next;
    bank_req_t request;
    slot_t slot;
    bit have_slot;

    next = cyc + 1;

    rst_next = 1'b1;
    if (reset_request > 0) begin
      rst_next = 1'b0;
      reset_request--;
    end
    rst_n <= rst_next;

    // Bank request: crossbar traffic, else the test's own queue
    request = xbar_bank[next % PIPE_RING];
    if (request.valid && request.stamp == next) begin
      xbar_bank[next % PIPE_RING].valid = 1'b0;
      if (bank_q.size() > 0 && rst_next)
        fail("bench: crossbar and test traffic meet at the bank port");
    end
    else if (bank_q.size() > 0 && rst_next)
      request = bank_q.pop_front();
    else begin
      request.valid = 1'b0;
      request.write = rand32() % 2;
      request.mask = 4'(rand32());
      request.bank = 4'(rand32());
      request.word = 8'(rand32());
      request.data = rand128();
    end
    request.stamp = next;
    bank_req_valid <= request.valid;
    bank_req_write <= request.write;
    bank_req_mask <= request.mask;
    bank_req_bank <= request.bank;
    bank_req_word <= request.word;
    bank_req_data <= request.data;
    // A request during reset must not be taken
    if (!rst_next)
      request.valid = 1'b0;
    bank_hist[next % PIPE_RING] = request;

    // Engine response
    if (rsp_valid[next % PIPE_RING] && rsp_stamp[next % PIPE_RING] == next) begin
      rsp_valid[next % PIPE_RING] = 1'b0;
      eng_rsp_valid <= 1'b1;
      eng_rsp_data <= rsp_data[next % PIPE_RING];
    end
    else begin
      eng_rsp_valid <= 1'b0;
      eng_rsp_data <= rand32();
    end

    // Schedule slot
    have_slot = 1'b0;
    if (rst_next && sched_q.size() > 0) begin
      slot = sched_q.pop_front();
      have_slot = 1'b1;
    end
    else
      slot = idle_slot(engine_on_rest);

    sched_engine_on <= slot.engine_on;
    sched_mac_valid <= slot.mac_valid;
    sched_mac_first <= slot.mac_first;
    sched_mac_last <= slot.mac_last;
    sched_mac_c <= slot.mac_c;
    sched_mac_half <= slot.mac_half;
    sched_mac_d0 <= slot.mac_d0;
    sched_mac_nd <= 8'(frame_nd);
    sched_mac_j <= slot.mac_j;
    sched_mac_k <= slot.mac_k;
    twid_data <= slot.twid;
    sched_op <= slot.op;
    sched_op_index <= slot.op_index;
    sched_op_j <= slot.op_j;
    sched_op_k <= slot.op_k;
    sched_op_half <= slot.op_half;
    sched_shift <= 3'(frame_shift);

    // With test_mode high the gate is open, so MAC steps run whatever
    // sched_engine_on is; crossbar slots still need sched_engine_on
    if (have_slot && (slot.engine_on || test_mode))
      expect_slot(slot, next);
  endtask

  function automatic slot_t idle_slot(logic engine_on);
    slot_t slot;
    slot.engine_on = engine_on;
    slot.mac_valid = 1'b0;
    slot.mac_first = noise ? rand32() % 2 : 1'b0;
    slot.mac_last = noise ? rand32() % 2 : 1'b0;
    slot.mac_c = noise ? 7'(rand32()) : '0;
    slot.mac_half = noise ? rand32() % 2 : 1'b0;
    slot.mac_d0 = noise ? 7'(rand32()) : '0;
    slot.mac_j = noise ? 5'(rand32()) : '0;
    slot.mac_k = noise ? 2'(rand32()) : '0;
    for (int l = 0; l < L; l++)
      slot.twid[32*l +: 32] = noise ? rand32() : '0;
    slot.op = OP_IDLE;
    slot.op_index = noise ? 7'(rand32()) : '0;
    slot.op_j = noise ? 5'(rand32()) : '0;
    slot.op_k = noise ? 2'(rand32()) : '0;
    slot.op_half = noise ? rand32() % 2 : 1'b0;
    slot.mac_group = -1;
    slot.op_group = -1;
    return slot;
  endfunction

  // --------------------------------------------------------------------------
  // Expected behaviour of one schedule slot, at the cycle it is on the pins
  // --------------------------------------------------------------------------

  task automatic expect_slot(slot_t slot, int now);
    slot_expect_t expected;

    if (slot.mac_valid)
      expect_mac(slot, now);

    expected.kind = SLOT_NONE;
    expected.stamp = now;
    expected.data = '0;
    if (slot.engine_on && slot.op == OP_LOAD) begin
      int c;
      c = int'(slot.op_index);
      buffer_x[slot.op_half][c] = engine_sample(slot.op_j, slot.op_k, c);
      buffer_ok[slot.op_half][c] = 1'b1;
      if ((c % 8) == 0 && known[cell_bank(c)][cell_word(c, slot.op_j)][slot.op_k] !== 1'b1)
        fail("bench: load of a sample that the banks do not hold");
      expected.kind = SLOT_LOAD;
      expected.lane = slot.op_k;
      expected.slice = cell_slice(c, engine_index);
      expected.bank = cell_bank(c);
      expected.word = cell_word(c, slot.op_j);
    end
    else if (slot.engine_on && slot.op == OP_WRITE) begin
      int group;
      int lane;
      int d;
      group = slot.op_group % 64;
      lane = int'(slot.op_index);
      d = result_d0[group] + lane;
      if (d < frame_nd) begin
        expected.kind = SLOT_WRITE;
        expected.lane = 2'(result_k[group]);
        expected.slice = cell_slice(d, engine_index);
        expected.bank = cell_bank(d);
        expected.word = cell_word(d, result_j[group]);
        expected.data = result_x[group][lane];
        // From the last step on, the result is in the rounding pipeline or
        // waits for this slot in the write-back queue
        for (int t = result_last[group] + 2; t < now; t++)
          if (idle_stamp[t % HISTORY] == t && idle_hist[t % HISTORY] !== 1'b0)
            fail($sformatf("slice_idle high in cycle %0d while a result waits for write-back", t));
      end
      else
        expected.kind = SLOT_MASKED;
    end

    if (expected.kind == SLOT_LOAD || expected.kind == SLOT_WRITE) begin
      outstanding++;
      if (first_slot < 0)
        first_slot = now;
    end
    slot_exp[now % SLOT_RING] = expected;
  endtask

  task automatic expect_mac(slot_t slot, int now);
    logic [31:0] x;
    int group;

    if (!buffer_ok[slot.mac_half][slot.mac_c])
      fail($sformatf("bench: MAC step on sample %0d of half %0d before its load", slot.mac_c, slot.mac_half));
    x = buffer_x[slot.mac_half][slot.mac_c];

    for (int l = 0; l < L; l++) begin
      logic [31:0] w;
      longint product_re;
      longint product_im;
      w = slot.twid[32*l +: 32];
      product_re = sample_re(x) * sample_re(w) - sample_im(x) * sample_im(w);
      product_im = sample_re(x) * sample_im(w) + sample_im(x) * sample_re(w);
      if (slot.mac_first) begin
        acc_re[l] = product_re;
        acc_im[l] = product_im;
      end
      else begin
        acc_re[l] += product_re;
        acc_im[l] += product_im;
      end
    end

    if (!slot.mac_last)
      return;

    // Results are in the rounding and map pipeline until the last map word
    // of the group is at the output
    if (slot.mac_k == 3) begin
      idle_window_t window;
      int last_lane;
      last_lane = frame_nd - 1 - int'(slot.mac_d0);
      if (last_lane > L - 1)
        last_lane = L - 1;
      window.from = now + 2;
      window.to = now + M_LAT + engine_index * L + last_lane;
      window.what = $sformatf("map words of j %0d, d0 %0d are to come", slot.mac_j, slot.mac_d0);
      idle_low_q.push_back(window);
    end

    group = slot.mac_group % 64;
    result_j[group] = int'(slot.mac_j);
    result_k[group] = int'(slot.mac_k);
    result_d0[group] = int'(slot.mac_d0);
    result_last[group] = now;
    for (int l = 0; l < L; l++) begin
      int d;
      int level;
      int r;
      d = int'(slot.mac_d0) + l;
      result_x[group][l] = round_result(acc_re[l], acc_im[l], frame_shift);
      if (d >= frame_nd)
        continue;
      level = log2_value(magnitude(result_x[group][l]));
      if (slot.mac_k == 0)
        log_sum[slot.mac_j][d] = level;
      else
        log_sum[slot.mac_j][d] += level;
      if (slot.mac_k == 3) begin
        map_expect_t word;
        r = 8 * int'(slot.mac_j) + engine_index;
        word.t_last = now;
        word.lane = l;
        word.word = map_word(r, d, log_sum[slot.mac_j][d]);
        map_q.push_back(word);
        outstanding++;
      end
    end
  endtask

  // ==========================================================================
  // Stimulus builders, used by the test process at the falling edge
  // ==========================================================================

  int group_serial = 0;

  // Random complex sample with parts in [-amplitude, amplitude]; a full
  // amplitude also gives -32768
  function automatic logic [31:0] random_sample(int amplitude);
    int re;
    int im;
    if (amplitude == 0)
      return '0;
    if (amplitude >= 32767) begin
      re = int'($signed(16'(rand32())));
      im = int'($signed(16'(rand32())));
    end
    else begin
      re = rand_below(2 * amplitude + 1) - amplitude;
      im = rand_below(2 * amplitude + 1) - amplitude;
    end
    return {16'(im), 16'(re)};
  endfunction

  function automatic int random_amplitude();
    case (rand_below(8))
      0: return 0;
      1: return 15;
      2: return 300;
      3: return 4000;
      4: return 12000;
      default: return 32767;
    endcase
  endfunction

  function automatic logic [31:0] random_twiddle();
    case (rand_below(16))
      0: return 32'h8000_8000;
      1: return 32'h7FFF_8000;
      2: return 32'h0000_7FFF;
      3: return 32'h0000_0000;
      default: return rand32();
    endcase
  endfunction

  // Cells of range group j in all slices; the device's own slice reaches its
  // banks through preload
  task automatic fill_cube(int j);
    int amplitude [4];
    for (int k = 0; k < 4; k++)
      amplitude[k] = random_amplitude();
    for (int c = 0; c < 128; c++)
      for (int s = 0; s < 8; s++)
        for (int k = 0; k < 4; k++)
          cube[s][c % 16][(c / 16) * 32 + j][32*k +: 32] = random_sample(amplitude[k]);
  endtask

  function automatic bank_req_t bank_write(int bank, int word, logic [127:0] data);
    bank_req_t request;
    request.valid = 1'b1;
    request.write = 1'b1;
    request.mask = 4'hF;
    request.bank = 4'(bank);
    request.word = 8'(word);
    request.data = data;
    request.forward = 1'b0;
    request.lane = '0;
    request.stamp = 0;
    return request;
  endfunction

  function automatic bank_req_t bank_read(int bank, int word, logic [3:0] mask);
    bank_req_t request;
    request = bank_write(bank, word, rand128());
    request.write = 1'b0;
    request.mask = mask;
    return request;
  endfunction

  function automatic bank_req_t bank_rmw(int bank, int word, logic [3:0] mask, logic [127:0] data);
    bank_req_t request;
    request = bank_write(bank, word, data);
    request.mask = mask;
    return request;
  endfunction

  function automatic bank_req_t bank_idle();
    bank_req_t request;
    request = bank_write(0, 0, '0);
    request.valid = 1'b0;
    return request;
  endfunction

  // Writer traffic: the device's cells of range group j, one word a cycle
  task automatic preload(int j);
    bank_req_t request;
    logic [127:0] data;
    for (int c = 0; c < 128; c++) begin
      data = cube[engine_index][c % 16][(c / 16) * 32 + j];
      request = bank_write(c % 16, (c / 16) * 32 + j, data);
      bank_q.push_back(request);
    end
  endtask

  // Read port traffic: both halves of every cell of range group j
  task automatic read_back(int j);
    for (int c = 0; c < 128; c++) begin
      bank_q.push_back(bank_read(c % 16, (c / 16) * 32 + j, 4'b0001 << rand_below(2)));
      bank_q.push_back(bank_read(c % 16, (c / 16) * 32 + j, 4'b0100 << rand_below(2)));
    end
  endtask

  // The sequencer: load, MAC and write-back slots for the columns (j, k) of
  // the range groups in js, within the schedule rules of the slice interface
  task automatic build_schedule(int js[$], logic engine_on, int group_gap, int wb_extra, int idle_percent);
    int columns;
    int groups;
    int t;
    int column;
    int group;
    int c;
    int mac_gap;
    int load_column;
    int load_c;
    int wb_gap;
    int extra_limit;
    bit started [];
    int loaded_at [];
    writeback_t pending [$];

    columns = js.size() * 4;
    groups = (frame_nd + L - 1) / L;
    started = new[columns];
    loaded_at = new[columns];
    foreach (loaded_at[i]) begin
      loaded_at[i] = -1;
      started[i] = 1'b0;
    end

    extra_limit = frame_nc - W_LAT - L - 6;
    if (extra_limit > wb_extra)
      extra_limit = wb_extra;
    if (extra_limit < 0)
      extra_limit = 0;

    t = 0;
    column = 0;
    group = 0;
    c = 0;
    mac_gap = 0;
    load_column = 0;
    load_c = 0;
    wb_gap = 0;

    while (column < columns || pending.size() > 0 || wb_gap > 0) begin
      slot_t slot;
      bit mac_ok;
      slot = idle_slot(engine_on);

      // MAC step
      mac_ok = column < columns;
      if (mac_ok && c == 0 && group == 0 && !started[column])
        mac_ok = load_column > column && t >= loaded_at[column] + LOAD_LAT;
      if (mac_ok && c == 0 && mac_gap > 0) begin
        mac_gap--;
        mac_ok = 1'b0;
      end
      if (mac_ok && c > 0 && rand_below(100) < step_gap_percent)
        mac_ok = 1'b0;
      if (mac_ok) begin
        slot.mac_valid = 1'b1;
        slot.mac_first = c == 0;
        slot.mac_last = c == frame_nc - 1;
        slot.mac_c = 7'(c);
        slot.mac_half = 1'(column % 2);
        slot.mac_d0 = 7'(group * L);
        slot.mac_j = 5'(js[column / 4]);
        slot.mac_k = 2'(column % 4);
        for (int l = 0; l < L; l++)
          slot.twid[32*l +: 32] = random_twiddle();
        slot.mac_group = group_serial;
        started[column] = 1'b1;
        if (slot.mac_last && pending.size() > 0)
          fail("bench: a group completes before the write-backs of the one before");
        if (slot.mac_last) begin
          writeback_t entry;
          entry.ready = t + W_LAT + (extra_limit > 0 ? rand_below(extra_limit + 1) : 0);
          entry.group = group_serial;
          entry.tail = column == columns - 1 && group == groups - 1;
          for (int l = 0; l < L; l++)
            entry.order[l] = l;
          for (int l = L - 1; l > 0; l--) begin
            int other;
            int keep;
            other = rand_below(l + 1);
            keep = entry.order[l];
            entry.order[l] = entry.order[other];
            entry.order[other] = keep;
          end

          // Last group of the block: no later group bounds its write-backs
          if (entry.tail) begin
            entry.ready += tail_wait;
            if (tail_last_lane >= 0)
              for (int l = 0; l < L - 1; l++)
                if (entry.order[l] == tail_last_lane) begin
                  entry.order[l] = entry.order[L - 1];
                  entry.order[L - 1] = tail_last_lane;
                end
          end
          pending.push_back(entry);
          group_serial++;
          c = 0;
          group++;
          mac_gap = group_gap > 0 ? rand_below(group_gap + 1) : 0;
          if (group == groups) begin
            group = 0;
            column++;
          end
        end
        else
          c++;
      end

      // Crossbar slot: write-backs first, two quiet slots after them, then loads
      if (pending.size() > 0 && pending[0].ready <= t) begin
        slot.op = OP_WRITE;
        slot.op_index = 7'(pending[0].order[0]);
        slot.op_group = pending[0].group;
        for (int l = 0; l < L - 1; l++)
          pending[0].order[l] = pending[0].order[l + 1];
        pending[0].order[L - 1] = -1;
        if (pending[0].tail && tail_spread > 0)
          pending[0].ready = t + 1 + rand_below(tail_spread + 1);
        if (pending[0].order[0] < 0)
          void'(pending.pop_front());
        wb_gap = 2;
      end
      else if (wb_gap > 0)
        wb_gap--;
      else if (load_column < columns && (load_column == 0 || started[load_column - 1]) &&
               rand_below(100) >= idle_percent) begin
        slot.op = OP_LOAD;
        slot.op_index = 7'(load_c);
        slot.op_j = 5'(js[load_column / 4]);
        slot.op_k = 2'(load_column % 4);
        slot.op_half = 1'(load_column % 2);
        load_c++;
        if (load_c == frame_nc) begin
          loaded_at[load_column] = t;
          load_column++;
          load_c = 0;
        end
      end

      sched_q.push_back(slot);
      t++;
    end
  endtask

  // Bank traffic as the writer, the read port and the other engines make it:
  // runs of read-modify-writes are followed by two quiet slots
  task automatic bank_random(int operations, int hot_words);
    int hot_bank [$];
    int hot_word [$];
    for (int i = 0; i < hot_words; i++) begin
      hot_bank.push_back(rand_below(16));
      hot_word.push_back(rand_below(256));
      bank_q.push_back(bank_write(hot_bank[i], hot_word[i], rand128()));
    end

    for (int i = 0; i < operations; i++) begin
      int pick;
      int choice;
      pick = rand_below(hot_words);
      choice = rand_below(100);
      if (choice < 35)
        bank_q.push_back(bank_read(hot_bank[pick], hot_word[pick], 4'(rand32())));
      else if (choice < 45)
        bank_q.push_back(bank_write(hot_bank[pick], hot_word[pick], rand128()));
      else if (choice < 50)
        bank_q.push_back(bank_read(rand_below(16), rand_below(256), 4'(rand32())));
      else if (choice < 80) begin
        int length;
        int used [$];
        length = 1 + rand_below(2 * L);
        for (int n = 0; n < length; n++) begin
          int entry;
          int tries;
          logic [3:0] mask;
          bit clash;
          // Banks of one run differ, as the write-backs of one group do
          tries = 0;
          do begin
            entry = rand_below(hot_words);
            clash = 1'b0;
            foreach (used[u])
              if (hot_bank[used[u]] == hot_bank[entry])
                clash = 1'b1;
            tries++;
          end while (clash && tries < 64);
          if (clash)
            break;
          used.push_back(entry);
          mask = 4'b0001 << rand_below(4);
          if (rand_below(6) == 0)
            mask = 4'(1 + rand_below(14));
          bank_q.push_back(bank_rmw(hot_bank[entry], hot_word[entry], mask, rand128()));
        end
        bank_q.push_back(bank_idle());
        bank_q.push_back(bank_idle());
        // Other lanes of the words just written
        foreach (used[u])
          bank_q.push_back(bank_read(hot_bank[used[u]], hot_word[used[u]], 4'(rand32())));
      end
      else
        bank_q.push_back(bank_idle());
    end
  endtask

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  function automatic bit contains(int list [$], int value);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The top's sequencer and crossbar reset with the slice, so queued work is
  // dropped; returns in the last reset cycle, so that work queued next starts
  // in the first cycle after the reset
  task automatic apply_reset(int cycles);
    $display("rst_n low for %0d cycles from cycle %0d", cycles, cyc + 1);
    sched_q.delete();
    bank_q.delete();
    reset_request = cycles;
    do
      @(negedge clk);
    while (reset_request > 0);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    while (sched_q.size() > 0 || bank_q.size() > 0)
      @(negedge clk);
    waited = 0;
    while ((outstanding > 0 || map_q.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("expected outputs still outstanding (%0d) after %0d cycles", outstanding, limit));
    wait_cycles(REQ_TO_RSP + 4);
  endtask

  // After the last work the slice reports idle and stays so
  task automatic check_goes_idle();
    int waited;
    waited = 0;
    while (slice_idle !== 1'b1 && waited < 64) begin
      @(negedge clk);
      waited++;
    end
    if (slice_idle !== 1'b1)
      fail("slice_idle not high 64 cycles after the last work");
    expect_idle_high = 1'b1;
    wait_cycles(16);
    expect_idle_high = 1'b0;
  endtask

  // The gate opens a few cycles ahead of the first load slot, or with it, and
  // closes once the slice reports idle
  task automatic run_blocks(int js[$], int group_gap, int wb_extra, int idle_percent, bit same_cycle_enable);
    if (!same_cycle_enable) begin
      engine_on_rest = 1'b1;
      wait_cycles(3);
    end
    build_schedule(js, 1'b1, group_gap, wb_extra, idle_percent);
    engine_on_rest = 1'b1;
    wait_drained(400);
    check_goes_idle();
    engine_on_rest = 1'b0;
  endtask

  task automatic start_frame(int nc, int nd, int shift);
    frame_nc = nc;
    frame_nd = nd;
    frame_shift = shift;
    $display("frame: slice %0d, N_c %0d, N_d %0d, shift %0d", engine_index, nc, nd, shift);
    wait_cycles(4);
  endtask

  task automatic test_bank();
    int banks_words [$];

    // Every word gets its own data before any is read, so two words that
    // share a location show up as a wrong read
    $display("bank test: distinct data in every word of every bank, then read back");
    for (int i = 0; i < 16 * 256; i++) begin
      int b;
      int w;
      b = seed % 2 == 1 ? i % 16 : 15 - i / 256;
      w = seed % 2 == 1 ? i / 16 : 255 - i % 256;
      bank_q.push_back(bank_write(b, w, rand128()));
    end
    for (int i = 0; i < 16 * 256; i++) begin
      bank_q.push_back(bank_read(i / 256, i % 256, 4'b0001 << rand_below(2)));
      bank_q.push_back(bank_read(i / 256, i % 256, 4'b0100 << rand_below(2)));
    end
    wait_drained(100);

    $display("bank test: plain writes on every bank");
    for (int i = 0; i < 6; i++) begin
      int word;
      word = i == 0 ? 0 : (i == 1 ? 255 : rand_below(256));
      banks_words.push_back(word);
      for (int b = 0; b < 16; b++)
        bank_q.push_back(bank_write(b, word, rand128()));
    end
    foreach (banks_words[i])
      for (int b = 0; b < 16; b++) begin
        bank_q.push_back(bank_read(b, banks_words[i], 4'b0001));
        bank_q.push_back(bank_read(b, banks_words[i], 4'b1000));
      end
    wait_drained(100);

    $display("bank test: read-modify-write runs with reads of the other lanes");
    bank_random(1500, 24);
    wait_drained(100);
    bank_random(1500, 40);
    wait_drained(100);

    $display("bank test: reset in mid traffic, then a request in the first cycle after it");
    bank_random(300, 16);
    wait_cycles(150);
    // rst_n goes low two cycles after a read, while its response is in flight
    while (bank_q.size() > 0 && (bank_q[0].write || !bank_q[0].valid))
      @(negedge clk);
    wait_cycles(2);
    apply_reset(seed % 2 == 1 ? 1 : 1 + rand_below(3));
    bank_q.push_back(bank_read(0, banks_words[0], 4'b0100));
    bank_random(200, 16);
    wait_drained(100);
  endtask

  task automatic test_engine();
    int js [$];
    int nc;
    int nd;
    int shift;
    int blocks;

    case (seed)
      1: begin engine_index = 0; nc = 32;  nd = 32;  shift = 5; blocks = 2; end
      2: begin engine_index = 5; nc = 128; nd = 128; shift = 2; blocks = 1; end
      3: begin engine_index = 3; nc = 45;  nd = 37;  shift = 7; blocks = 2; end
      4: begin engine_index = 6; nc = 32;  nd = 101; shift = 0; blocks = 1; end
      default: begin
        engine_index = rand_below(8);
        nc = 32 + rand_below(97);
        nd = 32 + rand_below(97);
        shift = rand_below(8);
        blocks = 1;
      end
    endcase
    slice_index = 3'(engine_index);

    for (int b = 0; b < blocks; b++) begin
      int j;
      do
        j = rand_below(32);
      while (contains(js, j));
      js.push_back(j);
      fill_cube(j);
      preload(j);
    end
    wait_drained(100);

    start_frame(nc, nd, shift);
    run_blocks(js, seed == 1 ? 0 : 3, 6, seed == 1 ? 0 : 10, 1'b0);

    foreach (js[b])
      read_back(js[b]);
    wait_drained(100);

    // Steps of a group need not come in consecutive cycles, and the last
    // group's write-backs may wait, one lane at a time
    $display("engine test: idle cycles inside groups, last write-backs held back");
    begin
      int j;
      do
        j = rand_below(32);
      while (contains(js, j));
      js.delete();
      js.push_back(j);
      fill_cube(j);
      preload(j);
      wait_drained(100);
    end
    step_gap_percent = 20;
    tail_wait = 30 + rand_below(30);
    tail_spread = 24;
    tail_last_lane = (seed + 1) % L;
    run_blocks(js, 2, 6, 10, 1'b0);
    step_gap_percent = 0;
    tail_wait = 0;
    tail_spread = 0;
    tail_last_lane = -1;
    read_back(js[0]);
    wait_drained(100);
  endtask

  task automatic test_reset();
    int js [$];
    int first [$];
    int stop_at;
    int reset_cycles;

    engine_index = 1 + rand_below(7);
    slice_index = 3'(engine_index);
    for (int b = 0; b < 2; b++) begin
      int j;
      do
        j = rand_below(32);
      while (contains(js, j));
      js.push_back(j);
      fill_cube(j);
      preload(j);
    end
    wait_drained(100);
    start_frame(32, 33, 4);

    // Mid-group reset with write-backs in flight, engine gate closed by the
    // reset of the top's sequencer
    $display("reset test: rst_n asserted in the middle of a group");
    engine_on_rest = 1'b1;
    wait_cycles(2);
    first.push_back(js[0]);
    build_schedule(first, 1'b1, 0, 4, 0);
    engine_on_rest = 1'b1;
    stop_at = sched_q.size() / 2 + rand_below(sched_q.size() / 4);
    while (sched_q.size() > stop_at)
      @(negedge clk);

    // A single reset cycle right behind a write-back slot leaves a request
    // and a bank response in flight through the reset
    reset_cycles = 1 + rand_below(4);
    if (seed % 2 == 1) begin
      reset_cycles = 1;
      while (sched_q.size() > 0 && sched_q[0].op != OP_WRITE)
        @(negedge clk);
      @(negedge clk);
    end
    engine_on_rest = 1'b0;
    apply_reset(reset_cycles);

    // The next frame starts in the first cycle after the reset
    first.delete();
    first.push_back(js[1]);
    build_schedule(first, 1'b1, 0, 4, 0);
    engine_on_rest = 1'b1;
    wait_drained(400);
    check_goes_idle();
    engine_on_rest = 1'b0;
    read_back(js[1]);
    wait_drained(100);

    $display("reset test: a second frame on the same range group");
    fill_cube(js[1]);
    preload(js[1]);
    wait_drained(100);
    start_frame(32, 32, 5);
    run_blocks(first, 2, 4, 5, 1'b0);
    read_back(js[1]);
    wait_drained(100);
  endtask

  // Schedule of js with the gate closed, bank traffic alongside; the slice
  // makes no request and no map word, and reports idle afterwards
  task automatic gate_closed(int js[$], bit with_writebacks, bit with_loads);
    build_schedule(js, 1'b0, 0, 0, 0);
    foreach (sched_q[i])
      if ((sched_q[i].op == OP_WRITE && !with_writebacks) || (sched_q[i].op == OP_LOAD && !with_loads))
        sched_q[i].op = OP_IDLE;
    while (sched_q.size() > 300)
      @(negedge clk);
    bank_random(250, 12);
    wait_drained(200);
    check_goes_idle();
  endtask

  task automatic test_gate();
    int js [$];
    int j;

    engine_index = 2 + rand_below(6);
    slice_index = 3'(engine_index);
    j = rand_below(32);
    js.push_back(j);
    fill_cube(j);
    preload(j);
    wait_drained(100);
    start_frame(40, 35, 6);

    $display("gate test: MAC steps with sched_engine_on low, bank traffic served");
    gate_closed(js, 1'b0, 1'b0);

    $display("gate test: gate opened with the first load slot");
    preload(j);
    wait_drained(100);
    tail_wait = 40;
    tail_spread = 16;
    tail_last_lane = 2;
    run_blocks(js, 1, 4, 0, 1'b1);
    tail_wait = 0;
    tail_spread = 0;
    tail_last_lane = -1;
    read_back(j);
    wait_drained(100);

    $display("gate test: write-back slots with sched_engine_on low");
    gate_closed(js, 1'b1, 1'b0);
    $display("gate test: load and write-back slots with sched_engine_on low");
    gate_closed(js, 1'b1, 1'b1);
    read_back(j);
    wait_drained(100);

    // The clock gate's test enable keeps the engine and map stage running
    // with sched_engine_on low. Load and write-back slots carry
    // sched_engine_on, and extra write-back slots without it are dropped.
    $display("gate test: test_mode high, MAC steps with sched_engine_on low");
    fill_cube(j);
    preload(j);
    wait_drained(100);
    test_mode = 1'b1;
    build_schedule(js, 1'b1, 1, 4, 0);
    foreach (sched_q[i])
      sched_q[i].engine_on = sched_q[i].op != OP_IDLE;
    for (int i = 0; i + 2 < sched_q.size(); i++)
      if (sched_q[i].op == OP_IDLE && sched_q[i + 1].op != OP_LOAD && sched_q[i + 2].op != OP_LOAD &&
          rand_below(6) == 0) begin
        sched_q[i].op = OP_WRITE;
        sched_q[i].op_index = 7'(rand_below(L));
      end
    wait_drained(400);
    check_goes_idle();
    test_mode = 1'b0;
    read_back(j);
    wait_drained(100);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(rand32());
    for (int s = 0; s < 8; s++)
      for (int b = 0; b < 16; b++)
        for (int w = 0; w < 256; w++)
          cube[s][b][w] = '0;
    for (int b = 0; b < 16; b++) begin
      last_access[b] = -1;
      for (int w = 0; w < 256; w++)
        known[b][w] = 4'h0;
    end
    for (int i = 0; i < SLOT_RING; i++) begin
      slot_exp[i].kind = SLOT_NONE;
      slot_exp[i].stamp = -1;
    end
    for (int i = 0; i < HISTORY; i++)
      idle_stamp[i] = -1;
    for (int i = 0; i < PIPE_RING; i++) begin
      xbar_bank[i].valid = 1'b0;
      xbar_bank[i].stamp = -1;
      bank_hist[i].valid = 1'b0;
      bank_hist[i].stamp = -1;
      rsp_valid[i] = 1'b0;
      rsp_stamp[i] = -1;
      bank_expect[i] = 1'b0;
      bank_expect_stamp[i] = -1;
    end
    for (int h = 0; h < 2; h++)
      for (int c = 0; c < 128; c++)
        buffer_ok[h][c] = 1'b0;
    $display("slice bench: test %s, seed %0d, period %0.3f ns, %0d lanes", test_name, seed, period_ns, L);

    wait_cycles(8);
    check_goes_idle();

    case (test_name)
      "bank":   test_bank();
      "engine": test_engine();
      "reset":  test_reset();
      "gate":   test_gate();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(8);
    $display("loads %0d, write-backs %0d, map words %0d, bank reads %0d, bank writes %0d, read-modify-writes %0d",
             count_loads, count_writebacks, count_map, count_bank_reads, count_bank_writes, count_bank_rmw);
    if (test_name != "bank" && (count_loads == 0 || count_writebacks == 0))
      fail("the engine made no requests");
    if ((test_name == "engine" || test_name == "reset") && count_map == 0)
      fail("no map words");
    finish_bench();
  end

endmodule
