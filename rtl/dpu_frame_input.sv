// ============================================================================
// dpu_frame_input.sv : range-FFT port, beat counters and framing check
// ============================================================================

module dpu_frame_input
  import dpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // ---- Range-FFT stream pins ----------------------------------------------
  input  logic [63:0] rfft_tdata,
  input  logic        rfft_tvalid,
  input  logic        rfft_tlast,
  input  logic        rfft_tuser,
  output logic        rfft_tready,

  // ---- Frame control ------------------------------------------------------
  input  logic [1:0]  state,
  input  logic [7:0]  frame_chirps,
  input  logic        release_frame,
  output logic        frame_start,
  output logic        input_done,
  output logic        framing_error,

  // ---- Chirp offsets ------------------------------------------------------
  output logic        offset_req,
  output logic [6:0]  offset_index,
  input  logic        offset_valid,
  input  logic [31:0] offset_data,

  // ---- Accepted beats, to the correction ----------------------------------
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [6:0]  beat_chirp,
  output logic [7:0]  beat_range,
  output logic        beat_second,
  output logic [31:0] chirp_offset
);

  // ---- Port registers -----------------------------------------------------
  // A beat is taken at the pin when tvalid meets the registered tready, so
  // the handshake is registered beside the data.
  logic beat_taken;
  logic beat_last;
  logic beat_user;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= rfft_tvalid && rfft_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rfft_tdata;
    beat_last <= rfft_tlast;
    beat_user <= rfft_tuser;
  end

  // ---- Frame beats --------------------------------------------------------
  // frame_start and input_done come from the port registers alone, so the
  // state that the sequencer keeps at the spine centre is not in their
  // paths. frame_start only counts in IDLE, and last_beat is only set in
  // INPUT.
  logic in_idle;
  logic in_input;
  logic chirp_end;
  logic last_beat;

  assign in_idle     = (state == STATE_IDLE);
  assign in_input    = (state == STATE_INPUT);
  assign beat_valid  = beat_taken && (in_input || (in_idle && beat_user));
  assign frame_start = beat_taken && beat_user;
  assign chirp_end   = (beat_range == 8'd255) && beat_second;
  assign input_done  = beat_taken && last_beat;

  // ---- Beat counters ------------------------------------------------------
  logic [6:0] next_chirp;
  logic [7:0] next_range;
  logic       next_second;

  always_comb begin
    next_chirp  = beat_chirp;
    next_range  = beat_range;
    next_second = beat_second;
    if (beat_valid) begin
      next_second = !beat_second;
      if (beat_second) begin
        next_range = beat_range + 8'd1;
        if (chirp_end) begin
          next_chirp = beat_chirp + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !(in_idle || in_input)) begin
      beat_chirp  <= 7'd0;
      beat_range  <= 8'd0;
      beat_second <= 1'b0;
    end else begin
      beat_chirp  <= next_chirp;
      beat_range  <= next_range;
      beat_second <= next_second;
    end
  end

  // ---- Framing check ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (state == STATE_HELD && release_frame) begin
      framing_error <= 1'b0;
    end else if (beat_valid && ((beat_last != chirp_end) || (in_input && beat_user))) begin
      framing_error <= 1'b1;
    end
  end

  // ---- Chirp offsets ------------------------------------------------------
  // offset(0) and offset(1) are fetched in IDLE before tready rises. At each
  // chirp end the next offset moves up and the one after it is fetched.
  logic [1:0]  fetch_count;
  logic        fetch_wait;
  logic [31:0] next_offset;

  always_ff @(posedge clk) begin
    if (!rst_n || !(in_idle || in_input)) begin
      fetch_count <= 2'd0;
      fetch_wait  <= 1'b0;
      offset_req  <= 1'b0;
    end else begin
      offset_req <= 1'b0;
      if (fetch_count != 2'd2 && !fetch_wait && !offset_req) begin
        offset_req <= 1'b1;
        fetch_wait <= 1'b1;
      end else if (beat_valid && chirp_end) begin
        offset_req <= 1'b1;
      end
      if (offset_valid) begin
        fetch_wait <= 1'b0;
        if (fetch_count != 2'd2) begin
          fetch_count <= fetch_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!(in_idle || in_input)) begin
      offset_index <= 7'd0;
    end else if (fetch_count != 2'd2 && !fetch_wait && !offset_req) begin
      offset_index <= 7'(fetch_count);
    end else if (beat_valid && chirp_end) begin
      offset_index <= beat_chirp + 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (offset_valid && fetch_count == 2'd0) begin
      chirp_offset <= offset_data;
    end else if (beat_valid && chirp_end) begin
      chirp_offset <= next_offset;
    end
    if (offset_valid && fetch_count != 2'd0) begin
      next_offset <= offset_data;
    end
  end

  // ---- Last beat ----------------------------------------------------------
  // last_beat is set when the counters move to the frame's last beat and
  // next_to_last one beat earlier, so the ready register finds the next
  // position's flag among registers. The local copy of N_c - 1 trails the
  // frame's working copy by a cycle, which only matters in the first IDLE
  // cycle, far from any last beat.
  logic [6:0] chirp_last;
  logic       final_next;
  logic       next_to_last;
  logic       final_coming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_last <= 7'd127;
    end else begin
      chirp_last <= 7'(frame_chirps - 8'd1);
    end
  end

  assign final_next = in_input
                   && (next_chirp == chirp_last)
                   && (next_range == 8'd255)
                   && next_second;

  always_ff @(posedge clk) begin
    if (!rst_n || !(in_idle || in_input)) begin
      last_beat    <= 1'b0;
      next_to_last <= 1'b0;
    end else begin
      last_beat    <= final_next;
      next_to_last <= (next_chirp == chirp_last) && (next_range == 8'd255) && !next_second;
    end
  end

  assign final_coming = in_input && (beat_valid ? next_to_last : last_beat);

  // ---- Ready register -----------------------------------------------------
  // The beat taken at the coming edge is only seen one cycle later, so when
  // one beat is left tready is held high for single cycles until it arrives.
  logic ready_next;

  assign ready_next = rst_n
                   && (in_idle || in_input)
                   && !input_done
                   && (fetch_count == 2'd2)
                   && !(final_coming && rfft_tready);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rfft_tready <= 1'b0;
    end else begin
      rfft_tready <= ready_next;
    end
  end

endmodule
