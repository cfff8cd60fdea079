// ============================================================================
// xde_pkg.sv : Bann-XDE sizes, indexes and codes
// ============================================================================

package xde_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  // A level picks its way count with XDE_TAG_WAYS; two ways without it.
`ifdef XDE_TAG_WAYS
  parameter int TAG_WAYS = `XDE_TAG_WAYS;
`else
  parameter int TAG_WAYS = 2;
`endif

  localparam int GTAG_W    = 17;
  localparam int RANK_W    = 2;
  localparam int ENTRY_W   = 1 + RANK_W + GTAG_W;
  localparam int SEQ_W     = 5;
  localparam int SLOTS     = 4;
  localparam int CMD_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Ring node
  // --------------------------------------------------------------------------

  localparam logic [5:0]  NODE_ID  = 6'h21;
  localparam logic [31:0] ID_VALUE = 32'h5844_4501;

  // --------------------------------------------------------------------------
  // Register indexes
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_COMMIT    = 8'h03;
  localparam logic [7:0] REG_DATA_BASE = 8'h04;
  localparam logic [7:0] REG_TAG_BASE  = 8'h05;
  localparam logic [7:0] REG_NONCE_LO  = 8'h06;
  localparam logic [7:0] REG_NONCE_HI  = 8'h07;
  localparam logic [7:0] REG_LINES_OK  = 8'h08;
  localparam logic [7:0] REG_LINES_ERR = 8'h09;
  localparam logic [7:0] REG_TAG_READS = 8'h0A;

  // --------------------------------------------------------------------------
  // MAC block kinds
  // --------------------------------------------------------------------------

  localparam logic [1:0] BLK_DERIVE = 2'd0;
  localparam logic [1:0] BLK_ADDR   = 2'd1;
  localparam logic [1:0] BLK_MID    = 2'd2;
  localparam logic [1:0] BLK_LAST   = 2'd3;

  // --------------------------------------------------------------------------
  // Lookup results
  // --------------------------------------------------------------------------

  localparam logic [1:0] LOOK_HIT   = 2'd0;
  localparam logic [1:0] LOOK_MISS  = 2'd1;
  localparam logic [1:0] LOOK_RETRY = 2'd2;

  // Flash words carry byte 4k+i on bits 8i+7:8i, AES blocks hold byte 0 on top.
  function automatic logic [31:0] byte_swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

endpackage
