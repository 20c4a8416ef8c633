// Link receive packet layer: header decode, credits and dispatch of requests and completions.
module rx_packet
  import hds_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                  // synchronized core reset

  // DESKEWED STREAM AND LINK STATE
  input  logic          rx_word_valid,
  input  logic [127:0]  rx_word,
  input  logic          rx_aligned,
  input  logic          tx_down,                // transmit side in reset or its align set not yet sent
  output logic          link_up,

  // DMA WRITE DATA INTO U_WBUF_DATA AND U_MASKBUF ROWS 0 TO 31
  output logic          wbuf_write_valid,       // never refused
  output logic [5:0]    wbuf_write_row,         // 2 * slot + half
  output logic [255:0]  wbuf_write_data,
  output logic          mask_write_valid,       // never refused
  output logic [4:0]    mask_write_slot,
  output logic [63:0]   mask_write_data,

  // WRITE SLOT RETURNS
  input  logic          slot_release_valid,     // memory write issued
  input  logic [4:0]    slot_release,
  input  logic          slot_drop_valid,        // line dropped by translation
  input  logic [4:0]    slot_drop,
  input  logic          flush_done_valid,       // flush of the slot's line answered
  input  logic [4:0]    flush_done_slot,

  // LINES TO TRANSLATION, IN ARRIVAL ORDER
  output logic          line_valid,
  input  logic          line_ready,
  output logic          line_write,
  output logic [63:6]   line_address,
  output logic [4:0]    line_slot,              // write lines
  output logic          line_full,              // write line with all 64 bytes enabled
  output logic [7:0]    line_tag,               // read lines
  output logic          line_last,              // final line of a read request
  input  logic          translate_idle,

  // CONFIGURATION REQUESTS
  output logic          cfg_valid,
  input  logic          cfg_ready,              // done, completion queued
  output logic          cfg_write,
  output logic [7:0]    cfg_tag,
  output logic [15:0]   cfg_address,
  output logic [63:0]   cfg_data,

  // CREDITS GRANTED TO THE PARTNER
  output logic          credit_valid,
  input  logic          credit_ready,
  output logic          credit_init,
  output logic [7:0]    credit_posted,
  output logic [7:0]    credit_nonposted,

  // CREDITS GRANTED BY THE PARTNER
  output logic          partner_credit_valid,
  output logic          partner_credit_init,
  output logic [7:0]    partner_credit_posted,
  output logic [7:0]    partner_credit_nonposted,

  // PIO READS FROM THE TRANSMIT SIDE
  input  logic          pio_read_issue_valid,   // accepted from the fabric
  input  logic [5:0]    pio_read_issue_tag,
  input  logic [1:0]    pio_read_issue_length,  // words - 1
  input  logic          pio_read_issue_dropped, // accepted while the link is down
  input  logic          pio_read_sent_valid,    // PIO_RD sent on the link
  input  logic [5:0]    pio_read_sent_tag,
  output logic [3:0]    pio_read_space,         // completion words not reserved

  // PIO READ RESPONSES TO THE FABRIC
  output logic          pio_read_valid,
  input  logic          pio_read_ready,
  output logic          pio_read_error,
  output logic [5:0]    pio_read_tag,
  output logic [127:0]  pio_read_data,
  output logic [1:0]    pio_read_poison,
  output logic          pio_read_last,

  // EVENTS
  output logic          protocol_error          // one dropped packet
);

endmodule
