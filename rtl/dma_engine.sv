// DMA engine: line table, snoop and memory issue, and the line buffers' ports.
module dma_engine
  import hds_dma_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,                  // synchronized core reset
  input  logic                link_up,

  // WRITE SLOTS AND DATA ROWS
  output logic                write_slot_valid,       // a free slot is offered
  output slot_t               write_slot,
  input  logic                write_slot_take,
  output logic [5:0]          write_slots_free,
  output logic                write_slot_freed,       // one posted credit returns
  input  logic                write_row_valid,        // never refused
  input  write_row_t          write_row,

  // DMA WRITE LINES
  input  logic                write_line_valid,
  output logic                write_line_ready,
  input  write_line_t         write_line,
  output order_t              write_lines_answered,   // lines handed over whose flushes are all answered

  // DMA READ LINES
  input  logic                read_line_valid,
  output logic                read_line_ready,
  input  read_line_t          read_line,

  // COMPLETIONS
  output logic                completion_valid,
  output completion_t         completion,
  input  logic                completion_take,
  input  logic                completion_read_valid,
  input  logic                completion_read_half,
  output logic                completion_read_ready,
  output logic                completion_data_valid,
  output logic [255:0]        completion_data,
  input  order_t              pio_writes,             // PIO writes accepted so far

  // PIO MASKS
  input  logic                pio_mask_write_valid,   // never refused
  input  logic [5:0]          pio_mask_write_line,
  input  logic [63:0]         pio_mask_write_data,
  input  logic                pio_mask_read_valid,
  input  logic [5:0]          pio_mask_read_line,
  output logic                pio_mask_read_ready,    // data on the mask buffer output next cycle

  // FABRIC
  input  logic                request_valid,          // FILL and VICTIM beats, never refused
  input  fabric_request_t     request,
  output logic                victim_space,           // a whole victim can be taken
  output logic                fill_response_valid,
  input  logic                fill_response_ready,
  output fabric_response_t    fill_response,
  output logic                snoop_valid,
  input  logic                snoop_ready,
  output snoop_t              snoop,
  input  logic                snoop_answer_valid,
  output logic                snoop_answer_ready,
  input  snoop_answer_t       snoop_answer,

  // MEMORY
  output logic                memory_command_valid,
  input  logic                memory_command_ready,
  output memory_command_t     memory_command,
  input  logic                memory_write_credit,    // one write beat left the port
  input  logic                memory_read_valid,
  output logic                memory_read_ready,
  input  memory_read_t        memory_read,

  // MERGE
  output logic                merge_valid,
  output merge_command_t      merge_command,
  output logic [255:0]        snoop_row,              // sampled in cycle 1 of a MERGE_SNOOP beat

  // LINE BUFFERS
  output line_buffer_port_t   wbuf_data_port,
  output line_buffer_port_t   wbuf_merge_port,
  output line_buffer_port_t   rbuf_mem_port,
  output line_buffer_port_t   rbuf_cache_port,
  output line_buffer_port_t   vbuf_port,
  output mask_buffer_port_t   maskbuf_port,
  input  logic [255:0]        rbuf_mem_rdata,
  input  logic [255:0]        rbuf_cache_rdata,
  input  logic [255:0]        vbuf_rdata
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
