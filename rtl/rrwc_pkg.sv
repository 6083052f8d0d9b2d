// ============================================================================
// rrwc_pkg.sv    Shared sizes and encodings
// ============================================================================

package rrwc_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SOURCES       = 32;
  localparam int SLOTS         = 16;
  localparam int HOLD_DEPTH    = 8;
  localparam int TRACKER_DEPTH = 128;
  localparam int AR_DEPTH      = 4;
  localparam int OPEN_LINES    = 3;
  localparam int EGRESS_DEPTH  = 8;

  // ==========================================================================
  // Widths
  // ==========================================================================
  localparam int LINE_W   = 42;
  localparam int MASK_W   = 64;
  localparam int DATA_W   = 512;
  localparam int ID_W     = 6;
  localparam int SOURCE_W = 5;
  localparam int SEQ_W    = 8;
  localparam int LANE_W   = 128;
  localparam int ADDR_W   = 48;

  // ==========================================================================
  // Opcodes
  // ==========================================================================
  localparam logic [1:0] OP_NOP      = 2'd0;
  localparam logic [1:0] OP_LOAD     = 2'd1;
  localparam logic [1:0] OP_STORE    = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // ==========================================================================
  // Header fields
  // ==========================================================================
  localparam int HDR_OPCODE_LSB   = 0;
  localparam int HDR_SOURCE_LSB   = 2;
  localparam int HDR_SEQUENCE_LSB = 7;
  localparam int HDR_LINE_LSB     = 15;
  localparam int HDR_MASK_LSB     = 64;

endpackage
