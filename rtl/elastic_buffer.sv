// Elastic buffer of one lane, written on its rx_clk and read on core_clk at the link-rate strobe.
module elastic_buffer
  import hds_link_pkg::*;
#(
  parameter int EB_DEPTH = 16,
  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH),
  localparam int FILL_BITS = $clog2(EB_DEPTH + 1)
) (
  // WRITE SIDE (rx_clk)
  input  logic                    rx_clk,
  input  logic [EB_DEPTH-1:0]     row_write,
  input  logic [ENTRY_BITS-1:0]   row_entry,
  input  logic [POINTER_BITS-1:0] write_gray,
  output logic [POINTER_BITS-1:0] read_gray_sync,
  input  logic                    lane_flag,
  input  logic                    lane_ack,
  output logic                    core_flag,
  output logic                    core_ack,

  // READ SIDE (core_clk)
  input  logic                    core_clk,
  input  logic                    core_reset_n,     // synchronized core reset
  input  logic                    scan_en,
  input  logic                    strobe,
  output logic                    read_valid,       // entry taken this cycle
  output logic [ENTRY_BITS-1:0]   read_entry,
  output logic [FILL_BITS-1:0]    fill,             // written by the last pointer sample, not yet read
  output logic                    stopped           // lane or core side clearing
);

  // ROWS
  logic [EB_DEPTH-1:0]   read_row;
  logic [ENTRY_BITS-1:0] row_selected [EB_DEPTH];

  for (genvar row = 0; row < EB_DEPTH; row++) begin : g_row
    logic                  row_clk;
    logic [ENTRY_BITS-1:0] entry;

    hds_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= row_entry;
    end

    assign row_selected[row] = read_row[row] ? entry : '0;
  end

  // READ MUX
  always_comb begin
    read_entry = '0;
    for (int row = 0; row < EB_DEPTH; row++) begin
      read_entry = read_entry | row_selected[row];
    end
  end

  // POINTER CROSSINGS
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_gray;

  hds_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  hds_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk      (rx_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // CLEAR SEQUENCE
  logic clear;

  hds_fifo_clear u_clear (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .far_flag   (lane_flag),
    .far_ack    (lane_ack),
    .local_flag (core_flag),
    .local_ack  (core_ack),
    .far_down   (),
    .stop_next  (),
    .stop       (stopped),
    .clear      (clear)
  );

  // READ POINTER
  // An empty buffer at a strobe reads nothing, which adds a skip. A marked
  // SKIP word read on a strobe is made up in the next cycle without a strobe,
  // which reads one more word and so drops the skip.
  logic empty;
  logic drop_due;

  assign empty = read_gray == write_gray_sync;
  assign read_valid = (strobe || drop_due) && !stopped && !empty;

  always_ff @(posedge core_clk) begin
    if (clear || !strobe) begin
      drop_due <= 1'b0;
    end else if (read_valid && read_entry[ENTRY_DROP]) begin
      drop_due <= 1'b1;
    end
  end

  logic [POINTER_BITS-1:0] read_code;
  logic [POINTER_BITS-1:0] read_code_next;

  hds_gray_pointer #(
    .DEPTH (EB_DEPTH)
  ) u_read_pointer (
    .clk       (core_clk),
    .clear     (clear),
    .advance   (read_valid),
    .code      (read_code),
    .code_next (read_code_next),
    .gray      (read_gray),
    .row       (read_row)
  );

  // FILL
  // The fill counts the words that the synchronized write pointer of the
  // last cycle covers and the read pointer has not passed. Both differences
  // come from registers, and the late read_valid only selects between them.
  localparam int MODULUS = 2 * EB_DEPTH;

  logic [POINTER_BITS-1:0] write_code_sync;
  logic [POINTER_BITS:0]   difference_hold;
  logic [POINTER_BITS:0]   difference_step;
  logic [FILL_BITS-1:0]    fill_hold;
  logic [FILL_BITS-1:0]    fill_step;

  always_comb begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      write_code_sync[i] = ^(write_gray_sync >> i);
    end
  end

  assign difference_hold = {1'b0, write_code_sync} - {1'b0, read_code};
  assign difference_step = {1'b0, write_code_sync} - {1'b0, read_code_next};
  assign fill_hold = FILL_BITS'(difference_hold[POINTER_BITS] ? difference_hold + (POINTER_BITS + 1)'(MODULUS) : difference_hold);
  assign fill_step = FILL_BITS'(difference_step[POINTER_BITS] ? difference_step + (POINTER_BITS + 1)'(MODULUS) : difference_step);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      fill <= '0;
    end else begin
      fill <= read_valid ? fill_step : fill_hold;
    end
  end

endmodule
