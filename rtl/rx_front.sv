// Link receive front end: four lane captures and elastic buffers feeding the deskew.
module rx_front
  import hds_link_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_reset_n,    // synchronized core reset
  input  logic         tx_down,         // transmit side in reset or its align set not yet sent

  // LANE PINS
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic         rx_valid0,
  input  logic [31:0]  rx_data0,
  input  logic [3:0]   rx_datak0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic         rx_valid1,
  input  logic [31:0]  rx_data1,
  input  logic [3:0]   rx_datak1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic         rx_valid2,
  input  logic [31:0]  rx_data2,
  input  logic [3:0]   rx_datak2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic         rx_valid3,
  input  logic [31:0]  rx_data3,
  input  logic [3:0]   rx_datak3,

  // CORE STREAM
  output logic         rx_word_valid,
  output logic [127:0] rx_word,
  output logic         rx_aligned,
  output logic [3:0]   rx_align_seen,
  output logic [3:0]   rx_lane_down,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int FILL_BITS = $clog2(EB_DEPTH + 1);

  // LANE BUSES
  logic [3:0]        lane_clk;
  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_valid_pin;
  logic [31:0]       lane_data_pin [4];
  logic [3:0]        lane_datak_pin [4];

  assign lane_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign lane_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_valid_pin = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign lane_data_pin = '{rx_data0, rx_data1, rx_data2, rx_data3};
  assign lane_datak_pin = '{rx_datak0, rx_datak1, rx_datak2, rx_datak3};

  // LANES
  logic                    strobe;
  logic [3:0]              read_valid;
  logic [4*ENTRY_BITS-1:0] read_entry;
  logic [4*FILL_BITS-1:0]  fill;
  logic [3:0]              stopped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                    reset_n;
    logic [EB_DEPTH-1:0]     row_write;
    logic [ENTRY_BITS-1:0]   row_entry;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray_sync;
    logic                    lane_flag;
    logic                    lane_ack;
    logic                    core_flag;
    logic                    core_ack;

    hds_reset_sync u_reset_sync (
      .clk         (lane_clk[lane]),
      .reset_in_n  (lane_rst_n[lane]),
      .scan_mode   (scan_mode),
      .reset_out_n (reset_n)
    );

    lane_rx #(
      .EB_DEPTH (EB_DEPTH)
    ) u_lane_rx (
      .rx_clk         (lane_clk[lane]),
      .rx_reset_n     (reset_n),
      .rx_valid       (lane_valid_pin[lane]),
      .rx_data        (lane_data_pin[lane]),
      .rx_datak       (lane_datak_pin[lane]),
      .row_write      (row_write),
      .row_entry      (row_entry),
      .write_gray     (write_gray),
      .read_gray_sync (read_gray_sync),
      .lane_flag      (lane_flag),
      .lane_ack       (lane_ack),
      .core_flag      (core_flag),
      .core_ack       (core_ack)
    );

    elastic_buffer #(
      .EB_DEPTH (EB_DEPTH)
    ) u_elastic_buffer (
      .rx_clk         (lane_clk[lane]),
      .row_write      (row_write),
      .row_entry      (row_entry),
      .write_gray     (write_gray),
      .read_gray_sync (read_gray_sync),
      .lane_flag      (lane_flag),
      .lane_ack       (lane_ack),
      .core_flag      (core_flag),
      .core_ack       (core_ack),
      .core_clk       (core_clk),
      .core_reset_n   (core_reset_n),
      .scan_en        (scan_en),
      .strobe         (strobe),
      .read_valid     (read_valid[lane]),
      .read_entry     (read_entry[lane*ENTRY_BITS +: ENTRY_BITS]),
      .fill           (fill[lane*FILL_BITS +: FILL_BITS]),
      .stopped        (stopped[lane])
    );
  end

  // DESKEW
  rx_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_deskew (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .tx_down       (tx_down),
    .strobe        (strobe),
    .lane_valid    (read_valid),
    .lane_entry    (read_entry),
    .lane_fill     (fill),
    .lane_stopped  (stopped),
    .rx_word_valid (rx_word_valid),
    .rx_word       (rx_word),
    .rx_aligned    (rx_aligned),
    .rx_align_seen (rx_align_seen),
    .rx_lane_down  (rx_lane_down)
  );

endmodule
