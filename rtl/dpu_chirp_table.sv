// ============================================================================
// dpu_chirp_table.sv : chirp offset and start time table
// ============================================================================

module dpu_chirp_table #(
  // Equal copies of the start time, one for each group of its readers
  parameter int TIME_COPIES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // ---- Start time reads, every compute cycle ------------------------------
  input  logic        time_req,
  input  logic [6:0]  time_index,
  output logic [TIME_COPIES-1:0][31:0] time_data,

  // ---- Offset reads, once per chirp ---------------------------------------
  input  logic        offset_req,
  input  logic [6:0]  offset_index,
  output logic        offset_valid,
  output logic [31:0] offset_data,

  // ---- Register block accesses --------------------------------------------
  input  logic        access_cancel,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [6:0]  access_index,
  input  logic        access_time,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  // ---- Register block access sequence -------------------------------------
  // A 32-bit write reads the 64-bit word, merges the half and writes it back.
  // The two frame clients have priority; the register block only uses the
  // table in HELD, where neither of them reads.
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_WAIT,
    ACCESS_MERGE,
    ACCESS_WRITE
  } access_state_t;

  access_state_t access_state;
  logic          frame_busy;
  logic [6:0]    access_index_q;
  logic          access_time_q;
  logic          access_write_q;
  logic [31:0]   access_wdata_q;
  logic [63:0]   merged_word;

  assign frame_busy = time_req || offset_req;

  always_ff @(posedge clk) begin
    if (!rst_n || access_cancel) begin
      access_state <= ACCESS_IDLE;
      access_done  <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_req) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (!frame_busy) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_MERGE;
        end
        ACCESS_MERGE: begin
          if (access_write_q) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_IDLE;
            access_done  <= 1'b1;
          end
        end
        default: begin
          if (!frame_busy) begin
            access_state <= ACCESS_IDLE;
            access_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && access_req) begin
      access_index_q <= access_index;
      access_time_q  <= access_time;
      access_write_q <= access_write;
      access_wdata_q <= access_wdata;
    end
  end

  // ---- Memory port --------------------------------------------------------
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;

  always_comb begin
    ram_ce   = 1'b0;
    ram_we   = 1'b0;
    ram_addr = access_index_q;
    if (time_req) begin
      ram_ce   = 1'b1;
      ram_addr = time_index;
    end else if (offset_req) begin
      ram_ce   = 1'b1;
      ram_addr = offset_index;
    end else if (access_state == ACCESS_READ) begin
      ram_ce = 1'b1;
    end else if (access_state == ACCESS_WRITE) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
    end
  end

  dpu_ram_128x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (merged_word),
    .rdata (ram_rdata)
  );

  // ---- Read registers -----------------------------------------------------
  logic offset_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_pending <= 1'b0;
      offset_valid   <= 1'b0;
    end else begin
      offset_pending <= offset_req;
      offset_valid   <= offset_pending;
    end
  end

  always_ff @(posedge clk) begin
    time_data <= {TIME_COPIES{ram_rdata[63:32]}};
    if (offset_pending) begin
      offset_data <= ram_rdata[31:0];
    end
  end

  // ---- Merge and read data ------------------------------------------------
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_WAIT) begin
      merged_word  <= access_time_q ? {access_wdata_q, ram_rdata[31:0]}
                                    : {ram_rdata[63:32], access_wdata_q};
      access_rdata <= access_time_q ? ram_rdata[63:32] : ram_rdata[31:0];
    end
  end

endmodule
