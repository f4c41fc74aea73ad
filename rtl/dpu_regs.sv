// ============================================================================
// dpu_regs.sv : AXI4-Lite register block and chirp table window
// ============================================================================

module dpu_regs
  import dpu_pkg::*;
(
  // ---- Clocks and resets --------------------------------------------------
  // lite_rst_n comes from its pin. rst_n is the clk domain's east copy, which
  // the lite domain also samples to follow the clk domain's reset.
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // ---- AXI4-Lite slave ----------------------------------------------------
  // Accesses are word aligned, so address bits 1 and 0 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // ---- Configuration, lite domain -----------------------------------------
  output logic [7:0]  cfg_chirps,
  output logic [7:0]  cfg_bins,
  output logic [31:0] cfg_step,
  output logic [2:0]  cfg_shift,

  // ---- Frame status, clk domain -------------------------------------------
  input  logic [1:0]  frame_state,
  input  logic        framing_error,
  input  logic [31:0] frame_count,
  output logic        release_frame,

  // ---- Chirp table access, clk domain -------------------------------------
  output logic        table_cancel,
  output logic        table_req,
  output logic        table_write,
  output logic [6:0]  table_index,
  output logic        table_time,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata
);

  // ==========================================================================
  // Lite domain
  // ==========================================================================

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CONTROL      = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_CHIRPS       = 10'h003;
  localparam logic [9:0] WORD_DOPPLER_BINS = 10'h004;
  localparam logic [9:0] WORD_DOPPLER_STEP = 10'h005;
  localparam logic [9:0] WORD_RESULT_SHIFT = 10'h006;
  localparam logic [9:0] WORD_FRAME_COUNT  = 10'h007;

  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h01, 8'(LANES)};

  typedef enum logic [1:0] {
    LITE_IDLE,
    LITE_WAIT,
    LITE_WRITE_RESP,
    LITE_READ_RESP
  } lite_state_t;

  // ---- Accepted channels --------------------------------------------------
  lite_state_t lite_state;
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [9:0]  ar_word;

  // ---- Handshake to the clk domain ----------------------------------------
  logic        request_toggle;
  logic        request_release;
  logic        request_write;
  logic        request_is_read;
  logic [6:0]  request_index;
  logic        request_time;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] acknowledge_rdata;

  // ---- Clk domain reset seen at lite_clk edges ---------------------------
  // An access taken at the first lite_clk edge of a clk-domain reset is only
  // decoded at the next edge, which may already follow the reset. The flag
  // makes it end with SLVERR like every other access caught by the reset.
  logic core_reset_seen;
  logic core_reset;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= !rst_n;
    end
  end

  assign core_reset = !rst_n || core_reset_seen;

  // ---- Decode -------------------------------------------------------------
  logic        held;
  logic        ar_table;
  logic        aw_table;
  logic        strobe_ok;
  logic        count_ok;
  logic        shift_ok;

  assign held      = (frame_state == STATE_HELD);
  assign ar_table  = (ar_word[9:8] == 2'b01);
  assign aw_table  = (aw_word[9:8] == 2'b01);
  assign strobe_ok = (w_strb == 4'hF);
  assign count_ok  = (w_data >= 32'(MIN_COUNT)) && (w_data <= 32'(MAX_CHIRPS));
  assign shift_ok  = (w_data <= 32'd7);

  // ---- Register read data -------------------------------------------------
  logic [31:0] register_rdata;
  logic        register_hit;

  always_comb begin
    register_hit   = 1'b1;
    register_rdata = 32'd0;
    case (ar_word)
      WORD_ID:           register_rdata = ID_VALUE;
      WORD_CONTROL:      register_rdata = 32'd0;
      WORD_STATUS:       register_rdata = {23'd0, framing_error, 6'd0, frame_state};
      WORD_CHIRPS:       register_rdata = {24'd0, cfg_chirps};
      WORD_DOPPLER_BINS: register_rdata = {24'd0, cfg_bins};
      WORD_DOPPLER_STEP: register_rdata = cfg_step;
      WORD_RESULT_SHIFT: register_rdata = {29'd0, cfg_shift};
      WORD_FRAME_COUNT:  register_rdata = frame_count;
      default:           register_hit   = 1'b0;
    endcase
  end

  // ---- Access sequence ----------------------------------------------------
  // A read and a write accepted in the same cycle are served read first, so
  // a write address waiting for its data never blocks a read.
  lite_state_t lite_state_next;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        start_request;
  logic        start_release;
  logic        finish_write;
  logic        finish_read;
  logic [1:0]  finish_resp;
  logic [31:0] finish_rdata;
  logic        config_write;

  always_comb begin
    lite_state_next = lite_state;
    aw_full_next    = aw_full || (axil_awvalid && axil_awready);
    w_full_next     = w_full || (axil_wvalid && axil_wready);
    ar_full_next    = ar_full || (axil_arvalid && axil_arready);
    start_request   = 1'b0;
    start_release   = 1'b0;
    finish_write    = 1'b0;
    finish_read     = 1'b0;
    finish_resp     = RESP_OKAY;
    finish_rdata    = 32'd0;
    config_write    = 1'b0;

    case (lite_state)
      LITE_IDLE: begin
        if (ar_full) begin
          ar_full_next = 1'b0;
          if (core_reset) begin
            finish_read = 1'b1;
            finish_resp = RESP_SLVERR;
          end else if (ar_table) begin
            if (held) begin
              start_request   = 1'b1;
              lite_state_next = LITE_WAIT;
            end else begin
              finish_read = 1'b1;
              finish_resp = RESP_SLVERR;
            end
          end else if (register_hit) begin
            finish_read  = 1'b1;
            finish_rdata = register_rdata;
          end else begin
            finish_read = 1'b1;
            finish_resp = RESP_DECERR;
          end
        end else if (aw_full && w_full) begin
          aw_full_next = 1'b0;
          w_full_next  = 1'b0;
          finish_write = 1'b1;
          if (core_reset || !strobe_ok) begin
            finish_resp = RESP_SLVERR;
          end else if (aw_table) begin
            if (held) begin
              finish_write    = 1'b0;
              start_request   = 1'b1;
              lite_state_next = LITE_WAIT;
            end else begin
              finish_resp = RESP_SLVERR;
            end
          end else begin
            case (aw_word)
              WORD_CONTROL: begin
                if (w_data[0]) begin
                  finish_write    = 1'b0;
                  start_release   = 1'b1;
                  start_request   = 1'b1;
                  lite_state_next = LITE_WAIT;
                end
              end
              WORD_CHIRPS,
              WORD_DOPPLER_BINS: begin
                if (held && count_ok) begin
                  config_write = 1'b1;
                end else begin
                  finish_resp = RESP_SLVERR;
                end
              end
              WORD_DOPPLER_STEP: begin
                if (held) begin
                  config_write = 1'b1;
                end else begin
                  finish_resp = RESP_SLVERR;
                end
              end
              WORD_RESULT_SHIFT: begin
                if (held && shift_ok) begin
                  config_write = 1'b1;
                end else begin
                  finish_resp = RESP_SLVERR;
                end
              end
              WORD_ID,
              WORD_STATUS,
              WORD_FRAME_COUNT: begin
                finish_resp = RESP_SLVERR;
              end
              default: begin
                finish_resp = RESP_DECERR;
              end
            endcase
          end
        end
        if (finish_write) begin
          lite_state_next = LITE_WRITE_RESP;
        end
        if (finish_read) begin
          lite_state_next = LITE_READ_RESP;
        end
      end

      LITE_WAIT: begin
        // A clk-domain reset drops the access, which then ends with SLVERR.
        if (core_reset || (acknowledge_toggle == request_toggle)) begin
          finish_resp  = core_reset ? RESP_SLVERR : RESP_OKAY;
          finish_rdata = core_reset ? 32'd0 : acknowledge_rdata;
          if (request_is_read) begin
            finish_read     = 1'b1;
            lite_state_next = LITE_READ_RESP;
          end else begin
            finish_write    = 1'b1;
            lite_state_next = LITE_WRITE_RESP;
          end
        end
      end

      LITE_WRITE_RESP: begin
        if (axil_bready) begin
          lite_state_next = LITE_IDLE;
        end
      end

      default: begin
        if (axil_rready) begin
          lite_state_next = LITE_IDLE;
        end
      end
    endcase
  end

  // ---- Ready registers ----------------------------------------------------
  logic accept_ok;
  logic channels_free;

  assign accept_ok     = rst_n && (lite_state_next == LITE_IDLE);
  assign channels_free = !ar_full_next && !(aw_full_next && w_full_next);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_awready <= accept_ok && channels_free && !aw_full_next;
      axil_wready  <= accept_ok && channels_free && !w_full_next;
      axil_arready <= accept_ok && channels_free && !aw_full_next && !w_full_next;
    end
  end

  // ---- Channel registers --------------------------------------------------
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      lite_state <= LITE_IDLE;
      aw_full    <= 1'b0;
      w_full     <= 1'b0;
      ar_full    <= 1'b0;
    end else begin
      lite_state <= lite_state_next;
      aw_full    <= aw_full_next;
      w_full     <= w_full_next;
      ar_full    <= ar_full_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    if (axil_arvalid && axil_arready) begin
      ar_word <= axil_araddr[11:2];
    end
  end

  // ---- Response registers -------------------------------------------------
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      if (finish_write) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (finish_read) begin
        axil_rvalid <= 1'b1;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      axil_bresp <= RESP_OKAY;
      axil_rresp <= RESP_OKAY;
    end else begin
      if (finish_write) begin
        axil_bresp <= finish_resp;
      end
      if (finish_read) begin
        axil_rresp <= finish_resp;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (finish_read) begin
      axil_rdata <= finish_rdata;
    end
  end

  // ---- Configuration registers --------------------------------------------
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      cfg_chirps <= 8'd128;
      cfg_bins   <= 8'd128;
      cfg_step   <= 32'h0200_0000;
      cfg_shift  <= 3'd5;
    end else if (config_write) begin
      case (aw_word)
        WORD_CHIRPS:       cfg_chirps <= w_data[7:0];
        WORD_DOPPLER_BINS: cfg_bins   <= w_data[7:0];
        WORD_DOPPLER_STEP: cfg_step   <= w_data;
        default:           cfg_shift  <= w_data[2:0];
      endcase
    end
  end

  // ---- Request registers --------------------------------------------------
  // Both sides clear the toggles while either reset is asserted, so they
  // agree again when the resets end.
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n || !rst_n) begin
      request_toggle <= 1'b0;
    end else if (start_request) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (start_request) begin
      request_release <= start_release;
      request_is_read <= ar_full;
      request_write   <= !ar_full;
      request_index   <= ar_full ? ar_word[7:1] : aw_word[7:1];
      request_time    <= ar_full ? ar_word[0] : aw_word[0];
      request_wdata   <= w_data;
    end
  end

  // ==========================================================================
  // Clk domain
  // ==========================================================================

  // ---- Lite reset for the clk side ----------------------------------------
  // The clk side takes lite_rst_n through a lite_clk register, because the
  // pin's input delay leaves no time before a clk edge that falls between two
  // lite_clk edges.
  logic handshake_rst_n;

  always_ff @(posedge lite_clk) begin
    handshake_rst_n <= lite_rst_n;
  end

  // ---- Request detection --------------------------------------------------
  logic clk_reset;
  logic request_seen;
  logic request_new;
  logic table_busy;

  assign clk_reset   = !rst_n || !handshake_rst_n;
  assign request_new = (request_toggle != request_seen) && !table_busy;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      table_busy         <= 1'b0;
      table_req          <= 1'b0;
      release_frame      <= 1'b0;
    end else begin
      table_req     <= 1'b0;
      release_frame <= 1'b0;
      if (request_new) begin
        request_seen <= request_toggle;
        if (request_release) begin
          release_frame      <= 1'b1;
          acknowledge_toggle <= !acknowledge_toggle;
        end else begin
          table_req  <= 1'b1;
          table_busy <= 1'b1;
        end
      end
      if (table_done) begin
        table_busy         <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_done) begin
      acknowledge_rdata <= table_rdata;
    end
  end

  // ---- Table request fields -----------------------------------------------
  assign table_cancel = !handshake_rst_n;
  assign table_write  = request_write;
  assign table_index  = request_index;
  assign table_time   = request_time;
  assign table_wdata  = request_wdata;

endmodule
