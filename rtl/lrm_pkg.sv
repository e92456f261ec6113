package lrm_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int QUADS = 4;
  localparam int NUM_LANES = QUADS * LANES;
  localparam int SLOTS = 16;
  localparam int WORD_W = 32;
  localparam int OUT_W = SLOTS * WORD_W;

  // link framing
  localparam int PERIOD = 64;
  localparam int TAG_W = 12;
  localparam logic [19:0] ALIGN_MARKER = 20'h4B65D;
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // lane fifo
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_AW = 5;
  localparam int ENTRY_W = 46;
  localparam int READ_WINDOW = 28;

  // sequencer and release
  localparam int CYCLE_W = 24;
  localparam int MIN_LEAD = 16;
  localparam int RELEASE_DEPTH = 512;
  localparam int CONFIG_W = 5;

  // top schedule and registers
  localparam logic [31:0] BLOCK_ID = 32'h4C52_4D01;
  localparam int READ_LEAD_FULL = 8;
  localparam int READ_LEAD_REDUCED = 11;
  localparam int RELEASE_AW = 9;
  localparam int HOLD_LIMIT = 500;
  localparam int SEL_W = 4;
  localparam int TABLE_AW = 7;
  localparam int TABLE_W = 64;

endpackage
