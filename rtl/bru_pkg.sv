// ============================================================================
// bru_pkg.sv  Stream formats, codes and sizes
// ============================================================================

package bru_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int BANKS           = 4;
  localparam int SETS            = 256;
  localparam int WAYS            = 4;
  localparam int SLOTS           = 256;
  localparam int REQ_DEPTH       = 4;
  localparam int RET_DEPTH       = 4;
  localparam int BANK_CHAINS     = 4;
  localparam int TOP_CHAINS      = 4;
  localparam int SCAN_CHAINS     = BANKS * BANK_CHAINS + TOP_CHAINS;

  localparam int MSG_W           = 288;
  localparam int SNAP_W          = 192;
  localparam int EVT_W           = 160;
  localparam int REQ_W           = 186;
  localparam int RET_W           = 160;
  localparam int SEQ_W           = 48;
  localparam int ID_W            = 64;
  localparam int TAG_W           = 54;
  localparam int INSTR_W         = 15;
  localparam int PRICE_W         = 32;
  localparam int SHARES_W        = 24;

  // --------------------------------------------------------------------------
  // Message stream fields (msg_data)
  // --------------------------------------------------------------------------
  localparam int MSG_TYPE_LSB    = 0;    // 4 bits
  localparam int MSG_SEQ_LSB     = 4;    // 48 bits
  localparam int MSG_ID_LSB      = 52;   // 64 bits
  localparam int MSG_NEW_ID_LSB  = 116;  // 64 bits
  localparam int MSG_SIDE_BIT    = 180;
  localparam int MSG_INSTR_LSB   = 181;  // 15 bits
  localparam int MSG_PRICE_LSB   = 196;  // 32 bits
  localparam int MSG_SHARES_LSB  = 228;  // 24 bits, bits 287:252 reserved

  localparam logic [3:0] MSG_ADD       = 4'd1;
  localparam logic [3:0] MSG_EXECUTE   = 4'd2;
  localparam logic [3:0] MSG_CANCEL    = 4'd3;
  localparam logic [3:0] MSG_DELETE    = 4'd4;
  localparam logic [3:0] MSG_REPLACE   = 4'd5;

  // --------------------------------------------------------------------------
  // Snapshot stream fields (snap_data)
  // --------------------------------------------------------------------------
  localparam int SNAP_TYPE_LSB   = 0;    // 4 bits
  localparam int SNAP_SEQ_LSB    = 4;    // 48 bits, S on START and END
  localparam int SNAP_ID_LSB     = 52;   // 64 bits
  localparam int SNAP_SIDE_BIT   = 116;
  localparam int SNAP_INSTR_LSB  = 117;  // 15 bits
  localparam int SNAP_PRICE_LSB  = 132;  // 32 bits
  localparam int SNAP_SHARES_LSB = 164;  // 24 bits, bits 191:188 reserved

  localparam logic [3:0] SNAP_START    = 4'd1;
  localparam logic [3:0] SNAP_ORDER    = 4'd2;
  localparam logic [3:0] SNAP_END      = 4'd3;

  // --------------------------------------------------------------------------
  // Event stream and return bus fields (evt_data, ret_data)
  // --------------------------------------------------------------------------
  localparam int EVT_TYPE_LSB    = 0;    // 4 bits
  localparam int EVT_STATUS_LSB  = 4;    // 4 bits
  localparam int EVT_ID_LSB      = 8;    // 64 bits, mixed ID on the return bus
  localparam int EVT_SIDE_BIT    = 72;
  localparam int EVT_INSTR_LSB   = 73;   // 15 bits
  localparam int EVT_PRICE_LSB   = 88;   // 32 bits
  localparam int EVT_SHARES_LSB  = 120;  // 24 bits, bits 159:144 reserved

  localparam logic [3:0] EVT_ADD        = 4'd1;
  localparam logic [3:0] EVT_EXECUTE    = 4'd2;
  localparam logic [3:0] EVT_CANCEL     = 4'd3;
  localparam logic [3:0] EVT_DELETE     = 4'd4;
  localparam logic [3:0] EVT_SNAP_ORDER = 4'd5;
  localparam logic [3:0] EVT_SNAPSHOT   = 4'd6;

  // Status bit 3 marks an emptied order, bits 2:0 give the outcome
  localparam logic [2:0] STATUS_OK           = 3'd0;
  localparam logic [2:0] STATUS_DUPLICATE    = 3'd1;
  localparam logic [2:0] STATUS_ORPHAN       = 3'd2;
  localparam logic [2:0] STATUS_SET_FULL     = 3'd3;
  localparam logic [2:0] STATUS_PENDING_FULL = 3'd4;
  localparam logic [2:0] STATUS_FRAMING      = 3'd5;
  localparam logic [2:0] STATUS_STALE        = 3'd6;
  localparam logic [2:0] STATUS_CLEARED      = 3'd7;
  localparam int         STATUS_EMPTIED_BIT  = 3;

  // --------------------------------------------------------------------------
  // Request bus fields (req_data), spine to bank
  // --------------------------------------------------------------------------
  localparam int REQ_OP_LSB      = 0;    // 4 bits
  localparam int REQ_KEY_LSB     = 4;    // 62 bits, mixed ID bits 63:2
  localparam int REQ_SEQ_LSB     = 66;   // 48 bits, S on START
  localparam int REQ_SIDE_BIT    = 114;
  localparam int REQ_INSTR_LSB   = 115;  // 15 bits
  localparam int REQ_PRICE_LSB   = 130;  // 32 bits
  localparam int REQ_SHARES_LSB  = 162;  // 24 bits

  localparam logic [3:0] OP_ADD         = 4'd1;
  localparam logic [3:0] OP_EXECUTE     = 4'd2;
  localparam logic [3:0] OP_CANCEL      = 4'd3;
  localparam logic [3:0] OP_DELETE      = 4'd4;
  localparam logic [3:0] OP_SNAP_ORDER  = 4'd5;
  localparam logic [3:0] OP_CLEAR       = 4'd8;
  localparam logic [3:0] OP_START       = 4'd9;
  localparam logic [3:0] OP_END         = 4'd10;

  // --------------------------------------------------------------------------
  // Recovery states, bank and spine alike
  // --------------------------------------------------------------------------
  localparam logic [2:0] STATE_NORMAL     = 3'd0;
  localparam logic [2:0] STATE_CLEARING   = 3'd1;
  localparam logic [2:0] STATE_RECOVERING = 3'd2;
  localparam logic [2:0] STATE_LOADING    = 3'd3;
  localparam logic [2:0] STATE_REPLAY     = 3'd4;

  // --------------------------------------------------------------------------
  // Table entry (128 bits)
  // --------------------------------------------------------------------------
  localparam int ENTRY_STATE_LSB  = 0;   // 2 bits
  localparam int ENTRY_TAG_LSB    = 2;   // 54 bits
  localparam int ENTRY_SIDE_BIT   = 56;
  localparam int ENTRY_INSTR_LSB  = 57;  // 15 bits
  localparam int ENTRY_PRICE_LSB  = 72;  // 32 bits
  localparam int ENTRY_SHARES_LSB = 104; // 24 bits

  // A TOMB is state 0 with bit [127] set. SEEN is a LIVE order whose
  // snapshot record was dropped on it.
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_LIVE = 2'd1;
  localparam logic [1:0] ENTRY_SNAP = 2'd2;
  localparam logic [1:0] ENTRY_SEEN = 2'd3;
  localparam int         ENTRY_TOMB_BIT = 127;

  // --------------------------------------------------------------------------
  // Parked operation (pending payload, 128 bits)
  // --------------------------------------------------------------------------
  localparam int PARK_TYPE_LSB    = 0;   // 2 bits
  localparam int PARK_TAG_LSB     = 2;   // 54 bits
  localparam int PARK_SHARES_LSB  = 56;  // 24 bits
  localparam int PARK_SEQ_LSB     = 80;  // 48 bits

  localparam logic [1:0] PARK_ADD     = 2'd0;
  localparam logic [1:0] PARK_EXECUTE = 2'd1;
  localparam logic [1:0] PARK_CANCEL  = 2'd2;
  localparam logic [1:0] PARK_DELETE  = 2'd3;

  // --------------------------------------------------------------------------
  // Link word (pending link, 64 bits)
  // --------------------------------------------------------------------------
  // The word of a slot holds the next slot and the side, instrument and price
  // of an add parked in that next slot.
  localparam int LINK_SLOT_LSB    = 0;   // 8 bits
  localparam int LINK_SIDE_BIT    = 8;
  localparam int LINK_INSTR_LSB   = 9;   // 15 bits
  localparam int LINK_PRICE_LSB   = 24;  // 32 bits, bits 63:56 unused
  localparam int LINK_EXTRA_W     = 1 + INSTR_W + PRICE_W;

  // --------------------------------------------------------------------------
  // Sequence order
  // --------------------------------------------------------------------------
  // Sequence numbers wrap, so a is at or before b when b - a, modulo 2^48, is
  // below 2^47.
  function automatic logic seq_at_or_before(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] distance;
    distance = b - a;
    return ~distance[SEQ_W-1];
  endfunction

endpackage
