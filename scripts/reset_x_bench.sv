`timescale 1ps/100fs
module reset_x_bench;

  localparam logic [31:0] IDLE = 32'h7C7C_7C7C;
  localparam logic [31:0] ALIGN = 32'hF7F7_F7F7;

  // CLOCKS
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       tx_clk = 1'b0;

  always #470.5 core_clk = ~core_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(123 * lane + 61);
      forever #500 rx_clk[lane] = ~rx_clk[lane];
    end
  end

  initial begin
    #211;
    forever #500 tx_clk = ~tx_clk;
  end

  // RESETS
  logic       core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic       tx_rst_n = 1'b0;

  // LINK RECEIVE
  // Every lane sends IDLE with an align set every 256 words, so the link can
  // come up and the transmit side leaves its reset state.
  logic [3:0]  rx_valid = '1;
  logic [31:0] rx_data [4];
  logic [3:0]  rx_datak [4];
  int          rx_word [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_data
    initial begin
      rx_word[lane] = 0;
      rx_data[lane] = ALIGN;
      rx_datak[lane] = 4'hF;
    end

    always @(posedge rx_clk[lane]) begin
      rx_word[lane] <= rx_word[lane] + 1;
      rx_data[lane] <= rx_word[lane] % 256 == 255 ? ALIGN : IDLE;
    end
  end

  // OUTPUTS
  logic         fab_req_ready;
  logic         fab_rsp_valid;
  logic [1:0]   fab_rsp_status;
  logic [5:0]   fab_rsp_tag;
  logic [127:0] fab_rsp_data;
  logic [15:0]  fab_rsp_ecc;
  logic         fab_rsp_last;
  logic         fab_snp_valid;
  logic         fab_snp_cmd;
  logic [5:0]   fab_snp_tag;
  logic [39:0]  fab_snp_addr;
  logic         fab_snpr_ready;
  logic         mem_cmd_valid;
  logic         mem_cmd_write;
  logic [6:0]   mem_cmd_tag;
  logic [39:0]  mem_cmd_addr;
  logic         mem_wr_valid;
  logic [255:0] mem_wr_data;
  logic [31:0]  mem_wr_ecc;
  logic         mem_wr_last;
  logic         mem_rd_ready;
  logic [31:0]  tx_data [4];
  logic [3:0]   tx_datak [4];
  logic [15:0]  scan_out;

  // DESIGN
  // Requests stay idle and every ready that the bench drives is high, so an
  // unknown output can only come from the design itself.
  hds_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk0         (rx_clk[0]),
    .rx_rst_n0       (rx_rst_n[0]),
    .rx_valid0       (rx_valid[0]),
    .rx_data0        (rx_data[0]),
    .rx_datak0       (rx_datak[0]),
    .rx_clk1         (rx_clk[1]),
    .rx_rst_n1       (rx_rst_n[1]),
    .rx_valid1       (rx_valid[1]),
    .rx_data1        (rx_data[1]),
    .rx_datak1       (rx_datak[1]),
    .rx_clk2         (rx_clk[2]),
    .rx_rst_n2       (rx_rst_n[2]),
    .rx_valid2       (rx_valid[2]),
    .rx_data2        (rx_data[2]),
    .rx_datak2       (rx_datak[2]),
    .rx_clk3         (rx_clk[3]),
    .rx_rst_n3       (rx_rst_n[3]),
    .rx_valid3       (rx_valid[3]),
    .rx_data3        (rx_data[3]),
    .rx_datak3       (rx_datak[3]),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_data0        (tx_data[0]),
    .tx_datak0       (tx_datak[0]),
    .tx_data1        (tx_data[1]),
    .tx_datak1       (tx_datak[1]),
    .tx_data2        (tx_data[2]),
    .tx_datak2       (tx_datak[2]),
    .tx_data3        (tx_data[3]),
    .tx_datak3       (tx_datak[3]),
    .fab_req_valid   (1'b0),
    .fab_req_ready   (fab_req_ready),
    .fab_req_cmd     (2'd0),
    .fab_req_tag     (6'd0),
    .fab_req_addr    (46'd0),
    .fab_req_be      (16'd0),
    .fab_req_data    (128'd0),
    .fab_req_ecc     (16'd0),
    .fab_req_last    (1'b0),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (1'b1),
    .fab_rsp_status  (fab_rsp_status),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_data    (fab_rsp_data),
    .fab_rsp_ecc     (fab_rsp_ecc),
    .fab_rsp_last    (fab_rsp_last),
    .fab_snp_valid   (fab_snp_valid),
    .fab_snp_ready   (1'b1),
    .fab_snp_cmd     (fab_snp_cmd),
    .fab_snp_tag     (fab_snp_tag),
    .fab_snp_addr    (fab_snp_addr),
    .fab_snpr_valid  (1'b0),
    .fab_snpr_ready  (fab_snpr_ready),
    .fab_snpr_status (1'b0),
    .fab_snpr_tag    (6'd0),
    .fab_snpr_data   (128'd0),
    .fab_snpr_ecc    (16'd0),
    .fab_snpr_last   (1'b0),
    .mem_cmd_valid   (mem_cmd_valid),
    .mem_cmd_ready   (1'b1),
    .mem_cmd_write   (mem_cmd_write),
    .mem_cmd_tag     (mem_cmd_tag),
    .mem_cmd_addr    (mem_cmd_addr),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_ready    (1'b1),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_ecc      (mem_wr_ecc),
    .mem_wr_last     (mem_wr_last),
    .mem_rd_valid    (1'b0),
    .mem_rd_ready    (mem_rd_ready),
    .mem_rd_tag      (7'd0),
    .mem_rd_data     (256'd0),
    .mem_rd_ecc      (32'd0),
    .mem_rd_last     (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // CONTROL OUTPUTS
  logic [10:0] core_controls;
  logic [15:0] tx_controls;
  string       core_names [11] = '{"fab_req_ready", "fab_rsp_valid", "fab_rsp_last", "fab_snp_valid",
                                   "fab_snp_cmd", "fab_snpr_ready", "mem_cmd_valid", "mem_cmd_write",
                                   "mem_wr_valid", "mem_wr_last", "mem_rd_ready"};

  assign core_controls = {mem_rd_ready, mem_wr_last, mem_wr_valid, mem_cmd_write, mem_cmd_valid, fab_snpr_ready,
                          fab_snp_cmd, fab_snp_valid, fab_rsp_last, fab_rsp_valid, fab_req_ready};
  assign tx_controls = {tx_datak[3], tx_datak[2], tx_datak[1], tx_datak[0]};

  // MONITOR
  // Outputs are registered and every reset asserts at once, so from the
  // third edge of each clock on no control output may be unknown, in reset
  // or out of it.
  int core_edges = 0;
  int tx_edges = 0;
  int unknown_samples = 0;
  int samples = 0;
  bit [10:0] core_reported = '0;
  bit [15:0] tx_reported = '0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge tx_clk) tx_edges <= tx_edges + 1;

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      samples++;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if ($isunknown(core_controls[bit_index])) begin
          unknown_samples++;
          if (!core_reported[bit_index]) begin
            $display("RESET X %s unknown at %0t", core_names[bit_index], $time);
            core_reported[bit_index] = 1'b1;
          end
        end
      end
    end
  end

  always @(negedge tx_clk) begin
    if (tx_edges >= 3) begin
      samples++;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if ($isunknown(tx_controls[bit_index])) begin
          unknown_samples++;
          if (!tx_reported[bit_index]) begin
            $display("RESET X tx_datak%0d[%0d] unknown at %0t", bit_index / 4, bit_index % 4, $time);
            tx_reported[bit_index] = 1'b1;
          end
        end
      end
    end
  end

  // SEQUENCE
  // All six resets together, then each one alone in the order of the ports.
  task automatic run_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    run_core_cycles(24);
    #137;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = 1'b1;
    run_core_cycles(400);

    for (int lane = 0; lane < 4; lane++) begin
      rx_rst_n[lane] = 1'b0;
      run_core_cycles(16);
      rx_rst_n[lane] = 1'b1;
      run_core_cycles(300);
    end
    tx_rst_n = 1'b0;
    run_core_cycles(16);
    tx_rst_n = 1'b1;
    run_core_cycles(300);
    core_rst_n = 1'b0;
    run_core_cycles(16);
    core_rst_n = 1'b1;
    run_core_cycles(300);

    $display("RESET X samples %0d unknown %0d", samples, unknown_samples);
    if (unknown_samples == 0 && samples > 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
