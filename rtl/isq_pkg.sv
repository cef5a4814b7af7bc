// Shared sizes and micro-op field positions of the scheduler.
package isq_pkg;

  // SIZES
  localparam int ENTRIES   = 24;   // entries per bank
  localparam int BANKS     = 4;
  localparam int TAG_W     = 8;
  localparam int TAGS      = 256;
  localparam int UOP_W     = 80;
  localparam int DISP_W    = 4;    // micro-ops per dispatch group
  localparam int LANES     = 2;    // waiting-buffer release lanes
  localparam int SLOTS     = 6;    // dispatch-bus slots: lanes, then group slots
  localparam int WAKE_N    = 8;    // registered grant tags
  localparam int WBUF_N    = 128;  // waiting-buffer entries
  localparam int CREDIT_W  = 5;

  // MICRO-OP FIELDS
  localparam int DST_LSB   = 0;
  localparam int SRC0_LSB  = 8;
  localparam int SRC1_LSB  = 16;
  localparam int DST_VLD   = 24;
  localparam int SRC0_VLD  = 25;
  localparam int SRC1_VLD  = 26;
  localparam int SINGLE    = 27;
  localparam int PORTS_LSB = 28;

endpackage
