// Sorgue-IBUF partition package

package ibuf_pkg;

  // Partition sizes
  localparam int NUM_PORTS    = 2;
  localparam int NUM_BANKS    = 8;
  localparam int NUM_PAIRS    = NUM_BANKS / 2;
  localparam int BANK_DEPTH   = 64;
  localparam int NUM_QUEUES   = 32;
  localparam int NUM_VLS      = 4;
  localparam int NUM_COUNTERS = 5;

  // Field widths
  localparam int ADDR_W   = 6;
  localparam int BANK_W   = 3;
  localparam int PAIR_W   = 2;
  localparam int SLOT_W   = BANK_W + ADDR_W;
  localparam int QUEUE_W  = 5;
  localparam int VL_W     = 2;
  localparam int DATA_W   = 256;
  localparam int SB_W     = 16;
  localparam int FLIT_W   = DATA_W + SB_W;
  localparam int STORED_W = SB_W - QUEUE_W;
  localparam int LINK_W   = SLOT_W + STORED_W + 1;
  localparam int HALF_W   = 32;
  localparam int FREE_W   = 7;
  localparam int CREDIT_W = 10;
  localparam int GRANT_W  = 4;
  localparam int COUNT_W  = 16;

  // Feedthroughs of the band: egress, status and gnt_ready of both ports northward, grants southward
  localparam int FEED_NORTH_W = NUM_PORTS * (1 + FLIT_W + NUM_QUEUES + 1);
  localparam int FEED_SOUTH_W = NUM_PORTS * (1 + QUEUE_W);

  // Pending grants of one queue
  localparam int GRANT_MAX = (1 << GRANT_W) - 1;

  // Register words in the 0x40-byte block of a port
  localparam logic [3:0] WORD_CTRL   = 4'h0;
  localparam logic [3:0] WORD_STATUS = 4'h1;
  localparam logic [3:0] WORD_POOL   = 4'h2;
  localparam logic [3:0] WORD_LIMIT  = 4'h4;
  localparam logic [3:0] WORD_COUNT  = 4'h8;

  // Register defaults
  localparam int DEFAULT_POOL  = 192;
  localparam int DEFAULT_LIMIT = 48;

  // Counter order, from WORD_COUNT on
  localparam int CNT_NO_CREDIT   = 0;
  localparam int CNT_SB_PARITY   = 1;
  localparam int CNT_DATA_PARITY = 2;
  localparam int CNT_NOT_READY   = 3;
  localparam int CNT_GRANT_DROP  = 4;

  // Sideband fields
  localparam int SB_PARITY_BIT = 15;
  localparam int SB_DPAR_LSB   = 7;

  // Head record: slot and the stored sideband (sb[15:5])
  typedef struct packed {
    logic [STORED_W-1:0] stored;
    logic [SLOT_W-1:0]   slot;
  } flit_ref_t;

  // Link entry: pointer parity, stored sideband of the next flit, next slot
  typedef struct packed {
    logic                parity;
    logic [STORED_W-1:0] stored;
    logic [SLOT_W-1:0]   next;
  } link_entry_t;

  // Bank field of a slot as a one-hot vector
  function automatic logic [NUM_BANKS-1:0] bank_onehot(input logic [BANK_W-1:0] bank);
    bank_onehot = '0;
    bank_onehot[bank] = 1'b1;
  endfunction

endpackage
