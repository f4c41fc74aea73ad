// ============================================================================
// dpu_pkg.sv : shared sizes, latencies and field codes
// ============================================================================

package dpu_pkg;

  // ---- Sizes --------------------------------------------------------------
  localparam int LANES       = 4;
  localparam int SLICES      = 8;
  localparam int RANGE_BINS  = 256;
  localparam int MAX_CHIRPS  = 128;
  localparam int RECEIVERS   = 4;
  localparam int BANKS       = 16;
  localparam int BANK_WORDS  = 256;
  localparam int MIN_COUNT   = 32;

  // ---- Crossbar -----------------------------------------------------------
  localparam int XBAR_LATENCY = 12;
  localparam int REQUESTERS   = SLICES + 2;
  localparam int WRITER_ID    = SLICES;
  localparam int READER_ID    = SLICES + 1;

  // ---- Arithmetic latencies -----------------------------------------------
  localparam int SINCOS_LATENCY = 3;
  localparam int CMUL_LATENCY   = 3;

  // ---- Crossbar slot codes ------------------------------------------------
  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_LOAD  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // ---- Frame states -------------------------------------------------------
  localparam logic [1:0] STATE_HELD    = 2'd0;
  localparam logic [1:0] STATE_IDLE    = 2'd1;
  localparam logic [1:0] STATE_INPUT   = 2'd2;
  localparam logic [1:0] STATE_COMPUTE = 2'd3;

  // ---- AXI responses ------------------------------------------------------
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
