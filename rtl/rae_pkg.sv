// =============================================================================
// rae_pkg.sv : Putney-RAE sizes, records and codes
// =============================================================================

package rae_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int IOT_DEPTH    = 6;
  localparam int SLICES       = 6;
  localparam int SETS         = 64;
  localparam int WAYS         = 4;
  localparam int ENTRY_BITS   = 5;
  localparam int SLICE_BITS   = 3;

  // ---------------------------------------------------------------------------
  // Widths
  // ---------------------------------------------------------------------------
  localparam int REQ_BITS     = 256;
  localparam int RSP_BITS     = 128;
  localparam int ADDR_BITS    = 64;
  localparam int LINE_BITS    = 58;
  localparam int WORD_ADDR_BITS = 61;
  localparam int TAG_BITS     = 52;
  localparam int SET_BITS     = 6;
  localparam int LINE_DATA_BITS = 512;
  localparam int QPN_BITS     = 24;
  localparam int PSN_BITS     = 24;
  localparam int AXI_ID_BITS  = 8;
  localparam int REPLAY_INDEX_BITS = 8;

  // ---------------------------------------------------------------------------
  // Request record fields
  // ---------------------------------------------------------------------------
  localparam int REQ_OPCODE_LSB    = 0;
  localparam int REQ_DUPLICATE_BIT = 4;
  localparam int REQ_ADDR_LSB      = 8;
  localparam int REQ_OPERAND_LSB   = 72;
  localparam int REQ_COMPARE_LSB   = 136;
  localparam int REQ_QPN_LSB       = 200;
  localparam int REQ_PSN_LSB       = 224;

  // ---------------------------------------------------------------------------
  // Response record fields
  // ---------------------------------------------------------------------------
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_STATUS_LSB = 4;
  localparam int RSP_QPN_LSB    = 8;
  localparam int RSP_PSN_LSB    = 32;
  localparam int RSP_VALUE_LSB  = 56;

  // ---------------------------------------------------------------------------
  // Opcodes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_FETCH_ADD    = 4'h1;
  localparam logic [3:0] OP_COMPARE_SWAP = 4'h2;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'h8;
  localparam logic [3:0] OP_CONFIG_READ  = 4'h9;

  // ---------------------------------------------------------------------------
  // Status codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] STATUS_OK            = 4'h0;
  localparam logic [3:0] STATUS_REPLAYED      = 4'h1;
  localparam logic [3:0] STATUS_REPLAY_MISS   = 4'h2;
  localparam logic [3:0] STATUS_MEMORY_ERROR  = 4'h3;
  localparam logic [3:0] STATUS_REQUEST_ERROR = 4'h4;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  CFG_AXI_ATTR       = 8'h00;
  localparam logic [7:0]  CFG_CONTROL        = 8'h08;
  localparam logic [7:0]  CFG_STATUS         = 8'h10;
  localparam logic [11:0] AXI_ATTR_RESET     = 12'h002;
  localparam logic [1:0]  CONTROL_RESET      = 2'b01;

  // ---------------------------------------------------------------------------
  // Host write latency that the write tracker covers
  // ---------------------------------------------------------------------------
  localparam int TRACKER_WRITES = 128;

  // ---------------------------------------------------------------------------
  // Top level
  // ---------------------------------------------------------------------------
  localparam int COLUMNS         = SLICES / 2;
  localparam int RSP_RECORD_BITS = RSP_VALUE_LSB + 64;

  // ---------------------------------------------------------------------------
  // Slice pipeline, queues and tables
  // ---------------------------------------------------------------------------
  localparam int ENTRY_INDEX_BITS     = $clog2(IOT_DEPTH);
  localparam int WORD_BITS            = 64;
  localparam int WORD_INDEX_BITS      = 3;
  localparam int WAY_BITS             = 2;
  localparam int DATA_BANKS           = 4;
  localparam int BANK_BITS            = 128;
  localparam int TAG_FIELD_BITS       = 64;
  localparam int DATA_ROW_BITS        = 8;
  localparam int REPLAY_ROW_BITS      = 128;
  localparam int INPUT_QUEUE_DEPTH    = 4;
  localparam int RESPONSE_QUEUE_DEPTH = 12;
  localparam int WRITE_QUEUE_DEPTH    = 8;
  localparam int TRACKER_LINES        = 32;
  localparam int TRACKER_INDEX_BITS   = $clog2(TRACKER_LINES);
  localparam int TRACKER_MARGIN       = 16;
  localparam int TRACKER_DEPTH        = TRACKER_WRITES + TRACKER_MARGIN;
  localparam int TRACKER_COUNT_BITS   = $clog2(TRACKER_DEPTH + 1);
  localparam int ISSUE_RESERVE        = 4;

  // ---------------------------------------------------------------------------
  // Tag stage operation kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_LOOKUP     = 2'd0;
  localparam logic [1:0] KIND_INSTALL    = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;

  // ---------------------------------------------------------------------------
  // Execute stage
  // ---------------------------------------------------------------------------
  localparam int LINE_WORDS = LINE_DATA_BITS / WORD_BITS;

endpackage
