// ---------------------------------------------------------------------------
// lpm_pkg.sv
// Shared widths, field positions and status codes
// ---------------------------------------------------------------------------

package lpm_pkg;

  // Widths
  localparam int KEY_W      = 32;
  localparam int TAG_W      = 8;
  localparam int RESULT_W   = 16;
  localparam int CHILD_W    = 17;
  localparam int MC_ADDR_W  = 20;
  localparam int NODE_W     = 64;
  localparam int WORD_W     = 72;
  localparam int REQ_W      = 96;
  localparam int RSP_W      = 32;
  localparam int DSP_W      = 96;
  localparam int RES_W      = 32;
  localparam int RING_W     = 48;
  localparam int CHANNELS   = 4;
  localparam int LEVELS     = 5;

  // Request opcodes, req_data[95:92]
  localparam logic [3:0] OP_LOOKUP     = 4'h0;
  localparam logic [3:0] OP_WRITE_DIR  = 4'h1;
  localparam logic [3:0] OP_WRITE_TBM  = 4'h2;
  localparam logic [3:0] OP_WRITE_NODE = 4'h3;

  // Response and result status, rsp_data[31:29] and res_data[31:29]
  localparam logic [2:0] ST_HIT         = 3'd0;
  localparam logic [2:0] ST_MISS        = 3'd1;
  localparam logic [2:0] ST_ECC_ERROR   = 3'd2;
  localparam logic [2:0] ST_WRITE_DONE  = 3'd4;
  localparam logic [2:0] ST_WRITE_RETRY = 3'd5;
  localparam logic [2:0] ST_BAD_COMMAND = 3'd6;

  // Tree-bitmap node fields
  localparam int NODE_IBM_LSB   = 0;
  localparam int NODE_EBM_LSB   = 15;
  localparam int NODE_CHILD_LSB = 31;
  localparam int NODE_RESULT_LSB = 48;

  // Direct-table entry fields
  localparam int DIR_RESULT_LSB = 0;
  localparam int DIR_VALID_BIT  = 16;
  localparam int DIR_TBM_LSB    = 17;
  localparam int DIR_TBM_VALID_BIT = 25;

  // Dispatch word fields, lookups
  localparam int DSP_KIND_BIT    = 95;
  localparam int DSP_SLOT_LSB    = 92;
  localparam int DSP_ADDR_LSB    = 72;
  localparam int DSP_KEY_LSB     = 0;
  localparam int DSP_TAG_LSB     = 20;
  localparam int DSP_EPOCH_BIT   = 28;
  localparam int DSP_L0_LSB      = 29;
  localparam int DSP_BEST_LSB    = 46;
  localparam int DSP_BEST_VALID_BIT = 62;

  // Result word fields
  localparam int RES_STATUS_LSB    = 29;
  localparam int RES_EPOCH_BIT     = 28;
  localparam int RES_CORRECTED_BIT = 27;
  localparam int RES_DEPTH_LSB     = 24;
  localparam int RES_TAG_LSB       = 16;
  localparam int RES_RESULT_LSB    = 0;

  // Top pipeline item kinds, req_in to dispatch and rsp_merge
  localparam logic [2:0] ITEM_LOOKUP     = 3'd0;
  localparam logic [2:0] ITEM_WRITE_DIR  = 3'd1;
  localparam logic [2:0] ITEM_WRITE_TBM  = 3'd2;
  localparam logic [2:0] ITEM_WRITE_NODE = 3'd3;
  localparam logic [2:0] ITEM_RETRY      = 3'd5;
  localparam logic [2:0] ITEM_BAD        = 3'd6;

  // Ring packet types, ring_*_data[47:46]
  localparam logic [1:0] RING_READ_REQ  = 2'd0;
  localparam logic [1:0] RING_WRITE_REQ = 2'd1;
  localparam logic [1:0] RING_READ_RSP  = 2'd2;
  localparam logic [1:0] RING_WRITE_RSP = 2'd3;

endpackage
