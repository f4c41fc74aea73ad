// ============================================================================
// lapis_dpu_tb_env.svh : clocks, drivers and checkers of the top benches
// ============================================================================

// The including module sets CASE_BEATS (input beats a case may hold) before
// this file. Every driver and checker acts on the falling clk edge, so the
// device sees stable inputs at the rising edge and its registered outputs are
// read half a cycle after they change.

// ============================================================================
// Register map and codes
// ============================================================================

localparam logic [11:0] REG_ID           = 12'h000;
localparam logic [11:0] REG_CONTROL      = 12'h004;
localparam logic [11:0] REG_STATUS       = 12'h008;
localparam logic [11:0] REG_CHIRPS       = 12'h00C;
localparam logic [11:0] REG_DOPPLER_BINS = 12'h010;
localparam logic [11:0] REG_DOPPLER_STEP = 12'h014;
localparam logic [11:0] REG_RESULT_SHIFT = 12'h018;
localparam logic [11:0] REG_FRAME_COUNT  = 12'h01C;
localparam logic [11:0] REG_TABLE        = 12'h400;

localparam logic [1:0]  RESP_OKAY        = 2'b00;
localparam logic [1:0]  RESP_SLVERR      = 2'b10;
localparam logic [1:0]  RESP_DECERR      = 2'b11;

localparam logic [1:0]  STATE_HELD       = 2'd0;
localparam logic [1:0]  STATE_IDLE       = 2'd1;
localparam logic [1:0]  STATE_INPUT      = 2'd2;
localparam logic [1:0]  STATE_COMPUTE    = 2'd3;

localparam logic [31:0] RESET_CHIRPS       = 32'd128;
localparam logic [31:0] RESET_DOPPLER_BINS = 32'd128;
localparam logic [31:0] RESET_DOPPLER_STEP = 32'h0200_0000;
localparam logic [31:0] RESET_RESULT_SHIFT = 32'd5;

localparam int RANGE_BINS   = 256;
localparam int MAX_CHIRPS   = 128;
localparam int CASE_SLOTS   = 2;
localparam int CELLS        = RANGE_BINS * MAX_CHIRPS;
localparam int LITE_TIMEOUT = 2000;
localparam int ERROR_LIMIT  = 25;

// ============================================================================
// Device ports
// ============================================================================

logic        clk;
logic        lite_clk;
logic        rst_n;
logic        lite_rst_n;
logic        scan_en;
logic        test_mode;
logic [8:0]  scan_in;
logic [8:0]  scan_out;

logic [63:0] rfft_tdata;
logic        rfft_tvalid;
logic        rfft_tlast;
logic        rfft_tuser;
logic        rfft_tready;

logic [31:0] map_tdata;
logic        map_tvalid;
logic        map_tlast;
logic        map_tready;

logic        det_req_valid;
logic [15:0] det_req_addr;
logic        det_req_ready;
logic        det_rsp_valid;
logic [63:0] det_rsp_data;
logic        det_rsp_ready;

logic        axil_awvalid;
logic        axil_awready;
logic [11:0] axil_awaddr;
logic        axil_wvalid;
logic        axil_wready;
logic [31:0] axil_wdata;
logic [3:0]  axil_wstrb;
logic        axil_bvalid;
logic        axil_bready;
logic [1:0]  axil_bresp;
logic        axil_arvalid;
logic        axil_arready;
logic [11:0] axil_araddr;
logic        axil_rvalid;
logic        axil_rready;
logic [31:0] axil_rdata;
logic [1:0]  axil_rresp;

lapis_dpu dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .lite_clk      (lite_clk),
  .lite_rst_n    (lite_rst_n),
  .scan_en       (scan_en),
  .test_mode     (test_mode),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
  .rfft_tdata    (rfft_tdata),
  .rfft_tvalid   (rfft_tvalid),
  .rfft_tlast    (rfft_tlast),
  .rfft_tuser    (rfft_tuser),
  .rfft_tready   (rfft_tready),
  .map_tdata     (map_tdata),
  .map_tvalid    (map_tvalid),
  .map_tlast     (map_tlast),
  .map_tready    (map_tready),
  .det_req_valid (det_req_valid),
  .det_req_addr  (det_req_addr),
  .det_req_ready (det_req_ready),
  .det_rsp_valid (det_rsp_valid),
  .det_rsp_data  (det_rsp_data),
  .det_rsp_ready (det_rsp_ready),
  .axil_awvalid  (axil_awvalid),
  .axil_awready  (axil_awready),
  .axil_awaddr   (axil_awaddr),
  .axil_wvalid   (axil_wvalid),
  .axil_wready   (axil_wready),
  .axil_wdata    (axil_wdata),
  .axil_wstrb    (axil_wstrb),
  .axil_bvalid   (axil_bvalid),
  .axil_bready   (axil_bready),
  .axil_bresp    (axil_bresp),
  .axil_arvalid  (axil_arvalid),
  .axil_arready  (axil_arready),
  .axil_araddr   (axil_araddr),
  .axil_rvalid   (axil_rvalid),
  .axil_rready   (axil_rready),
  .axil_rdata    (axil_rdata),
  .axil_rresp    (axil_rresp)
);

// ============================================================================
// Errors and random numbers
// ============================================================================

int          error_count = 0;
longint      edges = 0;
int unsigned random_state [4];
bit          monitors_on = 1'b0;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= ERROR_LIMIT) begin
    $display("ERROR edge %0d (%0.3f ns): %s", edges, $realtime, message);
  end
endfunction

task automatic finish_run();
  if (error_count == 0) begin
    $display("BENCH PASS");
  end
  else begin
    $display("BENCH FAIL (%0d errors)", error_count);
    $error("bench failed");
  end
  $finish;
  // a simulator may go on with the calling process after $finish
  forever begin
    @(negedge clk);
  end
endtask

// xorshift32, one stream per process so that the draw order is fixed
function automatic int unsigned random_draw(input int stream);
  int unsigned value;
  value = random_state[stream];
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  random_state[stream] = value;
  return value;
endfunction

function automatic bit random_percent(input int stream, input int percent);
  return (random_draw(stream) % 100) < percent;
endfunction

function automatic void random_seed(input int unsigned seed);
  for (int i = 0; i < 4; i++) begin
    random_state[i] = (seed * 32'h9E37_79B9) ^ (32'h1234_5678 + i * 32'h0101_0101);
    if (random_state[i] == 0) begin
      random_state[i] = 32'h1;
    end
    void'(random_draw(i));
  end
endfunction

localparam int RANDOM_MAP   = 0;
localparam int RANDOM_READ  = 1;
localparam int RANDOM_INPUT = 2;
localparam int RANDOM_LITE   = 3;

// ============================================================================
// Reset edges
// ============================================================================

// Edges are numbered from 1 at the first clk rise, and lite_clk rises with
// the odd ones. For each reset, the low edge is R0 (first edge that samples
// it low) and the high edge E (first edge that samples it high again, 0 while
// it is low). rst_n has a pipeline of two clk edges: the streams and the read
// port are in reset from R0 + 2 to E + 2, and the AXI4-Lite port from the
// first lite_clk edge at or after each of these. lite_rst_n acts at R0 and E.
localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

longint core_low_edge  = 0;
longint core_high_edge = 0;
bit     core_sampled   = 1'b1;
longint lite_low_edge  = 0;
longint lite_high_edge = 0;
bit     lite_sampled   = 1'b1;

function automatic void sample_resets(input bit lite_edge);
  if (rst_n !== 1'b1 && core_sampled) begin
    core_low_edge  = edges;
    core_high_edge = 0;
  end
  if (rst_n === 1'b1 && !core_sampled) begin
    core_high_edge = edges;
  end
  core_sampled = rst_n === 1'b1;
  if (lite_edge) begin
    if (lite_rst_n !== 1'b1 && lite_sampled) begin
      lite_low_edge  = edges;
      lite_high_edge = 0;
    end
    if (lite_rst_n === 1'b1 && !lite_sampled) begin
      lite_high_edge = edges;
    end
    lite_sampled = lite_rst_n === 1'b1;
  end
endfunction

function automatic longint lite_edge_from(input longint number);
  return number % 2 == 1 ? number : number + 1;
endfunction

function automatic longint last_lite_edge();
  return lite_edge_from(edges) == edges ? edges : edges - 1;
endfunction

// Edges S and F of the latest rst_n at the streams and the read port
function automatic longint core_start();
  return core_low_edge == 0 ? NEVER : core_low_edge + 2;
endfunction

function automatic longint core_end();
  return core_high_edge == 0 ? NEVER : core_high_edge + 2;
endfunction

// The same at the AXI4-Lite port
function automatic longint core_lite_start();
  return core_low_edge == 0 ? NEVER : lite_edge_from(core_low_edge + 2);
endfunction

function automatic longint core_lite_end();
  return core_high_edge == 0 ? NEVER : lite_edge_from(core_high_edge + 2);
endfunction

// Edges S and F of the latest lite_rst_n
function automatic longint lite_start_edge();
  return lite_low_edge == 0 ? NEVER : lite_low_edge;
endfunction

function automatic longint lite_end_edge();
  return lite_high_edge == 0 ? NEVER : lite_high_edge;
endfunction

// True in a cycle between edges S and F, judged half a cycle after the edge
function automatic bit core_in_reset();
  return edges >= core_start() && edges < core_end();
endfunction

function automatic bit core_lite_in_reset();
  return last_lite_edge() >= core_lite_start() && last_lite_edge() < core_lite_end();
endfunction

function automatic bit lite_in_reset();
  return last_lite_edge() >= lite_start_edge() && last_lite_edge() < lite_end_edge();
endfunction

// ============================================================================
// Clocks
// ============================================================================

// Both clocks come from one process, so lite_clk rises exactly with every
// second clk edge.
real period_ns = 0.694;

initial begin
  clk      = 1'b0;
  lite_clk = 1'b0;
  if (!$value$plusargs("period_ns=%f", period_ns)) begin
    period_ns = 0.694;
  end
  forever begin
    #(period_ns / 2.0);
    clk      = 1'b1;
    lite_clk = 1'b1;
    edges++;
    sample_resets(1'b1);
    #(period_ns / 2.0);
    clk = 1'b0;
    #(period_ns / 2.0);
    clk      = 1'b1;
    lite_clk = 1'b0;
    edges++;
    sample_resets(1'b0);
    #(period_ns / 2.0);
    clk = 1'b0;
  end
end

task automatic cycles(input int count);
  repeat (count) @(negedge clk);
endtask

// Falling clk edge inside a lite_clk cycle, just after a lite_clk rise
task automatic lite_cycle();
  do begin
    @(negedge clk);
  end while (lite_clk !== 1'b1);
endtask

// Falling clk edge whose next rising edge is also a lite_clk rise
task automatic before_lite_edge();
  do begin
    @(negedge clk);
  end while (lite_clk !== 1'b0);
endtask

// ============================================================================
// Idle port values
// ============================================================================

initial begin
  rst_n         = 1'b0;
  lite_rst_n    = 1'b0;
  scan_en       = 1'b0;
  test_mode     = 1'b0;
  scan_in       = '0;
  rfft_tdata    = '0;
  rfft_tvalid   = 1'b0;
  rfft_tlast    = 1'b0;
  rfft_tuser    = 1'b0;
  det_req_valid = 1'b0;
  det_req_addr  = '0;
  axil_awvalid  = 1'b0;
  axil_awaddr   = '0;
  axil_wvalid   = 1'b0;
  axil_wdata    = '0;
  axil_wstrb    = '0;
  axil_bready   = 1'b0;
  axil_arvalid  = 1'b0;
  axil_araddr   = '0;
  axil_rready   = 1'b0;
end

// ============================================================================
// RTL assertions
// ============================================================================

// The RTL's assertions are guarded by the region copies of rst_n, which keep
// their start state until rst_n has passed the two-stage pipeline, so a
// random start can fire them at the first edges. They are held off from time
// 0 until rst_n has been low at three clk edges (R0 + 2, and one more for the
// slice's engine register). +assert_from_start leaves them on.
initial begin : assertion_hold
  if (!$test$plusargs("assert_from_start")) begin
    $assertoff;
    while (core_low_edge == 0 || edges < core_low_edge + 3) begin
      @(negedge clk);
    end
    $asserton;
  end
end

// ============================================================================
// Case data
// ============================================================================

// Every case folder holds config.hex (chirps, doppler_bins, doppler_step,
// result_shift, beats, map_words, cube_rows), table.hex (128 words, start time
// high, offset low), input.hex ({tuser, tlast, tdata}), map.hex ({tlast,
// tdata}) and cube.hex (cell (r, c) at line r * chirps + c).
string        case_name     [CASE_SLOTS];
bit           case_loaded   [CASE_SLOTS];
int           case_chirps   [CASE_SLOTS];
int           case_bins     [CASE_SLOTS];
int           case_rows     [CASE_SLOTS];
logic [31:0]  case_step     [CASE_SLOTS];
logic [31:0]  case_shift    [CASE_SLOTS];
int           case_beats    [CASE_SLOTS];
int           case_words    [CASE_SLOTS];
logic [63:0]  case_table    [CASE_SLOTS * MAX_CHIRPS];
logic [65:0]  case_input    [CASE_SLOTS * CASE_BEATS];
logic [127:0] case_cube     [CASE_SLOTS * CELLS];
logic [31:0]  case_map_cell [CASE_SLOTS * CELLS];
logic [31:0]  case_map      [CASE_SLOTS * CELLS];

logic [31:0]  file_config   [8];
logic [65:0]  file_input    [CASE_BEATS];
logic [32:0]  file_map      [CELLS];
logic [127:0] file_cube     [CELLS];

int lanes = 4;

function automatic bit file_exists(input string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0) begin
    return 1'b0;
  end
  $fclose(handle);
  return 1'b1;
endfunction

function automatic bit case_files_exist(input string folder);
  string names [5];
  bit    found;
  names = '{"config.hex", "table.hex", "input.hex", "map.hex", "cube.hex"};
  found = 1'b1;
  foreach (names[i]) begin
    if (!file_exists({folder, "/", names[i]})) begin
      fail($sformatf("case file %s/%s cannot be read", folder, names[i]));
      found = 1'b0;
    end
  end
  return found;
endfunction

// Map stream order: for each range group j, each Doppler group g, each slice
// e and each lane l, the word of r = 8j + e and d = gL + l while d < N_d.
function automatic void case_map_order(input int slot, input int lane_count);
  int index;
  int j;
  int g;
  int e;
  int l;
  int d;
  index = 0;
  j = 0;
  g = 0;
  e = 0;
  l = 0;
  while (j < RANGE_BINS / 8) begin
    d = g * lane_count + l;
    if (d < case_bins[slot]) begin
      case_map[slot * CELLS + index] = case_map_cell[slot * CELLS + (8 * j + e) * MAX_CHIRPS + d];
      index++;
    end
    l++;
    if (l == lane_count) begin
      l = 0;
      e++;
      if (e == 8) begin
        e = 0;
        g++;
        if (g * lane_count >= case_bins[slot]) begin
          g = 0;
          j++;
        end
      end
    end
  end
endfunction

task automatic case_load(input int slot, input string folder);
  int chirps;
  int bin_count;
  int beats;
  int words;
  int r;
  int d;
  bit in_order;
  case_name[slot] = folder;
  case_loaded[slot] = 1'b1;
  if (!case_files_exist(folder)) begin
    finish_run();
  end

  // configuration
  foreach (file_config[i]) begin
    file_config[i] = 'x;
  end
  $readmemh({folder, "/config.hex"}, file_config);
  chirps = int'(file_config[0]);
  bin_count   = int'(file_config[1]);
  beats  = int'(file_config[4]);
  words  = int'(file_config[5]);
  case_chirps[slot] = chirps;
  case_bins[slot]   = bin_count;
  case_step[slot]   = file_config[2];
  case_shift[slot]  = file_config[3];
  case_beats[slot]  = beats;
  case_words[slot]  = words;
  case_rows[slot]   = int'(file_config[6]);
  if (chirps < 32 || chirps > MAX_CHIRPS || bin_count < 32 || bin_count > MAX_CHIRPS || beats > CASE_BEATS
      || words != RANGE_BINS * bin_count || case_rows[slot] != (chirps > bin_count ? chirps : bin_count)) begin
    fail($sformatf("%s/config.hex does not describe a case this bench can run", folder));
    finish_run();
  end

  // chirp table
  $readmemh({folder, "/table.hex"}, case_table, slot * MAX_CHIRPS, slot * MAX_CHIRPS + MAX_CHIRPS - 1);

  // input beats
  $readmemh({folder, "/input.hex"}, file_input, 0, beats - 1);
  for (int i = 0; i < beats; i++) begin
    case_input[slot * CASE_BEATS + i] = file_input[i];
  end

  // cube after write-back, cells c < max(N_c, N_d)
  $readmemh({folder, "/cube.hex"}, file_cube, 0, RANGE_BINS * case_rows[slot] - 1);
  for (int i = 0; i < RANGE_BINS * case_rows[slot]; i++) begin
    case_cube[slot * CELLS + (i / case_rows[slot]) * MAX_CHIRPS + i % case_rows[slot]] = file_cube[i];
  end

  // map words by cell
  $readmemh({folder, "/map.hex"}, file_map, 0, words - 1);
  for (int i = 0; i < CELLS; i++) begin
    case_map_cell[slot * CELLS + i] = 'x;
  end
  for (int i = 0; i < words; i++) begin
    r = int'(file_map[i][30:23]);
    d = int'(file_map[i][22:16]);
    if (d >= bin_count || file_map[i][31] !== 1'b0 || file_map[i][32] !== (i == words - 1)) begin
      fail($sformatf("%s/map.hex line %0d is not a map word of this case", folder, i + 2));
    end
    case_map_cell[slot * CELLS + r * MAX_CHIRPS + d] = file_map[i][31:0];
  end

  // the file is written for four or two lanes: check its order against the rule
  for (int lane_count = 4; lane_count >= 2; lane_count -= 2) begin
    case_map_order(slot, lane_count);
    in_order = 1'b1;
    for (int i = 0; i < words && in_order; i++) begin
      in_order = case_map[slot * CELLS + i] === file_map[i][31:0];
    end
    if (in_order) begin
      break;
    end
  end
  if (!in_order) begin
    fail($sformatf("%s/map.hex is in the stream order of neither four nor two lanes", folder));
  end
endtask

// Map order for the lane count that the ID register gives
task automatic case_map_lanes();
  for (int slot = 0; slot < CASE_SLOTS; slot++) begin
    if (case_loaded[slot]) begin
      case_map_order(slot, lanes);
    end
  end
endtask

function automatic logic [15:0] cube_address(input int r, input int c, input int half);
  return {r[7:0], c[6:0], half[0]};
endfunction

function automatic logic [63:0] cube_expected(input int slot, input logic [15:0] address);
  logic [127:0] word;
  word = case_cube[slot * CELLS + int'(address[15:8]) * MAX_CHIRPS + int'(address[7:1])];
  return address[0] ? word[127:64] : word[63:0];
endfunction

// ============================================================================
// AXI4-Lite master
// ============================================================================

// One process drives the bus, one access at a time. A run asks for an access
// with lite_start, which returns once the access is on offer, and collects
// the outcome with lite_wait. When lite_abort is set, an access that meets
// lite_rst_n low is dropped and reported as not done. When reset_on_accept is
// set, rst_n is asserted in the clk cycle right after the address (and data)
// are taken, so that the access is pending at the reset; lite_reset_on_accept
// does the same with lite_rst_n.
bit          lite_abort           = 1'b0;
bit          reset_on_accept      = 1'b0;
bit          lite_reset_on_accept = 1'b0;
bit          lite_request         = 1'b0;
bit          lite_offered         = 1'b0;
bit          lite_request_write;
logic [11:0] lite_request_address;
logic [31:0] lite_request_data;
logic [3:0]  lite_request_strobe;
bit          lite_request_check;
logic [1:0]  lite_expected_response;
logic [31:0] lite_expected_data;
logic [31:0] lite_expected_mask;
string       lite_request_what;
logic [31:0] lite_result_data;
logic [1:0]  lite_result_response;
bit          lite_result_done;
logic        lite_result_det_ready;
bit          lite_result_cut;
longint      lite_result_accept_edge;
longint      lite_result_response_edge;
int          lite_ready_percent   = 100;

function automatic string response_name(input logic [1:0] response);
  case (response)
    RESP_OKAY:   return "OKAY";
    2'b01:       return "EXOKAY";
    RESP_SLVERR: return "SLVERR";
    RESP_DECERR: return "DECERR";
    default:     return $sformatf("%b", response);
  endcase
endfunction

initial begin : lite_master
  bit          address_taken;
  bit          data_taken;
  bit          address_now;
  bit          data_now;
  bit          response_now;
  bit          response_ready;
  bit          response_waiting;
  logic [33:0] response_held;
  int          waited;
  longint      address_edge;
  longint      data_edge;
  longint      response_edge;
  forever begin
    lite_cycle();
    if (!lite_request) begin
      if (monitors_on && !lite_in_reset() && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)) begin
        fail($sformatf("AXI4-Lite response with no access pending (bvalid %b, rvalid %b)", axil_bvalid,
                       axil_rvalid));
      end
    end
    else begin
      lite_result_done     = 1'b0;
      lite_result_data     = 'x;
      lite_result_response = 2'bxx;
      lite_result_cut      = 1'b0;
      address_edge         = 0;
      data_edge            = 0;
      response_edge        = 0;
      address_taken        = 1'b0;
      data_taken           = !lite_request_write;
      response_waiting     = 1'b0;
      waited               = 0;
      if (lite_request_write) begin
        axil_awaddr  = lite_request_address;
        axil_awvalid = 1'b1;
        axil_wdata   = lite_request_data;
        axil_wstrb   = lite_request_strobe;
        axil_wvalid  = 1'b1;
      end
      else begin
        axil_araddr  = lite_request_address;
        axil_arvalid = 1'b1;
      end
      lite_offered = 1'b1;
      forever begin
        response_ready = lite_ready_percent >= 100 || random_percent(RANDOM_LITE, lite_ready_percent);
        axil_bready    = lite_request_write && response_ready;
        axil_rready    = !lite_request_write && response_ready;
        if (lite_request_write) begin
          address_now  = axil_awvalid && axil_awready === 1'b1;
          data_now     = axil_wvalid && axil_wready === 1'b1;
          response_now = axil_bvalid === 1'b1;
          if (axil_rvalid !== 1'b0 && !lite_in_reset()) begin
            fail("AXI4-Lite rvalid during a write");
          end
        end
        else begin
          address_now  = axil_arvalid && axil_arready === 1'b1;
          data_now     = 1'b0;
          response_now = axil_rvalid === 1'b1;
          if (axil_bvalid !== 1'b0 && !lite_in_reset()) begin
            fail("AXI4-Lite bvalid during a read");
          end
        end

        if (response_now && response_edge == 0) begin
          response_edge = edges;
        end

        // a response on offer stays, unchanged, until taken
        if (response_waiting && !lite_in_reset() && !core_lite_in_reset()) begin
          if (!response_now) begin
            fail($sformatf("AXI4-Lite access to 0x%03h: response valid fell before it was taken",
                           lite_request_address));
          end
          else if ((lite_request_write ? {axil_bresp, 32'h0} : {axil_rresp, axil_rdata}) !== response_held) begin
            fail($sformatf("AXI4-Lite access to 0x%03h: response changed before it was taken",
                           lite_request_address));
          end
        end
        response_waiting = response_now && !response_ready;
        response_held    = lite_request_write ? {axil_bresp, 32'h0} : {axil_rresp, axil_rdata};

        if (response_now && response_ready) begin
          if (!(address_taken && data_taken)) begin
            fail($sformatf("AXI4-Lite access to 0x%03h: response before the request was taken",
                           lite_request_address));
          end
          lite_result_response    = lite_request_write ? axil_bresp : axil_rresp;
          lite_result_data        = axil_rdata;
          lite_result_det_ready   = det_req_ready;
        end
        lite_cycle();
        if (address_now) begin
          address_taken = 1'b1;
          address_edge  = edges;
          axil_awvalid  = 1'b0;
          axil_arvalid  = 1'b0;
        end
        if (data_now) begin
          data_taken  = 1'b1;
          data_edge   = edges;
          axil_wvalid = 1'b0;
        end
        if (response_now && response_ready) begin
          lite_result_done = 1'b1;
          break;
        end
        if (address_taken && data_taken) begin
          if (reset_on_accept) begin
            rst_n           = 1'b0;
            reset_on_accept = 1'b0;
          end
          if (lite_reset_on_accept) begin
            lite_rst_n           = 1'b0;
            lite_reset_on_accept = 1'b0;
          end
        end
        if (lite_abort && lite_in_reset()) begin
          break;
        end
        waited++;
        if (waited > LITE_TIMEOUT) begin
          fail($sformatf("AXI4-Lite access to 0x%03h: no response in %0d lite_clk cycles (taken: address %0b, data %0b)",
                         lite_request_address, LITE_TIMEOUT, address_taken, data_taken));
          break;
        end
      end
      axil_awvalid = 1'b0;
      axil_wvalid  = 1'b0;
      axil_bready  = 1'b0;
      axil_arvalid = 1'b0;
      axil_rready  = 1'b0;

      // An access taken at S of rst_n or before, and not answered before S,
      // is answered with SLVERR and read data 0, before a long reset ends. A
      // response that rises at S itself may be either.
      lite_result_accept_edge   = address_edge > data_edge ? address_edge : data_edge;
      lite_result_response_edge = response_edge;
      if (lite_result_done && lite_result_accept_edge <= core_lite_start() && response_edge >= core_lite_start()
          && !(response_edge == core_lite_start() && lite_result_response !== RESP_SLVERR)) begin
        lite_result_cut = 1'b1;
        lite_expected_response = RESP_SLVERR;
        lite_expected_data     = 32'h0;
        lite_expected_mask     = 32'hFFFF_FFFF;
        if (lite_result_response !== RESP_SLVERR || (!lite_request_write && lite_result_data !== 32'h0)) begin
          fail($sformatf("%s 0x%03h taken at edge %0d and cut by rst_n at edge %0d gave %s, data 0x%08h",
                         lite_request_write ? "write to" : "read of", lite_request_address,
                         lite_result_accept_edge, core_lite_start(), response_name(lite_result_response),
                         lite_result_data));
        end
        if (core_lite_end() - core_lite_start() >= 32 && response_edge >= core_lite_end()) begin
          fail($sformatf("%s 0x%03h cut by rst_n answered at edge %0d, after the reset ended at edge %0d",
                         lite_request_write ? "write to" : "read of", lite_request_address, response_edge,
                         core_lite_end()));
        end
      end
      if (lite_request_check && lite_result_done) begin
        if (lite_result_response !== lite_expected_response) begin
          fail($sformatf("%s: %s 0x%03h gave %s, expected %s", lite_request_what,
                         lite_request_write ? "write to" : "read of", lite_request_address,
                         response_name(lite_result_response), response_name(lite_expected_response)));
        end
        else if (!lite_request_write && ((lite_result_data ^ lite_expected_data) & lite_expected_mask) !== 32'h0)
        begin
          fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", lite_request_what,
                         lite_request_address, lite_result_data, lite_expected_data, lite_expected_mask));
        end
      end
      lite_offered = 1'b0;
      lite_request = 1'b0;
    end
  end
end

task automatic lite_start(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe);
  lite_request_write   = write;
  lite_request_address = address;
  lite_request_data    = data;
  lite_request_strobe  = strobe;
  lite_request_check   = 1'b0;
  lite_request         = 1'b1;
  while (!lite_offered && lite_request) begin
    @(negedge clk);
  end
endtask

task automatic lite_wait(output logic [31:0] data, output logic [1:0] response, output bit done);
  while (lite_request) begin
    @(negedge clk);
  end
  data     = lite_result_data;
  response = lite_result_response;
  done     = lite_result_done;
endtask

// An access whose response (and read data under mask) the master checks
task automatic lite_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input logic [1:0] expected_response,
                           input logic [31:0] expected_data, input logic [31:0] mask, input string what);
  lite_request_write     = write;
  lite_request_address   = address;
  lite_request_data      = data;
  lite_request_strobe    = strobe;
  lite_request_check     = 1'b1;
  lite_expected_response = expected_response;
  lite_expected_data     = expected_data;
  lite_expected_mask     = mask;
  lite_request_what      = what;
  lite_request           = 1'b1;
  while (lite_request) begin
    @(negedge clk);
  end
endtask

task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [1:0] response, output bit done);
  logic [31:0] ignored;
  lite_start(1'b1, address, data, strobe);
  lite_wait(ignored, response, done);
endtask

task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         output bit done);
  lite_start(1'b0, address, 32'h0, 4'h0);
  lite_wait(data, response, done);
endtask

task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [1:0] expected, input string what);
  lite_access(1'b1, address, data, strobe, expected, 32'h0, 32'h0, what);
endtask

task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
  write_expect(address, data, 4'hF, RESP_OKAY, what);
endtask

task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input logic [1:0] expected_response, input string what);
  lite_access(1'b0, address, 32'h0, 4'h0, expected_response, expected, mask, what);
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data);
  logic [1:0] response;
  bit         done;
  lite_read(address, data, response, done);
  if (done && response !== RESP_OKAY) begin
    fail($sformatf("read of 0x%03h gave %s", address, response_name(response)));
  end
endtask

task automatic expect_state(input logic [1:0] state, input string what);
  read_expect(REG_STATUS, {30'd0, state}, 32'hFFFF_FEFF, RESP_OKAY, what);
endtask

// Poll STATUS until the frame state is reached
task automatic wait_state(input logic [1:0] state, input int lite_cycles, input string what);
  logic [31:0] status;
  int          polls;
  polls = 0;
  forever begin
    read_register(REG_STATUS, status);
    if (status[1:0] === state) begin
      break;
    end
    polls++;
    if (polls * 4 > lite_cycles) begin
      fail($sformatf("%s: state still %0d, expected %0d", what, status[1:0], state));
      break;
    end
    repeat (16) lite_cycle();
  end
endtask

task automatic check_config(input logic [31:0] chirps, input logic [31:0] bin_count, input logic [31:0] step,
                            input logic [31:0] shift, input string what);
  read_expect(REG_CHIRPS,       chirps,    32'hFFFF_FFFF, RESP_OKAY, {what, ", CHIRPS"});
  read_expect(REG_DOPPLER_BINS, bin_count, 32'hFFFF_FFFF, RESP_OKAY, {what, ", DOPPLER_BINS"});
  read_expect(REG_DOPPLER_STEP, step,      32'hFFFF_FFFF, RESP_OKAY, {what, ", DOPPLER_STEP"});
  read_expect(REG_RESULT_SHIFT, shift,     32'hFFFF_FFFF, RESP_OKAY, {what, ", RESULT_SHIFT"});
endtask

task automatic check_case_config(input int slot, input string what);
  check_config(case_chirps[slot], case_bins[slot], case_step[slot], case_shift[slot], what);
endtask

function automatic logic [11:0] table_address(input int chirp, input int part);
  return REG_TABLE + 12'(8 * chirp + 4 * part);
endfunction

// Chirp table and frame configuration, in HELD
task automatic program_case(input int slot);
  logic [63:0] entry;
  for (int c = 0; c < case_chirps[slot]; c++) begin
    entry = case_table[slot * MAX_CHIRPS + c];
    write_okay(table_address(c, 0), entry[31:0], "chirp table offset");
    write_okay(table_address(c, 1), entry[63:32], "chirp table start time");
  end
  write_okay(REG_CHIRPS,       case_chirps[slot], "CHIRPS");
  write_okay(REG_DOPPLER_BINS, case_bins[slot],   "DOPPLER_BINS");
  write_okay(REG_DOPPLER_STEP, case_step[slot],   "DOPPLER_STEP");
  write_okay(REG_RESULT_SHIFT, case_shift[slot],  "RESULT_SHIFT");
  check_case_config(slot, "configuration read back");
endtask

task automatic check_table(input int slot, input int first, input int count, input string what);
  logic [63:0] entry;
  for (int c = first; c < first + count; c++) begin
    entry = case_table[slot * MAX_CHIRPS + c];
    read_expect(table_address(c, 0), entry[31:0],  32'hFFFF_FFFF, RESP_OKAY, {what, ", chirp offset"});
    read_expect(table_address(c, 1), entry[63:32], 32'hFFFF_FFFF, RESP_OKAY, {what, ", chirp start time"});
  end
endtask

task automatic release_frame(input string what);
  write_okay(REG_CONTROL, 32'h1, what);
  if (lite_result_det_ready !== 1'b0) begin
    fail($sformatf("%s: det_req_ready is %b when the release is answered", what, lite_result_det_ready));
  end
  expect_state(STATE_IDLE, {what, ": state after release"});
endtask

// ============================================================================
// Resets
// ============================================================================

// From S until F a port takes and offers no transfer: every ready and valid
// output behind the reset is low. The AXI4-Lite responses are left out under
// rst_n, since an access cut by it is answered during the reset.
always @(negedge clk) begin
  if (edges > 0) begin
    if (core_in_reset()) begin
      if (rfft_tready !== 1'b0) fail($sformatf("rfft_tready is %b at R0 + %0d of rst_n", rfft_tready,
                                               edges - core_low_edge));
      if (map_tvalid !== 1'b0) fail($sformatf("map_tvalid is %b at R0 + %0d of rst_n", map_tvalid,
                                              edges - core_low_edge));
      if (det_req_ready !== 1'b0) fail($sformatf("det_req_ready is %b at R0 + %0d of rst_n", det_req_ready,
                                                 edges - core_low_edge));
      if (det_rsp_valid !== 1'b0) fail($sformatf("det_rsp_valid is %b at R0 + %0d of rst_n", det_rsp_valid,
                                                 edges - core_low_edge));
    end
    if (core_lite_in_reset() || lite_in_reset()) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
        fail($sformatf("AXI4-Lite ready in reset (awready %b, wready %b, arready %b; R0 + %0d of %s)", axil_awready,
                       axil_wready, axil_arready, lite_in_reset() ? edges - lite_low_edge : edges - core_low_edge,
                       lite_in_reset() ? "lite_rst_n" : "rst_n"));
      end
    end
    if (lite_in_reset() && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)) begin
      fail($sformatf("AXI4-Lite response valid in reset (bvalid %b, rvalid %b; R0 + %0d of lite_rst_n)", axil_bvalid,
                     axil_rvalid, edges - lite_low_edge));
    end
  end
end

// Both resets from power-up; released so that the first edge that samples
// them high is a lite_clk edge.
task automatic reset_all();
  rst_n      = 1'b0;
  lite_rst_n = 1'b0;
  cycles(12);
  before_lite_edge();
  rst_n      = 1'b1;
  lite_rst_n = 1'b1;
  monitors_on = 1'b1;
  lite_cycle();
endtask

// ============================================================================
// Range-FFT stream driver
// ============================================================================

int     input_taken      = 0;
longint input_last_edge  = 0;
bit     input_garbage    = 1'b0;

// Sends beats first..last-1 of a case. Gaps drop tvalid for one to four
// cycles and, with input_garbage, put random data and flags on the bus.
task automatic stream_beats(input int slot, input int first, input int last, input int gap_percent,
                            input int timeout);
  logic [65:0] beat;
  int          waited;
  @(negedge clk);
  for (int i = first; i < last; i++) begin
    beat = case_input[slot * CASE_BEATS + i];
    rfft_tdata  = beat[63:0];
    rfft_tlast  = beat[64];
    rfft_tuser  = beat[65];
    rfft_tvalid = 1'b1;
    waited      = 0;
    forever begin
      if (rfft_tready === 1'b1) begin
        input_last_edge = edges + 1;
        @(negedge clk);
        break;
      end
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s beat %0d: rfft_tready low for %0d cycles", case_name[slot], i, timeout));
        rfft_tvalid = 1'b0;
        return;
      end
    end
    input_taken++;
    if (gap_percent > 0 && random_percent(RANDOM_INPUT, gap_percent)) begin
      rfft_tvalid = 1'b0;
      if (input_garbage) begin
        rfft_tdata = {random_draw(RANDOM_INPUT), random_draw(RANDOM_INPUT)};
        rfft_tlast = random_draw(RANDOM_INPUT) % 2 == 1;
        rfft_tuser = random_draw(RANDOM_INPUT) % 2 == 1;
      end
      cycles(1 + random_draw(RANDOM_INPUT) % 4);
    end
  end
  rfft_tvalid = 1'b0;
  rfft_tlast  = 1'b0;
  rfft_tuser  = 1'b0;
endtask

task automatic stream_case(input int slot, input int gap_percent);
  input_taken = 0;
  stream_beats(slot, 0, case_beats[slot], gap_percent, 4000);
endtask

// ============================================================================
// Map stream checker
// ============================================================================

// Settings are changed on a rising edge, away from the falling edge on which
// the checker acts.
int          map_slot          = 0;
bit          map_active        = 1'b0;
int          map_index         = 0;
longint      map_last_edge     = 0;
int          map_ready_percent = 100;
int          map_stall_length  = 0;
bit          map_stall_armed   = 1'b0;
int          map_stall_left    = 0;
int          map_end_words     = 0;
int          map_end_period    = 2;
bit          map_waiting       = 1'b0;
logic [32:0] map_held_word;
bit          det_open_at_map_end = 1'b0;
bit          det_closed        = 1'b0;
bit          det_offer         = 1'b0;

initial begin
  map_tready = 1'b0;
end

always @(negedge clk) begin
  bit          ready;
  logic [31:0] expected;
  if (monitors_on) begin
    if (map_stall_armed && map_tvalid === 1'b1) begin
      map_stall_armed = 1'b0;
      map_stall_left  = map_stall_length;
    end
    if (map_stall_left > 0) begin
      ready = 1'b0;
      map_stall_left--;
    end
    else if (map_end_words > 0 && map_active && map_index >= case_words[map_slot] - map_end_words) begin
      ready = edges % map_end_period == 0;
    end
    else if (map_ready_percent < 100) begin
      ready = random_percent(RANDOM_MAP, map_ready_percent);
    end
    else begin
      ready = 1'b1;
    end
    map_tready = ready;

    // AXI4-Stream: a word on offer stays, unchanged, until taken, and a
    // reset ends the frame's stream at S
    if (core_in_reset()) begin
      map_waiting = 1'b0;
      map_active  = 1'b0;
    end
    if (map_waiting) begin
      if (map_tvalid !== 1'b1) begin
        fail("map_tvalid fell before the word was taken");
      end
      else if ({map_tlast, map_tdata} !== map_held_word) begin
        fail($sformatf("map word changed from 0x%09h to 0x%09h before it was taken", map_held_word,
                       {map_tlast, map_tdata}));
      end
    end
    map_waiting   = map_tvalid === 1'b1 && !ready;
    map_held_word = {map_tlast, map_tdata};

    if (map_tvalid === 1'b1 && ready) begin
      if (!map_active) begin
        fail($sformatf("map word 0x%08h outside a frame", map_tdata));
      end
      else if (map_index >= case_words[map_slot]) begin
        fail($sformatf("%s: map word 0x%08h after the last one", case_name[map_slot], map_tdata));
      end
      else begin
        expected = case_map[map_slot * CELLS + map_index];
        if (map_tdata !== expected) begin
          fail($sformatf("%s: map word %0d (r %0d, d %0d) is 0x%08h, expected 0x%08h", case_name[map_slot],
                         map_index, expected[30:23], expected[22:16], map_tdata, expected));
        end
        if (map_tlast !== (map_index == case_words[map_slot] - 1)) begin
          fail($sformatf("%s: map_tlast is %b on word %0d of %0d", case_name[map_slot], map_tlast, map_index,
                         case_words[map_slot]));
        end
        if (map_index == case_words[map_slot] - 1) begin
          map_last_edge = edges + 1;
          if (det_open_at_map_end) begin
            det_closed          = 1'b0;
            det_offer           = 1'b0;
            det_open_at_map_end = 1'b0;
          end
        end
        map_index++;
      end
    end
    else if (map_tvalid !== 1'b0 && map_tvalid !== 1'b1) begin
      fail("map_tvalid is unknown");
    end
  end
end

task automatic map_expect(input int slot);
  @(posedge clk);
  map_slot   = slot;
  map_index  = 0;
  map_active = 1'b1;
endtask

task automatic map_stop();
  @(posedge clk);
  map_active = 1'b0;
endtask

task automatic wait_map_done(input int timeout, input string what);
  int waited;
  waited = 0;
  while (map_index < case_words[map_slot]) begin
    @(negedge clk);
    waited++;
    if (waited > timeout) begin
      fail($sformatf("%s: %0d of %0d map words after %0d cycles", what, map_index, case_words[map_slot], timeout));
      break;
    end
  end
endtask

// ============================================================================
// Detection read port
// ============================================================================

// A read job sends the addresses in det_list and checks each response
// against the cube of det_slot. det_offer keeps a request on offer while the
// port must refuse it (det_closed).
logic [15:0] det_list [$];
logic [15:0] det_inflight [$];
int          det_slot          = 0;
bit          det_job           = 1'b0;
int          det_sent          = 0;
int          det_received      = 0;
int          det_dropped       = 0;
int          det_req_percent   = 100;
int          det_rsp_percent   = 100;
int          det_rsp_block     = 0;
bit          det_check_data    = 1'b1;
bit          det_hold          = 1'b0;
bit          det_started       = 1'b0;
int          det_refused       = 0;
longint      det_first_edge    = 0;
longint      det_last_edge     = 0;
bit          det_rsp_waiting   = 1'b0;
logic [63:0] det_rsp_held;

always @(negedge clk) begin
  bit          rsp_ready;
  logic [15:0] address;
  logic [63:0] expected;
  if (monitors_on) begin
    // responses
    if (det_rsp_block > 0) begin
      rsp_ready = 1'b0;
      det_rsp_block--;
    end
    else if (det_rsp_percent < 100) begin
      rsp_ready = random_percent(RANDOM_READ, det_rsp_percent);
    end
    else begin
      rsp_ready = 1'b1;
    end
    det_rsp_ready = rsp_ready;

    // reads taken at S or before and not answered are dropped by rst_n
    if (core_in_reset()) begin
      det_rsp_waiting = 1'b0;
      det_dropped += det_inflight.size();
      det_inflight.delete();
    end
    if (det_rsp_waiting) begin
      if (det_rsp_valid !== 1'b1) begin
        fail("det_rsp_valid fell before the response was taken");
      end
      else if (det_rsp_data !== det_rsp_held) begin
        fail("det_rsp_data changed before the response was taken");
      end
    end
    det_rsp_waiting = det_rsp_valid === 1'b1 && !rsp_ready;
    det_rsp_held    = det_rsp_data;
    if (det_rsp_valid === 1'b1 && rsp_ready) begin
      if (det_inflight.size() == 0) begin
        fail($sformatf("det response 0x%016h without a request", det_rsp_data));
      end
      else begin
        address  = det_inflight.pop_front();
        expected = cube_expected(det_slot, address);
        if (det_check_data && det_rsp_data !== expected) begin
          fail($sformatf("%s: det read r %0d c %0d half %0d gave 0x%016h, expected 0x%016h", case_name[det_slot],
                         address[15:8], address[7:1], address[0], det_rsp_data, expected));
        end
        det_received++;
        det_last_edge = edges + 1;
      end
    end
    else if (det_rsp_valid !== 1'b0 && det_rsp_valid !== 1'b1) begin
      fail("det_rsp_valid is unknown");
    end

    // requests: a request on offer stays until taken, unless the job is cut
    if (!det_hold) begin
      if (det_job && det_sent < det_list.size()
          && (det_req_percent >= 100 || random_percent(RANDOM_READ, det_req_percent))) begin
        det_req_valid = 1'b1;
        det_req_addr  = det_list[det_sent];
      end
      else if (det_offer) begin
        det_req_valid = 1'b1;
        det_req_addr  = 16'(random_draw(RANDOM_READ));
      end
      else begin
        det_req_valid = 1'b0;
      end
    end
    else if (!det_job && !det_offer) begin
      det_req_valid = 1'b0;
    end
    det_hold = 1'b0;
    if (det_closed && det_req_ready !== 1'b0) begin
      fail($sformatf("det_req_ready is %b outside HELD", det_req_ready));
    end
    if (det_req_valid && det_req_ready === 1'b1) begin
      if (det_job && det_sent < det_list.size() && det_req_addr === det_list[det_sent]) begin
        det_inflight.push_back(det_req_addr);
        det_sent++;
        if (!det_started) begin
          det_started    = 1'b1;
          det_first_edge = edges + 1;
        end
      end
      else begin
        fail($sformatf("det request 0x%04h taken while none should be", det_req_addr));
      end
    end
    else if (det_req_valid) begin
      det_hold = 1'b1;
      if (det_started && det_sent < det_list.size()) begin
        det_refused++;
      end
    end
  end
end

// Addresses of every cell of a case, or of every stride-th range bin
task automatic det_list_cube(input int slot, input int stride, input int offset);
  det_list.delete();
  for (int r = offset; r < RANGE_BINS; r += stride) begin
    for (int c = 0; c < case_rows[slot]; c++) begin
      det_list.push_back(cube_address(r, c, 0));
      det_list.push_back(cube_address(r, c, 1));
    end
  end
endtask

task automatic det_start(input int slot);
  @(posedge clk);
  det_slot     = slot;
  det_sent     = 0;
  det_received = 0;
  det_dropped  = 0;
  det_refused  = 0;
  det_started  = 1'b0;
  det_job      = 1'b1;
endtask

task automatic det_wait(input int timeout, input string what);
  int waited;
  waited = 0;
  while (det_received + det_dropped < det_list.size()) begin
    @(negedge clk);
    waited++;
    if (waited > timeout) begin
      fail($sformatf("%s: %0d of %0d reads sent and %0d answered after %0d cycles", what, det_sent, det_list.size(),
                     det_received, timeout));
      break;
    end
  end
  @(posedge clk);
  det_job = 1'b0;
  det_inflight.delete();
endtask

task automatic read_cube(input int slot, input int stride, input int offset, input string what);
  det_list_cube(slot, stride, offset);
  det_start(slot);
  det_wait(det_list.size() * 8 + 2000, what);
endtask

// ============================================================================
// Frame steps
// ============================================================================

// Frame time allowance: twice the MAC cycles, 128 x N_c x ceil(N_d / L)
function automatic int frame_allowance(input int slot);
  return 2 * 128 * case_chirps[slot] * ((case_bins[slot] + lanes - 1) / lanes) + 50000;
endfunction

task automatic finish_frame(input int slot, input int frames, input string what);
  wait_map_done(frame_allowance(slot), what);
  wait_state(STATE_HELD, 4000, {what, ": held after the last map word"});
  read_expect(REG_FRAME_COUNT, frames, 32'hFFFF_FFFF, RESP_OKAY, {what, ": FRAME_COUNT"});
  read_expect(REG_STATUS, 32'h0, 32'h0000_0100, RESP_OKAY, {what, ": framing_error"});
endtask

// Watchdog in clk cycles
task automatic watchdog(input longint limit);
  fork
    begin
      while (edges < limit && error_count < ERROR_LIMIT) begin
        cycles(256);
      end
      if (error_count < ERROR_LIMIT) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", limit));
      end
      finish_run();
    end
  join_none
endtask
