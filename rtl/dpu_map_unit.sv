// ============================================================================
// dpu_map_unit.sv : map word collection and AXI4-Stream output
// ============================================================================

module dpu_map_unit
  import dpu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // ---- Map words from the slices ------------------------------------------
  input  logic [SLICES-1:0]                      slice_map_valid,
  input  logic [SLICES-1:0][31:0]                slice_map_data,

  // ---- Sequencer ----------------------------------------------------------
  input  logic                                   map_reserve,
  input  logic [$clog2(SLICES*LANES+1)-1:0]      map_reserve_words,
  input  logic [7:0]                             doppler_bins,
  output logic                                   map_room,
  output logic                                   map_idle,

  // ---- Map stream ---------------------------------------------------------
  output logic [31:0]                            map_tdata,
  output logic                                   map_tvalid,
  output logic                                   map_tlast,
  input  logic                                   map_tready
);

  localparam int DEPTH         = 32 * LANES;
  localparam int GROUP_WORDS   = SLICES * LANES;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int RESERVE_WIDTH = $clog2(GROUP_WORDS + 1);

  // ---- Collect ------------------------------------------------------------
  // Slices present their words in disjoint cycles, so the words are OR-ed.
  logic        collect_valid;
  logic [31:0] collect_data;
  logic [31:0] merged_data;

  always_comb begin
    merged_data = 32'd0;
    for (int s = 0; s < SLICES; s++) begin
      merged_data = merged_data | (slice_map_valid[s] ? slice_map_data[s] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= |slice_map_valid;
    end
  end

  always_ff @(posedge clk) begin
    collect_data <= merged_data;
  end

  // ---- FIFO ---------------------------------------------------------------
  logic [DEPTH-1:0][31:0]   fifo_data;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic                     fifo_pop;

  always_ff @(posedge clk) begin
    if (collect_valid) begin
      fifo_data[write_pointer] <= collect_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (collect_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(collect_valid) - COUNT_WIDTH'(fifo_pop);
    end
  end

  // ---- Frame position -----------------------------------------------------
  // A frame has 256 x N_d words; the last one leaves with map_tlast.
  logic [15:0] word_index;
  logic [15:0] last_index;
  logic        pop_last;

  assign last_index = {doppler_bins - 8'd1, 8'hFF};
  assign pop_last   = (word_index == last_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (fifo_pop) begin
      word_index <= pop_last ? '0 : word_index + 1'b1;
    end
  end

  // ---- Output buffer ------------------------------------------------------
  // The head register drives the port. map_tready only selects its next
  // value, because a flop-only ready would halve the throughput. The FIFO
  // feeds the head and a second register from registered state alone.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        head_load;

  assign fifo_pop  = (fifo_count != '0) && !(map_tvalid && skid_valid);
  assign head_load = !map_tvalid || map_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_tvalid <= 1'b0;
      map_tlast  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        map_tvalid <= skid_valid || fifo_pop;
        map_tlast  <= skid_valid ? skid_last : pop_last;
        skid_valid <= skid_valid && fifo_pop;
      end else begin
        skid_valid <= skid_valid || fifo_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      map_tdata <= skid_valid ? skid_data : fifo_data[read_pointer];
    end
    if (!skid_valid || head_load) begin
      skid_data <= fifo_data[read_pointer];
      skid_last <= pop_last;
    end
  end

  // ---- Room reservation ---------------------------------------------------
  // A group reserves its words when it starts and each word frees its place
  // once it has left the port, seen one cycle late through registered
  // copies of the handshake.
  logic                   ready_seen;
  logic                   valid_seen;
  logic [COUNT_WIDTH-1:0] claimed;
  logic [COUNT_WIDTH-1:0] claimed_next;
  logic [RESERVE_WIDTH-1:0] reserve_words;

  assign reserve_words = map_reserve ? map_reserve_words : '0;
  assign claimed_next  = claimed + COUNT_WIDTH'(reserve_words) - COUNT_WIDTH'(ready_seen && valid_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      claimed    <= '0;
      map_room   <= 1'b0;
      map_idle   <= 1'b1;
    end else begin
      ready_seen <= map_tready;
      valid_seen <= map_tvalid;
      claimed    <= claimed_next;
      map_room   <= claimed_next <= COUNT_WIDTH'(DEPTH - GROUP_WORDS);
      map_idle   <= claimed_next == '0;
    end
  end

  // ---- Checks -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(slice_map_valid))
        else $error("map unit: two slices presented a word in one cycle");
      assert (!(collect_valid && (fifo_count == COUNT_WIDTH'(DEPTH))))
        else $error("map unit: FIFO overflow");
      assert (!(map_reserve && (claimed + COUNT_WIDTH'(map_reserve_words) > COUNT_WIDTH'(DEPTH))))
        else $error("map unit: reservation without room");
    end
  end

endmodule
