// DMA engine: line table, snoop and memory issue, and the line buffers' ports.
module dma_engine
  import hds_dma_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                  // synchronized core reset
  input  logic          link_up,

  // TRANSLATED LINES, IN ARRIVAL ORDER
  input  logic          line_valid,
  output logic          line_ready,
  input  logic          line_write,
  input  line_t         line_address,
  input  slot_t         line_slot,              // write lines
  input  logic          line_full,              // write lines
  input  logic          line_unmapped,          // read lines
  input  logic [7:0]    line_tag,               // read lines
  input  logic [63:6]   line_bus_address,       // read lines
  input  logic          line_last,              // read lines

  // WRITE SLOT EVENTS
  output logic          slot_release_valid,     // memory write issued, slot free
  output slot_t         slot_release,
  output logic          flush_done_valid,
  output slot_t         flush_done_slot,

  // DMA WRITE DATA FROM THE RECEIVE SIDE
  input  logic          wbuf_write_valid,       // never refused
  input  logic [5:0]    wbuf_write_row,
  input  logic [255:0]  wbuf_write_data,
  input  logic          mask_write_valid,       // never refused
  input  slot_t         mask_write_slot,
  input  logic [63:0]   mask_write_data,

  // DMA READ COMPLETIONS, IN REQUEST ORDER
  output logic          completion_valid,
  input  logic          completion_ready,
  output logic [7:0]    completion_tag,
  output logic [63:6]   completion_address,
  output logic          completion_last,
  output logic          completion_unmapped,
  output slot_t         completion_slot,
  output logic          completion_cache,
  output logic [7:0]    completion_poison,
  output logic [6:0]    completion_pio_mark,
  input  logic          read_slot_free_valid,
  input  slot_t         read_slot_free,
  input  logic [6:0]    pio_write_count,

  // READ BUFFER ROWS FOR THE TRANSMITTER
  input  logic          rbuf_read_valid,
  output logic          rbuf_read_ready,
  input  logic          rbuf_read_cache,
  input  logic [5:0]    rbuf_read_row,
  output logic          rbuf_data_valid,
  output logic [255:0]  rbuf_data,

  // PIO MASK ROWS FOR THE TRANSMITTER
  input  logic          pio_mask_valid,
  output logic          pio_mask_ready,
  input  logic          pio_mask_write,
  input  logic [5:0]    pio_mask_slot,
  input  logic [63:0]   pio_mask_wdata,
  output logic          pio_mask_rdata_valid,

  // FABRIC REQUESTS
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_cmd,
  input  logic [5:0]    req_tag,
  input  logic [45:0]   req_addr,
  input  logic [127:0]  req_data,
  input  logic [1:0]    req_corrected,
  input  logic [1:0]    req_poisoned,
  input  logic          req_last,
  output logic          pio_req_valid,
  input  logic          pio_req_ready,
  output logic          victim_free,

  // FILL DATA
  output logic          fill_valid,
  input  logic          fill_ready,
  output logic [5:0]    fill_tag,
  output logic [255:0]  fill_data,
  output logic [3:0]    fill_poison,
  output logic          fill_last,

  // SNOOPS
  output logic          snp_valid,
  input  logic          snp_ready,
  output logic          snp_cmd,
  output logic [5:0]    snp_tag,
  output line_t         snp_addr,
  input  logic          snpr_valid,
  output logic          snpr_ready,
  input  logic          snpr_status,
  input  logic [5:0]    snpr_tag,
  input  logic [127:0]  snpr_data,
  input  logic [1:0]    snpr_corrected,
  input  logic [1:0]    snpr_poisoned,
  input  logic          snpr_last,

  // MEMORY
  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic          cmd_write,
  output logic [6:0]    cmd_tag,
  output line_t         cmd_addr,
  input  logic          wr_credit,
  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [6:0]    rd_tag,
  input  logic [255:0]  rd_data,
  input  logic [3:0]    rd_corrected,
  input  logic [3:0]    rd_poisoned,
  input  logic          rd_last,

  // MERGE
  output logic          merge_valid,
  input  logic          merge_ready,
  output logic [1:0]    merge_source,
  output logic          merge_upper,
  output logic [3:0]    merge_poison,
  output logic [3:0]    merge_merge_poison,
  output logic [63:0]   merge_mask,             // mask row for the beat in its read cycle
  output logic [255:0]  merge_snoop_data,       // snoop row for the beat in its read cycle

  // ECC EVENTS
  output logic [3:0]    corrected_count,
  output logic [3:0]    uncorrectable_count,

  // LINE BUFFERS
  output logic          wbuf_data_ce,
  output logic          wbuf_data_we,
  output logic [5:0]    wbuf_data_addr,
  output logic [255:0]  wbuf_data_wdata,
  output logic          wbuf_merge_ce,
  output logic          wbuf_merge_we,
  output logic [5:0]    wbuf_merge_addr,
  output logic [255:0]  wbuf_merge_wdata,
  output logic          rbuf_mem_ce,
  output logic          rbuf_mem_we,
  output logic [5:0]    rbuf_mem_addr,
  output logic [255:0]  rbuf_mem_wdata,
  input  logic [255:0]  rbuf_mem_rdata,
  output logic          rbuf_cache_ce,
  output logic          rbuf_cache_we,
  output logic [5:0]    rbuf_cache_addr,
  output logic [255:0]  rbuf_cache_wdata,
  input  logic [255:0]  rbuf_cache_rdata,
  output logic          vbuf_ce,
  output logic          vbuf_we,
  output logic [5:0]    vbuf_addr,
  output logic [255:0]  vbuf_wdata,
  input  logic [255:0]  vbuf_rdata,
  output logic          maskbuf_ce,
  output logic          maskbuf_we,
  output logic [6:0]    maskbuf_addr,
  output logic [63:0]   maskbuf_wdata,
  input  logic [63:0]   maskbuf_rdata
);

  // LINE ORDER
  // Every DMA write line, DMA read line and FILL takes a table entry. At entry
  // its line is searched, and it chains behind the youngest entry of that
  // line that is not yet released. It starts (snoop, or memory read for a
  // fill) only when that entry is released, and only while no victim of the
  // line still has its memory write queued. A write is released when its
  // memory write is issued, a read when its probe is answered, its memory
  // read and any write-back are issued, and a fill when its memory read is
  // issued. The memory controller keeps command order per line, so this
  // gives arrival order at memory.
  //
  // A victim never waits. When it is accepted, a started DMA access of its
  // line whose snoop is not answered gets a copy of the victim's data in its
  // own slot, and a MISS then counts as HIT_DIRTY with that data. If that
  // access is a write, the victim's memory write is dropped in its favour.
  //
  // Write lines are answered in arrival order: a line's memory write waits
  // for its own flush answer and for those of all earlier lines. A dirty
  // probe is written back from the arriving beats when the write path is
  // free, else later from the read cache buffer.

endmodule
