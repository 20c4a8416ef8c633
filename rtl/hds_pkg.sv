// Link packet formats, register map and credit sizes of the packet layer.
package hds_pkg;

  // PACKET HEADER
  typedef struct packed {
    logic [3:0]  kind;         // [127:124]
    logic [7:0]  tag;          // [123:116]
    logic [5:0]  length;       // [115:110] words
    logic [15:0] first_be;     // [109:94]
    logic [15:0] last_be;      // [93:78]
    logic [3:0]  status;       // [77:74]
    logic        poison;       // [73]
    logic [7:0]  poison_half;  // [72:65]
    logic        last;         // [64]
    logic [63:0] address;      // [63:0]
  } header_t;

  // PACKET TYPES
  localparam logic [3:0] PKT_DMA_WR = 4'h1;
  localparam logic [3:0] PKT_DMA_RD = 4'h2;
  localparam logic [3:0] PKT_CFG_WR = 4'h3;
  localparam logic [3:0] PKT_CFG_RD = 4'h4;
  localparam logic [3:0] PKT_CPL    = 4'h5;
  localparam logic [3:0] PKT_CPL_D  = 4'h6;
  localparam logic [3:0] PKT_PIO_WR = 4'h7;
  localparam logic [3:0] PKT_PIO_RD = 4'h8;
  localparam logic [3:0] PKT_CREDIT = 4'h9;

  // LENGTH LIMITS IN WORDS
  localparam int DMA_WR_MAX_WORDS = 16;
  localparam int DMA_RD_MAX_WORDS = 32;
  localparam int CPL_D_MAX_WORDS = 4;

  // COMPLETION STATUS
  localparam logic [3:0] CPL_OK        = 4'd0;
  localparam logic [3:0] CPL_UNMAPPED  = 4'd1;
  localparam logic [3:0] CPL_POISONED  = 4'd2;
  localparam logic [3:0] CPL_LINK_DOWN = 4'd3;

  // CREDIT FIELDS OF THE ADDRESS
  localparam int CREDIT_POSTED_LSB = 0;
  localparam int CREDIT_NONPOSTED_LSB = 8;
  localparam int CREDIT_INIT_BIT = 16;

  // CREDITS THE SLICE GRANTS
  localparam int WRITE_SLOTS = 32;
  localparam int REQUEST_ENTRIES = 8;
  localparam int CREDIT_BATCH = 4;        // posted credits that make a return due
  localparam int CREDIT_WAIT_CYCLES = 32;

  // FABRIC COMMANDS AND RESPONSE STATUS
  localparam logic [1:0] FAB_FILL   = 2'd0;
  localparam logic [1:0] FAB_VICTIM = 2'd1;
  localparam logic [1:0] FAB_PIO_RD = 2'd2;
  localparam logic [1:0] FAB_PIO_WR = 2'd3;
  localparam logic [1:0] RSP_DATA     = 2'd0;
  localparam logic [1:0] RSP_ERROR    = 2'd1;
  localparam logic [1:0] RSP_PIO_DONE = 2'd2;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_WINDOW_STRIDE = 16'h0020;
  localparam logic [4:0]  REG_WINDOW_CONTROL = 5'h00;   // offsets inside a window's block
  localparam logic [4:0]  REG_WINDOW_BASE = 5'h08;
  localparam logic [4:0]  REG_WINDOW_MASK = 5'h10;
  localparam logic [4:0]  REG_WINDOW_TBASE = 5'h18;
  localparam logic [15:0] REG_CACHE_LOCK = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0108;
  localparam logic [15:0] REG_CORRECTED = 16'h0110;
  localparam logic [15:0] REG_UNCORRECTABLE = 16'h0118;
  localparam logic [15:0] REG_UNMAPPED = 16'h0120;
  localparam logic [15:0] REG_PROTOCOL = 16'h0128;
  localparam logic [15:0] REG_MAP_BASE = 16'h1000;      // 256 entries of 8 bytes

  // WINDOWS
  localparam int WINDOW_DIRECT = 0;
  localparam int WINDOW_MAPPED = 1;
  localparam int WINDOW_WIDE = 2;
  localparam int WINDOW_LEGACY = 3;
  localparam int PAGE_BITS = 13;

  // LOWEST SET BIT
  // A tree of two-way choices, so the depth grows with the log of the width.
  // Narrower vectors are zero-extended by the caller.
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [63:0] found;
    logic [5:0]  index [64];
    found = bits;
    for (int position = 0; position < 64; position++) begin
      index[position] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int pair = 0; pair < (32 >> level); pair++) begin
        index[pair] = found[2 * pair] ? index[2 * pair] : index[2 * pair + 1] | 6'(1 << level);
        found[pair] = found[2 * pair] || found[2 * pair + 1];
      end
    end
    return index[0];
  endfunction

endpackage
