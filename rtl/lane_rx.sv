// Lane capture into the elastic buffer rows, with skip drop and the Gray write pointer.
module lane_rx
  import hds_link_pkg::*;
#(
  parameter int EB_DEPTH = 16,
  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH)
) (
  // LANE CLOCK AND RESET
  input  logic                    rx_clk,
  input  logic                    rx_reset_n,        // synchronized lane reset

  // PINS
  input  logic                    rx_valid,
  input  logic [31:0]             rx_data,
  input  logic [3:0]              rx_datak,

  // ELASTIC BUFFER WRITE
  output logic [EB_DEPTH-1:0]     row_write,         // one-hot, straight from the pins
  output logic [ENTRY_BITS-1:0]   row_entry,
  output logic [POINTER_BITS-1:0] write_gray,
  input  logic [POINTER_BITS-1:0] read_gray_sync,    // read pointer on rx_clk

  // CLEAR HANDSHAKE
  output logic                    lane_flag,         // to the core side
  output logic                    lane_ack,
  input  logic                    core_flag,         // from the core side
  input  logic                    core_ack
);

  localparam int MODULUS = 2 * EB_DEPTH;

  // A skip word is dropped when the write side counts at least this many
  // words in the buffer. The count trails the reader by the pointer's trip
  // through the synchronizer and two pipeline stages, so a buffer that holds
  // only the words in flight reads five or six. The threshold sits at the low
  // end, because an early drop costs nothing and the reader adds the skip back
  // at its next strobe.
  localparam int FILL_HIGH = 5;
  localparam int HOLD_BITS = $clog2(EB_DEPTH + 1);

  // CLEAR SEQUENCE
  logic stop;
  logic clear;

  hds_fifo_clear u_clear (
    .clk        (rx_clk),
    .reset_n    (rx_reset_n),
    .far_flag   (core_flag),
    .far_ack    (core_ack),
    .local_flag (lane_flag),
    .local_ack  (lane_ack),
    .far_down   (),
    .stop_next  (),
    .stop       (stop),
    .clear      (clear)
  );

  // WORD DETECTION
  logic word_data;
  logic word_skip;
  logic word_align;

  assign word_data = rx_datak == 4'b0000;
  assign word_skip = rx_datak == 4'b1111 && rx_data == SKIP_WORD;
  assign word_align = rx_datak == 4'b1111 && rx_data == ALIGN_WORD;

  logic late_drop;

  assign row_entry = {late_drop, word_align, word_skip, word_data, rx_data};

  // ROW WRITE
  // Every valid word is written into the row under the pointer. A dropped
  // skip word does not advance the Gray pointer, so the next word overwrites
  // it. The skip compare settles too late for the row enables, so the row
  // register moves on with every word and the next word goes back one row
  // after a drop.
  logic                take;
  logic                fill_high;
  logic                advance;
  logic [EB_DEPTH-1:0] next_row;
  logic [EB_DEPTH-1:0] last_row;
  logic                dropped;                // last word was a dropped skip
  logic [EB_DEPTH-1:0] write_row;
  logic                drop;
  logic [HOLD_BITS-1:0] align_hold;           // words left in which no skip is dropped

  assign take = rx_valid && !stop;
  assign drop = word_skip && fill_high && align_hold == '0;
  assign late_drop = word_skip && fill_high && align_hold != '0;
  assign advance = take && !drop;
  assign write_row = dropped ? last_row : next_row;
  assign row_write = take ? write_row : '0;

  always_ff @(posedge rx_clk) begin
    if (clear) begin
      next_row <= EB_DEPTH'(1);
      dropped <= 1'b0;
    end else if (take) begin
      next_row <= {write_row[EB_DEPTH-2:0], write_row[EB_DEPTH-1]};
      last_row <= write_row;
      dropped <= drop;
    end
  end

  // SKIP HOLD
  // In the EB_DEPTH words after an ALIGN a skip word is written even when the
  // fill is high, because the deskew counts the words between the lanes'
  // ALIGN words from the write pointers. The entry is marked instead, and the
  // read side drops it. Skip sets may all fall inside the hold, so waiting
  // for a later one could overrun the buffer.
  always_ff @(posedge rx_clk) begin
    if (clear) begin
      align_hold <= '0;
    end else if (take && word_align) begin
      align_hold <= HOLD_BITS'(EB_DEPTH);
    end else if (take && align_hold != '0) begin
      align_hold <= align_hold - 1'b1;
    end
  end

  // WRITE POINTER
  logic [POINTER_BITS-1:0] write_code;

  hds_gray_pointer #(
    .DEPTH (EB_DEPTH)
  ) u_write_pointer (
    .clk       (rx_clk),
    .clear     (clear),
    .advance   (advance),
    .code      (write_code),
    .code_next (),
    .gray      (write_gray),
    .row       ()
  );

  // FILL LEVEL
  logic [POINTER_BITS-1:0] read_code;
  logic [POINTER_BITS:0]   difference;
  logic [POINTER_BITS:0]   fill;

  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      read_code[i] <= ^(read_gray_sync >> i);
    end
  end

  assign difference = {1'b0, write_code} - {1'b0, read_code};
  assign fill = difference[POINTER_BITS] ? difference + (POINTER_BITS + 1)'(MODULUS) : difference;

  always_ff @(posedge rx_clk) begin
    if (clear) begin
      fill_high <= 1'b0;
    end else begin
      fill_high <= fill >= (POINTER_BITS + 1)'(FILL_HIGH);
    end
  end

endmodule
