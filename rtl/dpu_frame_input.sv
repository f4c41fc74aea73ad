// ============================================================================
// dpu_frame_input.sv : range-FFT port, beat counters and framing check
// ============================================================================

module dpu_frame_input
  import dpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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
    if (!rst_n) begin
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
  // last_beat is only set in INPUT.
  logic in_idle;
  logic in_input;
  logic chirp_end;
  logic last_beat;
  logic start_taken;
  logic last_taken;

  assign beat_valid  = beat_taken && (in_input || (in_idle && beat_user));
  assign start_taken = beat_taken && beat_user && in_idle;
  assign chirp_end   = (beat_range == 8'd255) && beat_second;
  assign last_taken  = beat_taken && last_beat;

  // ---- Local frame state --------------------------------------------------
  // IDLE and INPUT are kept here as well, so that the beat and ready logic
  // stays at the west end instead of reaching for the sequencer's state. The
  // flags leave IDLE and INPUT one edge before the sequencer does, and enter
  // IDLE one edge after it, which only delays the rise of tready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_idle  <= 1'b0;
      in_input <= 1'b0;
    end else if (start_taken) begin
      in_idle  <= 1'b0;
      in_input <= 1'b1;
    end else if (in_input && last_taken) begin
      in_input <= 1'b0;
    end else if (!in_idle && !in_input && state == STATE_IDLE) begin
      in_idle <= 1'b1;
    end
  end

  // ---- Frame events to the sequencer --------------------------------------
  // Registered here, so that the wire to the spine centre has a cycle of its
  // own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      input_done  <= 1'b0;
    end else begin
      frame_start <= start_taken;
      input_done  <= last_taken;
    end
  end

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
  // last_beat is set when the counters move to the frame's last beat. The
  // local copy of N_c - 1 trails the frame's working copy by a cycle, which
  // only matters in the first IDLE cycle, far from any last beat.
  logic [6:0] chirp_last;
  logic       active;
  logic       last_next;
  logic       next_to_last_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_last <= 7'd127;
    end else begin
      chirp_last <= 7'(frame_chirps - 8'd1);
    end
  end

  assign active            = in_idle || in_input;
  assign last_next         = in_input
                          && (next_chirp == chirp_last) && (next_range == 8'd255) && next_second;
  assign next_to_last_next = active
                          && (next_chirp == chirp_last) && (next_range == 8'd255) && !next_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 1'b0;
    end else begin
      last_beat <= last_next;
    end
  end

  // ---- Ready register -----------------------------------------------------
  // The beat taken at the coming edge is only seen one cycle later, so when
  // one beat is left tready is held high for single cycles until it arrives.
  // The decision is registered a cycle ahead for each count of the events
  // that it waits for (a beat taken, tready high), so the ready register
  // beside the pin only picks one of three registers. ready_case rises a cycle
  // after its conditions and falls with the last beat.
  logic       allowed_next;
  logic [2:0] ready_case;
  logic [1:0] events;

  assign allowed_next = active && (fetch_count == 2'd2) && !last_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_case <= '0;
    end else begin
      ready_case[0] <= allowed_next;
      ready_case[1] <= allowed_next && !last_next;
      ready_case[2] <= allowed_next && !last_next && !next_to_last_next;
    end
  end

  assign events = 2'(beat_taken) + 2'(rfft_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfft_tready <= 1'b0;
    end else begin
      rfft_tready <= ready_case[events];
    end
  end

endmodule
