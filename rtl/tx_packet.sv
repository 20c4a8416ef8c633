// Link transmit packet layer: credits, completions and PIO requests into the 128-bit stream.
module tx_packet
  import hds_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                  // synchronized core reset
  input  logic          scan_en,
  input  logic          link_up,

  // CREDITS GRANTED TO THE PARTNER
  input  logic          credit_valid,
  output logic          credit_ready,
  input  logic          credit_init,
  input  logic [7:0]    credit_posted,
  input  logic [7:0]    credit_nonposted,

  // CREDITS GRANTED BY THE PARTNER
  input  logic          partner_credit_valid,
  input  logic          partner_credit_init,
  input  logic [7:0]    partner_credit_posted,
  input  logic [7:0]    partner_credit_nonposted,
  output logic          partner_initialized,

  // CONFIGURATION COMPLETIONS
  input  logic          cpl_valid,
  output logic          cpl_ready,
  input  logic          cpl_with_data,
  input  logic [7:0]    cpl_tag,
  input  logic [3:0]    cpl_status,
  input  logic [15:0]   cpl_address,
  input  logic [63:0]   cpl_data,

  // DMA READ LINES READY, IN REQUEST ORDER
  input  logic          read_line_valid,
  output logic          read_line_ready,
  input  logic [7:0]    read_line_tag,
  input  logic [63:6]   read_line_address,      // bus address of the line
  input  logic          read_line_last,
  input  logic          read_line_unmapped,
  input  logic [4:0]    read_line_slot,
  input  logic          read_line_cache,        // data in u_rbuf_cache, else u_rbuf_mem
  input  logic [7:0]    read_line_poison,       // per 64-bit word of the line
  input  logic [6:0]    read_line_pio_mark,     // pio_write_count when the probe was answered
  output logic          read_slot_free_valid,   // both rows read, or the line dropped
  output logic [4:0]    read_slot_free,

  // READ BUFFER ROWS
  output logic          rbuf_read_valid,
  input  logic          rbuf_read_ready,
  output logic          rbuf_read_cache,
  output logic [5:0]    rbuf_read_row,
  input  logic          rbuf_data_valid,        // in request order
  input  logic [255:0]  rbuf_data,

  // PIO REQUESTS FROM THE FABRIC PORT
  input  logic          pio_req_valid,
  output logic          pio_req_ready,
  input  logic [1:0]    pio_req_cmd,
  input  logic [5:0]    pio_req_tag,
  input  logic [45:0]   pio_req_addr,
  input  logic [15:0]   pio_req_be,
  input  logic [127:0]  pio_req_data,
  input  logic [1:0]    pio_req_poisoned,
  input  logic          pio_req_last,
  output logic [6:0]    pio_write_count,        // PIO_WR requests received, modulo 128

  // PIO READ TRACKING ON THE RECEIVE SIDE
  output logic          pio_read_issue_valid,
  output logic [5:0]    pio_read_issue_tag,
  output logic [1:0]    pio_read_issue_length,
  output logic          pio_read_issue_dropped,
  output logic          pio_read_sent_valid,
  output logic [5:0]    pio_read_sent_tag,
  input  logic [3:0]    pio_read_space,

  // PIO WRITE DONE
  output logic          pio_done_valid,
  input  logic          pio_done_ready,
  output logic [5:0]    pio_done_tag,

  // U_PIOBUF
  output logic          piobuf_ce,
  output logic          piobuf_we,
  output logic [7:0]    piobuf_addr,            // 4 * slot + word
  output logic [127:0]  piobuf_wdata,
  input  logic [127:0]  piobuf_rdata,

  // U_MASKBUF ROWS 64 TO 127
  output logic          maskbuf_valid,
  input  logic          maskbuf_ready,
  output logic          maskbuf_write,
  output logic [5:0]    maskbuf_slot,
  output logic [63:0]   maskbuf_wdata,
  input  logic          maskbuf_rdata_valid,
  input  logic [63:0]   maskbuf_rdata,

  // STREAM TO THE TX FIFO
  output logic          tx_word_valid,
  input  logic          tx_word_ready,
  output logic [127:0]  tx_word
);

endmodule
