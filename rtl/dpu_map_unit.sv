// ============================================================================
// dpu_map_unit.sv : map word collection and AXI4-Stream output
// ============================================================================

module dpu_map_unit
  import dpu_pkg::*;
#(
  // Buses that bring map words, one a slice or one a pair of slices
  parameter int SOURCES = SLICES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // ---- Map words from the slices ------------------------------------------
  input  logic [SOURCES-1:0]                     slice_map_valid,
  input  logic [SOURCES-1:0][31:0]               slice_map_data,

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
  localparam int READ_BANKS    = 8;
  localparam int BANK_BITS     = $clog2(READ_BANKS);
  localparam int ROWS          = DEPTH / READ_BANKS;
  localparam int ROW_BITS      = $clog2(ROWS);
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int RESERVE_WIDTH = $clog2(GROUP_WORDS + 1);
  localparam int BYTE_GROUPS   = 4;

  // ---- Collect ------------------------------------------------------------
  // The sources present their words in disjoint cycles, so the words are
  // OR-ed.
  logic        collect_valid;
  logic [31:0] collect_data;
  logic [31:0] merged_data;

  always_comb begin
    merged_data = 32'd0;
    for (int s = 0; s < SOURCES; s++) begin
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

  // ---- FIFO storage -------------------------------------------------------
  logic [DEPTH-1:0][31:0]   fifo_data;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     written;

  always_ff @(posedge clk) begin
    if (collect_valid) begin
      fifo_data[write_pointer] <= collect_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      written       <= 1'b0;
    end else begin
      if (collect_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      written <= collect_valid;
    end
  end

  // ---- Bank heads ---------------------------------------------------------
  // Word i lies in read bank i mod 8. Each bank's oldest word is copied into
  // a head register every cycle, so the output only selects among eight
  // registers. A word becomes readable one cycle after its write, when its
  // head register holds it.
  logic [READ_BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [READ_BANKS-1:0][31:0]         bank_head;
  logic [BANK_BITS-1:0]                read_bank;
  logic [COUNT_WIDTH-1:0]              fifo_count;
  logic                                fifo_pop;
  logic [31:0]                         read_word;

  always_ff @(posedge clk) begin
    for (int b = 0; b < READ_BANKS; b++) begin
      bank_head[b] <= fifo_data[{bank_row[b], BANK_BITS'(b)}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_row   <= '0;
      read_bank  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        bank_row[read_bank] <= bank_row[read_bank] + 1'b1;
        read_bank           <= read_bank + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(written) - COUNT_WIDTH'(fifo_pop);
    end
  end

  assign read_word = bank_head[read_bank];

  // ---- Frame position -----------------------------------------------------
  // A frame has 256 x N_d words; the last one leaves with map_tlast. pop_last
  // is registered one word ahead, so the port's last flag starts from a
  // register. N_d only changes at a release, long before the frame's first
  // word.
  logic [15:0] word_index;
  logic [15:0] last_index;
  logic        pop_last;

  always_ff @(posedge clk) begin
    last_index <= {doppler_bins - 8'd1, 8'hFF};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= '0;
      pop_last   <= 1'b0;
    end else if (fifo_pop) begin
      word_index <= pop_last ? '0 : word_index + 1'b1;
      pop_last   <= !pop_last && (word_index + 16'd1 == last_index);
    end
  end

  // ---- Output buffer ------------------------------------------------------
  // The head register drives the port and the skid register catches the word
  // popped while map_tready is low. Only the head's load depends on
  // map_tready, and each byte group of the head takes its load enable from a
  // copy of the valid register, so the pin drives few gates.
  logic                   skid_valid;
  logic [31:0]            skid_data;
  logic                   skid_last;
  logic                   head_load;
  logic                   valid_next;
  logic [BYTE_GROUPS-1:0] valid_copy;

  assign fifo_pop   = (fifo_count != '0) && !(map_tvalid && skid_valid);
  assign head_load  = !map_tvalid || map_tready;
  assign valid_next = skid_valid || fifo_pop || !head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_tvalid <= 1'b0;
    end else begin
      map_tvalid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_copy <= '0;
      skid_valid <= 1'b0;
    end else begin
      valid_copy <= {BYTE_GROUPS{valid_next}};
      skid_valid <= head_load ? (skid_valid && fifo_pop) : (skid_valid || fifo_pop);
    end
  end

  for (genvar g = 0; g < BYTE_GROUPS; g++) begin : g_head
    always_ff @(posedge clk) begin
      if (!valid_copy[g] || map_tready) begin
        map_tdata[8*g +: 8] <= skid_valid ? skid_data[8*g +: 8] : read_word[8*g +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!valid_copy[BYTE_GROUPS-1] || map_tready) begin
      map_tlast <= skid_valid ? skid_last : pop_last;
    end
  end

  // The skid register is only loaded while empty, because a full one is
  // always behind a valid head and no word is popped then.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= read_word;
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
      assert (!(collect_valid && ((fifo_count + COUNT_WIDTH'(written)) == COUNT_WIDTH'(DEPTH))))
        else $error("map unit: FIFO overflow");
      assert (!(map_reserve && (claimed + COUNT_WIDTH'(map_reserve_words) > COUNT_WIDTH'(DEPTH))))
        else $error("map unit: reservation without room");
    end
  end

endmodule
