// Sizes and codes shared by the DMA engine and the units around it.
package hds_dma_pkg;

  // SIZES
  localparam int WRITE_SLOTS = 32;
  localparam int READ_SLOTS = 32;
  localparam int VICTIM_SLOTS = 32;
  localparam int FILL_ENTRIES = 8;           // the fabric's fill credits
  localparam int READ_RUNS = 16;             // read requests with lines in slots
  localparam int MEM_WRITE_DEPTH = 4;        // write beats that the memory port holds
  localparam int LINE_BITS = 40;             // PA[45:6]

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [4:0]           slot_t;

  // LINE TABLE
  // Write slots, read slots and fill entries share one table index, so the
  // order chain of a line can link any two of them. Victims are kept apart
  // because they never wait.
  localparam int TABLE_ENTRIES = WRITE_SLOTS + READ_SLOTS + FILL_ENTRIES;
  localparam int READ_BASE = WRITE_SLOTS;
  localparam int FILL_BASE = WRITE_SLOTS + READ_SLOTS;

  typedef logic [6:0] entry_t;

  // MEMORY TAGS
  // Tag [6:5] is the kind of slot, the low bits its number.
  localparam logic [1:0] TAG_WRITE = 2'd0;
  localparam logic [1:0] TAG_READ = 2'd1;
  localparam logic [1:0] TAG_FILL = 2'd2;
  localparam logic [1:0] TAG_VICTIM = 2'd3;

  // FABRIC CODES
  localparam logic [1:0] REQ_FILL = 2'd0;
  localparam logic [1:0] REQ_VICTIM = 2'd1;
  localparam logic       SNOOP_FLUSH = 1'b0;
  localparam logic       SNOOP_PROBE = 1'b1;
  localparam logic       ANSWER_HIT_DIRTY = 1'b1;

  // MERGE SOURCES
  // The late write-back of a dirty probe reads u_rbuf_cache and enters the
  // merge on the snoop data input.
  localparam logic [1:0] MERGE_WRITE = 2'd0;
  localparam logic [1:0] MERGE_VICTIM = 2'd1;
  localparam logic [1:0] MERGE_SNOOP = 2'd2;

endpackage
