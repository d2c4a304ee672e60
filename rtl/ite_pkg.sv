// ----------------------------------------------------------------------------
// ite_pkg.sv : shared constants and field positions
// ----------------------------------------------------------------------------

package ite_pkg;

  // ==========================================================================
  // Tree geometry
  // ==========================================================================
  localparam int LINE_ADDR_BITS = 27;
  localparam int COUNTER_BITS   = 56;
  localparam int MAC_BITS       = 64;
  localparam int NODE_BITS      = 28;
  localparam int L5_NODE_BITS   = 9;
  localparam int HOSTS          = 4;

  // MAC field polynomial x^64 + x^4 + x^3 + x + 1, low terms
  localparam logic [63:0] MAC_POLY_LOW = 64'h0000_0000_0000_001B;

  // ==========================================================================
  // Host channel header
  // ==========================================================================
  localparam int HREQ_ADDR_LSB = 0;
  localparam int HREQ_ADDR_MSB = 26;
  localparam int HREQ_OP_LSB   = 32;
  localparam int HREQ_OP_MSB   = 33;
  localparam int HREQ_TAG_LSB  = 34;
  localparam int HREQ_TAG_MSB  = 39;

  localparam logic [1:0] OP_VERIFY = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;

  localparam int HRSP_COUNTER_LSB = 0;
  localparam int HRSP_COUNTER_MSB = 55;
  localparam int HRSP_STATUS_LSB  = 56;
  localparam int HRSP_STATUS_MSB  = 57;
  localparam int HRSP_TAG_LSB     = 58;
  localparam int HRSP_TAG_MSB     = 63;

  localparam logic [1:0] STATUS_PASS         = 2'd0;
  localparam logic [1:0] STATUS_MAC_MISMATCH = 2'd1;
  localparam logic [1:0] STATUS_TREE_FAULT   = 2'd2;
  localparam logic [1:0] STATUS_UNWRITTEN    = 2'd3;

  // ==========================================================================
  // Memory channel header
  // ==========================================================================
  localparam int MEM_WRITE_BIT   = 0;
  localparam int MEM_BEAT_BIT    = 1;
  localparam int MEM_TAG_LSB     = 2;
  localparam int MEM_TAG_MSB     = 9;
  localparam int MEM_SOURCE_LSB  = 7;
  localparam int MEM_SOURCE_MSB  = 9;
  localparam int MEM_ADDR_LSB    = 10;
  localparam int MEM_ADDR_MSB    = 41;

  localparam logic [2:0] SOURCE_SHARED_WALKER = 3'd4;

  // ==========================================================================
  // Node and crypto addresses
  // ==========================================================================
  localparam logic [3:0] DATA_ADDRESS_KIND = 4'hF;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_KEY_TOP_LO  = 12'h010;
  localparam logic [11:0] REG_KEY_TOP_HI  = 12'h014;
  localparam logic [11:0] REG_KEY_SLICE_0 = 12'h018;
  localparam logic [11:0] REG_REKEY       = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h1E7E_0100;

  // ==========================================================================
  // Lock table
  // ==========================================================================
  localparam int LOCK_ENTRIES     = 16;
  localparam int LOCK_COUNT_BITS  = 4;

endpackage
