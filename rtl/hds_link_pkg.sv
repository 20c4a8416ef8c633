// Link word codes and the entry layout of the receive buffers.
package hds_link_pkg;

  // CONTROL WORDS (datak = 4'b1111)
  localparam logic [31:0] IDLE_WORD  = 32'h7C7C_7C7C;
  localparam logic [31:0] SKIP_WORD  = 32'h1C1C_1C1C;
  localparam logic [31:0] ALIGN_WORD = 32'hF7F7_F7F7;

  // ELASTIC BUFFER ENTRY
  localparam int ENTRY_BITS = 36;
  localparam int ENTRY_DATA_WORD = 32;   // datak was 4'b0000
  localparam int ENTRY_SKIP = 33;
  localparam int ENTRY_ALIGN = 34;
  localparam int ENTRY_DROP = 35;        // SKIP kept by the write side, dropped by the read side

  // DESKEW STORE ENTRY (skip words are never stored)
  localparam int STORE_BITS = 34;
  localparam int STORE_DATA_WORD = 32;
  localparam int STORE_ALIGN = 33;

  // TRANSMIT MARKER SPACING IN WORDS
  localparam int TX_ALIGN_PERIOD = 4096;
  localparam int TX_SKIP_PERIOD = 1024;

endpackage
