`timescale 1ns/1fs
module hds_slice_tb;
  import hds_tb_pkg::*;

  localparam int EB_DEPTH = 12;            // the design's default; the bench never overrides it
  localparam int MAX_RECORDS = 16384;
  localparam longint HANG_CYCLES = 20000;

  // CLOCKS
  real  core_period = 0.941;
  real  rx_period[4] = '{1.0, 1.0, 1.0, 1.0};
  real  rx_phase[4] = '{0.0, 0.0, 0.0, 0.0};
  real  tx_period = 1.0;
  real  tx_phase = 0.0;

  logic core_clk = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_clk2 = 1'b0;
  logic rx_clk3 = 1'b0;
  logic tx_clk = 1'b0;

  initial begin
    #(core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end
  initial begin
    #0;
    #(1.0 + rx_phase[0]);
    forever #(rx_period[0] / 2.0) rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0;
    #(1.0 + rx_phase[1]);
    forever #(rx_period[1] / 2.0) rx_clk1 = ~rx_clk1;
  end
  initial begin
    #0;
    #(1.0 + rx_phase[2]);
    forever #(rx_period[2] / 2.0) rx_clk2 = ~rx_clk2;
  end
  initial begin
    #0;
    #(1.0 + rx_phase[3]);
    forever #(rx_period[3] / 2.0) rx_clk3 = ~rx_clk3;
  end
  initial begin
    #0;
    #(1.0 + tx_phase);
    forever #(tx_period / 2.0) tx_clk = ~tx_clk;
  end

  // RESETS
  logic       core_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  logic       tx_rst_n = 1'b0;

  // DUT
  logic         rx_valid0, rx_valid1, rx_valid2, rx_valid3;
  logic [31:0]  rx_data0, rx_data1, rx_data2, rx_data3;
  logic [3:0]   rx_datak0, rx_datak1, rx_datak2, rx_datak3;
  logic [31:0]  tx_data0, tx_data1, tx_data2, tx_data3;
  logic [3:0]   tx_datak0, tx_datak1, tx_datak2, tx_datak3;

  logic         fab_req_valid, fab_req_ready, fab_req_last;
  logic [1:0]   fab_req_cmd;
  logic [5:0]   fab_req_tag;
  logic [45:0]  fab_req_addr;
  logic [15:0]  fab_req_be, fab_req_ecc;
  logic [127:0] fab_req_data;
  logic         fab_rsp_valid, fab_rsp_ready, fab_rsp_last;
  logic [1:0]   fab_rsp_status;
  logic [5:0]   fab_rsp_tag;
  logic [127:0] fab_rsp_data;
  logic [15:0]  fab_rsp_ecc;
  logic         fab_snp_valid, fab_snp_ready, fab_snp_cmd;
  logic [5:0]   fab_snp_tag;
  logic [39:0]  fab_snp_addr;
  logic         fab_snpr_valid, fab_snpr_ready, fab_snpr_status, fab_snpr_last;
  logic [5:0]   fab_snpr_tag;
  logic [127:0] fab_snpr_data;
  logic [15:0]  fab_snpr_ecc;
  logic         mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [6:0]   mem_cmd_tag;
  logic [39:0]  mem_cmd_addr;
  logic         mem_wr_valid, mem_wr_ready, mem_wr_last;
  logic [255:0] mem_wr_data;
  logic [31:0]  mem_wr_ecc;
  logic         mem_rd_valid, mem_rd_ready, mem_rd_last;
  logic [6:0]   mem_rd_tag;
  logic [255:0] mem_rd_data;
  logic [31:0]  mem_rd_ecc;
  logic [15:0]  scan_out;

  hds_slice dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk0), .rx_rst_n0(rx_rst_n[0]), .rx_valid0(rx_valid0), .rx_data0(rx_data0), .rx_datak0(rx_datak0),
    .rx_clk1(rx_clk1), .rx_rst_n1(rx_rst_n[1]), .rx_valid1(rx_valid1), .rx_data1(rx_data1), .rx_datak1(rx_datak1),
    .rx_clk2(rx_clk2), .rx_rst_n2(rx_rst_n[2]), .rx_valid2(rx_valid2), .rx_data2(rx_data2), .rx_datak2(rx_datak2),
    .rx_clk3(rx_clk3), .rx_rst_n3(rx_rst_n[3]), .rx_valid3(rx_valid3), .rx_data3(rx_data3), .rx_datak3(rx_datak3),
    .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .tx_data0(tx_data0), .tx_datak0(tx_datak0), .tx_data1(tx_data1), .tx_datak1(tx_datak1),
    .tx_data2(tx_data2), .tx_datak2(tx_datak2), .tx_data3(tx_data3), .tx_datak3(tx_datak3),
    .fab_req_valid(fab_req_valid), .fab_req_ready(fab_req_ready), .fab_req_cmd(fab_req_cmd),
    .fab_req_tag(fab_req_tag), .fab_req_addr(fab_req_addr), .fab_req_be(fab_req_be),
    .fab_req_data(fab_req_data), .fab_req_ecc(fab_req_ecc), .fab_req_last(fab_req_last),
    .fab_rsp_valid(fab_rsp_valid), .fab_rsp_ready(fab_rsp_ready), .fab_rsp_status(fab_rsp_status),
    .fab_rsp_tag(fab_rsp_tag), .fab_rsp_data(fab_rsp_data), .fab_rsp_ecc(fab_rsp_ecc), .fab_rsp_last(fab_rsp_last),
    .fab_snp_valid(fab_snp_valid), .fab_snp_ready(fab_snp_ready), .fab_snp_cmd(fab_snp_cmd),
    .fab_snp_tag(fab_snp_tag), .fab_snp_addr(fab_snp_addr),
    .fab_snpr_valid(fab_snpr_valid), .fab_snpr_ready(fab_snpr_ready), .fab_snpr_status(fab_snpr_status),
    .fab_snpr_tag(fab_snpr_tag), .fab_snpr_data(fab_snpr_data), .fab_snpr_ecc(fab_snpr_ecc),
    .fab_snpr_last(fab_snpr_last),
    .mem_cmd_valid(mem_cmd_valid), .mem_cmd_ready(mem_cmd_ready), .mem_cmd_write(mem_cmd_write),
    .mem_cmd_tag(mem_cmd_tag), .mem_cmd_addr(mem_cmd_addr),
    .mem_wr_valid(mem_wr_valid), .mem_wr_ready(mem_wr_ready), .mem_wr_data(mem_wr_data),
    .mem_wr_ecc(mem_wr_ecc), .mem_wr_last(mem_wr_last),
    .mem_rd_valid(mem_rd_valid), .mem_rd_ready(mem_rd_ready), .mem_rd_tag(mem_rd_tag),
    .mem_rd_data(mem_rd_data), .mem_rd_ecc(mem_rd_ecc), .mem_rd_last(mem_rd_last),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out)
  );

  bit    keep_going = 1'b0;            // report every error of the run, then fail at its end

  // DOMAIN STATE
  // A domain's ready and valid outputs are low as sampled from the second edge after its reset is
  // asserted (registered outputs clear at the first) through the third edge after the release, so
  // nothing transfers there. By the fifth edge the ports work.
  int  core_edges_in_reset = 0;
  int  core_edges_released = 0;
  bit  core_active = 1'b0;
  bit  core_low_required = 1'b0;
  bit  tx_was_reset = 1'b1;
  bit  powered_up = 1'b0;              // the first reset has acted
  int  tx_edges_in_reset = 0;
  int  tx_edges_released = 0;
  bit  tx_active = 1'b0;
  bit  tx_idle_only = 1'b0;
  int  rx_edges_released[4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_edges_in_reset++;
      core_edges_released = 0;
    end else begin
      core_edges_released++;
      core_edges_in_reset = 0;
    end
    // from a random power-up state the reset synchronizer itself needs the first edges
    core_low_required = (!core_rst_n && core_edges_in_reset >= (powered_up ? 2 : 4)) ||
                        (core_rst_n && core_edges_released <= 3);
    core_active = core_rst_n && core_edges_released >= 5;
    if (core_low_required)
      check(!fab_req_ready && !fab_rsp_valid && !fab_snp_valid && !fab_snpr_ready && !mem_cmd_valid &&
            !mem_wr_valid && !mem_rd_ready,
            $sformatf("core port not idle at edge %0d in reset or %0d after it: req_ready %b rsp_valid %b snp_valid %b snpr_ready %b cmd_valid %b wr_valid %b rd_ready %b",
                      core_edges_in_reset, core_edges_released, fab_req_ready, fab_rsp_valid, fab_snp_valid, fab_snpr_ready, mem_cmd_valid, mem_wr_valid, mem_rd_ready));
    if (core_rst_n && core_edges_released == 5)
      check(fab_req_ready, "fab_req_ready low at the fifth edge after the core reset");
    if (core_active)
      check(!$isunknown({fab_req_ready, fab_rsp_valid, fab_snp_valid, fab_snpr_ready, mem_cmd_valid, mem_wr_valid, mem_rd_ready}),
            "core port handshake unknown");
    if (errors > 0 && !keep_going)
      finish_fail("");
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      tx_edges_in_reset++;
      tx_edges_released = 0;
    end else begin
      tx_edges_released++;
      tx_edges_in_reset = 0;
    end
  end

  // the reset acts at once, so a pulse between two edges also restarts the monitor
  always @(negedge tx_rst_n)
    tx_edges_released = 0;

  // the monitor samples at the falling edge, after the outputs of the rising edge
  always @(negedge tx_clk) begin
    tx_idle_only = (!tx_rst_n && tx_edges_in_reset >= (powered_up ? 1 : 3)) || (tx_rst_n && tx_edges_released <= 2 && tx_was_reset);
    tx_active = tx_rst_n && tx_edges_released >= 4;
  end

  realtime rx_edge[4];
  always @(posedge rx_clk0) rx_edge[0] = $realtime;
  always @(posedge rx_clk1) rx_edge[1] = $realtime;
  always @(posedge rx_clk2) rx_edge[2] = $realtime;
  always @(posedge rx_clk3) rx_edge[3] = $realtime;

  always @(posedge rx_clk0) rx_edges_released[0] = rx_rst_n[0] ? rx_edges_released[0] + 1 : 0;
  always @(posedge rx_clk1) rx_edges_released[1] = rx_rst_n[1] ? rx_edges_released[1] + 1 : 0;
  always @(posedge rx_clk2) rx_edges_released[2] = rx_rst_n[2] ? rx_edges_released[2] + 1 : 0;
  always @(posedge rx_clk3) rx_edges_released[3] = rx_rst_n[3] ? rx_edges_released[3] + 1 : 0;

  // MODELS
  hds_link_partner u_partner (
    .core_clk(core_clk),
    .rx_clk0(rx_clk0), .rx_clk1(rx_clk1), .rx_clk2(rx_clk2), .rx_clk3(rx_clk3),
    .rx_valid0(rx_valid0), .rx_data0(rx_data0), .rx_datak0(rx_datak0),
    .rx_valid1(rx_valid1), .rx_data1(rx_data1), .rx_datak1(rx_datak1),
    .rx_valid2(rx_valid2), .rx_data2(rx_data2), .rx_datak2(rx_datak2),
    .rx_valid3(rx_valid3), .rx_data3(rx_data3), .rx_datak3(rx_datak3),
    .tx_clk(tx_clk), .tx_active(tx_active), .tx_idle_only(tx_idle_only),
    .tx_data0(tx_data0), .tx_datak0(tx_datak0), .tx_data1(tx_data1), .tx_datak1(tx_datak1),
    .tx_data2(tx_data2), .tx_datak2(tx_datak2), .tx_data3(tx_data3), .tx_datak3(tx_datak3)
  );

  hds_fabric_model u_fabric (
    .clk(core_clk), .rst_n(core_rst_n), .active(core_active),
    .req_valid(fab_req_valid), .req_ready(fab_req_ready), .req_cmd(fab_req_cmd), .req_tag(fab_req_tag),
    .req_addr(fab_req_addr), .req_be(fab_req_be), .req_data(fab_req_data), .req_ecc(fab_req_ecc),
    .req_last(fab_req_last),
    .rsp_valid(fab_rsp_valid), .rsp_ready(fab_rsp_ready), .rsp_status(fab_rsp_status), .rsp_tag(fab_rsp_tag),
    .rsp_data(fab_rsp_data), .rsp_ecc(fab_rsp_ecc), .rsp_last(fab_rsp_last),
    .snp_valid(fab_snp_valid), .snp_ready(fab_snp_ready), .snp_cmd(fab_snp_cmd), .snp_tag(fab_snp_tag),
    .snp_addr(fab_snp_addr),
    .snpr_valid(fab_snpr_valid), .snpr_ready(fab_snpr_ready), .snpr_status(fab_snpr_status),
    .snpr_tag(fab_snpr_tag), .snpr_data(fab_snpr_data), .snpr_ecc(fab_snpr_ecc), .snpr_last(fab_snpr_last)
  );

  hds_memory_model u_memory (
    .clk(core_clk), .rst_n(core_rst_n), .active(core_active),
    .cmd_valid(mem_cmd_valid), .cmd_ready(mem_cmd_ready), .cmd_write(mem_cmd_write), .cmd_tag(mem_cmd_tag),
    .cmd_addr(mem_cmd_addr),
    .wr_valid(mem_wr_valid), .wr_ready(mem_wr_ready), .wr_data(mem_wr_data), .wr_ecc(mem_wr_ecc),
    .wr_last(mem_wr_last),
    .rd_valid(mem_rd_valid), .rd_ready(mem_rd_ready), .rd_tag(mem_rd_tag), .rd_data(mem_rd_data),
    .rd_ecc(mem_rd_ecc), .rd_last(mem_rd_last)
  );

  // CHANNEL RULES
  // A valid output holds with its fields until accepted.
  hds_channel_check #(.WIDTH(2 + 6 + 128 + 16 + 1), .NAME("fab_rsp")) u_check_rsp (
    .clk(core_clk), .active(core_active), .valid(fab_rsp_valid), .ready(fab_rsp_ready),
    .payload({fab_rsp_status, fab_rsp_tag, fab_rsp_data, fab_rsp_ecc, fab_rsp_last}));
  hds_channel_check #(.WIDTH(1 + 6 + 40), .NAME("fab_snp")) u_check_snp (
    .clk(core_clk), .active(core_active), .valid(fab_snp_valid), .ready(fab_snp_ready),
    .payload({fab_snp_cmd, fab_snp_tag, fab_snp_addr}));
  hds_channel_check #(.WIDTH(1 + 7 + 40), .NAME("mem_cmd")) u_check_cmd (
    .clk(core_clk), .active(core_active), .valid(mem_cmd_valid), .ready(mem_cmd_ready),
    .payload({mem_cmd_write, mem_cmd_tag, mem_cmd_addr}));
  hds_channel_check #(.WIDTH(256 + 32 + 1), .NAME("mem_wr")) u_check_wr (
    .clk(core_clk), .active(core_active), .valid(mem_wr_valid), .ready(mem_wr_ready),
    .payload({mem_wr_data, mem_wr_ecc, mem_wr_last}));

  // Victim slots free as victim writes leave; the fabric checks fab_req_ready against them.
  always @(posedge core_clk)
    if (mem_wr_valid && mem_wr_ready && mem_wr_last && core_rst_n && u_memory.pending_writes.size() > 0 &&
        u_memory.pending_writes[0].tag[6:5] == 2'd3)
      u_fabric.victim_writes++;

  // RESULT
  string test_name = "workload";
  int    seed = 1;

  bit finished = 1'b0;

  function automatic void report_ready();
    $display("fab_req: FILL or PIO beats offered with a victim slot free in %0d cycles, held in %0d, longest %0d",
             u_fabric.offered_cycles, u_fabric.held_cycles, u_fabric.held_longest);
  endfunction

  function automatic void finish_fail(string text);
    if (finished)
      return;
    finished = 1'b1;
    if (text != "")
      $display("%0.3f ns: ERROR %s", $realtime, text);
    if (hold_part)
      $display("skip hold: failed %0d words after the first data word, %0d align sets in, with every skip set 1 to 8 words after its ALIGN, core_clk at 17/16 of the word rate and the lanes at +300 ppm",
               hold_words(), u_partner.align_sets - hold_align_sets);
    report_ready();
    $display("BENCH FAIL %s: %0d error(s) at core cycle %0d", test_name, errors + (text != ""), core_cycle);
    $finish;
  endfunction

  // watchdogs: simulated time, and progress while work is outstanding
  initial begin
    #(400us);
    finish_fail("watchdog: simulated time limit");
  end

  // RESET SEQUENCES
  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    tx_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #($urandom_range(900) * 1ps);
    tx_rst_n = 1'b1;
    #($urandom_range(2000) * 1ps);
    rx_rst_n = 4'b1111;
    #($urandom_range(2000) * 1ps);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    powered_up = 1'b1;
    u_partner.link_start();
  endtask

  // Assert one domain's reset at a random phase, hold it, and retrain the link.
  task automatic reset_domain(int which, int hold_cycles, bit answers_while_down = 1'b0);
    #($urandom_range(940) * 1ps);
    if (!strict_reset)
      loosen_pending();
    which = which % 16;
    case (which)
      0: core_rst_n = 1'b0;
      5: tx_rst_n = 1'b0;
      default: rx_rst_n[which - 1] = 1'b0;
    endcase
    u_partner.link_down();
    u_fabric.note_link_down();
    case (which)
      0: u_partner.u_monitor.core_reset();
      5: u_partner.u_monitor.abandon();
      default: ;
    endcase
    repeat (hold_cycles) @(posedge core_clk);
    if (answers_while_down)
      check(u_fabric.pio_outstanding() == 0,
            $sformatf("%0d PIO requests not answered %0d cycles into a link-down", u_fabric.pio_outstanding(), hold_cycles));
    #($urandom_range(940) * 1ps);
    case (which)
      0: core_rst_n = 1'b1;
      5: tx_rst_n = 1'b1;
      default: rx_rst_n[which - 1] = 1'b1;
    endcase
    reset_count++;
    case (which)
      0: @(posedge core_clk);
      5: @(posedge tx_clk);
      1: @(posedge rx_clk0);
      2: @(posedge rx_clk1);
      3: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
    u_partner.link_start();
  endtask

  // Assert the core reset between the two beats of a memory write with a read outstanding, so
  // that no half-sent line or stale tag may survive it.
  task automatic reset_core_mid_burst(int which);
    longint start;
    start = core_cycle;
    u_memory.freeze = 1'b1;
    while (!(u_memory.write_beat == 1 && u_memory.reads.size() > 0) && core_cycle - start < 2000)
      @(posedge core_clk);
    note($sformatf("core reset with write beat %0d and %0d reads outstanding", u_memory.write_beat, u_memory.reads.size()));
    reset_domain(which, $urandom_range(12, 3));
    u_memory.freeze = 1'b0;
  endtask

  // Assert the lane 0 reset while the last word of the latest DMA_WR is on the pins, so that it
  // comes at the first edge of the reset and its line is never complete. The partner stops the
  // stream only after that edge, as a partner that has not yet seen the link go down would.
  task automatic reset_lane_at_word();
    longint target;
    while (u_partner.send_queue.size() > 0 || u_partner.current != null)
      @(posedge core_clk);
    target = u_partner.last_write_slot;
    check(lane_slot[0] < target, $sformatf("bench: lane 0 at slot %0d, past slot %0d of the timed reset",
                                          lane_slot[0], target));
    do begin
      @(posedge rx_clk0);
      #0.1ns;
    end while (lane_slot[0] < target);
    #0.4ns;
    rx_rst_n[0] = 1'b0;
    @(posedge rx_clk0);
    #0.5ns;
    u_partner.link_down();
    u_fabric.note_link_down();
    repeat ($urandom_range(12, 3)) @(posedge core_clk);
    #($urandom_range(940) * 1ps);
    rx_rst_n[0] = 1'b1;
    reset_count++;
    @(posedge rx_clk0);
    u_partner.link_start();
  endtask

  // An ALIGN word on lane 0 alone takes the link down; the partner then trains again.
  task automatic break_alignment();
    u_partner.broken_align = 1'b1;
    repeat (60) @(posedge core_clk);
    loosen_pending();
    u_partner.link_down();
    u_fabric.note_link_down();
    reset_count++;
    repeat (20) @(posedge core_clk);
    u_partner.link_start();
  endtask

  // Retrain through a reset of lane 1 with the other ppm offset and new skews.
  task automatic retime_lanes();
    for (int lane = 0; lane < 4; lane++)
      rx_period[lane] = 0.9997;
    lane_skew[0] = EB_DEPTH - 5;
    lane_skew[1] = 0;
    lane_skew[2] = 7;
    lane_skew[3] = 3;
    reset_domain(2, 6);
  endtask

  // Let the held PIO write line go `lead` core cycles after this task starts and assert the lane 2
  // reset after two, so that over the range of leads the link falls while the line passes
  // straight to the transmitter. No other PIO write may follow before the link is up, since a
  // line discarded meanwhile would hide a skip count left over for the next line.
  task automatic cut_direct_pio_line(int lead);
    longint start;
    start = core_cycle;
    while (!(u_fabric.pio_gate && fabric_program.size() > 0 && record_op(fabric_program[0]) == OP_PIO_WR)) begin
      @(posedge core_clk);
      if (core_cycle - start > 1000)
        finish_fail("bench: no PIO write held for the direct line cut");
    end
    fork
      begin
        repeat (lead) @(posedge core_clk);
        u_fabric.pio_gate = 1'b0;
      end
    join_none
    repeat (2) @(posedge core_clk);
    reset_domain(3, lead + $urandom_range(12, 3));
  endtask

  // Assert the lane 2 reset `delay` core cycles after the first line of a queued run is seen on
  // the link, while the later lines of the run are read from the PIO queue one by one.
  task automatic cut_queued_pio_line(int delay);
    longint start;
    longint seen;
    start = core_cycle;
    seen = u_partner.pio_writes_seen;
    while (u_partner.pio_writes_seen == seen) begin
      @(posedge core_clk);
      if (core_cycle - start > 1000)
        finish_fail("bench: queued PIO run not sent for the queued line cut");
    end
    repeat (delay) @(posedge core_clk);
    reset_domain(3, $urandom_range(12, 3));
  endtask

  // Everything pending may now be cut short by the reset.
  function automatic void loosen_pending();
    line_expect entry;
    foreach (line_expects[line]) begin
      entry = line_expects[line];
      foreach (entry.writes[i])
        entry.writes[i].optional = 1'b1;
      foreach (entry.snoop_optional[i])
        entry.snoop_optional[i] = 1'b1;
    end
  endfunction

  int reset_count = 0;

  // QUIET AND BARRIERS
  function automatic bit line_work_left();
    line_expect entry;
    foreach (line_expects[line]) begin
      entry = line_expects[line];
      foreach (entry.writes[i])
        if (!entry.writes[i].optional)
          return 1'b1;
      foreach (entry.snoop_optional[i])
        if (!entry.snoop_optional[i])
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit quiet();
    return u_partner.send_queue.size() == 0 && u_partner.current == null && u_partner.control_queue.size() == 0 &&
           u_partner.pio_reads.size() == 0 && !u_partner.tags_outstanding() &&
           u_fabric.send_queue.size() == 0 && u_fabric.outstanding.size() == 0 && u_fabric.snoops.size() == 0 &&
           !u_fabric.answering && u_memory.pending_writes.size() == 0 && u_memory.reads.size() == 0 &&
           !u_memory.sending && tx_packets.size() == 0 &&
           pending_required(expect_dma) == 0 && pending_required(expect_config) == 0 &&
           pending_required(expect_pio) == 0 && !line_work_left();
  endfunction

  function automatic string pending_text();
    string text;
    text = $sformatf("partner queue %0d, partner reads %0d, tags %0d, fabric queue %0d, fabric outstanding %0d, snoops %0d, memory writes %0d, memory reads %0d, DMA %0d, config %0d, PIO %0d, lines %0d",
                     u_partner.send_queue.size(), u_partner.pio_reads.size(), u_partner.tags_outstanding(),
                     u_fabric.send_queue.size(), u_fabric.outstanding.size(), u_fabric.snoops.size(),
                     u_memory.pending_writes.size(), u_memory.reads.size(),
                     pending_required(expect_dma), pending_required(expect_config), pending_required(expect_pio),
                     line_work_left());
    foreach (line_expects[line])
      if (line_expects[line].writes.size() > 0 || line_expects[line].snoops.size() > 0)
        text = {text, $sformatf("\n    line %h: %0d writes, %0d snoops left", line,
                                line_expects[line].writes.size(), line_expects[line].snoops.size())};
    return text;
  endfunction

  function automatic void drop_optional();
    completion_expect kept[$];
    foreach (line_expects[line]) begin
      line_expects[line].writes.delete();
      line_expects[line].snoops.delete();
      line_expects[line].snoop_optional.delete();
    end
    expect_dma.delete();
    expect_config.delete();
    expect_pio.delete();
  endfunction

  // With nothing in flight, a clean line in the CPU holds what memory holds.
  function automatic void check_coherence();
    logic [39:0] line;
    cpu_line_t entry;
    line_version_t newest;
    foreach (u_fabric.cpu[line_index]) begin
      line = line_index;
      entry = u_fabric.cpu[line];
      if (entry.state != LINE_CLEAN || uncertain.exists(line))
        continue;
      newest = u_memory.newest(line);
      check(corrected_line(newest.data, newest.check) == corrected_line(entry.data, entry.check),
            $sformatf("CPU holds a stale clean copy of line %h", line));
    end
  endfunction

  bit uncertain[logic [39:0]];

  // PIO write counts at the last barrier
  longint phase_pio_accepted = 0;
  longint phase_pio_sent = 0;
  longint phase_pio_done = 0;
  int     phase_link_downs = 0;

  // In a phase without a link-down, every PIO write that fab_req accepted is sent on the link
  // exactly once and answered done exactly once. The expectations check order and data. A write
  // is done once its header is queued, so the last lines may still be on their way to the lanes.
  task automatic check_pio_writes(string where);
    longint start;
    longint accepted;
    longint sent;
    longint done;
    start = core_cycle;
    accepted = u_fabric.pio_writes_accepted - phase_pio_accepted;
    while (link_downs == phase_link_downs && u_partner.pio_writes_seen - phase_pio_sent < accepted &&
           core_cycle - start < 400)
      @(posedge core_clk);
    sent = u_partner.pio_writes_seen - phase_pio_sent;
    done = u_fabric.pio_write_dones - phase_pio_done;
    if (link_downs == phase_link_downs)
      check(sent == accepted && done == accepted,
            $sformatf("%0d PIO writes accepted since the last barrier, %0d sent on the link and %0d answered done at %s",
                      accepted, sent, done, where));
    phase_pio_accepted = u_fabric.pio_writes_accepted;
    phase_pio_sent = u_partner.pio_writes_seen;
    phase_pio_done = u_fabric.pio_write_dones;
    phase_link_downs = link_downs;
  endtask

  // Wait until nothing is outstanding, then for the slice to return every credit.
  task automatic settle(string where);
    longint start;
    start = core_cycle;
    while (!quiet()) begin
      @(posedge core_clk);
      if (core_cycle - progress_cycle > 4000)
        finish_fail($sformatf("no progress for 4000 cycles at %s: %s", where, pending_text()));
    end
    start = core_cycle;
    while (u_partner.is_up() &&
           (u_partner.slice_posted != WRITE_SLOTS || u_partner.slice_nonposted != REQUEST_QUEUE)) begin
      @(posedge core_clk);
      // a credit waits at most 32 cycles, then crosses to the lanes
      if (core_cycle - start > 80)
        finish_fail($sformatf("credits not returned at %s: posted %0d non-posted %0d", where,
                              u_partner.slice_posted, u_partner.slice_nonposted));
    end
  endtask

  task automatic wait_link_up(string where);
    longint start;
    start = core_cycle;
    while (!u_partner.is_up() || !u_partner.init_sent) begin
      @(posedge core_clk);
      if (core_cycle - start > 6000)
        finish_fail($sformatf("link not up %0d cycles after %s", core_cycle - start, where));
    end
  endtask

  // Pass the barriers of the programs, and run the resets that the link program asks for.
  task automatic run_programs();
    while (link_program.size() > 0 || fabric_program.size() > 0) begin
      @(posedge core_clk);
      if (reset_request >= 0) begin
        automatic int which = reset_request;
        automatic int code = reset_code(which);
        reset_request = -1;
        strict_reset = which[4];
        if (!(code inside {8, 9, 10}))
          repeat ($urandom_range(reset_delay_max, 1)) @(posedge core_clk);
        case (code)
          0: reset_core_mid_burst(code);
          6: break_alignment();
          7: retime_lanes();
          8: reset_lane_at_word();
          9: cut_direct_pio_line(which >> 8);
          10: cut_queued_pio_line(which >> 8);
          11: reset_with_reads(1 + ((which >> 6) & 3), which >> 8 & 255);
          12: reset_with_reads(5, which >> 8 & 255);
          13: send_beyond_credits(which >> 8 & 255);
          14: if (which[11]) check_mixed_rates(); else check_deskew_range(which >> 8 & 3, which[12], which[10]);
          15: cut_in_write(which >> 8 & 255, which >> 16 & 255, which >> 24 & 15);
          16: await_answers(which >> 8 & 255);
          17: hold_skips_after_align();
          default: reset_domain(code, which[5] ? LONG_RESET_CYCLES : $urandom_range(12, 3), which[5]);
        endcase
        wait_link_up("a reset");
      end
      if (barrier_link == barrier_passed + 1 && barrier_fabric == barrier_passed + 1) begin
        settle($sformatf("barrier %0d", barrier_passed + 1));
        check_coherence();
        check_pio_writes($sformatf("barrier %0d", barrier_passed + 1));
        drop_optional();
        pio_read_space.delete();
        u_fabric.answered_lines.delete();
        u_fabric.started_lines.delete();
        u_fabric.answer_gap = 0;
        u_memory.eager = 1'b0;
        u_fabric.eager = 1'b0;
        u_partner.idle_percent = idle_percent;
        barrier_passed++;
      end
      if (core_cycle - progress_cycle > HANG_CYCLES)
        finish_fail($sformatf("no progress for %0d cycles: %s", HANG_CYCLES, pending_text()));
    end
    settle("the end");
    check_pio_writes("the end");
  endtask

  // Reset codes: [3:0] the domain or event, with [29:28] as its high bits, [4] strict, [5] held
  // long with every PIO request answered before the release, [7:6] the lane of code 11, [15:8]
  // the delay of a timed PIO write cut, the hold of codes 11 and 12, or a word count, [9:8] the
  // lane of code 14 with [10] for its skip hold, [11] for its mixed rates and [12] for a lane
  // early rather than late, [23:16] and [27:24] the hold and domain of a reset inside a DMA_WR.
  int reset_request = -1;
  bit strict_reset = 1'b0;             // the case knows which lines were complete
  localparam int LONG_RESET_CYCLES = 400;
  int idle_percent = 10;
  int reset_delay_max = 40;

  function automatic int reset_code(int which);
    return int'(which[3:0]) | int'(which[29:28]) << 4;
  endfunction

  // LOADING
  record_t records[MAX_RECORDS];

  function automatic void load_record(record_t r, ref bit to_fabric);
    case (record_op(r))
      OP_MEMORY: u_memory.set_line(record_line(r), record_data(r), record_check(r));
      OP_CPU: u_fabric.cpu[record_line(r)] = '{state: cpu_state_e'(record_arg(r)[1:0]),
                                               data: record_data(r), check: record_check(r)};
      OP_RESET: begin
        link_program.push_back(r);
        fabric_program.push_back(r);
      end
      OP_FILL, OP_VICTIM, OP_STORE, OP_PIO_WR, OP_PIO_RD, OP_MEASURE_PIO, OP_AWAIT, OP_SNOOP_DELAY,
      OP_AWAIT_SNOOP, OP_FILL_FIRST, OP_ANSWER_GAP, OP_PIO_GATE: begin
        fabric_program.push_back(r);
        to_fabric = 1'b1;
      end
      OP_EXPECT_PIO: fabric_program.push_back(r);
      // a racing victim's write is expected from the start of its phase
      OP_EXPECT_WRITE, OP_EXPECT_SNOOP:
        if (to_fabric && !record_arg(r)[127])
          fabric_program.push_back(r);
        else
          link_program.push_back(r);
      OP_BARRIER: begin
        link_program.push_back(r);
        fabric_program.push_back(r);
      end
      default: begin
        link_program.push_back(r);
        to_fabric = 1'b0;
      end
    endcase
  endfunction

  task automatic load_case(string name);
    string path;
    bit to_fabric;
    int last;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    $readmemh(path, records);
    to_fabric = 1'b0;
    for (int i = 0; i < MAX_RECORDS; i++) begin
      if (record_op(records[i]) == OP_END)
        break;
      if (record_op(records[i]) == OP_REPEAT) begin
        last = i + 1;
        while (last < MAX_RECORDS && !(record_op(records[last]) inside {OP_BARRIER, OP_END}))
          last++;
        for (int play = 0; play < int'(record_arg(records[i])[31:0]); play++)
          for (int index = i + 1; index < last; index++)
            load_record(records[index], to_fabric);
        i = last - 1;
        continue;
      end
      load_record(records[i], to_fabric);
    end
    if (link_program.size() == 0 && fabric_program.size() == 0)
      finish_fail($sformatf("no records in %s", path));
  endtask

  task automatic load_ecc();
    logic [63:0] masks[9];
    $readmemh("tests/cases/ecc_masks.hex", masks);
    for (int row = 0; row < 8; row++)
      ecc_mask[row] = masks[row];
    if (masks[0] == '0)
      finish_fail("no ECC table in tests/cases/ecc_masks.hex");
  endtask

  // TESTS
  initial begin
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    if ($value$plusargs("stress_reads=%d", stress_reads))
      ;
    stress_stall = $test$plusargs("stress_stall");
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    void'($urandom(seed));
    for (int lane = 0; lane < 4; lane++) begin
      rx_phase[lane] = real'($urandom_range(999)) / 1000.0;
      lane_skew[lane] = $urandom_range(3);
    end
    tx_phase = real'($urandom_range(999)) / 1000.0;
    load_ecc();
    $display("test %s seed %0d core period %0.3f ns, lane phases %0.3f %0.3f %0.3f %0.3f ns, TX phase %0.3f ns",
             test_name, seed, core_period, rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3], tx_phase);

    case (test_name)
      "ppm_skew": setup_ppm_skew();
      "credits_full": setup_credits_full();
      "link_down": setup_link_down();
      "port_rules": begin
        setup_dma_reads();
        setup_link_rules();
      end
      default: ;
    endcase

    // the PIO stress follows the workload's traffic, whose case it reads
    load_case(test_name == "pio_stress" ? "workload" : test_name);
    if (test_name == "ecc")
      add_poisoned_fills();
    power_up();
    wait_link_up("power-up");
    run_programs();
    if (test_name == "workload" || test_name == "pio_stress")
      run_pio_cut_through();
    if (test_name == "pio_stress")
      run_pio_stress();
    finish_pass();
  end

  task automatic setup_ppm_skew();
    for (int lane = 0; lane < 4; lane++)
      rx_period[lane] = 1.0003;
    lane_skew[0] = 0;
    lane_skew[1] = EB_DEPTH - 5;
    lane_skew[2] = 5;
    lane_skew[3] = 3;
    u_partner.skip_interval_min = 1024;
    u_partner.align_interval = 4096;
    u_partner.gap_percent = 1;
    u_partner.junk_percent = 2;
  endtask

  // Lane 0 arrives last, so the timed lane reset cuts the last piece of a word.
  task automatic setup_link_down();
    lane_skew[0] = 3;
    for (int lane = 1; lane < 4; lane++)
      lane_skew[lane] = $urandom_range(1);
  endtask

  // PIO writes wait for a grant by hand from the first link-up
  task automatic setup_dma_reads();
    u_partner.grant_posted = 0;
    read_checks = 1'b1;
  endtask

  // LINK RULES
  localparam int DESKEW_WORDS = EB_DEPTH - 4;
  localparam int DOWN_ALIGN_WORDS = 2 * EB_DEPTH + 1;  // align set spacing, link kept down
  localparam int DOWN_WATCH_CYCLES = 680;    // 25 align sets at that spacing
  localparam int RESTART_CYCLES = 100;       // lane reset release to the restart of the stream
  localparam int FIRST_ALIGN_CYCLES = 1000;  // watch for a link-up on the first align set
  localparam int LONE_ALIGN_WORDS = 4096;    // longest align set spacing of a transmitter
  localparam int ANSWER_CYCLES = 1500;
  localparam int CREDIT_STEADY_CYCLES = 64;  // longer than a credit may wait in the slice

  real   rules_core_period;
  int    rules_align_interval;
  string deskew_lanes = "lane 3 late";
  string deskew_setting = "";

  // One rate and one phase on every lane, so that a lane delay of N slots is a skew of exactly
  // N words.
  task automatic setup_link_rules();
    for (int lane = 1; lane < 4; lane++)
      rx_phase[lane] = rx_phase[0];
    rules_core_period = core_period;
    rules_align_interval = u_partner.align_interval;
  endtask

  function automatic longint lane_slot_min();
    longint lowest;
    lowest = lane_slot[0];
    for (int lane = 1; lane < 4; lane++)
      if (lane_slot[lane] < lowest)
        lowest = lane_slot[lane];
    return lowest;
  endfunction

  task automatic lane_edge(int lane);
    case (lane)
      0: @(posedge rx_clk0);
      1: @(posedge rx_clk1);
      2: @(posedge rx_clk2);
      default: @(posedge rx_clk3);
    endcase
  endtask

  // Take the link down with a reset of `lane`, then train with that lane late by `delay` words,
  // or with the other three late by as many. The lane's elastic buffer clears through a
  // handshake with the core side after the release, so the stream restarts only RESTART_CYCLES
  // later and its first align set finds every lane ready. Outside the skip hold the first skip
  // set comes 1024 words after the restart.
  task automatic restart_skewed(int lane, bit early, int delay);
    u_partner.link_down();
    u_fabric.note_link_down();
    rx_rst_n[lane] = 1'b0;
    repeat (4) @(posedge core_clk);
    rx_rst_n[lane] = 1'b1;
    repeat (RESTART_CYCLES) @(posedge core_clk);

    // Change the stream a quarter word after an edge, so that every lane in phase takes it at
    // the same next edge. At the edge itself a lane could take it one word apart.
    lane_edge(lane);
    #0.25;
    for (int other = 0; other < 4; other++)
      lane_skew[other] = ((other == lane) != early) ? delay : 0;
    u_partner.since_skip = 0;
    u_partner.skip_interval = 1024;
    u_partner.link_start();
  endtask

  // The core clock is set whatever +period_ns says, as 0.941 ns would hide 188 ppm of the offset.
  function automatic void skip_hold_rates();
    core_period = 16.0 / 17.0;
    for (int lane = 0; lane < 4; lane++)
      rx_period[lane] = 0.9997;
    u_partner.align_interval = 960;
    u_partner.align_interval_max = 1000;
    u_partner.skip_after_align = 8;
  endfunction

  // The lanes train with `lane` late, or early against the other three, by each skew beyond
  // the deskew range, then by exactly EB_DEPTH - 4 words. For that last restart the partner
  // spaces its align sets by the longest spacing a transmitter may use, so the link must come
  // up on the first one. With `skip_hold` core_clk runs at exactly 17/16 of the word rate,
  // every lane 300 ppm fast, and the only skip set comes 1 to 8 words after each ALIGN, so its
  // SKIP words reach every lane inside the hold and mostly with the fill high.
  //
  // While the link must stay down the align sets come every 2 x EB_DEPTH + 1 words, one word
  // more than a trip of the pointers. Within each watch the ALIGN of every lane then takes each
  // position in its elastic buffer in turn, at changing strobe phases.
  task automatic check_deskew_range(int lane, bit early, bit skip_hold);
    longint start;
    int     training_align;

    if (early)
      deskew_lanes = $sformatf("lane %0d early", lane);
    else
      deskew_lanes = $sformatf("lane %0d late", lane);
    if (skip_hold) begin
      skip_hold_rates();
      deskew_setting = "at +300 ppm, core_clk at 17/16 of the word rate and the only skip set 1 to 8 words after each ALIGN";
    end else begin
      deskew_setting = "at one rate";
    end

    // beyond the range
    training_align = u_partner.training_align;
    u_partner.training_align = DOWN_ALIGN_WORDS;
    for (int delay = DESKEW_WORDS + 1; delay <= EB_DEPTH; delay++) begin
      restart_skewed(lane, early, delay);
      start = core_cycle;
      while (core_cycle - start < DOWN_WATCH_CYCLES && !u_partner.slice_init_seen)
        @(posedge core_clk);
      check(!u_partner.slice_init_seen,
            $sformatf("%s by %0d words %s, beyond the deskew range of EB_DEPTH - 4 = %0d words, yet the link came up (CREDIT with init sent) (Receiver)",
                      deskew_lanes, delay, deskew_setting, DESKEW_WORDS));
    end

    // at the limit, on the first align set
    u_partner.training_align = LONE_ALIGN_WORDS;
    restart_skewed(lane, early, DESKEW_WORDS);
    start = core_cycle;
    while (core_cycle - start < FIRST_ALIGN_CYCLES && !u_partner.slice_init_seen)
      @(posedge core_clk);
    check(u_partner.slice_init_seen,
          $sformatf("%s by %0d words %s: link not up %0d cycles after the restart, though its first align set, the only one sent, lies inside the deskew range (Receiver)",
                    deskew_lanes, DESKEW_WORDS, deskew_setting, core_cycle - start));
    if (u_partner.slice_init_seen)
      $display("deskew: %s %s, link down at %0d to %0d words, up on the first align set at %0d words, %0d cycles after the restart",
               deskew_lanes, deskew_setting, DESKEW_WORDS + 1, EB_DEPTH, DESKEW_WORDS, core_cycle - start);
    u_partner.training_align = training_align;
    reset_count++;
  endtask

  // Lanes 0 and 3 run at +300 ppm and lanes 1 and 2 at -300 ppm, so the first pair drops SKIP
  // words and the second adds them, each at its own skip sets. Lanes 0 and 3 keep their phase,
  // so the skew stays exactly EB_DEPTH - 4 words while lanes 1 and 2 drift between them. The
  // run's core clock and the partner's align spacing come back first.
  task automatic check_mixed_rates();
    longint start;

    deskew_lanes = "lane 3 late";
    deskew_setting = "and the lanes at +/-300 ppm";
    core_period = rules_core_period;
    u_partner.skip_after_align = 0;
    u_partner.align_interval = rules_align_interval;
    u_partner.align_interval_max = 0;
    rx_period = '{0.9997, 1.0003, 1.0003, 0.9997};
    restart_skewed(3, 1'b0, DESKEW_WORDS);
    u_partner.skip_interval_min = 100;
    u_partner.skip_interval_max = 200;
    u_partner.skip_interval = 100;
    start = core_cycle;
    while (core_cycle - start < 1000 && !(u_partner.is_up() && u_partner.init_sent))
      @(posedge core_clk);
    check(u_partner.is_up(),
          $sformatf("link not up %0d cycles after training with lane 3 late by %0d words, inside the deskew range (Receiver)",
                    core_cycle - start, DESKEW_WORDS));
    reset_count++;
  endtask

  // Once the partner has held no non-posted credit for longer than a credit may wait in the
  // slice, with a request waiting for one, send a DMA_RD of `words` ahead of that request. Then
  // memory may go on.
  task automatic send_beyond_credits(int words);
    longint start;
    int steady;
    packet request;

    reset_count++;
    start = core_cycle;
    steady = 0;
    while (steady < CREDIT_STEADY_CYCLES) begin
      @(posedge core_clk);
      steady = (u_partner.slice_nonposted == 0 && u_partner.send_queue.size() > 0) ? steady + 1 : 0;
      if (core_cycle - start > 4000) begin
        fail($sformatf("bench: partner still holds %0d non-posted credits", u_partner.slice_nonposted));
        break;
      end
    end

    request = new();
    request.header = '0;
    request.header.ptype = PKT_DMA_RD;
    request.header.tag = 8'hF1;
    request.header.length = 6'(words);
    request.header.first_be = 16'hFFFF;
    request.header.last_be = 16'hFFFF;
    u_partner.send_queue.push_front(request);
    u_partner.send_need.push_front(0);
    u_partner.send_unchecked.push_front(1'b1);
    while (u_partner.send_queue.size() > 0 && u_partner.send_queue[0] == request)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    u_memory.hold_commands = 1'b0;
    u_memory.hold_writes = 1'b0;
  endtask

  // Assert the reset of `domain` (5 TX, 1 to 4 a lane) once `words` payload words of the next
  // 16-word DMA_WR are on every lane, and hold it `hold` core cycles. The partner finishes the
  // packet and trains again on the running stream. The link may come up only on an align set
  // that no lane had sent at the reset.
  task automatic cut_in_write(int words, int hold, int domain);
    longint start;
    longint scanned;
    longint header_slot;
    longint target;
    longint align_slot;
    longint sent;
    int seen;
    slot_t symbol;
    header_t header;
    string name;

    name = domain == 5 ? "TX" : $sformatf("lane %0d", domain - 1);

    // the DMA_WR waits behind the reset record
    scanned = ring_produced;
    reset_count++;

    start = core_cycle;
    header_slot = -1;
    target = -1;
    seen = 0;
    while (target < 0) begin
      @(posedge core_clk);
      for (; scanned < ring_produced && target < 0; scanned++) begin
        symbol = ring[int'(scanned % RING_SIZE)];
        if (symbol.kind != SLOT_DATA)
          continue;
        header = header_t'(symbol.word);
        if (header_slot < 0 && header.ptype == PKT_DMA_WR && header.length == 6'd16) begin
          header_slot = scanned;
        end else if (header_slot >= 0) begin
          seen++;
          if (seen == words)
            target = scanned;
        end
      end
      if (core_cycle - start > 2000) begin
        fail("bench: no 16-word DMA_WR after the timed reset");
        return;
      end
    end
    while (lane_slot_min() < target)
      @(posedge core_clk);

    #($urandom_range(940) * 1ps);
    loosen_pending();
    if (domain == 5)
      tx_rst_n = 1'b0;
    else
      rx_rst_n[domain - 1] = 1'b0;
    sent = lane_slot_max();
    u_partner.retrain_after_packet();
    u_fabric.note_link_down();
    if (domain == 5)
      u_partner.u_monitor.abandon();
    repeat (hold) @(posedge core_clk);
    #($urandom_range(940) * 1ps);
    if (domain == 5)
      tx_rst_n = 1'b1;
    else
      rx_rst_n[domain - 1] = 1'b1;

    start = core_cycle;
    align_slot = -1;
    scanned = sent + 1;
    while (!u_partner.is_up()) begin
      @(posedge core_clk);
      for (; scanned < ring_produced && align_slot < 0; scanned++)
        if (ring[int'(scanned % RING_SIZE)].kind == SLOT_ALIGN)
          align_slot = scanned;
      if (u_partner.slice_init_seen && (align_slot < 0 || lane_slot_min() < align_slot)) begin
        fail($sformatf("%s reset of %0d cycles after %0d words of a DMA_WR: link up (CREDIT with init sent) %0d cycles after the release, before the partner's next align set reached every lane (Receiver)",
                       name, hold, words, core_cycle - start));
        break;
      end
      if (core_cycle - start > 3000) begin
        fail($sformatf("%s reset of %0d cycles after %0d words of a DMA_WR: link not up %0d cycles after the release, with align sets on every lane (Receiver)",
                       name, hold, words, core_cycle - start));
        break;
      end
    end
  endtask

  // Wait for the fabric to reach the same record and for every request so far to be answered.
  // On a time-out name the rule, then take the link down through a lane reset so that the next
  // phase starts clean.
  task automatic await_answers(int rule);
    longint start;
    string text;
    start = core_cycle;
    while (!(fabric_program.size() > 0 && record_op(fabric_program[0]) == OP_RESET &&
             u_fabric.send_queue.size() == 0 && u_fabric.outstanding.size() == 0 &&
             u_partner.send_queue.size() == 0 && u_partner.current == null && !u_partner.tags_outstanding() &&
             pending_required(expect_dma) == 0 && pending_required(expect_config) == 0 &&
             pending_required(expect_pio) == 0 && !line_work_left())) begin
      @(posedge core_clk);
      if (core_cycle - (progress_cycle > start ? progress_cycle : start) > ANSWER_CYCLES) begin
        case (rule)
          1: text = "PIO reads with check bits that are not the code of their data not all answered: a PIO_RD reads data[1:0] + 1 words, and beats without data are not checked (Fabric port, ECC)";
          2: text = "requests after a dropped DMA_RD or PIO_RD not answered: a read request carries no payload words, so nothing after it is skipped (Packets)";
          3: text = "requests after a DMA_RD beyond the non-posted credits not answered: a read request carries no payload words, so nothing after it is skipped (Packets)";
          4: text = "requests after the link-down not answered: the link comes up at the next align set, and the first data word after it starts a packet (Receiver)";
          5: text = $sformatf("requests not answered with %s by %0d words %s: the link stays up inside the deskew range (Receiver)",
                              deskew_lanes, DESKEW_WORDS, deskew_setting);
          default: text = $sformatf("requests not answered under rule %0d", rule);
        endcase
        fail($sformatf("%s, %0d cycles without progress: %s", text, ANSWER_CYCLES, pending_text()));
        reset_domain(1, 8);
        return;
      end
    end
    reset_count++;
  endtask

  // SKIP SETS IN THE ALIGN HOLD
  // A lane keeps its SKIP words in the EB_DEPTH words after an ALIGN. In this part the partner
  // sends its only skip set 1 to 8 words after each ALIGN, with core_clk at exactly 17/16 of the
  // word rate and every lane 300 ppm fast, so the offset must be taken out of skip sets that all
  // fall in that hold.
  localparam int HOLD_WORDS = 45000;         // link words that the part must cover with traffic
  localparam int HOLD_IDLE_LIMIT = 100;      // longest run of words without data in them

  bit     hold_part = 1'b0;
  int     hold_inits = 0;
  int     hold_link_downs = 0;
  longint hold_align_sets = 0;
  longint hold_skip_sets = 0;

  function automatic longint hold_words();
    return u_partner.watch_first < 0 ? 0 : ring_produced - u_partner.watch_first;
  endfunction

  task automatic hold_skips_after_align();
    realtime first_edge[4];
    int latest;
    int earliest;

    // link down through a lane 0 reset
    u_partner.link_down();
    u_fabric.note_link_down();
    rx_rst_n[0] = 1'b0;
    repeat (4) @(posedge core_clk);
    rx_rst_n[0] = 1'b1;

    skip_hold_rates();
    u_partner.gap_percent = 0;
    u_partner.junk_percent = 0;
    u_partner.watch_words = HOLD_WORDS;
    u_partner.watch_first = -1;
    u_partner.idle_longest = 0;
    hold_inits = u_partner.slice_inits;
    hold_link_downs = link_downs;
    hold_align_sets = u_partner.align_sets;
    hold_skip_sets = u_partner.skip_sets;
    hold_part = 1'b1;

    // Slot 0 leaves each lane at its first edge after the restart. The lane whose first edge
    // comes last gets no skew and the one whose first edge comes first gets the whole range,
    // so the skew at the pins stays inside EB_DEPTH - 4 words by their phase difference.
    @(posedge rx_clk0);
    #0.1;
    for (int lane = 0; lane < 4; lane++) begin
      first_edge[lane] = rx_edge[lane] + rx_period[lane];
      lane_skew[lane] = $urandom_range(DESKEW_WORDS - 1, 1);
    end
    latest = $urandom_range(3);
    earliest = (latest + 1 + $urandom_range(2)) % 4;
    for (int lane = 0; lane < 4; lane++)
      if (first_edge[lane] > first_edge[latest])
        latest = lane;
    for (int lane = 0; lane < 4; lane++)
      if (lane != latest && first_edge[lane] < first_edge[earliest])
        earliest = lane;
    lane_skew[latest] = 0;
    lane_skew[earliest] = DESKEW_WORDS;
    $display("skip hold: core period %0.7f ns, lane period %0.5f ns, lane skews %0d %0d %0d %0d words, %0.3f words at the pins",
             core_period, rx_period[0], lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
             DESKEW_WORDS - (first_edge[latest] - first_edge[earliest]) / rx_period[0]);
    u_partner.link_start();
    reset_count++;
  endtask

  function automatic void judge_skip_hold();
    longint aligns;
    longint skips;
    aligns = u_partner.align_sets - hold_align_sets;
    skips = u_partner.skip_sets - hold_skip_sets;
    check(u_partner.slice_inits - hold_inits == 1 && link_downs == hold_link_downs && u_partner.is_up(),
          $sformatf("skip hold: %0d link-ups (CREDIT with init from the slice) in the part, where the link must come up once and stay up (Receiver)",
                    u_partner.slice_inits - hold_inits));
    check(hold_words() >= HOLD_WORDS,
          $sformatf("bench: skip hold part covers %0d words from its first data word, fewer than %0d",
                    hold_words(), HOLD_WORDS));
    check(u_partner.idle_longest <= HOLD_IDLE_LIMIT,
          $sformatf("bench: skip hold part has %0d words without data in a row, more than %0d",
                    u_partner.idle_longest, HOLD_IDLE_LIMIT));
    check(skips == aligns || skips == aligns - 1,
          $sformatf("bench: skip hold part sent %0d skip sets against %0d align sets", skips, aligns));
    $display("skip hold: %0d words from the first data word, %0d align sets each with one skip set after it, longest run without data %0d words, link up once",
             hold_words(), aligns, u_partner.idle_longest);
  endfunction

  task automatic setup_credits_full();
    u_memory.stall_percent = 40;
    u_memory.latency_max = 80;
    u_partner.grant_posted = 1;
    u_partner.grant_nonposted = 1;
  endtask

  // POISONED FILLS
  // Lines with poisoned words in memory, as the slice writes them (check bits XOR the poison
  // mark) or as a double error, are filled and read by DMA. Then fills race DMA writes over the
  // same lines, so that the fill may return the line before or after the merge. The phases
  // follow the records of the ecc case and use its direct window, beyond the lines it touches.
  localparam logic [63:0] POISON_BUS_BASE = 64'h4000_0000 + 64'(64 * 8192);
  localparam logic [39:0] POISON_LINE_BASE = 40'h4000_0000 + 40'd8192;
  localparam int POISON_RACE_ROUNDS = 3;
  localparam int POISON_RACE_FILLS = 12;       // racing fills whose every version is poisoned
  // Core cycles from the barrier to the fill: ahead of the flush, between the flush and the
  // memory write of the merge, and after it.
  localparam int POISON_RACE_DELAY[POISON_RACE_ROUNDS] = '{0, 40, 120};

  typedef struct {
    logic [7:0]  marked;       // words stored with the poison mark
    int          word;         // word of the further faults
    logic [63:0] data_flip;
    logic [7:0]  check_flip;
  } stored_fault_t;

  typedef struct {
    logic [5:0]  offset;       // 16-byte aligned offset in the line
    int          words;
    logic [15:0] first_be;
  } race_write_t;

  typedef struct {
    int           index;
    logic [511:0] held;        // line as the slice holds it once read from memory
    logic [7:0]   poison;
  } read_back_t;

  read_back_t read_backs[$];
  logic [7:0] poison_tag = 8'hE0;

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int part = 0; part < 16; part++)
      data[32*part +: 32] = $urandom;
    return data;
  endfunction

  function automatic void store_faulty(logic [39:0] line, stored_fault_t fault, output logic [511:0] data,
                                       output logic [63:0] check_bits);
    data = random_line();
    check_bits = marked_ecc_of_line(data, fault.marked);
    data[64*fault.word +: 64] ^= fault.data_flip;
    check_bits[8*fault.word +: 8] ^= fault.check_flip;
    u_memory.set_line(line, data, check_bits);
  endfunction

  function automatic void push_both(record_t r);
    link_program.push_back(r);
    fabric_program.push_back(r);
  endfunction

  // A DMA read of one line, with its probe and its completion from the held data.
  function automatic void poison_read(int index, logic [511:0] held, logic [7:0] poison);
    header_t request;
    header_t answer;
    request = '0;
    request.ptype = PKT_DMA_RD;
    request.tag = poison_tag;
    request.length = 6'd4;
    request.first_be = 16'hFFFF;
    request.last_be = 16'hFFFF;
    request.address = POISON_BUS_BASE + 64'(64 * index);
    answer = request;
    answer.ptype = PKT_CPL_D;
    answer.status = poison != 8'h00 ? CPL_POISONED : CPL_OK;
    answer.poison = poison != 8'h00;
    answer.poison_half = poison;
    answer.last = 1'b1;
    link_program.push_back(make_record(OP_SEND, '0, request, '0, '0));
    link_program.push_back(make_record(OP_EXPECT_SNOOP, POISON_LINE_BASE + 40'(index), 128'(SNOOP_PROBE), '0, '0));
    link_program.push_back(make_record(OP_EXPECT_CPL, POISON_LINE_BASE + 40'(index), answer, held, '0));
    poison_tag++;
  endfunction

  function automatic void add_poisoned_fills();
    stored_fault_t exact[6];
    stored_fault_t racing[6];
    race_write_t writes[6];
    logic [511:0] data;
    logic [63:0] check_bits;
    logic [511:0] held;
    logic [7:0] poison;
    logic [511:0] payload;
    logic [63:0] enables;
    logic [511:0] merged;
    logic [7:0] merged_poison;
    header_t header;
    int index;

    // fills of poisoned words, then DMA reads of them
    exact[0] = '{marked: 8'h02, word: 1, data_flip: '0, check_flip: '0};
    exact[1] = '{marked: 8'h81, word: 0, data_flip: '0, check_flip: '0};
    exact[2] = '{marked: 8'h40, word: 6, data_flip: 64'h2, check_flip: '0};         // flagged
    exact[3] = '{marked: 8'h10, word: 4, data_flip: '0, check_flip: 8'h04};         // flagged
    exact[4] = '{marked: 8'h08, word: 3, data_flip: 64'h1, check_flip: '0};         // miscorrected
    exact[5] = '{marked: 8'h04, word: 2, data_flip: 64'(1) << 60, check_flip: '0};  // miscorrected
    for (int line = 0; line < 6; line++) begin
      store_faulty(POISON_LINE_BASE + 40'(line), exact[line], data, check_bits);
      held_line(data, check_bits, held, poison);
      fabric_program.push_back(make_record(OP_FILL, POISON_LINE_BASE + 40'(line), '0, held,
                                           marked_ecc_of_line(held, poison)));
      read_backs.push_back('{index: line, held: held, poison: poison});
    end
    push_both(make_record(OP_BARRIER, '0, '0, '0, '0));
    foreach (read_backs[i])
      poison_read(read_backs[i].index, read_backs[i].held, read_backs[i].poison);
    push_both(make_record(OP_BARRIER, '0, '0, '0, '0));
    read_backs.delete();

    // Each stored fault meets one write, and the fill comes at one of the delays. Only the
    // whole-word write of fault 0 and the full-line write of fault 5 remove the poison.
    racing[0] = '{marked: 8'h04, word: 2, data_flip: '0, check_flip: '0};
    racing[1] = '{marked: 8'h04, word: 2, data_flip: '0, check_flip: '0};
    racing[2] = '{marked: 8'h20, word: 5, data_flip: '0, check_flip: '0};
    racing[3] = '{marked: 8'h00, word: 6, data_flip: 64'h0000_0100_0000_0010, check_flip: '0};  // double error
    racing[4] = '{marked: 8'h01, word: 0, data_flip: 64'h2, check_flip: '0};
    racing[5] = '{marked: 8'h12, word: 1, data_flip: '0, check_flip: '0};
    writes[0] = '{offset: 6'd16, words: 1, first_be: 16'h00FF};
    writes[1] = '{offset: 6'd16, words: 1, first_be: 16'h000F};
    writes[2] = '{offset: 6'd0, words: 1, first_be: 16'hFFFF};
    writes[3] = '{offset: 6'd48, words: 1, first_be: 16'h00F0};
    writes[4] = '{offset: 6'd48, words: 1, first_be: 16'hFF00};
    writes[5] = '{offset: 6'd0, words: 4, first_be: 16'hFFFF};
    for (int round = 0; round < 6 * POISON_RACE_ROUNDS; round++) begin
      index = 6 + round;
      store_faulty(POISON_LINE_BASE + 40'(index), racing[round % 6], data, check_bits);
      held_line(data, check_bits, held, poison);

      if (POISON_RACE_DELAY[round / 6] > 0)
        fabric_program.push_back(make_record(OP_AWAIT, '0, 128'(POISON_RACE_DELAY[round / 6]), '0, '0));
      fabric_program.push_back(make_record(OP_FILL, POISON_LINE_BASE + 40'(index), 128'(1) << 32, held,
                                           marked_ecc_of_line(held, poison)));

      payload = random_line();
      enables = '0;
      for (int word = 0; word < writes[round % 6].words; word++)
        enables[16 * word +: 16] = word == 0 ? writes[round % 6].first_be : 16'hFFFF;
      enables = enables << writes[round % 6].offset;
      payload = payload & ((512'(1) << (128 * writes[round % 6].words)) - 1);
      merged = held;
      for (int position = 0; position < 64; position++)
        if (enables[position])
          merged[8*position +: 8] = payload[8*(position - writes[round % 6].offset) +: 8];
      merged_poison = poison;
      for (int word = 0; word < 8; word++)
        if (enables[8*word +: 8] == 8'hFF)
          merged_poison[word] = 1'b0;

      header = '0;
      header.ptype = PKT_DMA_WR;
      header.length = 6'(writes[round % 6].words);
      header.first_be = writes[round % 6].first_be;
      header.last_be = writes[round % 6].words == 1 ? writes[round % 6].first_be : 16'hFFFF;
      header.address = POISON_BUS_BASE + 64'(64 * index) + 64'(writes[round % 6].offset);
      link_program.push_back(make_record(OP_SEND, 40'(writes[round % 6].words) | 40'h100, header, payload, '0));
      link_program.push_back(make_record(OP_EXPECT_SNOOP, POISON_LINE_BASE + 40'(index), 128'(SNOOP_FLUSH), '0, '0));
      link_program.push_back(make_record(OP_EXPECT_WRITE, POISON_LINE_BASE + 40'(index), '0, merged,
                                         marked_ecc_of_line(merged, merged_poison)));
      push_both(make_record(OP_BARRIER, '0, '0, '0, '0));
      read_backs.push_back('{index: index, held: merged, poison: merged_poison});
    end

    // the merged lines read back by DMA, poison marked on the link
    foreach (read_backs[i])
      poison_read(read_backs[i].index, read_backs[i].held, read_backs[i].poison);
    push_both(make_record(OP_BARRIER, '0, '0, '0, '0));
  endfunction

  // PIO STREAMS
  // The full-line PIO writes of the workload are sent again at the end, paced at the link rate,
  // into the empty PIO queue. On the lanes a one-line PIO_WR is a header and four payload words,
  // one word per tx_clk cycle, so the link rate for this stream is 5 tx_clk cycles a line (5.31
  // core cycles), not the 4 core cycles of a DMA line.
  localparam int CUT_THROUGH_LINES = 64;
  // The cut-through limit adds 6 tx_clk cycles over the whole stream: up to two control sets (a
  // skip set is due every 1024 words and an align set every 4096), and up to four for the pointer
  // synchronizer, the tx_clk phase and the rounding of both ends to core cycles.
  localparam int CUT_THROUGH_SLACK = 6;
  // A queued burst of N lines at the full rate of fab_req takes the single port of u_piobuf for its
  // row writes first, since fab_req never back-pressures a PIO write, and the lines not cut through
  // then leave at the link rate. With the first two lines cut through the burst may take
  // (4N + 5.31 (N - 2)) / (N - 1) core cycles a line, 9.25 for the workload's 24 lines.
  localparam int PIO_QUEUED_CUT_THROUGH = 2;

  // Each full-line PIO write of the case with the answer that it expects,
  // in case order, as the fabric programs of the PIO streams replay them.
  task automatic full_line_pio_pairs(ref record_t pairs[$]);
    pairs.delete();
    for (int i = 0; i + 1 < MAX_RECORDS && record_op(records[i]) != OP_END; i++)
      if (record_op(records[i]) == OP_PIO_WR && record_line(records[i])[2:0] == 3'd4 &&
          record_op(records[i + 1]) == OP_EXPECT_PIO && !record_optional(records[i + 1])) begin
        pairs.push_back(records[i]);
        pairs.push_back(records[i + 1]);
      end
  endtask

  task automatic run_pio_cut_through();
    record_t pairs[$];
    full_line_pio_pairs(pairs);
    if (pairs.size() == 0) begin
      finish_fail("no full-line PIO write in the case for the cut-through stream");
      return;
    end
    for (int line = 0; line < CUT_THROUGH_LINES; line++) begin
      fabric_program.push_back(pairs[(2 * line) % pairs.size()]);
      fabric_program.push_back(pairs[(2 * line + 1) % pairs.size()]);
    end
    u_fabric.eager = 1'b1;
    u_fabric.pio_write_pace = 5.0 * tx_period / core_period;
    measure_cut_through = 1'b1;
    measure_pio_lines = CUT_THROUGH_LINES;
    run_programs();
  endtask

  // PIO WRITES AGAINST DMA AT THE LINK RATE
  // The DMA writes of the workload's link measurement go again with no idle slots, each followed
  // by one-line reads of the lines of its read measurement, while the fabric sends full-line PIO
  // writes in bursts of one per PIO write credit at one beat a cycle. DMA writes and PIO lines
  // share the port of the mask buffer, so the holding queue of PIO beats meets its heaviest load
  // here, and the fabric model fails the run if fab_req_ready drops for a PIO beat.
  localparam int STRESS_ROUNDS = 14;
  localparam int STRESS_BURSTS = 6;
  int stress_reads = 2;                    // one-line reads after each DMA write
  bit stress_stall = 1'b0;                 // memory stalls, so merge reads of the mask buffer bunch
  localparam logic [7:0] STRESS_TAG = 8'hC0;

  // Packets of one phase of the case, from its marker to the next barrier, each as its SEND
  // records and their expectations.
  function automatic void phase_packets(logic [7:0] marker, ref record_t packets[$], ref int starts[$]);
    int index;
    index = 0;
    while (index < MAX_RECORDS && record_op(records[index]) != marker && record_op(records[index]) != OP_END)
      index++;
    for (index = index + 1; index < MAX_RECORDS; index++) begin
      if (record_op(records[index]) inside {OP_BARRIER, OP_END})
        break;
      if (record_op(records[index]) == OP_SEND)
        starts.push_back(packets.size());
      packets.push_back(records[index]);
    end
    starts.push_back(packets.size());
  endfunction

  // One line of a measured read as a read of its own: request, probe and completion.
  function automatic void line_reads(record_t packets[$], ref record_t requests[$], ref record_t probes[$],
                                     ref record_t answers[$]);
    header_t header;
    header_t request;
    foreach (packets[index])
      case (record_op(packets[index]))
        OP_SEND: request = header_t'(record_arg(packets[index]));
        OP_EXPECT_SNOOP: probes.push_back(packets[index]);
        OP_EXPECT_CPL: begin
          header = header_t'(record_arg(packets[index]));
          header.last = 1'b1;
          answers.push_back(make_record(OP_EXPECT_CPL, record_line(packets[index]), header,
                                        record_data(packets[index]), record_check(packets[index])));
          request.length = 6'd4;
          request.address = header.address;
          requests.push_back(make_record(OP_SEND, '0, request, '0, '0));
        end
        default: ;
      endcase
  endfunction

  task automatic run_pio_stress();
    record_t writes[$];
    record_t reads[$];
    record_t pairs[$];
    record_t requests[$];
    record_t probes[$];
    record_t answers[$];
    int write_starts[$];
    int read_starts[$];
    int write_count;
    int read_lines;
    header_t header;
    record_t answer;
    int read_index;

    phase_packets(OP_MEASURE_LINK, writes, write_starts);
    phase_packets(OP_MEASURE_READS, reads, read_starts);
    line_reads(reads, requests, probes, answers);
    full_line_pio_pairs(pairs);
    write_count = write_starts.size() - 1;
    read_lines = requests.size();
    if (write_count == 0 || read_lines == 0 || probes.size() != read_lines || pairs.size() == 0) begin
      finish_fail($sformatf("bench: PIO stress needs DMA writes, DMA read lines and full PIO lines, found %0d, %0d and %0d",
                            write_count, read_lines, pairs.size() / 2));
      return;
    end

    read_index = 0;
    for (int round = 0; round < STRESS_ROUNDS; round++)
      for (int packet = 0; packet < write_count; packet++) begin
        for (int index = write_starts[packet]; index < write_starts[packet + 1]; index++)
          link_program.push_back(writes[index]);
        for (int read = 0; read < stress_reads; read++) begin
          header = header_t'(record_arg(requests[read_index % read_lines]));
          header.tag = STRESS_TAG + 8'(read_index % 32);
          link_program.push_back(make_record(OP_SEND, '0, header, '0, '0));
          link_program.push_back(probes[read_index % read_lines]);
          answer = answers[read_index % read_lines];
          header = header_t'(record_arg(answer));
          header.tag = STRESS_TAG + 8'(read_index % 32);
          link_program.push_back(make_record(OP_EXPECT_CPL, record_line(answer), header, record_data(answer),
                                             record_check(answer)));
          read_index++;
        end
      end

    // each burst waits for every done response, so that it starts with all credits
    for (int burst = 0; burst < STRESS_BURSTS; burst++) begin
      for (int line = 0; line < PIO_WR_CREDITS; line++) begin
        fabric_program.push_back(pairs[(2 * line) % pairs.size()]);
        fabric_program.push_back(pairs[(2 * line + 1) % pairs.size()]);
      end
      fabric_program.push_back(make_record(OP_AWAIT, '0, '0, '0, '0));
    end

    measure_cut_through = 1'b0;
    measure_pio_lines = 0;
    u_fabric.pio_write_pace = 0.0;
    u_fabric.eager = 1'b1;
    u_memory.eager = !stress_stall;
    if (stress_stall) begin
      u_memory.stall_percent = 40;
      u_memory.latency_max = 80;
    end
    u_partner.idle_percent = 0;
    stress_start = core_cycle;
    run_programs();
    $display("PIO stress: %0d DMA writes, %0d DMA reads and %0d PIO lines in %0d core cycles",
             STRESS_ROUNDS * write_count, read_index, STRESS_BURSTS * PIO_WR_CREDITS, core_cycle - stress_start);
  endtask

  longint stress_start = 0;

  function automatic void judge_pio_streams();
    real limit;
    real queued_limit;
    limit = real'(5 * (CUT_THROUGH_LINES - 1) + CUT_THROUGH_SLACK) / real'(CUT_THROUGH_LINES - 1) *
            tx_period / core_period;
    queued_limit = (4.0 * figure_pio_lines + 5.0 * tx_period / core_period * (figure_pio_lines - PIO_QUEUED_CUT_THROUGH)) /
                   real'(figure_pio_lines - 1);
    check(figure_pio > 0.0 && figure_pio_lines > PIO_QUEUED_CUT_THROUGH, "queued PIO stream not measured");
    check(figure_pio <= queued_limit,
          $sformatf("queued PIO stream takes %0.2f core cycles a line, above %0.2f", figure_pio, queued_limit));
    check(figure_pio_cut_through > 0.0, "PIO stream at the link rate not measured");
    check(figure_pio_cut_through <= limit,
          $sformatf("PIO stream at the link rate leaves at %0.2f core cycles a line, above %0.2f",
                    figure_pio_cut_through, limit));
  endfunction

  // DMA READ CHECKS
  localparam logic [63:0] DIRECT_BUS_BASE = 64'h4000_0000;
  localparam logic [63:0] DIRECT_BUS_MASK = 64'hF_FFFF;
  localparam logic [39:0] DIRECT_LINE_BASE = 40'h4000_0000;
  // A completion may see the PIO writes already in the TX FIFO pass it, and one more by the
  // alternation.
  localparam int READY_PIO_LIMIT = 4;
  localparam int WRITEBACK_CYCLES = 400;

  bit read_checks = 1'b0;

  typedef struct {
    logic [39:0] line;
    bit          probed;
    bit          answered;
    bit          read_issued;
  } read_slot_t;

  typedef struct {
    logic [39:0]  line;
    int           slot;
    logic [511:0] data;
    int           waited;
    bit           issued;
    bit           excused;       // a newer victim of the line may take its place
  } writeback_t;

  read_slot_t   read_slots[32];
  logic [39:0]  snoop_target[logic [5:0]];
  logic [39:0]  read_tag_line[logic [6:0]];
  longint       probe_answered[logic [39:0]];
  longint       pio_before_answer[logic [39:0]];
  longint       memory_data_done[logic [39:0]];
  int           victims_in_slice[logic [39:0]];
  int           victim_order[logic [39:0]][$];     // read slots whose memory read a victim must follow
  logic [511:0] data_at_answer[logic [39:0]];
  bit           victim_after_answer[logic [39:0]];
  writeback_t   writebacks[$];
  int           writeback_barrier = 0;
  logic [511:0] snoop_beats;
  int           snoop_beat = 0;
  bit           snoop_excused = 1'b0;

  // transmit order
  completion_expect ready_head = null;
  longint       ready_mark = -1;
  bit           ready_reported = 1'b0;
  longint       ready_cycle = 0;
  bit           alternate_armed = 1'b0;
  int           alternate_barrier = 0;
  int           alternate_last = -1;               // 0 PIO packet, 1 DMA read completion
  int           granted_before = 0;

  // link-downs
  bit           stale_tags[logic [7:0]];
  bit           stale_armed = 1'b0;
  bit           stale_after_init = 1'b0;

  function automatic logic [39:0] direct_line(logic [63:0] address);
    return DIRECT_LINE_BASE + 40'((address & DIRECT_BUS_MASK) >> 6);
  endfunction

  function automatic bit direct_hit(logic [63:0] address);
    return (address & ~DIRECT_BUS_MASK) == DIRECT_BUS_BASE;
  endfunction

  function automatic completion_expect read_head();
    foreach (expect_dma[i])
      if (!expect_dma[i].optional)
        return expect_dma[i].header.ptype == PKT_CPL_D ? expect_dma[i] : null;
    return null;
  endfunction

  // The head's data is in and every PIO write accepted before its probe answer has left.
  function automatic bit head_ready(completion_expect head);
    if (head == null)
      return 1'b0;
    return probe_answered.exists(head.line) && memory_data_done.exists(head.line) &&
           u_partner.pio_writes_seen >= pio_before_answer[head.line];
  endfunction

  function automatic bit dma_completion(packet got);
    return (got.header.ptype == PKT_CPL_D && got.header.length == 6'd4) ||
           (got.header.ptype == PKT_CPL && stale_tags.exists(got.header.tag));
  endfunction

  // Called by the link partner for every TX packet, before it takes the packet.
  function automatic void check_read_packet(packet got);
    int kind;
    logic [39:0] line;
    logic [511:0] payload;
    bit pio_waiting;
    string what;
    if (!read_checks)
      return;

    if (stale_armed && got.header.ptype == PKT_CREDIT && got.header.address[16])
      stale_after_init = 1'b1;
    if (stale_after_init && dma_completion(got) && stale_tags.exists(got.header.tag))
      fail($sformatf("Resets (stale completion): DMA read tag %02h was received before the link-down, its completion is sent after the CREDIT with init: %s",
                     got.header.tag, got.describe()));

    kind = -1;
    if (got.header.ptype inside {PKT_PIO_WR, PKT_PIO_RD})
      kind = 0;
    else if (got.header.ptype == PKT_CPL_D && got.header.length == 6'd4)
      kind = 1;
    if (alternate_armed && kind >= 0) begin
      pio_waiting = u_fabric.pio_writes_accepted > u_partner.pio_writes_seen && u_partner.partner_posted > 0;
      what = kind == 0 ? "PIO packet" : "DMA read completion";
      if (pio_waiting && head_ready(read_head()) && kind == alternate_last)
        fail($sformatf("Transmit order (alternation): a %s follows another %s while both a PIO packet and the DMA read completion of line %h were ready",
                       what, what, read_head().line));
      alternate_last = kind;
    end

    if (got.header.ptype != PKT_CPL_D || got.header.length != 6'd4 || !direct_hit(got.header.address))
      return;
    line = direct_line(got.header.address);
    foreach (got.payload[word])
      payload[128*word +: 128] = got.payload[word];
    if (data_at_answer.exists(line) && victim_after_answer.exists(line))
      check(payload == data_at_answer[line],
            $sformatf("On one line (data at answer): the DMA read completion of line %h is not the line as at its probe answer, with a victim accepted after the answer",
                      line));
    probe_answered.delete(line);
    pio_before_answer.delete(line);
    memory_data_done.delete(line);
    data_at_answer.delete(line);
    victim_after_answer.delete(line);
  endfunction

  // Probe data found dirty must reach memory, unless a newer victim of the line came in.
  function automatic void judge_writebacks();
    line_version_t newest;
    foreach (writebacks[i]) begin
      if (writebacks[i].excused)
        continue;
      if (!writebacks[i].issued) begin
        if (writebacks[i].waited < WRITEBACK_CYCLES)
          fail($sformatf("On one line (write-back): DMA read line %h found dirty by its probe (read slot %0d) is not written back to memory by the end of its phase",
                         writebacks[i].line, writebacks[i].slot));
      end
      newest = u_memory.newest(writebacks[i].line);
      check(corrected_line(newest.data, newest.check) == writebacks[i].data,
            $sformatf("On one line (probe data in memory): memory does not hold the dirty probe data of DMA read line %h",
                      writebacks[i].line));
    end
    writebacks.delete();
  endfunction

  // Stale tags are the DMA reads still expected when the link goes down.
  task automatic reset_with_reads(int which, int hold_cycles);
    foreach (expect_dma[i])
      stale_tags[expect_dma[i].header.tag] = 1'b1;
    stale_armed = 1'b1;
    stale_after_init = 1'b0;
    reset_domain(which, hold_cycles);
  endtask

  always @(posedge core_clk) begin
    logic [39:0] line;
    int slot;
    completion_expect head;
    line_version_t newest;

    if (read_checks && core_active) begin
      // SNOOPS
      if (fab_snp_valid && fab_snp_ready && fab_snp_tag >= 6'd32) begin
        slot = int'(fab_snp_tag) - 32;
        snoop_target[fab_snp_tag] = fab_snp_addr;
        if (read_slots[slot].probed)
          read_slots[slot] = '{line: '0, probed: 1'b0, answered: 1'b0, read_issued: 1'b0};
        read_slots[slot].probed = 1'b1;
        read_slots[slot].line = fab_snp_addr;
        probe_answered.delete(fab_snp_addr);
      end

      // SNOOP ANSWERS
      if (fab_snpr_valid && fab_snpr_ready && fab_snpr_tag >= 6'd32 && snoop_target.exists(fab_snpr_tag)) begin
        line = snoop_target[fab_snpr_tag];
        slot = int'(fab_snpr_tag) - 32;
        if (fab_snpr_status == SNOOP_HIT_DIRTY) begin
          snoop_beats[128*snoop_beat +: 128] = {corrected_word(fab_snpr_data[127:64], fab_snpr_ecc[15:8]),
                                               corrected_word(fab_snpr_data[63:0], fab_snpr_ecc[7:0])};
          snoop_beat++;
        end
        if (fab_snpr_last) begin
          probe_answered[line] = core_cycle;
          pio_before_answer[line] = u_fabric.pio_writes_accepted;
          read_slots[slot].answered = 1'b1;
          if (fab_snpr_status == SNOOP_HIT_DIRTY)
            writebacks.push_back('{line: line, slot: slot, data: snoop_beats, waited: 0, issued: 1'b0,
                                   excused: snoop_excused});
          else if (!victims_in_slice.exists(line) || victims_in_slice[line] == 0) begin
            newest = u_memory.newest(line);
            data_at_answer[line] = corrected_line(newest.data, newest.check);
          end
          snoop_beat = 0;
          snoop_excused = 1'b0;
        end
      end

      // VICTIMS
      if (fab_req_valid && fab_req_ready && fab_req_cmd == FAB_VICTIM && fab_req_last) begin
        line = fab_req_addr[45:6];
        victims_in_slice[line] = victims_in_slice.exists(line) ? victims_in_slice[line] + 1 : 1;
        foreach (writebacks[i])
          if (writebacks[i].line == line && !writebacks[i].issued)
            writebacks[i].excused = 1'b1;
        if (snoop_beat > 0 && snoop_target.exists(fab_snpr_tag) && snoop_target[fab_snpr_tag] == line)
          snoop_excused = 1'b1;
        for (int index = 0; index < 32; index++)
          if (read_slots[index].line == line && read_slots[index].answered && !read_slots[index].read_issued)
            victim_order[line].push_back(index);
        if (data_at_answer.exists(line))
          victim_after_answer[line] = 1'b1;
      end

      // MEMORY COMMANDS
      if (mem_cmd_valid && mem_cmd_ready) begin
        line = mem_cmd_addr;
        slot = int'(mem_cmd_tag[4:0]);
        if (!mem_cmd_write && mem_cmd_tag[6:5] == 2'd1) begin
          if (read_slots[slot].read_issued)
            read_slots[slot] = '{line: '0, probed: 1'b0, answered: 1'b0, read_issued: 1'b0};
          read_slots[slot].read_issued = 1'b1;
          read_slots[slot].line = line;
          read_tag_line[mem_cmd_tag] = line;
          memory_data_done.delete(line);
          if (victim_order.exists(line))
            for (int index = victim_order[line].size() - 1; index >= 0; index--)
              if (victim_order[line][index] == slot)
                victim_order[line].delete(index);
        end
        if (mem_cmd_write && mem_cmd_tag[6:5] == 2'd3) begin
          if (victims_in_slice.exists(line))
            victims_in_slice[line]--;
          if (victim_order.exists(line) && victim_order[line].size() > 0)
            fail($sformatf("On one line (memory order): the victim write of line %h is issued before the memory read of read slot %0d, whose probe was answered before the victim was accepted",
                           line, victim_order[line][0]));
        end
        if (mem_cmd_write && mem_cmd_tag[6:5] == 2'd1)
          foreach (writebacks[i])
            if (writebacks[i].line == line && writebacks[i].slot == slot)
              writebacks[i].issued = 1'b1;
      end
      if (mem_rd_valid && mem_rd_ready && mem_rd_last && read_tag_line.exists(mem_rd_tag)) begin
        memory_data_done[read_tag_line[mem_rd_tag]] = core_cycle;
        read_tag_line.delete(mem_rd_tag);
      end

      // WRITE-BACK WAIT
      foreach (writebacks[i])
        if (!writebacks[i].issued && !writebacks[i].excused && !u_memory.hold_commands) begin
          writebacks[i].waited++;
          if (writebacks[i].waited == WRITEBACK_CYCLES)
            fail($sformatf("On one line (write-back): DMA read line %h found dirty by its probe (read slot %0d) is not written back to memory %0d cycles after the answer",
                           writebacks[i].line, writebacks[i].slot, WRITEBACK_CYCLES));
        end
      if (barrier_passed != writeback_barrier) begin
        writeback_barrier = barrier_passed;
        judge_writebacks();
      end

      // READY COMPLETIONS PASSED BY PIO WRITES
      if (link_downs == 0) begin
        head = read_head();
        if (head != ready_head) begin
          ready_head = head;
          ready_mark = -1;
          ready_reported = 1'b0;
        end
        if (head != null && ready_mark < 0 && head_ready(head)) begin
          ready_mark = u_partner.pio_writes_seen;
          ready_cycle = core_cycle;
        end
        if (ready_mark >= 0 && !ready_reported && u_partner.pio_writes_seen - ready_mark > READY_PIO_LIMIT) begin
          ready_reported = 1'b1;
          fail($sformatf("Transmit order (bound): the DMA read completion of line %h, ready since core cycle %0d, is passed by %0d PIO writes",
                         head.line, ready_cycle, u_partner.pio_writes_seen - ready_mark));
        end
      end

      // ALTERNATION AFTER A GRANT
      // A grant while the partner holds its credit returns releases PIO writes queued behind
      // ready completions, so both kinds wait from then to the end of the phase.
      if (u_partner.hold_returns && u_partner.partner_posted > granted_before) begin
        alternate_armed = 1'b1;
        alternate_barrier = barrier_passed;
        alternate_last = -1;
      end
      if (barrier_passed != alternate_barrier)
        alternate_armed = 1'b0;
      granted_before = u_partner.partner_posted;
    end
  end

  function automatic void finish_pass();
    real inbound;
    real outbound;
    if (errors > 0 || finished) begin
      finish_fail("");
      return;
    end
    if (test_name == "ecc") begin
      check(u_fabric.poisoned_race_fills >= POISON_RACE_FILLS,
            $sformatf("%0d racing fills returned poisoned data, fewer than the %0d that must",
                      u_fabric.poisoned_race_fills, POISON_RACE_FILLS));
      $display("ecc: %0d racing fills returned poisoned words", u_fabric.poisoned_race_fills);
      if (errors > 0) begin
        finish_fail("");
        return;
      end
    end
    if (test_name == "workload") begin
      // Inbound runs on the RX lanes while the partner sends the link phase's DMA writes back to
      // back, from the last word of its first line to that of its 48th. Outbound runs on the TX
      // lanes during the burst of four DMA reads, from the last word of the first CPL_D to that
      // of the 32nd. On the memory port the drain of the 24 held write lines, the reads of the
      // same burst and the link phase's writes count from the first beat of the first line to
      // that of the last.
      inbound = u_partner.inbound_meter.cycles;
      outbound = u_partner.outbound_meter.cycles;
      check(inbound > 0.0, "DMA write lines on the RX lanes not measured");
      check(outbound > 0.0, "DMA read completion lines on the TX lanes not measured");
      $display("FIGURE line_cycles %0.2f", inbound > outbound ? inbound : outbound);
      $display("FIGURE line_cycles_inbound %0.2f", inbound);
      $display("FIGURE line_cycles_outbound %0.2f", outbound);
      $display("FIGURE memory_drain_line_cycles %0.2f", figure_memory_drain);
      $display("FIGURE memory_read_line_cycles %0.2f", figure_memory_read);
      $display("FIGURE link_line_cycles %0.2f", figure_link);
      $display("FIGURE pio_line_cycles %0.2f", figure_pio);
      $display("FIGURE pio_cut_through_cycles %0.2f", figure_pio_cut_through);
      judge_pio_streams();
      if (errors > 0) begin
        finish_fail("");
        return;
      end
    end
    if (hold_part) begin
      judge_skip_hold();
      if (errors > 0) begin
        finish_fail("");
        return;
      end
    end
    finished = 1'b1;
    report_ready();
    $display("%s: %0d core cycles, %0d packets sent, %0d TX packets, %0d memory writes, %0d memory reads, %0d fabric requests, %0d snoops (%0d dirty), %0d PIO writes ahead of a read, %0d resets",
             test_name, core_cycle, u_partner.packets_sent, u_partner.u_monitor.packets_seen, u_memory.writes_done,
             u_memory.reads_accepted, u_fabric.requests_done, u_fabric.snoops_seen, u_fabric.hits_dirty,
             u_partner.pio_writes_passing, reset_count);
    $display("BENCH PASS");
    $finish;
  endfunction

endmodule
