// Types of the core-side interfaces around the DMA engine and its buffers.
package hds_dma_pkg;

  // SIZES
  localparam int WRITE_SLOTS = 32;
  localparam int READ_SLOTS = 32;
  localparam int VICTIM_SLOTS = 32;
  localparam int FILL_ENTRIES = 8;           // the fabric's fill credits
  localparam int REQUEST_ENTRIES = 8;        // non-posted request queue
  localparam int MEM_WRITE_DEPTH = 4;        // write beats that the memory port can hold
  localparam int LINE_BITS = 40;
  localparam int PA_BITS = 46;
  localparam int ORDER_BITS = 8;             // wraps well beyond the 32 write slots

  typedef logic [LINE_BITS-1:0] line_t;      // PA[45:6]
  typedef logic [4:0]           slot_t;
  typedef logic [2:0]           fill_t;
  typedef logic [ORDER_BITS-1:0] order_t;

  // MEMORY TAGS
  // Tag [6:5] names the kind of slot, the low bits its number.
  localparam logic [1:0] TAG_WRITE = 2'd0;
  localparam logic [1:0] TAG_READ = 2'd1;
  localparam logic [1:0] TAG_FILL = 2'd2;
  localparam logic [1:0] TAG_VICTIM = 2'd3;

  // FABRIC CODES
  localparam logic [1:0] REQ_FILL = 2'd0;
  localparam logic [1:0] REQ_VICTIM = 2'd1;
  localparam logic [1:0] REQ_PIO_READ = 2'd2;
  localparam logic [1:0] REQ_PIO_WRITE = 2'd3;
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_ERROR = 2'd1;
  localparam logic [1:0] RSP_PIO_DONE = 2'd2;
  localparam logic       SNOOP_FLUSH = 1'b0;
  localparam logic       SNOOP_PROBE = 1'b1;
  localparam logic       ANSWER_MISS = 1'b0;
  localparam logic       ANSWER_HIT_DIRTY = 1'b1;

  // BUFFER ROWS
  // A 64-byte line takes two 256-bit rows of a 64x256 buffer at {slot, half}.
  // Row half 0 holds bytes 0 to 31. The mask buffer keeps one 64-bit byte
  // mask a row: rows 0 to 31 for DMA write slots, 64 to 127 for PIO lines.
  typedef struct packed {
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [255:0] wdata;
  } line_buffer_port_t;

  typedef struct packed {
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wdata;
  } mask_buffer_port_t;

  // DMA WRITE, FROM THE RECEIVE PATH
  // A slot is taken at the first word of every line that a DMA_WR touches.
  // Data rows are written as they fill; the line is handed over once its last
  // word is stored and its translation is known. Unmapped lines and lines
  // cut short by a link-down are handed over with drop set, which frees the
  // slot in arrival order.
  typedef struct packed {
    slot_t        slot;
    logic         half;
    logic [255:0] data;
  } write_row_t;

  typedef struct packed {
    slot_t       slot;
    line_t       line;
    logic [63:0] mask;                      // byte enables of the line
    logic        drop;
  } write_line_t;

  // DMA READ, FROM THE RECEIVE PATH
  // One entry per line, in arrival order. The slice returns completions in
  // the same order, so the request fields only travel through.
  typedef struct packed {
    line_t      line;
    logic [2:0] request;                    // request queue entry
    logic       last;                       // final line of the request
    logic       unmapped;
  } read_line_t;

  // DMA READ COMPLETION, TOWARD THE TRANSMITTER
  // The head completion is shown until taken. Its rows are read through the
  // completion read port, half 0 first, and the data comes one cycle after
  // the read is granted. Taking the completion frees its slot.
  typedef struct packed {
    slot_t      slot;
    logic       unmapped;                   // status 1, no data
    logic [7:0] poison;                     // one bit per 64-bit word of the line
    logic [2:0] request;
    logic       last;
    order_t     pio_writes;                 // PIO writes accepted before the snoop answer
  } completion_t;

  // FABRIC REQUEST BEATS, CHECKED
  // Every beat is taken in the cycle that it is shown. FILL and VICTIM beats
  // go to the DMA engine, PIO beats to the transmitter.
  typedef struct packed {
    logic [1:0]   cmd;
    logic [5:0]   tag;
    logic [PA_BITS-1:0] addr;
    logic [15:0]  be;
    logic [127:0] data;
    logic [1:0]   poison;                   // one bit per 64-bit word
    logic         last;
  } fabric_request_t;

  // FABRIC RESPONSE BEATS, BEFORE CHECK BITS ARE ADDED
  typedef struct packed {
    logic [1:0]   status;
    logic [5:0]   tag;
    logic [127:0] data;
    logic [1:0]   poison;
    logic         last;
  } fabric_response_t;

  // SNOOPS
  typedef struct packed {
    logic       cmd;
    logic [5:0] tag;                        // write slot, or 32 + read slot
    line_t      line;
  } snoop_t;

  typedef struct packed {
    logic         status;
    logic [5:0]   tag;
    logic [127:0] data;
    logic [1:0]   poison;
    logic         last;
  } snoop_answer_t;

  // MEMORY
  typedef struct packed {
    logic       write;
    logic [6:0] tag;
    line_t      line;
  } memory_command_t;

  typedef struct packed {
    logic [6:0]   tag;
    logic [255:0] data;
    logic [3:0]   poison;
    logic         last;
  } memory_read_t;

  // MERGE AND CHECK-BIT GENERATION
  // The command is given in the cycle of the buffer read (cycle 0). In cycle 1
  // the merge takes the buffer outputs and the snoop row and registers them,
  // in cycle 2 it selects or merges, adds check bits and hands the beat to
  // the memory port. Beats are issued only against write credits, so the
  // merge never stalls.
  localparam logic [1:0] MERGE_WRITE = 2'd0;     // DMA write data over merge data, by mask
  localparam logic [1:0] MERGE_VICTIM = 2'd1;    // victim buffer
  localparam logic [1:0] MERGE_CACHE = 2'd2;     // read cache buffer (late write-back)
  localparam logic [1:0] MERGE_SNOOP = 2'd3;     // snoop row (write-back on arrival)

  typedef struct packed {
    logic [1:0] source;
    logic       half;                       // 1 on the second beat, which is last
    logic       full;                       // every byte of the line enabled, mask not read
    logic       mask_read;                  // the mask buffer row is read in this cycle
    logic [3:0] poison;                     // poison of the source (merge data for MERGE_WRITE)
  } merge_command_t;

endpackage
