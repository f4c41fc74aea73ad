// ============================================================================
// lapis_dpu.sv : Doppler processor top with spine and eight slices
// ============================================================================

module lapis_dpu
  import dpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chain 8 is the lite_clk chain, which is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  // ---- Range-FFT stream ---------------------------------------------------
  input  logic [63:0] rfft_tdata,
  input  logic        rfft_tvalid,
  input  logic        rfft_tlast,
  input  logic        rfft_tuser,
  output logic        rfft_tready,

  // ---- Map stream ---------------------------------------------------------
  output logic [31:0] map_tdata,
  output logic        map_tvalid,
  output logic        map_tlast,
  input  logic        map_tready,

  // ---- Detection read port ------------------------------------------------
  input  logic        det_req_valid,
  input  logic [15:0] det_req_addr,
  output logic        det_req_ready,
  output logic        det_rsp_valid,
  output logic [63:0] det_rsp_data,
  input  logic        det_rsp_ready,

  // ---- AXI4-Lite ----------------------------------------------------------
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp
);

  // Twiddle data and schedule fields on the trunk
  localparam int TRUNK_CONTROL = 6;
  localparam int TRUNK_DATA    = 32*LANES + 48;

  // Cycles the sequencer waits after its last write-back slot before it
  // trusts slice_idle: twiddle delay, trunk, slice and return path
  localparam int IDLE_GUARD = 32;

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n passes a register beside its pin and then one register for each
  // region: the west end, the centre, the east end and each slice beside its
  // spine port. Every clk-domain register and each slice's rst_n pin take
  // their region's copy, so the domain enters and leaves reset on one edge,
  // two edges after the pin. The region copies are equal registers, which
  // synthesis keeps apart.
  logic              pin_rst_n;
  logic              west_rst_n;
  logic              centre_rst_n;
  logic              east_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    west_rst_n   <= pin_rst_n;
    centre_rst_n <= pin_rst_n;
    east_rst_n   <= pin_rst_n;
    slice_rst_n  <= {SLICES{pin_rst_n}};
  end

  // lite_rst_n goes to the register block unregistered, since its pin lies
  // at the east end beside the AXI4-Lite port.

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic [7:0]  cfg_chirps;
  logic [7:0]  cfg_bins;
  logic [31:0] cfg_step;
  logic [2:0]  cfg_shift;
  logic [1:0]  frame_state;
  logic        framing_error;
  logic [31:0] frame_count;
  logic        release_frame;
  logic        table_cancel;
  logic        table_req;
  logic        table_write;
  logic [6:0]  table_index;
  logic        table_time;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  dpu_regs u_regs (
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .clk             (clk),
    .rst_n           (east_rst_n),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .cfg_chirps      (cfg_chirps),
    .cfg_bins        (cfg_bins),
    .cfg_step        (cfg_step),
    .cfg_shift       (cfg_shift),
    .frame_state     (frame_state),
    .framing_error   (framing_error),
    .frame_count     (frame_count),
    .release_frame   (release_frame),
    .table_cancel    (table_cancel),
    .table_req       (table_req),
    .table_write     (table_write),
    .table_index     (table_index),
    .table_time      (table_time),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  // ==========================================================================
  // Frame input, correction and cube writer (west end)
  // ==========================================================================

  logic [7:0]  frame_chirps;
  logic [7:0]  frame_bins;
  logic [31:0] frame_step;
  logic        frame_start;
  logic        input_done;
  logic        offset_req;
  logic [6:0]  offset_index;
  logic        offset_valid;
  logic [31:0] offset_data;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [6:0]  beat_chirp;
  logic [7:0]  beat_range;
  logic        beat_second;
  logic [31:0] chirp_offset;

  dpu_frame_input u_frame_input (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .rfft_tdata    (rfft_tdata),
    .rfft_tvalid   (rfft_tvalid),
    .rfft_tlast    (rfft_tlast),
    .rfft_tuser    (rfft_tuser),
    .rfft_tready   (rfft_tready),
    .state         (frame_state),
    .frame_chirps  (frame_chirps),
    .release_frame (release_frame),
    .frame_start   (frame_start),
    .input_done    (input_done),
    .framing_error (framing_error),
    .offset_req    (offset_req),
    .offset_index  (offset_index),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_chirp    (beat_chirp),
    .beat_range    (beat_range),
    .beat_second   (beat_second),
    .chirp_offset  (chirp_offset)
  );

  logic        corrected_valid;
  logic [63:0] corrected_data;
  logic [6:0]  corrected_chirp;
  logic [7:0]  corrected_range;
  logic        corrected_second;
  logic        correction_busy;

  dpu_correction u_correction (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_chirp   (beat_chirp),
    .beat_range   (beat_range),
    .beat_second  (beat_second),
    .chirp_offset (chirp_offset),
    .out_valid    (corrected_valid),
    .out_data     (corrected_data),
    .out_chirp    (corrected_chirp),
    .out_range    (corrected_range),
    .out_second   (corrected_second),
    .busy         (correction_busy)
  );

  logic         writer_valid;
  logic [2:0]   writer_slice;
  logic [3:0]   writer_bank;
  logic [7:0]   writer_word;
  logic [127:0] writer_data;
  logic         writer_busy;

  dpu_cube_writer u_cube_writer (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .in_valid     (corrected_valid),
    .in_data      (corrected_data),
    .in_chirp     (corrected_chirp),
    .in_range     (corrected_range),
    .in_second    (corrected_second),
    .wr_req_valid (writer_valid),
    .wr_req_slice (writer_slice),
    .wr_req_bank  (writer_bank),
    .wr_req_word  (writer_word),
    .wr_req_data  (writer_data),
    .busy         (writer_busy)
  );

  // ---- Writer hops to the hub ---------------------------------------------
  logic         writer_hop_valid;
  logic [142:0] writer_hop_data;
  logic         hub_writer_valid;
  logic [2:0]   hub_writer_slice;
  logic [3:0]   hub_writer_bank;
  logic [7:0]   hub_writer_word;
  logic [127:0] hub_writer_data;

  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (143)
  ) u_writer_hop_west (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .control_in  (writer_valid),
    .data_in     ({writer_slice, writer_bank, writer_word, writer_data}),
    .control_out (writer_hop_valid),
    .data_out    (writer_hop_data)
  );

  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (143)
  ) u_writer_hop_centre (
    .clk         (clk),
    .rst_n       (centre_rst_n),
    .control_in  (writer_hop_valid),
    .data_in     (writer_hop_data),
    .control_out (hub_writer_valid),
    .data_out    ({hub_writer_slice, hub_writer_bank, hub_writer_word, hub_writer_data})
  );

  // ==========================================================================
  // Sequencer, chirp table and twiddle generator (spine centre)
  // ==========================================================================

  logic                                   held_next;
  logic                                   map_room;
  logic                                   map_idle;
  logic                                   map_reserve;
  logic [$clog2(SLICES*LANES+1)-1:0]      map_reserve_words;
  logic                                   slices_idle;
  logic                                   step_engine_on;
  logic                                   step_mac_valid;
  logic                                   step_mac_first;
  logic                                   step_mac_last;
  logic [6:0]                             step_mac_c;
  logic                                   step_mac_half;
  logic [6:0]                             step_mac_d0;
  logic [7:0]                             step_mac_nd;
  logic [4:0]                             step_mac_j;
  logic [1:0]                             step_mac_k;
  logic [1:0]                             step_op;
  logic [6:0]                             step_op_index;
  logic [4:0]                             step_op_j;
  logic [1:0]                             step_op_k;
  logic                                   step_op_half;
  logic [2:0]                             step_shift;
  logic [31:0]                            step_freq;
  logic                                   time_req;
  logic [6:0]                             time_index;

  dpu_sequencer #(
    .IDLE_GUARD (IDLE_GUARD)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (centre_rst_n),
    .cfg_chirps        (cfg_chirps),
    .cfg_bins          (cfg_bins),
    .cfg_step          (cfg_step),
    .cfg_shift         (cfg_shift),
    .release_frame     (release_frame),
    .frame_start       (frame_start),
    .input_done        (input_done),
    .input_busy        (correction_busy || writer_busy),
    .state             (frame_state),
    .held_next         (held_next),
    .frame_count       (frame_count),
    .frame_chirps      (frame_chirps),
    .frame_bins        (frame_bins),
    .frame_step        (frame_step),
    .map_room          (map_room),
    .map_idle          (map_idle),
    .map_reserve       (map_reserve),
    .map_reserve_words (map_reserve_words),
    .slices_idle       (slices_idle),
    .time_req          (time_req),
    .time_index        (time_index),
    .sched_engine_on   (step_engine_on),
    .sched_mac_valid   (step_mac_valid),
    .sched_mac_first   (step_mac_first),
    .sched_mac_last    (step_mac_last),
    .sched_mac_c       (step_mac_c),
    .sched_mac_half    (step_mac_half),
    .sched_mac_d0      (step_mac_d0),
    .sched_mac_nd      (step_mac_nd),
    .sched_mac_j       (step_mac_j),
    .sched_mac_k       (step_mac_k),
    .sched_op          (step_op),
    .sched_op_index    (step_op_index),
    .sched_op_j        (step_op_j),
    .sched_op_k        (step_op_k),
    .sched_op_half     (step_op_half),
    .sched_shift       (step_shift),
    .sched_freq        (step_freq)
  );

  logic [LANES-1:0][31:0] time_data;

  dpu_chirp_table #(
    .TIME_COPIES (LANES)
  ) u_chirp_table (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .time_req      (time_req),
    .time_index    (time_index),
    .time_data     (time_data),
    .offset_req    (offset_req),
    .offset_index  (offset_index),
    .offset_valid  (offset_valid),
    .offset_data   (offset_data),
    .access_cancel (table_cancel),
    .access_req    (table_req),
    .access_write  (table_write),
    .access_index  (table_index),
    .access_time   (table_time),
    .access_wdata  (table_wdata),
    .access_done   (table_done),
    .access_rdata  (table_rdata)
  );

  logic [TRUNK_CONTROL-1:0] trunk_control;
  logic [TRUNK_DATA-1:0]    trunk_data;

  dpu_twiddle_gen u_twiddle_gen (
    .clk             (clk),
    .rst_n           (centre_rst_n),
    .step_engine_on  (step_engine_on),
    .step_mac_valid  (step_mac_valid),
    .step_mac_first  (step_mac_first),
    .step_mac_last   (step_mac_last),
    .step_mac_c      (step_mac_c),
    .step_mac_half   (step_mac_half),
    .step_mac_d0     (step_mac_d0),
    .step_mac_nd     (step_mac_nd),
    .step_mac_j      (step_mac_j),
    .step_mac_k      (step_mac_k),
    .step_op         (step_op),
    .step_op_index   (step_op_index),
    .step_op_j       (step_op_j),
    .step_op_k       (step_op_k),
    .step_op_half    (step_op_half),
    .step_shift      (step_shift),
    .step_freq       (step_freq),
    .frame_step      (frame_step),
    .time_data       (time_data),
    .twid_data       (trunk_data[TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (trunk_control[5]),
    .sched_mac_valid (trunk_control[4]),
    .sched_mac_first (trunk_control[3]),
    .sched_mac_last  (trunk_control[2]),
    .sched_op        (trunk_control[1:0]),
    .sched_mac_c     (trunk_data[47:41]),
    .sched_mac_half  (trunk_data[40]),
    .sched_mac_d0    (trunk_data[39:33]),
    .sched_mac_nd    (trunk_data[32:25]),
    .sched_mac_j     (trunk_data[24:20]),
    .sched_mac_k     (trunk_data[19:18]),
    .sched_op_index  (trunk_data[17:11]),
    .sched_op_j      (trunk_data[10:6]),
    .sched_op_k      (trunk_data[5:4]),
    .sched_op_half   (trunk_data[3]),
    .sched_shift     (trunk_data[2:0])
  );

  // ==========================================================================
  // Twiddle and schedule trunk
  // ==========================================================================

  // Each trunk leaves the centre and taps the inner pair after one stage and
  // the outer pair after two. The inner pair's tap adds a balancing stage so
  // that every slice sees the same step in the same cycle.
  logic [TRUNK_CONTROL-1:0] west_inner_control;
  logic [TRUNK_DATA-1:0]    west_inner_data;
  logic [TRUNK_CONTROL-1:0] east_inner_control;
  logic [TRUNK_DATA-1:0]    east_inner_data;
  logic [3:0][TRUNK_CONTROL-1:0] pair_control;
  logic [3:0][TRUNK_DATA-1:0]    pair_data;
  dpu_spine_stage #(
    .CONTROL_WIDTH (TRUNK_CONTROL),
    .DATA_WIDTH    (TRUNK_DATA)
  ) u_trunk_west_inner (
    .clk         (clk),
    .rst_n       (centre_rst_n),
    .control_in  (trunk_control),
    .data_in     (trunk_data),
    .control_out (west_inner_control),
    .data_out    (west_inner_data)
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (TRUNK_CONTROL),
    .DATA_WIDTH    (TRUNK_DATA)
  ) u_trunk_west_outer (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .control_in  (west_inner_control),
    .data_in     (west_inner_data),
    .control_out (pair_control[0]),
    .data_out    (pair_data[0])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (TRUNK_CONTROL),
    .DATA_WIDTH    (TRUNK_DATA)
  ) u_trunk_west_balance (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .control_in  (west_inner_control),
    .data_in     (west_inner_data),
    .control_out (pair_control[1]),
    .data_out    (pair_data[1])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (TRUNK_CONTROL),
    .DATA_WIDTH    (TRUNK_DATA)
  ) u_trunk_east_inner (
    .clk         (clk),
    .rst_n       (centre_rst_n),
    .control_in  (trunk_control),
    .data_in     (trunk_data),
    .control_out (east_inner_control),
    .data_out    (east_inner_data)
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (TRUNK_CONTROL),
    .DATA_WIDTH    (TRUNK_DATA)
  ) u_trunk_east_outer (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  (east_inner_control),
    .data_in     (east_inner_data),
    .control_out (pair_control[3]),
    .data_out    (pair_data[3])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (TRUNK_CONTROL),
    .DATA_WIDTH    (TRUNK_DATA)
  ) u_trunk_east_balance (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .control_in  (east_inner_control),
    .data_in     (east_inner_data),
    .control_out (pair_control[2]),
    .data_out    (pair_data[2])
  );
  // ==========================================================================
  // Spine crossbar
  // ==========================================================================

  logic [SLICES-1:0]        slice_eng_req_valid;
  logic [SLICES-1:0]        slice_eng_req_write;
  logic [SLICES-1:0][1:0]   slice_eng_req_lane;
  logic [SLICES-1:0][2:0]   slice_eng_req_slice;
  logic [SLICES-1:0][3:0]   slice_eng_req_bank;
  logic [SLICES-1:0][7:0]   slice_eng_req_word;
  logic [SLICES-1:0][31:0]  slice_eng_req_data;
  logic [SLICES-1:0]        hub_eng_req_valid;
  logic [SLICES-1:0]        hub_eng_req_write;
  logic [SLICES-1:0][1:0]   hub_eng_req_lane;
  logic [SLICES-1:0][2:0]   hub_eng_req_slice;
  logic [SLICES-1:0][3:0]   hub_eng_req_bank;
  logic [SLICES-1:0][7:0]   hub_eng_req_word;
  logic [SLICES-1:0][31:0]  hub_eng_req_data;
  logic [SLICES-1:0]        hub_bank_req_valid;
  logic [SLICES-1:0]        hub_bank_req_write;
  logic [SLICES-1:0][3:0]   hub_bank_req_mask;
  logic [SLICES-1:0][3:0]   hub_bank_req_bank;
  logic [SLICES-1:0][7:0]   hub_bank_req_word;
  logic [SLICES-1:0][127:0] hub_bank_req_data;
  logic [SLICES-1:0]        slice_bank_req_valid;
  logic [SLICES-1:0]        slice_bank_req_write;
  logic [SLICES-1:0][3:0]   slice_bank_req_mask;
  logic [SLICES-1:0][3:0]   slice_bank_req_bank;
  logic [SLICES-1:0][7:0]   slice_bank_req_word;
  logic [SLICES-1:0][127:0] slice_bank_req_data;
  logic [SLICES-1:0]        slice_bank_rsp_valid;
  logic [SLICES-1:0][63:0]  slice_bank_rsp_data;
  logic [SLICES-1:0]        hub_bank_rsp_valid;
  logic [SLICES-1:0][63:0]  hub_bank_rsp_data;
  logic [SLICES-1:0]        hub_eng_rsp_valid;
  logic [SLICES-1:0][31:0]  hub_eng_rsp_data;
  logic [SLICES-1:0]        slice_eng_rsp_valid;
  logic [SLICES-1:0][31:0]  slice_eng_rsp_data;
  logic [SLICES-1:0]        slice_map_valid;
  logic [SLICES-1:0][31:0]  slice_map_data;
  logic [SLICES-1:0]        port_map_valid;
  logic [SLICES-1:0][31:0]  port_map_data;
  logic [SLICES-1:0]        slice_idle;
  logic                     reader_valid;
  logic [2:0]               reader_slice;
  logic [3:0]               reader_bank;
  logic [7:0]               reader_word;
  logic                     reader_half;
  logic                     hub_reader_valid;
  logic [2:0]               hub_reader_slice;
  logic [3:0]               hub_reader_bank;
  logic [7:0]               hub_reader_word;
  logic                     hub_reader_half;
  logic                     hub_reader_rsp_valid;
  logic [63:0]              hub_reader_rsp_data;
  logic                     reader_rsp_valid;
  logic [63:0]              reader_rsp_data;

  dpu_xbar_hub u_hub (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .eng_req_valid  (hub_eng_req_valid),
    .eng_req_write  (hub_eng_req_write),
    .eng_req_lane   (hub_eng_req_lane),
    .eng_req_slice  (hub_eng_req_slice),
    .eng_req_bank   (hub_eng_req_bank),
    .eng_req_word   (hub_eng_req_word),
    .eng_req_data   (hub_eng_req_data),
    .wr_req_valid   (hub_writer_valid),
    .wr_req_slice   (hub_writer_slice),
    .wr_req_bank    (hub_writer_bank),
    .wr_req_word    (hub_writer_word),
    .wr_req_data    (hub_writer_data),
    .rd_req_valid   (hub_reader_valid),
    .rd_req_slice   (hub_reader_slice),
    .rd_req_bank    (hub_reader_bank),
    .rd_req_word    (hub_reader_word),
    .rd_req_half    (hub_reader_half),
    .bank_req_valid (hub_bank_req_valid),
    .bank_req_write (hub_bank_req_write),
    .bank_req_mask  (hub_bank_req_mask),
    .bank_req_bank  (hub_bank_req_bank),
    .bank_req_word  (hub_bank_req_word),
    .bank_req_data  (hub_bank_req_data),
    .bank_rsp_valid (hub_bank_rsp_valid),
    .bank_rsp_data  (hub_bank_rsp_data),
    .eng_rsp_valid  (hub_eng_rsp_valid),
    .eng_rsp_data   (hub_eng_rsp_data),
    .rd_rsp_valid   (hub_reader_rsp_valid),
    .rd_rsp_data    (hub_reader_rsp_data)
  );

  // ==========================================================================
  // Read port (east end)
  // ==========================================================================

  dpu_read_port u_read_port (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .held_next     (held_next),
    .det_req_valid (det_req_valid),
    .det_req_addr  (det_req_addr),
    .det_req_ready (det_req_ready),
    .det_rsp_valid (det_rsp_valid),
    .det_rsp_data  (det_rsp_data),
    .det_rsp_ready (det_rsp_ready),
    .rd_req_valid  (reader_valid),
    .rd_req_slice  (reader_slice),
    .rd_req_bank   (reader_bank),
    .rd_req_word   (reader_word),
    .rd_req_half   (reader_half),
    .rd_rsp_valid  (reader_rsp_valid),
    .rd_rsp_data   (reader_rsp_data)
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (16)
  ) u_reader_hop_request (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  (reader_valid),
    .data_in     ({reader_slice, reader_bank, reader_word, reader_half}),
    .control_out (hub_reader_valid),
    .data_out    ({hub_reader_slice, hub_reader_bank, hub_reader_word, hub_reader_half})
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (64)
  ) u_reader_hop_response (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  (hub_reader_rsp_valid),
    .data_in     (hub_reader_rsp_data),
    .control_out (reader_rsp_valid),
    .data_out    (reader_rsp_data)
  );
  // ==========================================================================
  // Map unit (east end)
  // ==========================================================================

  // The two slices of a pair present their map words in disjoint cycles, so
  // each pair's words are gated and merged beside its spine ports, and one
  // bus a pair takes two return stages to the unit. The idle flags are
  // merged the same way. Every slice has the same stage count, so the fixed
  // word slots stay disjoint at the unit.
  localparam int PAIRS = SLICES / 2;

  logic [PAIRS-1:0]        pair_map_valid;
  logic [PAIRS-1:0][31:0]  pair_map_data;
  logic [PAIRS-1:0]        pair_idle;
  logic [PAIRS-1:0]        middle_map_valid;
  logic [PAIRS-1:0][31:0]  middle_map_data;
  logic [PAIRS-1:0]        middle_idle;
  logic [PAIRS-1:0]        return_map_valid;
  logic [PAIRS-1:0][31:0]  return_map_data;
  logic [PAIRS-1:0]        return_idle;
  logic [SLICES-1:0]       near_idle;

  always_comb begin
    for (int q = 0; q < PAIRS; q++) begin
      pair_map_valid[q] = port_map_valid[2*q] || port_map_valid[2*q+1];
      pair_map_data[q]  = (port_map_valid[2*q] ? port_map_data[2*q] : 32'd0)
                        | (port_map_valid[2*q+1] ? port_map_data[2*q+1] : 32'd0);
      pair_idle[q]      = near_idle[2*q] && near_idle[2*q+1];
    end
  end

  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_0_first (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .control_in  ({pair_map_valid[0], pair_idle[0]}),
    .data_in     (pair_map_data[0]),
    .control_out ({middle_map_valid[0], middle_idle[0]}),
    .data_out    (middle_map_data[0])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_0_second (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  ({middle_map_valid[0], middle_idle[0]}),
    .data_in     (middle_map_data[0]),
    .control_out ({return_map_valid[0], return_idle[0]}),
    .data_out    (return_map_data[0])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_1_first (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .control_in  ({pair_map_valid[1], pair_idle[1]}),
    .data_in     (pair_map_data[1]),
    .control_out ({middle_map_valid[1], middle_idle[1]}),
    .data_out    (middle_map_data[1])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_1_second (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  ({middle_map_valid[1], middle_idle[1]}),
    .data_in     (middle_map_data[1]),
    .control_out ({return_map_valid[1], return_idle[1]}),
    .data_out    (return_map_data[1])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_2_first (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .control_in  ({pair_map_valid[2], pair_idle[2]}),
    .data_in     (pair_map_data[2]),
    .control_out ({middle_map_valid[2], middle_idle[2]}),
    .data_out    (middle_map_data[2])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_2_second (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  ({middle_map_valid[2], middle_idle[2]}),
    .data_in     (middle_map_data[2]),
    .control_out ({return_map_valid[2], return_idle[2]}),
    .data_out    (return_map_data[2])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_3_first (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .control_in  ({pair_map_valid[3], pair_idle[3]}),
    .data_in     (pair_map_data[3]),
    .control_out ({middle_map_valid[3], middle_idle[3]}),
    .data_out    (middle_map_data[3])
  );
  dpu_spine_stage #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (32)
  ) u_map_return_3_second (
    .clk         (clk),
    .rst_n       (east_rst_n),
    .control_in  ({middle_map_valid[3], middle_idle[3]}),
    .data_in     (middle_map_data[3]),
    .control_out ({return_map_valid[3], return_idle[3]}),
    .data_out    (return_map_data[3])
  );
  // slice_idle takes the same first register as the map words in the port
  for (genvar e = 0; e < SLICES; e++) begin : g_near_idle
    always_ff @(posedge clk) begin
      if (!slice_rst_n[e]) begin
        near_idle[e] <= 1'b0;
      end else begin
        near_idle[e] <= slice_idle[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      slices_idle <= 1'b0;
    end else begin
      slices_idle <= &return_idle;
    end
  end

  dpu_map_unit #(
    .SOURCES (PAIRS)
  ) u_map_unit (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .slice_map_valid   (return_map_valid),
    .slice_map_data    (return_map_data),
    .map_reserve       (map_reserve),
    .map_reserve_words (map_reserve_words),
    .doppler_bins      (frame_bins),
    .map_room          (map_room),
    .map_idle          (map_idle),
    .map_tdata         (map_tdata),
    .map_tvalid        (map_tvalid),
    .map_tlast         (map_tlast),
    .map_tready        (map_tready)
  );

  // ==========================================================================
  // Slices and their spine ports
  // ==========================================================================

  // Pair p holds slices 2p (north) and 2p + 1 (south), pair 0 at the west end.
  // ---- Slice 0, pair 0 north ----
  dpu_spine_port u_spine_port_0 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[0]),
    .slice_eng_req_valid  (slice_eng_req_valid[0]),
    .slice_eng_req_write  (slice_eng_req_write[0]),
    .slice_eng_req_lane   (slice_eng_req_lane[0]),
    .slice_eng_req_slice  (slice_eng_req_slice[0]),
    .slice_eng_req_bank   (slice_eng_req_bank[0]),
    .slice_eng_req_word   (slice_eng_req_word[0]),
    .slice_eng_req_data   (slice_eng_req_data[0]),
    .hub_eng_req_valid    (hub_eng_req_valid[0]),
    .hub_eng_req_write    (hub_eng_req_write[0]),
    .hub_eng_req_lane     (hub_eng_req_lane[0]),
    .hub_eng_req_slice    (hub_eng_req_slice[0]),
    .hub_eng_req_bank     (hub_eng_req_bank[0]),
    .hub_eng_req_word     (hub_eng_req_word[0]),
    .hub_eng_req_data     (hub_eng_req_data[0]),
    .hub_bank_req_valid   (hub_bank_req_valid[0]),
    .hub_bank_req_write   (hub_bank_req_write[0]),
    .hub_bank_req_mask    (hub_bank_req_mask[0]),
    .hub_bank_req_bank    (hub_bank_req_bank[0]),
    .hub_bank_req_word    (hub_bank_req_word[0]),
    .hub_bank_req_data    (hub_bank_req_data[0]),
    .slice_bank_req_valid (slice_bank_req_valid[0]),
    .slice_bank_req_write (slice_bank_req_write[0]),
    .slice_bank_req_mask  (slice_bank_req_mask[0]),
    .slice_bank_req_bank  (slice_bank_req_bank[0]),
    .slice_bank_req_word  (slice_bank_req_word[0]),
    .slice_bank_req_data  (slice_bank_req_data[0]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[0]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[0]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[0]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[0]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[0]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[0]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[0]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[0]),
    .slice_map_valid      (slice_map_valid[0]),
    .slice_map_data       (slice_map_data[0]),
    .unit_map_valid       (port_map_valid[0]),
    .unit_map_data        (port_map_data[0])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_0_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_0_scan_out[2:0], scan_in[0]}),
    .scan_out        (slice_0_scan_out),
    .slice_index     (3'd0),
    .eng_req_valid   (slice_eng_req_valid[0]),
    .eng_req_write   (slice_eng_req_write[0]),
    .eng_req_lane    (slice_eng_req_lane[0]),
    .eng_req_slice   (slice_eng_req_slice[0]),
    .eng_req_bank    (slice_eng_req_bank[0]),
    .eng_req_word    (slice_eng_req_word[0]),
    .eng_req_data    (slice_eng_req_data[0]),
    .eng_rsp_valid   (slice_eng_rsp_valid[0]),
    .eng_rsp_data    (slice_eng_rsp_data[0]),
    .bank_req_valid  (slice_bank_req_valid[0]),
    .bank_req_write  (slice_bank_req_write[0]),
    .bank_req_mask   (slice_bank_req_mask[0]),
    .bank_req_bank   (slice_bank_req_bank[0]),
    .bank_req_word   (slice_bank_req_word[0]),
    .bank_req_data   (slice_bank_req_data[0]),
    .bank_rsp_valid  (slice_bank_rsp_valid[0]),
    .bank_rsp_data   (slice_bank_rsp_data[0]),
    .twid_data       (pair_data[0][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[0][5]),
    .sched_mac_valid (pair_control[0][4]),
    .sched_mac_first (pair_control[0][3]),
    .sched_mac_last  (pair_control[0][2]),
    .sched_mac_c     (pair_data[0][47:41]),
    .sched_mac_half  (pair_data[0][40]),
    .sched_mac_d0    (pair_data[0][39:33]),
    .sched_mac_nd    (pair_data[0][32:25]),
    .sched_mac_j     (pair_data[0][24:20]),
    .sched_mac_k     (pair_data[0][19:18]),
    .sched_op        (pair_control[0][1:0]),
    .sched_op_index  (pair_data[0][17:11]),
    .sched_op_j      (pair_data[0][10:6]),
    .sched_op_k      (pair_data[0][5:4]),
    .sched_op_half   (pair_data[0][3]),
    .sched_shift     (pair_data[0][2:0]),
    .map_valid       (slice_map_valid[0]),
    .map_data        (slice_map_data[0]),
    .slice_idle      (slice_idle[0])
  );

  // ---- Slice 1, pair 0 south ----
  dpu_spine_port u_spine_port_1 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[1]),
    .slice_eng_req_valid  (slice_eng_req_valid[1]),
    .slice_eng_req_write  (slice_eng_req_write[1]),
    .slice_eng_req_lane   (slice_eng_req_lane[1]),
    .slice_eng_req_slice  (slice_eng_req_slice[1]),
    .slice_eng_req_bank   (slice_eng_req_bank[1]),
    .slice_eng_req_word   (slice_eng_req_word[1]),
    .slice_eng_req_data   (slice_eng_req_data[1]),
    .hub_eng_req_valid    (hub_eng_req_valid[1]),
    .hub_eng_req_write    (hub_eng_req_write[1]),
    .hub_eng_req_lane     (hub_eng_req_lane[1]),
    .hub_eng_req_slice    (hub_eng_req_slice[1]),
    .hub_eng_req_bank     (hub_eng_req_bank[1]),
    .hub_eng_req_word     (hub_eng_req_word[1]),
    .hub_eng_req_data     (hub_eng_req_data[1]),
    .hub_bank_req_valid   (hub_bank_req_valid[1]),
    .hub_bank_req_write   (hub_bank_req_write[1]),
    .hub_bank_req_mask    (hub_bank_req_mask[1]),
    .hub_bank_req_bank    (hub_bank_req_bank[1]),
    .hub_bank_req_word    (hub_bank_req_word[1]),
    .hub_bank_req_data    (hub_bank_req_data[1]),
    .slice_bank_req_valid (slice_bank_req_valid[1]),
    .slice_bank_req_write (slice_bank_req_write[1]),
    .slice_bank_req_mask  (slice_bank_req_mask[1]),
    .slice_bank_req_bank  (slice_bank_req_bank[1]),
    .slice_bank_req_word  (slice_bank_req_word[1]),
    .slice_bank_req_data  (slice_bank_req_data[1]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[1]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[1]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[1]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[1]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[1]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[1]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[1]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[1]),
    .slice_map_valid      (slice_map_valid[1]),
    .slice_map_data       (slice_map_data[1]),
    .unit_map_valid       (port_map_valid[1]),
    .unit_map_data        (port_map_data[1])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_1_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_1_scan_out[2:0], scan_in[1]}),
    .scan_out        (slice_1_scan_out),
    .slice_index     (3'd1),
    .eng_req_valid   (slice_eng_req_valid[1]),
    .eng_req_write   (slice_eng_req_write[1]),
    .eng_req_lane    (slice_eng_req_lane[1]),
    .eng_req_slice   (slice_eng_req_slice[1]),
    .eng_req_bank    (slice_eng_req_bank[1]),
    .eng_req_word    (slice_eng_req_word[1]),
    .eng_req_data    (slice_eng_req_data[1]),
    .eng_rsp_valid   (slice_eng_rsp_valid[1]),
    .eng_rsp_data    (slice_eng_rsp_data[1]),
    .bank_req_valid  (slice_bank_req_valid[1]),
    .bank_req_write  (slice_bank_req_write[1]),
    .bank_req_mask   (slice_bank_req_mask[1]),
    .bank_req_bank   (slice_bank_req_bank[1]),
    .bank_req_word   (slice_bank_req_word[1]),
    .bank_req_data   (slice_bank_req_data[1]),
    .bank_rsp_valid  (slice_bank_rsp_valid[1]),
    .bank_rsp_data   (slice_bank_rsp_data[1]),
    .twid_data       (pair_data[0][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[0][5]),
    .sched_mac_valid (pair_control[0][4]),
    .sched_mac_first (pair_control[0][3]),
    .sched_mac_last  (pair_control[0][2]),
    .sched_mac_c     (pair_data[0][47:41]),
    .sched_mac_half  (pair_data[0][40]),
    .sched_mac_d0    (pair_data[0][39:33]),
    .sched_mac_nd    (pair_data[0][32:25]),
    .sched_mac_j     (pair_data[0][24:20]),
    .sched_mac_k     (pair_data[0][19:18]),
    .sched_op        (pair_control[0][1:0]),
    .sched_op_index  (pair_data[0][17:11]),
    .sched_op_j      (pair_data[0][10:6]),
    .sched_op_k      (pair_data[0][5:4]),
    .sched_op_half   (pair_data[0][3]),
    .sched_shift     (pair_data[0][2:0]),
    .map_valid       (slice_map_valid[1]),
    .map_data        (slice_map_data[1]),
    .slice_idle      (slice_idle[1])
  );

  // ---- Slice 2, pair 1 north ----
  dpu_spine_port u_spine_port_2 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[2]),
    .slice_eng_req_valid  (slice_eng_req_valid[2]),
    .slice_eng_req_write  (slice_eng_req_write[2]),
    .slice_eng_req_lane   (slice_eng_req_lane[2]),
    .slice_eng_req_slice  (slice_eng_req_slice[2]),
    .slice_eng_req_bank   (slice_eng_req_bank[2]),
    .slice_eng_req_word   (slice_eng_req_word[2]),
    .slice_eng_req_data   (slice_eng_req_data[2]),
    .hub_eng_req_valid    (hub_eng_req_valid[2]),
    .hub_eng_req_write    (hub_eng_req_write[2]),
    .hub_eng_req_lane     (hub_eng_req_lane[2]),
    .hub_eng_req_slice    (hub_eng_req_slice[2]),
    .hub_eng_req_bank     (hub_eng_req_bank[2]),
    .hub_eng_req_word     (hub_eng_req_word[2]),
    .hub_eng_req_data     (hub_eng_req_data[2]),
    .hub_bank_req_valid   (hub_bank_req_valid[2]),
    .hub_bank_req_write   (hub_bank_req_write[2]),
    .hub_bank_req_mask    (hub_bank_req_mask[2]),
    .hub_bank_req_bank    (hub_bank_req_bank[2]),
    .hub_bank_req_word    (hub_bank_req_word[2]),
    .hub_bank_req_data    (hub_bank_req_data[2]),
    .slice_bank_req_valid (slice_bank_req_valid[2]),
    .slice_bank_req_write (slice_bank_req_write[2]),
    .slice_bank_req_mask  (slice_bank_req_mask[2]),
    .slice_bank_req_bank  (slice_bank_req_bank[2]),
    .slice_bank_req_word  (slice_bank_req_word[2]),
    .slice_bank_req_data  (slice_bank_req_data[2]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[2]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[2]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[2]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[2]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[2]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[2]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[2]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[2]),
    .slice_map_valid      (slice_map_valid[2]),
    .slice_map_data       (slice_map_data[2]),
    .unit_map_valid       (port_map_valid[2]),
    .unit_map_data        (port_map_data[2])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_2_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_2_scan_out[2:0], scan_in[2]}),
    .scan_out        (slice_2_scan_out),
    .slice_index     (3'd2),
    .eng_req_valid   (slice_eng_req_valid[2]),
    .eng_req_write   (slice_eng_req_write[2]),
    .eng_req_lane    (slice_eng_req_lane[2]),
    .eng_req_slice   (slice_eng_req_slice[2]),
    .eng_req_bank    (slice_eng_req_bank[2]),
    .eng_req_word    (slice_eng_req_word[2]),
    .eng_req_data    (slice_eng_req_data[2]),
    .eng_rsp_valid   (slice_eng_rsp_valid[2]),
    .eng_rsp_data    (slice_eng_rsp_data[2]),
    .bank_req_valid  (slice_bank_req_valid[2]),
    .bank_req_write  (slice_bank_req_write[2]),
    .bank_req_mask   (slice_bank_req_mask[2]),
    .bank_req_bank   (slice_bank_req_bank[2]),
    .bank_req_word   (slice_bank_req_word[2]),
    .bank_req_data   (slice_bank_req_data[2]),
    .bank_rsp_valid  (slice_bank_rsp_valid[2]),
    .bank_rsp_data   (slice_bank_rsp_data[2]),
    .twid_data       (pair_data[1][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[1][5]),
    .sched_mac_valid (pair_control[1][4]),
    .sched_mac_first (pair_control[1][3]),
    .sched_mac_last  (pair_control[1][2]),
    .sched_mac_c     (pair_data[1][47:41]),
    .sched_mac_half  (pair_data[1][40]),
    .sched_mac_d0    (pair_data[1][39:33]),
    .sched_mac_nd    (pair_data[1][32:25]),
    .sched_mac_j     (pair_data[1][24:20]),
    .sched_mac_k     (pair_data[1][19:18]),
    .sched_op        (pair_control[1][1:0]),
    .sched_op_index  (pair_data[1][17:11]),
    .sched_op_j      (pair_data[1][10:6]),
    .sched_op_k      (pair_data[1][5:4]),
    .sched_op_half   (pair_data[1][3]),
    .sched_shift     (pair_data[1][2:0]),
    .map_valid       (slice_map_valid[2]),
    .map_data        (slice_map_data[2]),
    .slice_idle      (slice_idle[2])
  );

  // ---- Slice 3, pair 1 south ----
  dpu_spine_port u_spine_port_3 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[3]),
    .slice_eng_req_valid  (slice_eng_req_valid[3]),
    .slice_eng_req_write  (slice_eng_req_write[3]),
    .slice_eng_req_lane   (slice_eng_req_lane[3]),
    .slice_eng_req_slice  (slice_eng_req_slice[3]),
    .slice_eng_req_bank   (slice_eng_req_bank[3]),
    .slice_eng_req_word   (slice_eng_req_word[3]),
    .slice_eng_req_data   (slice_eng_req_data[3]),
    .hub_eng_req_valid    (hub_eng_req_valid[3]),
    .hub_eng_req_write    (hub_eng_req_write[3]),
    .hub_eng_req_lane     (hub_eng_req_lane[3]),
    .hub_eng_req_slice    (hub_eng_req_slice[3]),
    .hub_eng_req_bank     (hub_eng_req_bank[3]),
    .hub_eng_req_word     (hub_eng_req_word[3]),
    .hub_eng_req_data     (hub_eng_req_data[3]),
    .hub_bank_req_valid   (hub_bank_req_valid[3]),
    .hub_bank_req_write   (hub_bank_req_write[3]),
    .hub_bank_req_mask    (hub_bank_req_mask[3]),
    .hub_bank_req_bank    (hub_bank_req_bank[3]),
    .hub_bank_req_word    (hub_bank_req_word[3]),
    .hub_bank_req_data    (hub_bank_req_data[3]),
    .slice_bank_req_valid (slice_bank_req_valid[3]),
    .slice_bank_req_write (slice_bank_req_write[3]),
    .slice_bank_req_mask  (slice_bank_req_mask[3]),
    .slice_bank_req_bank  (slice_bank_req_bank[3]),
    .slice_bank_req_word  (slice_bank_req_word[3]),
    .slice_bank_req_data  (slice_bank_req_data[3]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[3]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[3]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[3]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[3]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[3]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[3]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[3]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[3]),
    .slice_map_valid      (slice_map_valid[3]),
    .slice_map_data       (slice_map_data[3]),
    .unit_map_valid       (port_map_valid[3]),
    .unit_map_data        (port_map_data[3])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_3_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_3_scan_out[2:0], scan_in[3]}),
    .scan_out        (slice_3_scan_out),
    .slice_index     (3'd3),
    .eng_req_valid   (slice_eng_req_valid[3]),
    .eng_req_write   (slice_eng_req_write[3]),
    .eng_req_lane    (slice_eng_req_lane[3]),
    .eng_req_slice   (slice_eng_req_slice[3]),
    .eng_req_bank    (slice_eng_req_bank[3]),
    .eng_req_word    (slice_eng_req_word[3]),
    .eng_req_data    (slice_eng_req_data[3]),
    .eng_rsp_valid   (slice_eng_rsp_valid[3]),
    .eng_rsp_data    (slice_eng_rsp_data[3]),
    .bank_req_valid  (slice_bank_req_valid[3]),
    .bank_req_write  (slice_bank_req_write[3]),
    .bank_req_mask   (slice_bank_req_mask[3]),
    .bank_req_bank   (slice_bank_req_bank[3]),
    .bank_req_word   (slice_bank_req_word[3]),
    .bank_req_data   (slice_bank_req_data[3]),
    .bank_rsp_valid  (slice_bank_rsp_valid[3]),
    .bank_rsp_data   (slice_bank_rsp_data[3]),
    .twid_data       (pair_data[1][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[1][5]),
    .sched_mac_valid (pair_control[1][4]),
    .sched_mac_first (pair_control[1][3]),
    .sched_mac_last  (pair_control[1][2]),
    .sched_mac_c     (pair_data[1][47:41]),
    .sched_mac_half  (pair_data[1][40]),
    .sched_mac_d0    (pair_data[1][39:33]),
    .sched_mac_nd    (pair_data[1][32:25]),
    .sched_mac_j     (pair_data[1][24:20]),
    .sched_mac_k     (pair_data[1][19:18]),
    .sched_op        (pair_control[1][1:0]),
    .sched_op_index  (pair_data[1][17:11]),
    .sched_op_j      (pair_data[1][10:6]),
    .sched_op_k      (pair_data[1][5:4]),
    .sched_op_half   (pair_data[1][3]),
    .sched_shift     (pair_data[1][2:0]),
    .map_valid       (slice_map_valid[3]),
    .map_data        (slice_map_data[3]),
    .slice_idle      (slice_idle[3])
  );

  // ---- Slice 4, pair 2 north ----
  dpu_spine_port u_spine_port_4 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[4]),
    .slice_eng_req_valid  (slice_eng_req_valid[4]),
    .slice_eng_req_write  (slice_eng_req_write[4]),
    .slice_eng_req_lane   (slice_eng_req_lane[4]),
    .slice_eng_req_slice  (slice_eng_req_slice[4]),
    .slice_eng_req_bank   (slice_eng_req_bank[4]),
    .slice_eng_req_word   (slice_eng_req_word[4]),
    .slice_eng_req_data   (slice_eng_req_data[4]),
    .hub_eng_req_valid    (hub_eng_req_valid[4]),
    .hub_eng_req_write    (hub_eng_req_write[4]),
    .hub_eng_req_lane     (hub_eng_req_lane[4]),
    .hub_eng_req_slice    (hub_eng_req_slice[4]),
    .hub_eng_req_bank     (hub_eng_req_bank[4]),
    .hub_eng_req_word     (hub_eng_req_word[4]),
    .hub_eng_req_data     (hub_eng_req_data[4]),
    .hub_bank_req_valid   (hub_bank_req_valid[4]),
    .hub_bank_req_write   (hub_bank_req_write[4]),
    .hub_bank_req_mask    (hub_bank_req_mask[4]),
    .hub_bank_req_bank    (hub_bank_req_bank[4]),
    .hub_bank_req_word    (hub_bank_req_word[4]),
    .hub_bank_req_data    (hub_bank_req_data[4]),
    .slice_bank_req_valid (slice_bank_req_valid[4]),
    .slice_bank_req_write (slice_bank_req_write[4]),
    .slice_bank_req_mask  (slice_bank_req_mask[4]),
    .slice_bank_req_bank  (slice_bank_req_bank[4]),
    .slice_bank_req_word  (slice_bank_req_word[4]),
    .slice_bank_req_data  (slice_bank_req_data[4]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[4]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[4]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[4]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[4]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[4]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[4]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[4]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[4]),
    .slice_map_valid      (slice_map_valid[4]),
    .slice_map_data       (slice_map_data[4]),
    .unit_map_valid       (port_map_valid[4]),
    .unit_map_data        (port_map_data[4])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_4_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_4_scan_out[2:0], scan_in[4]}),
    .scan_out        (slice_4_scan_out),
    .slice_index     (3'd4),
    .eng_req_valid   (slice_eng_req_valid[4]),
    .eng_req_write   (slice_eng_req_write[4]),
    .eng_req_lane    (slice_eng_req_lane[4]),
    .eng_req_slice   (slice_eng_req_slice[4]),
    .eng_req_bank    (slice_eng_req_bank[4]),
    .eng_req_word    (slice_eng_req_word[4]),
    .eng_req_data    (slice_eng_req_data[4]),
    .eng_rsp_valid   (slice_eng_rsp_valid[4]),
    .eng_rsp_data    (slice_eng_rsp_data[4]),
    .bank_req_valid  (slice_bank_req_valid[4]),
    .bank_req_write  (slice_bank_req_write[4]),
    .bank_req_mask   (slice_bank_req_mask[4]),
    .bank_req_bank   (slice_bank_req_bank[4]),
    .bank_req_word   (slice_bank_req_word[4]),
    .bank_req_data   (slice_bank_req_data[4]),
    .bank_rsp_valid  (slice_bank_rsp_valid[4]),
    .bank_rsp_data   (slice_bank_rsp_data[4]),
    .twid_data       (pair_data[2][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[2][5]),
    .sched_mac_valid (pair_control[2][4]),
    .sched_mac_first (pair_control[2][3]),
    .sched_mac_last  (pair_control[2][2]),
    .sched_mac_c     (pair_data[2][47:41]),
    .sched_mac_half  (pair_data[2][40]),
    .sched_mac_d0    (pair_data[2][39:33]),
    .sched_mac_nd    (pair_data[2][32:25]),
    .sched_mac_j     (pair_data[2][24:20]),
    .sched_mac_k     (pair_data[2][19:18]),
    .sched_op        (pair_control[2][1:0]),
    .sched_op_index  (pair_data[2][17:11]),
    .sched_op_j      (pair_data[2][10:6]),
    .sched_op_k      (pair_data[2][5:4]),
    .sched_op_half   (pair_data[2][3]),
    .sched_shift     (pair_data[2][2:0]),
    .map_valid       (slice_map_valid[4]),
    .map_data        (slice_map_data[4]),
    .slice_idle      (slice_idle[4])
  );

  // ---- Slice 5, pair 2 south ----
  dpu_spine_port u_spine_port_5 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[5]),
    .slice_eng_req_valid  (slice_eng_req_valid[5]),
    .slice_eng_req_write  (slice_eng_req_write[5]),
    .slice_eng_req_lane   (slice_eng_req_lane[5]),
    .slice_eng_req_slice  (slice_eng_req_slice[5]),
    .slice_eng_req_bank   (slice_eng_req_bank[5]),
    .slice_eng_req_word   (slice_eng_req_word[5]),
    .slice_eng_req_data   (slice_eng_req_data[5]),
    .hub_eng_req_valid    (hub_eng_req_valid[5]),
    .hub_eng_req_write    (hub_eng_req_write[5]),
    .hub_eng_req_lane     (hub_eng_req_lane[5]),
    .hub_eng_req_slice    (hub_eng_req_slice[5]),
    .hub_eng_req_bank     (hub_eng_req_bank[5]),
    .hub_eng_req_word     (hub_eng_req_word[5]),
    .hub_eng_req_data     (hub_eng_req_data[5]),
    .hub_bank_req_valid   (hub_bank_req_valid[5]),
    .hub_bank_req_write   (hub_bank_req_write[5]),
    .hub_bank_req_mask    (hub_bank_req_mask[5]),
    .hub_bank_req_bank    (hub_bank_req_bank[5]),
    .hub_bank_req_word    (hub_bank_req_word[5]),
    .hub_bank_req_data    (hub_bank_req_data[5]),
    .slice_bank_req_valid (slice_bank_req_valid[5]),
    .slice_bank_req_write (slice_bank_req_write[5]),
    .slice_bank_req_mask  (slice_bank_req_mask[5]),
    .slice_bank_req_bank  (slice_bank_req_bank[5]),
    .slice_bank_req_word  (slice_bank_req_word[5]),
    .slice_bank_req_data  (slice_bank_req_data[5]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[5]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[5]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[5]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[5]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[5]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[5]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[5]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[5]),
    .slice_map_valid      (slice_map_valid[5]),
    .slice_map_data       (slice_map_data[5]),
    .unit_map_valid       (port_map_valid[5]),
    .unit_map_data        (port_map_data[5])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_5_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_5_scan_out[2:0], scan_in[5]}),
    .scan_out        (slice_5_scan_out),
    .slice_index     (3'd5),
    .eng_req_valid   (slice_eng_req_valid[5]),
    .eng_req_write   (slice_eng_req_write[5]),
    .eng_req_lane    (slice_eng_req_lane[5]),
    .eng_req_slice   (slice_eng_req_slice[5]),
    .eng_req_bank    (slice_eng_req_bank[5]),
    .eng_req_word    (slice_eng_req_word[5]),
    .eng_req_data    (slice_eng_req_data[5]),
    .eng_rsp_valid   (slice_eng_rsp_valid[5]),
    .eng_rsp_data    (slice_eng_rsp_data[5]),
    .bank_req_valid  (slice_bank_req_valid[5]),
    .bank_req_write  (slice_bank_req_write[5]),
    .bank_req_mask   (slice_bank_req_mask[5]),
    .bank_req_bank   (slice_bank_req_bank[5]),
    .bank_req_word   (slice_bank_req_word[5]),
    .bank_req_data   (slice_bank_req_data[5]),
    .bank_rsp_valid  (slice_bank_rsp_valid[5]),
    .bank_rsp_data   (slice_bank_rsp_data[5]),
    .twid_data       (pair_data[2][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[2][5]),
    .sched_mac_valid (pair_control[2][4]),
    .sched_mac_first (pair_control[2][3]),
    .sched_mac_last  (pair_control[2][2]),
    .sched_mac_c     (pair_data[2][47:41]),
    .sched_mac_half  (pair_data[2][40]),
    .sched_mac_d0    (pair_data[2][39:33]),
    .sched_mac_nd    (pair_data[2][32:25]),
    .sched_mac_j     (pair_data[2][24:20]),
    .sched_mac_k     (pair_data[2][19:18]),
    .sched_op        (pair_control[2][1:0]),
    .sched_op_index  (pair_data[2][17:11]),
    .sched_op_j      (pair_data[2][10:6]),
    .sched_op_k      (pair_data[2][5:4]),
    .sched_op_half   (pair_data[2][3]),
    .sched_shift     (pair_data[2][2:0]),
    .map_valid       (slice_map_valid[5]),
    .map_data        (slice_map_data[5]),
    .slice_idle      (slice_idle[5])
  );

  // ---- Slice 6, pair 3 north ----
  dpu_spine_port u_spine_port_6 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[6]),
    .slice_eng_req_valid  (slice_eng_req_valid[6]),
    .slice_eng_req_write  (slice_eng_req_write[6]),
    .slice_eng_req_lane   (slice_eng_req_lane[6]),
    .slice_eng_req_slice  (slice_eng_req_slice[6]),
    .slice_eng_req_bank   (slice_eng_req_bank[6]),
    .slice_eng_req_word   (slice_eng_req_word[6]),
    .slice_eng_req_data   (slice_eng_req_data[6]),
    .hub_eng_req_valid    (hub_eng_req_valid[6]),
    .hub_eng_req_write    (hub_eng_req_write[6]),
    .hub_eng_req_lane     (hub_eng_req_lane[6]),
    .hub_eng_req_slice    (hub_eng_req_slice[6]),
    .hub_eng_req_bank     (hub_eng_req_bank[6]),
    .hub_eng_req_word     (hub_eng_req_word[6]),
    .hub_eng_req_data     (hub_eng_req_data[6]),
    .hub_bank_req_valid   (hub_bank_req_valid[6]),
    .hub_bank_req_write   (hub_bank_req_write[6]),
    .hub_bank_req_mask    (hub_bank_req_mask[6]),
    .hub_bank_req_bank    (hub_bank_req_bank[6]),
    .hub_bank_req_word    (hub_bank_req_word[6]),
    .hub_bank_req_data    (hub_bank_req_data[6]),
    .slice_bank_req_valid (slice_bank_req_valid[6]),
    .slice_bank_req_write (slice_bank_req_write[6]),
    .slice_bank_req_mask  (slice_bank_req_mask[6]),
    .slice_bank_req_bank  (slice_bank_req_bank[6]),
    .slice_bank_req_word  (slice_bank_req_word[6]),
    .slice_bank_req_data  (slice_bank_req_data[6]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[6]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[6]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[6]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[6]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[6]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[6]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[6]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[6]),
    .slice_map_valid      (slice_map_valid[6]),
    .slice_map_data       (slice_map_data[6]),
    .unit_map_valid       (port_map_valid[6]),
    .unit_map_data        (port_map_data[6])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_6_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_6_scan_out[2:0], scan_in[6]}),
    .scan_out        (slice_6_scan_out),
    .slice_index     (3'd6),
    .eng_req_valid   (slice_eng_req_valid[6]),
    .eng_req_write   (slice_eng_req_write[6]),
    .eng_req_lane    (slice_eng_req_lane[6]),
    .eng_req_slice   (slice_eng_req_slice[6]),
    .eng_req_bank    (slice_eng_req_bank[6]),
    .eng_req_word    (slice_eng_req_word[6]),
    .eng_req_data    (slice_eng_req_data[6]),
    .eng_rsp_valid   (slice_eng_rsp_valid[6]),
    .eng_rsp_data    (slice_eng_rsp_data[6]),
    .bank_req_valid  (slice_bank_req_valid[6]),
    .bank_req_write  (slice_bank_req_write[6]),
    .bank_req_mask   (slice_bank_req_mask[6]),
    .bank_req_bank   (slice_bank_req_bank[6]),
    .bank_req_word   (slice_bank_req_word[6]),
    .bank_req_data   (slice_bank_req_data[6]),
    .bank_rsp_valid  (slice_bank_rsp_valid[6]),
    .bank_rsp_data   (slice_bank_rsp_data[6]),
    .twid_data       (pair_data[3][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[3][5]),
    .sched_mac_valid (pair_control[3][4]),
    .sched_mac_first (pair_control[3][3]),
    .sched_mac_last  (pair_control[3][2]),
    .sched_mac_c     (pair_data[3][47:41]),
    .sched_mac_half  (pair_data[3][40]),
    .sched_mac_d0    (pair_data[3][39:33]),
    .sched_mac_nd    (pair_data[3][32:25]),
    .sched_mac_j     (pair_data[3][24:20]),
    .sched_mac_k     (pair_data[3][19:18]),
    .sched_op        (pair_control[3][1:0]),
    .sched_op_index  (pair_data[3][17:11]),
    .sched_op_j      (pair_data[3][10:6]),
    .sched_op_k      (pair_data[3][5:4]),
    .sched_op_half   (pair_data[3][3]),
    .sched_shift     (pair_data[3][2:0]),
    .map_valid       (slice_map_valid[6]),
    .map_data        (slice_map_data[6]),
    .slice_idle      (slice_idle[6])
  );

  // ---- Slice 7, pair 3 south ----
  dpu_spine_port u_spine_port_7 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[7]),
    .slice_eng_req_valid  (slice_eng_req_valid[7]),
    .slice_eng_req_write  (slice_eng_req_write[7]),
    .slice_eng_req_lane   (slice_eng_req_lane[7]),
    .slice_eng_req_slice  (slice_eng_req_slice[7]),
    .slice_eng_req_bank   (slice_eng_req_bank[7]),
    .slice_eng_req_word   (slice_eng_req_word[7]),
    .slice_eng_req_data   (slice_eng_req_data[7]),
    .hub_eng_req_valid    (hub_eng_req_valid[7]),
    .hub_eng_req_write    (hub_eng_req_write[7]),
    .hub_eng_req_lane     (hub_eng_req_lane[7]),
    .hub_eng_req_slice    (hub_eng_req_slice[7]),
    .hub_eng_req_bank     (hub_eng_req_bank[7]),
    .hub_eng_req_word     (hub_eng_req_word[7]),
    .hub_eng_req_data     (hub_eng_req_data[7]),
    .hub_bank_req_valid   (hub_bank_req_valid[7]),
    .hub_bank_req_write   (hub_bank_req_write[7]),
    .hub_bank_req_mask    (hub_bank_req_mask[7]),
    .hub_bank_req_bank    (hub_bank_req_bank[7]),
    .hub_bank_req_word    (hub_bank_req_word[7]),
    .hub_bank_req_data    (hub_bank_req_data[7]),
    .slice_bank_req_valid (slice_bank_req_valid[7]),
    .slice_bank_req_write (slice_bank_req_write[7]),
    .slice_bank_req_mask  (slice_bank_req_mask[7]),
    .slice_bank_req_bank  (slice_bank_req_bank[7]),
    .slice_bank_req_word  (slice_bank_req_word[7]),
    .slice_bank_req_data  (slice_bank_req_data[7]),
    .slice_bank_rsp_valid (slice_bank_rsp_valid[7]),
    .slice_bank_rsp_data  (slice_bank_rsp_data[7]),
    .hub_bank_rsp_valid   (hub_bank_rsp_valid[7]),
    .hub_bank_rsp_data    (hub_bank_rsp_data[7]),
    .hub_eng_rsp_valid    (hub_eng_rsp_valid[7]),
    .hub_eng_rsp_data     (hub_eng_rsp_data[7]),
    .slice_eng_rsp_valid  (slice_eng_rsp_valid[7]),
    .slice_eng_rsp_data   (slice_eng_rsp_data[7]),
    .slice_map_valid      (slice_map_valid[7]),
    .slice_map_data       (slice_map_data[7]),
    .unit_map_valid       (port_map_valid[7]),
    .unit_map_data        (port_map_data[7])
  );

  // The last chain's end is restitched to the top's scan_out in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slice_7_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dpu_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({slice_7_scan_out[2:0], scan_in[7]}),
    .scan_out        (slice_7_scan_out),
    .slice_index     (3'd7),
    .eng_req_valid   (slice_eng_req_valid[7]),
    .eng_req_write   (slice_eng_req_write[7]),
    .eng_req_lane    (slice_eng_req_lane[7]),
    .eng_req_slice   (slice_eng_req_slice[7]),
    .eng_req_bank    (slice_eng_req_bank[7]),
    .eng_req_word    (slice_eng_req_word[7]),
    .eng_req_data    (slice_eng_req_data[7]),
    .eng_rsp_valid   (slice_eng_rsp_valid[7]),
    .eng_rsp_data    (slice_eng_rsp_data[7]),
    .bank_req_valid  (slice_bank_req_valid[7]),
    .bank_req_write  (slice_bank_req_write[7]),
    .bank_req_mask   (slice_bank_req_mask[7]),
    .bank_req_bank   (slice_bank_req_bank[7]),
    .bank_req_word   (slice_bank_req_word[7]),
    .bank_req_data   (slice_bank_req_data[7]),
    .bank_rsp_valid  (slice_bank_rsp_valid[7]),
    .bank_rsp_data   (slice_bank_rsp_data[7]),
    .twid_data       (pair_data[3][TRUNK_DATA-1 -: 32*LANES]),
    .sched_engine_on (pair_control[3][5]),
    .sched_mac_valid (pair_control[3][4]),
    .sched_mac_first (pair_control[3][3]),
    .sched_mac_last  (pair_control[3][2]),
    .sched_mac_c     (pair_data[3][47:41]),
    .sched_mac_half  (pair_data[3][40]),
    .sched_mac_d0    (pair_data[3][39:33]),
    .sched_mac_nd    (pair_data[3][32:25]),
    .sched_mac_j     (pair_data[3][24:20]),
    .sched_mac_k     (pair_data[3][19:18]),
    .sched_op        (pair_control[3][1:0]),
    .sched_op_index  (pair_data[3][17:11]),
    .sched_op_j      (pair_data[3][10:6]),
    .sched_op_k      (pair_data[3][5:4]),
    .sched_op_half   (pair_data[3][3]),
    .sched_shift     (pair_data[3][2:0]),
    .map_valid       (slice_map_valid[7]),
    .map_data        (slice_map_data[7]),
    .slice_idle      (slice_idle[7])
  );

endmodule
