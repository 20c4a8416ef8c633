// Transmit FIFO from the core stream to the four lanes, with skip and marker insertion on tx_clk.
module tx_fifo
  import hds_link_pkg::*;
#(
  parameter int TX_DEPTH = 12,
  localparam int POINTER_BITS = $clog2(2 * TX_DEPTH)
) (
  // CORE SIDE
  input  logic         core_clk,
  input  logic         core_reset_n,    // synchronized core reset
  input  logic         tx_word_valid,
  output logic         tx_word_ready,
  input  logic [127:0] tx_word,         // lane N in [32N+31:32N]
  output logic         tx_up,           // align set sent since the transmit reset, on core_clk

  // TRANSMIT CLOCK AND RESET
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  // LANE PINS
  output logic [31:0]  tx_data0,
  output logic [3:0]   tx_datak0,
  output logic [31:0]  tx_data1,
  output logic [3:0]   tx_datak1,
  output logic [31:0]  tx_data2,
  output logic [3:0]   tx_datak2,
  output logic [31:0]  tx_data3,
  output logic [3:0]   tx_datak3,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int MODULUS = 2 * TX_DEPTH;

  // TRANSMIT RESET
  logic tx_reset_n;

  hds_reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .reset_in_n  (tx_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (tx_reset_n)
  );

  // CLEAR SEQUENCES
  logic core_flag;
  logic core_ack;
  logic tx_flag;
  logic tx_ack;
  logic core_stop_next;
  logic core_clear;
  logic tx_stop;
  logic tx_clear;

  hds_fifo_clear u_core_clear (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .far_flag   (tx_flag),
    .far_ack    (tx_ack),
    .local_flag (core_flag),
    .local_ack  (core_ack),
    .far_down   (),
    .stop_next  (core_stop_next),
    .stop       (),
    .clear      (core_clear)
  );

  hds_fifo_clear u_tx_clear (
    .clk        (tx_clk),
    .reset_n    (tx_reset_n),
    .far_flag   (core_flag),
    .far_ack    (core_ack),
    .local_flag (tx_flag),
    .local_ack  (tx_ack),
    .far_down   (),
    .stop_next  (),
    .stop       (tx_stop),
    .clear      (tx_clear)
  );

  // POINTER CROSSINGS
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;

  hds_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk      (tx_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  hds_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk      (core_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // WRITE POINTER
  logic                    accept;
  logic [TX_DEPTH-1:0]     write_row;
  logic [POINTER_BITS-1:0] write_code;
  logic [POINTER_BITS-1:0] write_code_next;

  assign accept = tx_word_valid && tx_word_ready;

  hds_gray_pointer #(
    .DEPTH (TX_DEPTH)
  ) u_write_pointer (
    .clk       (core_clk),
    .clear     (core_clear),
    .advance   (accept),
    .code      (write_code),
    .code_next (write_code_next),
    .gray      (write_gray),
    .row       (write_row)
  );

  // SPACE
  // Both fills are formed ahead of the accept, which arrives late in the cycle.
  logic [POINTER_BITS-1:0] read_code_sync;
  logic [POINTER_BITS:0]   fill_hold;
  logic [POINTER_BITS:0]   fill_step;
  logic                    space_hold;
  logic                    space_step;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      read_code_sync[i] <= ^(read_gray_sync >> i);
    end
  end

  function automatic logic [POINTER_BITS:0] fill_of(logic [POINTER_BITS-1:0] write_value,
                                                    logic [POINTER_BITS-1:0] read_value);
    logic [POINTER_BITS:0] difference;
    difference = {1'b0, write_value} - {1'b0, read_value};
    return difference[POINTER_BITS] ? difference + (POINTER_BITS + 1)'(MODULUS) : difference;
  endfunction

  assign fill_hold = fill_of(write_code, read_code_sync);
  assign fill_step = fill_of(write_code_next, read_code_sync);
  assign space_hold = fill_hold < (POINTER_BITS + 1)'(TX_DEPTH);
  assign space_step = fill_step < (POINTER_BITS + 1)'(TX_DEPTH);

  always_ff @(posedge core_clk) begin
    tx_word_ready <= !core_stop_next && (accept ? space_step : space_hold);
  end

  // LANE SLICES
  logic [TX_DEPTH-1:0] read_row;
  logic [31:0]         lane_head [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] row_selected [TX_DEPTH];

    for (genvar row = 0; row < TX_DEPTH; row++) begin : g_row
      logic        row_clk;
      logic [31:0] word;

      hds_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (accept && write_row[row]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        word <= tx_word[lane*32 +: 32];
      end

      assign row_selected[row] = read_row[row] ? word : '0;
    end

    always_comb begin
      lane_head[lane] = '0;
      for (int row = 0; row < TX_DEPTH; row++) begin
        lane_head[lane] = lane_head[lane] | row_selected[row];
      end
    end
  end

  // SLOT SCHEDULE
  // Slot 0 of every 4096 carries the align set, so the first word after the
  // transmit reset is a marker, and a skip set sits in the middle of every
  // 1024 slots. The schedule starts one cycle after the synchronized release
  // and runs on through a core reset.
  localparam int SLOT_BITS = $clog2(TX_ALIGN_PERIOD);
  localparam int SKIP_BITS = $clog2(TX_SKIP_PERIOD);

  logic                 schedule_run;
  logic [SLOT_BITS-1:0] slot_count;
  logic                 slot_align;
  logic                 slot_skip;

  assign slot_align = slot_count == '0;
  assign slot_skip = slot_count[SKIP_BITS-1:0] == SKIP_BITS'(TX_SKIP_PERIOD / 2);

  always_ff @(posedge tx_clk) begin
    schedule_run <= tx_reset_n;
    if (!schedule_run) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // TRANSMIT STATUS
  logic marker_sent;
  logic running;

  always_ff @(posedge tx_clk) begin
    if (!tx_reset_n) begin
      marker_sent <= 1'b0;
      running <= 1'b0;
    end else begin
      if (schedule_run && slot_align) begin
        marker_sent <= 1'b1;
      end
      running <= marker_sent && !tx_stop;
    end
  end

  hds_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk      (core_clk),
    .data_in  (running),
    .data_out (tx_up)
  );

  // READ POINTER
  logic empty;
  logic pop;

  assign empty = read_gray == write_gray_sync;
  assign pop = !tx_stop && schedule_run && !slot_align && !slot_skip && !empty;

  hds_gray_pointer #(
    .DEPTH (TX_DEPTH)
  ) u_read_pointer (
    .clk       (tx_clk),
    .clear     (tx_clear),
    .advance   (pop),
    .code      (),
    .code_next (),
    .gray      (read_gray),
    .row       (read_row)
  );

  // OUTPUT REGISTERS
  logic [31:0] control_word;
  logic [31:0] lane_out [4];
  logic [3:0]  lane_out_k [4];

  always_comb begin
    if (!schedule_run) begin
      control_word = IDLE_WORD;
    end else if (slot_align) begin
      control_word = ALIGN_WORD;
    end else if (slot_skip) begin
      control_word = SKIP_WORD;
    end else begin
      control_word = IDLE_WORD;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_out
    always_ff @(posedge tx_clk) begin
      if (!tx_reset_n) begin
        lane_out[lane] <= IDLE_WORD;
        lane_out_k[lane] <= 4'b1111;
      end else begin
        lane_out[lane] <= pop ? lane_head[lane] : control_word;
        lane_out_k[lane] <= pop ? 4'b0000 : 4'b1111;
      end
    end
  end

  assign tx_data0 = lane_out[0];
  assign tx_data1 = lane_out[1];
  assign tx_data2 = lane_out[2];
  assign tx_data3 = lane_out[3];
  assign tx_datak0 = lane_out_k[0];
  assign tx_datak1 = lane_out_k[1];
  assign tx_datak2 = lane_out_k[2];
  assign tx_datak3 = lane_out_k[3];

endmodule
