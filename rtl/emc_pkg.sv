// Obidos-EMC package

package emc_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int BANKS = 8;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int LINES = SETS * WAYS;

  // row index split
  localparam int ROW_W = 31;
  localparam int BANK_ROW_W = 28;
  localparam int TAG_W = 23;
  localparam int SET_W = 5;
  localparam int REQ_TAG_W = 8;

  // data widths
  localparam int BEAT_W = 256;
  localparam int WORD_W = 128;
  localparam int ELEM_W = 16;
  localparam int ROW_BEATS = 4;
  localparam int LINE_BEATS = 8;

  // AXI4 manager
  localparam int AXI_ID_W = 4;
  localparam int AXI_ADDR_W = 39;
  localparam int AXI_LEN = 7;
  localparam int AXI_SIZE = 5;
  localparam int AXI_BURST_INCR = 1;

  // gradient queue and response buffer
  localparam int QUEUE_ROWS = 16;
  localparam int RSP_ENTRIES = 4;

  // credits that a station grants its bank at reset
  localparam int STATION_RSP_CREDITS = 4;
  localparam int STATION_AW_CREDITS = 2;
  localparam int STATION_W_CREDITS = 2;
  localparam int STATION_AR_CREDITS = 2;

  // register ring
  localparam int RING_FRAME_W = 48;
  localparam int RING_ADDR_W = 5;

  // scan chains
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS = 6;

endpackage
