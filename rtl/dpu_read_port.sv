// ============================================================================
// dpu_read_port.sv : detection read port through the crossbar
// ============================================================================

module dpu_read_port #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        held_next,

  // ---- Detection port -----------------------------------------------------
  input  logic        det_req_valid,
  input  logic [15:0] det_req_addr,
  output logic        det_req_ready,
  output logic        det_rsp_valid,
  output logic [63:0] det_rsp_data,
  input  logic        det_rsp_ready,

  // ---- Crossbar request, requester 9 --------------------------------------
  output logic        rd_req_valid,
  output logic [2:0]  rd_req_slice,
  output logic [3:0]  rd_req_bank,
  output logic [7:0]  rd_req_word,
  output logic        rd_req_half,

  // ---- Crossbar response --------------------------------------------------
  input  logic        rd_rsp_valid,
  input  logic [63:0] rd_rsp_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int BYTE_GROUPS   = 8;

  // ---- Port input registers -----------------------------------------------
  logic        req_valid_in;
  logic [15:0] req_addr_in;
  logic        ready_before;
  logic        accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_in <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      req_valid_in <= det_req_valid;
      ready_before <= det_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_addr_in <= det_req_addr;
  end

  assign accept = req_valid_in && ready_before;

  // ---- Crossbar request ---------------------------------------------------
  logic [7:0] req_range;
  logic [6:0] req_chirp;

  assign req_range = req_addr_in[15:8];
  assign req_chirp = req_addr_in[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
    end else begin
      rd_req_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rd_req_slice <= req_chirp[2:0] + req_range[2:0];
      rd_req_bank  <= req_chirp[3:0];
      rd_req_word  <= {req_chirp[6:4], req_range[7:3]};
      rd_req_half  <= req_addr_in[0];
    end
  end

  // ---- Response FIFO ------------------------------------------------------
  // The read side selects its word by a one-hot pointer, so the read mux
  // starts from registers without a decoder in front of its 64 bits.
  logic [DEPTH-1:0][63:0]   fifo_data;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic                     fifo_pop;

  always_ff @(posedge clk) begin
    if (rd_rsp_valid) begin
      fifo_data[write_pointer] <= rd_rsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      fifo_count    <= '0;
    end else begin
      if (rd_rsp_valid) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(rd_rsp_valid) - COUNT_WIDTH'(fifo_pop);
    end
  end

  // ---- Output buffer ------------------------------------------------------
  // The head register drives the port and the skid register catches the word
  // popped while det_rsp_ready is low. Only the head's load depends on
  // det_rsp_ready, and each byte group of the head takes its load enable
  // from a copy of the valid register, so the pin drives few gates.
  logic                   skid_valid;
  logic [63:0]            skid_data;
  logic                   head_load;
  logic                   valid_next;
  logic [BYTE_GROUPS-1:0] valid_copy;
  logic [63:0]            read_word;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | (read_select[i] ? fifo_data[i] : 64'd0);
    end
  end

  assign fifo_pop   = (fifo_count != '0) && !(det_rsp_valid && skid_valid);
  assign head_load  = !det_rsp_valid || det_rsp_ready;
  assign valid_next = skid_valid || fifo_pop || !head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_rsp_valid <= 1'b0;
    end else begin
      det_rsp_valid <= valid_next;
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
      if (!valid_copy[g] || det_rsp_ready) begin
        det_rsp_data[8*g +: 8] <= skid_valid ? skid_data[8*g +: 8] : read_word[8*g +: 8];
      end
    end
  end

  // The skid register is only loaded while empty, because a full one is
  // always behind a valid head and no word is popped then.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= read_word;
    end
  end

  // ---- Credit counter -----------------------------------------------------
  // A request holds a credit from its handshake until its response leaves the
  // FIFO. The ready register is set one cycle ahead, so a handshake may still
  // land in the cycle it is computed in; that one is counted as well.
  logic [COUNT_WIDTH-1:0] credits_used;
  logic [COUNT_WIDTH-1:0] credits_next;
  logic [2:0]             room;
  logic                   room_ok;

  assign credits_next = credits_used + COUNT_WIDTH'(accept) - COUNT_WIDTH'(fifo_pop);

  // room[n] holds credits_used + n < DEPTH, registered beside the count, so
  // the ready register only picks a flag by the cycle's handshakes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      room         <= '1;
    end else begin
      credits_used <= credits_next;
      for (int n = 0; n < 3; n++) begin
        room[n] <= credits_next < COUNT_WIDTH'(DEPTH - n);
      end
    end
  end

  always_comb begin
    case ({accept, det_req_ready, fifo_pop})
      3'b000:  room_ok = room[0];
      3'b001:  room_ok = 1'b1;
      3'b011:  room_ok = room[0];
      3'b101:  room_ok = room[0];
      3'b111:  room_ok = room[1];
      3'b110:  room_ok = room[2];
      default: room_ok = room[1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_req_ready <= 1'b0;
    end else begin
      det_req_ready <= held_next && room_ok;
    end
  end

  // ---- Checks -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_rsp_valid && (fifo_count == COUNT_WIDTH'(DEPTH))))
        else $error("read port: response FIFO overflow");
    end
  end

endmodule
