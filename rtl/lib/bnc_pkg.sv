// Sizes shared by the bank partition and the top.
package bnc_pkg;

  localparam int ENTRIES    = 12;    // parent-box entries and request slots per bank
  localparam int BANKS      = 4;
  localparam int LANES      = 4;
  localparam int SLOTS      = 16;    // miss-table slots
  localparam int NODE_BITS  = 34;
  localparam int REQ_BITS   = 48;
  localparam int RET_BITS   = 448;
  localparam int LINE_BITS  = 384;
  localparam int BOX_BITS   = 108;
  localparam int BEAT_BITS  = 256;

  // REQUEST WORD
  localparam int REQ_NODE_LSB   = 0;
  localparam int REQ_PARENT_LSB = 34;
  localparam int REQ_ENTRY_LSB  = 39;
  localparam int REQ_ROOT_BIT   = 44;
  localparam int REQ_TAG_LSB    = 45;

  // RETURN WORD
  localparam int RET_EXP_LSB    = 384;
  localparam int RET_KINDS_LSB  = 396;
  localparam int RET_BASE_LSB   = 404;
  localparam int RET_ERROR_BIT  = 436;
  localparam int RET_HIT_BIT    = 437;
  localparam int RET_BANK_LSB   = 438;
  localparam int RET_ENTRY_LSB  = 440;
  localparam int RET_TAG_LSB    = 445;

endpackage
