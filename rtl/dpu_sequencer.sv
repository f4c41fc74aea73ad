// ============================================================================
// dpu_sequencer.sv : frame states and lockstep engine schedule
// ============================================================================

module dpu_sequencer
  import dpu_pkg::*;
  import dpu_slice_pkg::*;
#(
  // Cycles from a raw write-back slot until every slice_idle that could still
  // be stale has passed the trunk, the slice and the return path
  parameter int IDLE_GUARD = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // ---- Configuration, read across from the register block -----------------
  input  logic [7:0]  cfg_chirps,
  input  logic [7:0]  cfg_bins,
  input  logic [31:0] cfg_step,
  input  logic [2:0]  cfg_shift,
  input  logic        release_frame,

  // ---- Frame input --------------------------------------------------------
  input  logic        frame_start,
  input  logic        input_done,
  input  logic        input_busy,

  // ---- Frame state and working copies -------------------------------------
  output logic [1:0]  state,
  output logic        held_next,
  output logic [31:0] frame_count,
  output logic [7:0]  frame_chirps,
  output logic [7:0]  frame_bins,
  output logic [31:0] frame_step,

  // ---- Map unit -----------------------------------------------------------
  input  logic        map_room,
  input  logic        map_idle,
  output logic        map_reserve,
  output logic [$clog2(SLICES*LANES+1)-1:0] map_reserve_words,

  // ---- Slices, through the return path ------------------------------------
  input  logic        slices_idle,

  // ---- Start time read for the next step ----------------------------------
  output logic        time_req,
  output logic [6:0]  time_index,

  // ---- Raw schedule step --------------------------------------------------
  output logic        sched_engine_on,
  output logic        sched_mac_valid,
  output logic        sched_mac_first,
  output logic        sched_mac_last,
  output logic [6:0]  sched_mac_c,
  output logic        sched_mac_half,
  output logic [6:0]  sched_mac_d0,
  output logic [7:0]  sched_mac_nd,
  output logic [4:0]  sched_mac_j,
  output logic [1:0]  sched_mac_k,
  output logic [1:0]  sched_op,
  output logic [6:0]  sched_op_index,
  output logic [4:0]  sched_op_j,
  output logic [1:0]  sched_op_k,
  output logic        sched_op_half,
  output logic [2:0]  sched_shift,
  output logic [31:0] sched_freq
);

  localparam int COLUMNS       = 4 * (RANGE_BINS / SLICES);
  localparam int LANE_BITS     = $clog2(LANES);
  localparam int RESERVE_WIDTH = $clog2(SLICES*LANES+1);
  localparam int START_DELAY   = 3;
  localparam int LOAD_BITS     = $clog2(LOAD_LAT + 1);
  localparam int WB_BITS       = $clog2(W_LAT + 1);

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic compute_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_HELD;
      frame_count <= 32'd0;
    end else begin
      case (state)
        STATE_HELD: begin
          if (release_frame) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (frame_start) begin
            state <= STATE_INPUT;
          end
        end
        STATE_INPUT: begin
          if (input_done) begin
            state <= STATE_COMPUTE;
          end
        end
        default: begin
          if (compute_done) begin
            state       <= STATE_HELD;
            frame_count <= frame_count + 32'd1;
          end
        end
      endcase
    end
  end

  assign held_next = rst_n
                  && (((state == STATE_HELD) && !release_frame)
                   || ((state == STATE_COMPUTE) && compute_done));

  // ---- Working copies -----------------------------------------------------
  // The last chirp index and the one before it are kept beside the count, so
  // that the end-of-count compares start from registers.
  logic [2:0] frame_shift;
  logic [6:0] chirp_last;
  logic [6:0] chirp_before_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_chirps      <= 8'd128;
      frame_bins        <= 8'd128;
      frame_step        <= 32'h0200_0000;
      frame_shift       <= 3'd5;
      chirp_last        <= 7'd127;
      chirp_before_last <= 7'd126;
    end else if (state == STATE_HELD && release_frame) begin
      frame_chirps      <= cfg_chirps;
      frame_bins        <= cfg_bins;
      frame_step        <= cfg_step;
      frame_shift       <= cfg_shift;
      chirp_last        <= 7'(cfg_chirps - 8'd1);
      chirp_before_last <= 7'(cfg_chirps - 8'd2);
    end
  end

  // ==========================================================================
  // Compute start
  // ==========================================================================

  // The engines start after the clock gates have opened and the last writer
  // request has left for the hub.
  logic       computing;
  logic [1:0] start_count;
  logic       slots_on;

  assign computing = (state == STATE_COMPUTE);

  always_ff @(posedge clk) begin
    if (!rst_n || !computing) begin
      start_count <= 2'd0;
      slots_on    <= 1'b0;
    end else if (!slots_on) begin
      if (start_count != 2'(START_DELAY)) begin
        start_count <= start_count + 2'd1;
      end else if (!input_busy) begin
        slots_on <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // MAC groups
  // ==========================================================================

  logic [7:0]  mac_column;
  logic [5:0]  mac_group;
  logic [6:0]  mac_c;
  logic        mac_running;
  logic [31:0] group_freq;
  logic [7:0]  loaded_count;

  // ---- Next group ---------------------------------------------------------
  logic [6:0]  group_d0;
  logic        group_final;
  logic        step_final;
  logic [7:0]  next_column;
  logic [5:0]  next_group;
  logic [31:0] next_freq;
  logic [7:0]  start_column;
  logic        start_ok;
  logic        start_group;
  logic [31:0] group_step;

  assign group_d0    = 7'({mac_group, {LANE_BITS{1'b0}}});
  assign group_step  = frame_step << LANE_BITS;

  always_comb begin
    if (group_final) begin
      next_column = mac_column + 8'd1;
      next_group  = 6'd0;
      next_freq   = 32'd0;
    end else begin
      next_column = mac_column;
      next_group  = mac_group + 6'd1;
      next_freq   = group_freq + group_step;
    end
  end

  // A receiver-3 group only starts with room for its map words.
  assign start_column = (mac_running && step_final) ? next_column : mac_column;
  assign start_ok     = slots_on
                     && (start_column < 8'(COLUMNS))
                     && (loaded_count > start_column)
                     && ((start_column[1:0] != 2'd3) || map_room);
  assign start_group  = start_ok && (!mac_running || step_final);

  // step_final marks the group's last step (mac_c at N_c - 1) and
  // group_final the column's last group. Both are set a cycle ahead, from
  // the next step and the next group; mac_c stays 0 between groups and N_c
  // and N_d are at least 32, so neither is set at a group's first step.
  always_ff @(posedge clk) begin
    if (!rst_n || !computing) begin
      mac_column  <= 8'd0;
      mac_group   <= 6'd0;
      mac_c       <= 7'd0;
      mac_running <= 1'b0;
      group_freq  <= 32'd0;
      step_final  <= 1'b0;
      group_final <= 1'b0;
    end else begin
      step_final <= mac_running && !step_final && (mac_c == chirp_before_last);
      if (mac_running) begin
        mac_c <= mac_c + 7'd1;
        if (step_final) begin
          mac_column  <= next_column;
          mac_group   <= next_group;
          group_freq  <= next_freq;
          mac_c       <= 7'd0;
          mac_running <= start_group;
          group_final <= (8'(7'({next_group, {LANE_BITS{1'b0}}})) + 8'(LANES)) >= frame_bins;
        end
      end else if (start_group) begin
        mac_running <= 1'b1;
      end
    end
  end

  // t(c) is requested from the step counters, a cycle before the step
  // registers, so that it reaches the twiddle generator with the lane
  // frequencies.
  assign time_req   = mac_running;
  assign time_index = mac_c;

  // ---- Map reservation ----------------------------------------------------
  logic [7:0] reserve_bins_left;
  logic [6:0] start_d0;
  logic [7:0] reserve_lanes;

  assign start_d0          = (mac_running && step_final && group_final) ? 7'd0
                           : (mac_running && step_final) ? 7'({next_group, {LANE_BITS{1'b0}}})
                           : group_d0;
  assign reserve_bins_left = frame_bins - 8'(start_d0);
  assign reserve_lanes     = (reserve_bins_left < 8'(LANES)) ? reserve_bins_left : 8'(LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_reserve <= 1'b0;
    end else begin
      map_reserve <= start_group && (start_column[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    map_reserve_words <= RESERVE_WIDTH'(reserve_lanes * SLICES);
  end

  // ==========================================================================
  // Crossbar slots
  // ==========================================================================

  logic       group_end;
  logic [7:0] load_column;
  logic [7:0] issued_column;
  logic [6:0] load_c;
  logic [LOAD_BITS-1:0] load_wait;
  logic       load_pending;
  logic       wb_pending;
  logic [WB_BITS-1:0] wb_wait;
  logic [LANE_BITS-1:0] wb_lane;
  logic [1:0] cooldown;
  logic       wb_slot;
  logic       load_slot;
  logic       load_final;

  assign group_end  = mac_running && step_final;
  assign load_final = (load_c == chirp_last);

  // A half is refilled only after the next column's first step has left, so
  // every step that reads the old column is ahead of the refill.
  always_ff @(posedge clk) begin
    if (!rst_n || !computing) begin
      issued_column <= 8'd0;
    end else if (mac_running) begin
      issued_column <= mac_column;
    end
  end

  // Write-backs come first. The two slots after the last one carry no load,
  // so no bank is read in the write cycle of a read-modify-write.
  assign wb_slot   = wb_pending && (wb_wait == '0);
  assign load_slot = slots_on && !wb_slot && (cooldown == 2'd0)
                  && (load_column < 8'(COLUMNS))
                  && (load_column <= issued_column + 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || !computing) begin
      load_column  <= 8'd0;
      load_c       <= 7'd0;
      load_wait    <= '0;
      load_pending <= 1'b0;
      loaded_count <= 8'd0;
      wb_pending   <= 1'b0;
      wb_wait      <= '0;
      wb_lane      <= '0;
      cooldown     <= 2'd0;
    end else begin
      // Loads of one column, then the load latency
      if (load_slot) begin
        load_c <= load_c + 7'd1;
        if (load_final) begin
          load_c       <= 7'd0;
          load_column  <= load_column + 8'd1;
          load_wait    <= LOAD_BITS'(LOAD_LAT - 1);
          load_pending <= 1'b1;
        end
      end
      if (load_pending) begin
        load_wait <= load_wait - 1'b1;
        if (load_wait == LOAD_BITS'(1)) begin
          load_pending <= 1'b0;
          loaded_count <= loaded_count + 8'd1;
        end
      end

      // Write-backs of the group that just ended
      if (group_end) begin
        wb_pending <= 1'b1;
        wb_wait    <= WB_BITS'(W_LAT - 1);
        wb_lane    <= '0;
      end else if (wb_pending && wb_wait != '0) begin
        wb_wait <= wb_wait - 1'b1;
      end
      if (wb_slot) begin
        wb_lane <= wb_lane + 1'b1;
        if (wb_lane == LANE_BITS'(LANES - 1)) begin
          wb_pending <= 1'b0;
          cooldown   <= 2'd2;
        end
      end else if (cooldown != 2'd0) begin
        cooldown <= cooldown - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  logic [$clog2(IDLE_GUARD+1)-1:0] guard_count;
  logic                            schedule_done;
  logic                            done_armed;

  assign schedule_done = (mac_column == 8'(COLUMNS)) && !wb_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || !computing || !schedule_done) begin
      guard_count <= '0;
    end else if (guard_count != ($clog2(IDLE_GUARD+1))'(IDLE_GUARD)) begin
      guard_count <= guard_count + 1'b1;
    end
  end

  // done_armed is set from the guard count a cycle ahead, so only the idle
  // flags that return from the slices and the map unit are left in the path
  // to the state. Once the schedule is done it stays done for the frame.
  always_ff @(posedge clk) begin
    if (!rst_n || !computing) begin
      done_armed <= 1'b0;
    end else begin
      done_armed <= schedule_done && (guard_count >= ($clog2(IDLE_GUARD+1))'(IDLE_GUARD - 1));
    end
  end

  assign compute_done = done_armed
                     && slices_idle
                     && map_idle;

  // ==========================================================================
  // Step registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_engine_on <= 1'b0;
      sched_mac_valid <= 1'b0;
      sched_mac_first <= 1'b0;
      sched_mac_last  <= 1'b0;
      sched_op        <= OP_IDLE;
    end else begin
      sched_engine_on <= computing && !compute_done;
      sched_mac_valid <= mac_running;
      sched_mac_first <= mac_running && (mac_c == 7'd0);
      sched_mac_last  <= group_end;
      sched_op        <= wb_slot ? OP_WRITE : load_slot ? OP_LOAD : OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    sched_mac_c    <= mac_c;
    sched_mac_half <= mac_column[0];
    sched_mac_d0   <= group_d0;
    sched_mac_nd   <= frame_bins;
    sched_mac_j    <= mac_column[6:2];
    sched_mac_k    <= mac_column[1:0];
    sched_op_index <= wb_slot ? 7'(wb_lane) : load_c;
    sched_op_j     <= load_column[6:2];
    sched_op_k     <= load_column[1:0];
    sched_op_half  <= load_column[0];
    sched_shift    <= frame_shift;
    sched_freq     <= group_freq;
  end

endmodule
