// Bus address translation through four windows and the translation cache.
module translate
  import hds_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,                // synchronized core reset
  input  logic                scan_en,

  // LINES FROM THE RECEIVE SIDE, IN ARRIVAL ORDER
  input  logic                line_valid,
  output logic                line_ready,
  input  logic                line_write,
  input  logic [63:6]         line_address,
  input  logic [4:0]          line_slot,
  input  logic                line_full,
  input  logic [7:0]          line_tag,
  input  logic                line_last,
  output logic                translate_idle,       // no line inside

  // WINDOWS AND CACHE LOCKS
  input  logic [3:0]          window_enable,
  input  logic [3:0][63:13]   window_base,
  input  logic [3:0][63:13]   window_mask,
  input  logic [3:0][45:13]   window_tbase,
  input  logic [3:0]          cache_lock,

  // TRANSLATED LINES TO THE DMA ENGINE
  output logic                dma_valid,
  input  logic                dma_ready,
  output logic                dma_write,
  output logic [45:6]         dma_line,             // physical line address
  output logic [4:0]          dma_slot,             // write lines
  output logic                dma_full,             // write lines
  output logic                dma_unmapped,         // read lines
  output logic [7:0]          dma_tag,              // read lines
  output logic [63:6]         dma_bus_line,         // read lines, for the completion
  output logic                dma_last,             // read lines

  // UNMAPPED LINES
  output logic                slot_drop_valid,      // write line dropped, slot free
  output logic [4:0]          slot_drop,
  output logic                unmapped_event,

  // MAP TABLE ACCESS FROM THE REGISTERS
  input  logic                map_valid,
  output logic                map_ready,
  input  logic                map_write,
  input  logic [7:0]          map_index,
  input  logic [33:0]         map_wdata,
  output logic                map_rdata_valid,
  output logic [33:0]         map_rdata,

  // U_MAPTABLE
  output logic                maptable_ce,
  output logic                maptable_we,
  output logic [7:0]          maptable_addr,
  output logic [33:0]         maptable_wdata,
  input  logic [33:0]         maptable_rdata
);

endmodule
