module rx_front_tb #(
  parameter int EB_DEPTH = 16
);
  timeunit 1ps;
  timeprecision 1fs;

  import hds_link_pkg::*;

  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int POINTER_OFFSET = ((1 << POINTER_BITS) - 2 * EB_DEPTH) / 2;
  localparam logic [POINTER_BITS-1:0] RESET_GRAY = POINTER_BITS'(POINTER_OFFSET ^ (POINTER_OFFSET >> 1));
  localparam int SKEW_RANGE = EB_DEPTH - 4;
  localparam int BEYOND_SKEWS = 5;         // EB_DEPTH - 2 to EB_DEPTH + 2
  localparam int SETTLE_SLOTS = 128;
  localparam int TAIL_SLOTS = 96;
  localparam real LATENCY_LIMIT = 8.0;     // core cycles beyond the lane's own skew
  localparam real DATA_DELAY = 400.0;      // pin data after the lane clock, inside 350 to 450 ps
  localparam real CORE_PERIOD = 16000.0 / 17.0;   // 17/16 of the link word rate
  localparam real ROUNDED_CORE_PERIOD = 941.0;

  typedef enum logic [1:0] { SLOT_IDLE, SLOT_DATA, SLOT_SKIP, SLOT_ALIGN } slot_kind_t;

  // CLOCKS AND PINS
  logic         core_clk = 1'b0;
  logic         core_reset_n = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic [3:0]   rx_valid = '0;
  logic [31:0]  rx_data [4];
  logic [3:0]   rx_datak [4];
  logic         rx_word_valid;
  logic [127:0] rx_word;
  logic         rx_aligned;
  logic [3:0]   rx_align_seen;
  logic [3:0]   rx_lane_down;

  rx_front #(
    .EB_DEPTH (EB_DEPTH)
  ) dut (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .tx_down       (1'b0),
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_valid0     (rx_valid[0]),
    .rx_data0      (rx_data[0]),
    .rx_datak0     (rx_datak[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_valid1     (rx_valid[1]),
    .rx_data1      (rx_data[1]),
    .rx_datak1     (rx_datak[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_valid2     (rx_valid[2]),
    .rx_data2      (rx_data[2]),
    .rx_datak2     (rx_datak[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_valid3     (rx_valid[3]),
    .rx_data3      (rx_data[3]),
    .rx_datak3     (rx_datak[3]),
    .rx_word_valid (rx_word_valid),
    .rx_word       (rx_word),
    .rx_aligned    (rx_aligned),
    .rx_align_seen (rx_align_seen),
    .rx_lane_down  (rx_lane_down),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  // ROUND SETTINGS
  real        core_period = CORE_PERIOD;
  real        lane_period = 1000.0;
  real        lane_offset [4];
  bit         lanes_running = 1'b0;
  bit         checking = 1'b0;
  int         round = 0;
  int         round_ppm;
  real        round_skew;                 // words, with a fraction in the fractional rounds
  int         round_phase;
  bit         round_beyond;               // skew beyond EB_DEPTH - 4, lanes must not align
  bit         round_aligned;
  bit         round_down;                 // link lost after aligning
  bit         round_fraction;             // judged from the pins, one align set only
  bit         round_judged;
  bit         round_in_range_at_pins;
  int         round_pin_difference;
  int         traffic_words = 2500;
  bit         skips_after_align = 1'b0;   // every skip set inside the hold after ALIGN
  bit         second_align = 1'b1;        // align set halfway through the traffic

  // SLOT SCHEDULE
  // Every lane sends the same slot sequence, each on its own clock, so a
  // lane's skew is only the start offset of its clock.
  slot_kind_t  slot_kind [$];
  logic [127:0] slot_data [$];
  int          slot_skip_index [$];
  real         slot_launch [$][4];
  int          expected [$];              // slots of data words, in order
  int          skip_slots [$];

  // RESULTS
  int  errors = 0;
  int  words_checked = 0;
  int  words_total = 0;
  real latency_max = 0.0;
  real latency_round_max;
  int  latency_misses = 0;
  int  gray_errors = 0;
  int  drop_sets_split = 0;
  int  add_intervals_split = 0;
  int  drops_total [4] = '{0, 0, 0, 0};
  int  adds_total [4] = '{0, 0, 0, 0};

  int errors_shown = 20;

  function automatic void fail(string message);
    errors++;
    if (errors <= errors_shown) begin
      $display("ERROR round %0d (ppm %0d skew %.1f phase %0d) at %0t: %s",
               round, round_ppm, round_skew, round_phase, $realtime, message);
    end
  endfunction

  // CORE CLOCK
  // Edges are placed at their exact times, so rounding each half period to
  // the time precision does not shift the rate by a fraction of a ppm.
  real core_edge_time = 0.0;

  initial begin
    forever begin
      core_edge_time += core_period / 2.0;
      #(core_edge_time - $realtime) core_clk = 1'b1;
      core_edge_time += core_period / 2.0;
      #(core_edge_time - $realtime) core_clk = 1'b0;
    end
  end

  // LANE SOURCES
  int skips_written [4];
  int pointer_written [4];                // write pointer steps since its clear
  int pointer_read [4];                   // read pointer steps since its clear
  int occupancy_max [4] = '{0, 0, 0, 0};
  bit overrun_seen [4];
  int earliest_lane = 0;
  int interval_now = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    initial begin
      rx_data[lane] = IDLE_WORD;
      rx_datak[lane] = 4'hF;
      forever begin
        wait (lanes_running);
        #(lane_offset[lane]);
        for (int slot = 0; lanes_running; slot++) begin
          rx_clk[lane] = 1'b1;
          if (slot < slot_kind.size()) begin
            slot_launch[slot][lane] = $realtime;
          end
          #(DATA_DELAY);
          rx_valid[lane] = 1'b1;
          if (slot < slot_kind.size()) begin
            rx_data[lane] = slot_data[slot][32*lane +: 32];
            rx_datak[lane] = slot_kind[slot] == SLOT_DATA ? 4'h0 : 4'hF;
          end else begin
            rx_data[lane] = IDLE_WORD;
            rx_datak[lane] = 4'hF;
          end
          if (lane == earliest_lane && slot < slot_kind.size()) begin
            if (slot_kind[slot] == SLOT_SKIP) begin
              interval_now = slot_skip_index[slot] + 1;
            end
          end
          if (slot >= 4 && slot - 4 < slot_kind.size()) begin
            if (slot_kind[slot - 4] == SLOT_SKIP) begin
              record_drop(lane, slot_skip_index[slot - 4]);
            end
          end
          #(lane_period / 2.0 - DATA_DELAY);
          rx_clk[lane] = 1'b0;
          #(lane_period / 2.0);
        end
        rx_valid[lane] = 1'b0;
      end
    end

    // Skip words that stay in the elastic buffer. A dropped skip word is
    // written too, but the write pointer does not move past it.
    always @(posedge rx_clk[lane]) begin
      logic                    skip_taken;
      logic [POINTER_BITS-1:0] gray_before;
      skip_taken = dut.g_lane[lane].row_write != '0 && dut.g_lane[lane].row_entry[ENTRY_SKIP];
      gray_before = dut.g_lane[lane].write_gray;
      #1;
      if (skip_taken && dut.g_lane[lane].write_gray != gray_before) begin
        skips_written[lane]++;
      end
    end

    // Gray pointers move one bit at a time, except when a clear returns them
    // to the reset code.
    logic [POINTER_BITS-1:0] write_gray_last;
    always @(posedge rx_clk[lane]) begin
      if (rx_rst_n[lane] && dut.g_lane[lane].write_gray != RESET_GRAY
          && $countones(dut.g_lane[lane].write_gray ^ write_gray_last) > 1) begin
        gray_errors++;
        fail($sformatf("lane %0d write pointer moved %b to %b", lane, write_gray_last,
                       dut.g_lane[lane].write_gray));
      end
      write_gray_last = dut.g_lane[lane].write_gray;
    end

    logic [POINTER_BITS-1:0] read_gray_last;
    always @(posedge core_clk) begin
      if (core_reset_n && dut.g_lane[lane].u_elastic_buffer.u_read_sync.data_in != RESET_GRAY
          && $countones(dut.g_lane[lane].u_elastic_buffer.u_read_sync.data_in ^ read_gray_last) > 1) begin
        gray_errors++;
        fail($sformatf("lane %0d read pointer moved %b to %b", lane, read_gray_last,
                       dut.g_lane[lane].u_elastic_buffer.u_read_sync.data_in));
      end
      read_gray_last = dut.g_lane[lane].u_elastic_buffer.u_read_sync.data_in;
    end

    // Buffer occupancy from the pointer steps on each side. A write that
    // takes it past EB_DEPTH lands on a row that has not been read.
    always @(posedge rx_clk[lane]) begin
      logic                    clear_before;
      logic [POINTER_BITS-1:0] gray_before;
      clear_before = dut.g_lane[lane].u_lane_rx.clear;
      gray_before = dut.g_lane[lane].write_gray;
      #1;
      if (clear_before) begin
        pointer_written[lane] = 0;
      end else if (dut.g_lane[lane].write_gray != gray_before) begin
        pointer_written[lane]++;
      end
      check_occupancy(lane, dut.g_lane[lane].u_lane_rx.clear || dut.g_lane[lane].u_elastic_buffer.clear);
    end

    always @(posedge core_clk) begin
      logic                    clear_before;
      logic [POINTER_BITS-1:0] gray_before;
      clear_before = dut.g_lane[lane].u_elastic_buffer.clear;
      gray_before = dut.g_lane[lane].u_elastic_buffer.u_read_sync.data_in;
      #1;
      if (clear_before) begin
        pointer_read[lane] = 0;
      end else if (dut.g_lane[lane].u_elastic_buffer.u_read_sync.data_in != gray_before) begin
        pointer_read[lane]++;
      end
    end
  end

  function automatic void check_occupancy(int lane, bit clearing);
    int occupancy;
    if (!checking || clearing) begin
      return;
    end
    occupancy = pointer_written[lane] - pointer_read[lane];
    if (occupancy > occupancy_max[lane]) begin
      occupancy_max[lane] = occupancy;
    end
    if (occupancy > EB_DEPTH && !overrun_seen[lane]) begin
      overrun_seen[lane] = 1'b1;
      fail($sformatf("lane %0d elastic buffer overrun: %0d words written and not read, %0d rows",
                     lane, occupancy, EB_DEPTH));
    end
  endfunction

  // SKIP DROPS AND ADDS PER LANE
  // A lane has dropped the skip word of set j when fewer than j + 1 skip
  // words reached its buffer four slots later. An add is a strobe on which
  // the lane's buffer had nothing, counted in the interval between skip sets.
  int drops_before [4];
  bit dropped_in_set [$][4];
  bit added_in_interval [$][4];

  function automatic void record_drop(int lane, int set);
    int drops;
    drops = set + 1 - skips_written[lane];
    while (dropped_in_set.size() <= set) begin
      dropped_in_set.push_back('{0, 0, 0, 0});
    end
    dropped_in_set[set][lane] = drops > drops_before[lane];
    if (drops > drops_before[lane]) begin
      drops_total[lane]++;
    end
    drops_before[lane] = drops;
  endfunction

  always @(posedge core_clk) begin
    if (checking && rx_aligned && dut.strobe) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!dut.read_valid[lane]) begin
          while (added_in_interval.size() <= interval_now) begin
            added_in_interval.push_back('{0, 0, 0, 0});
          end
          if (!added_in_interval[interval_now][lane]) begin
            adds_total[lane]++;
          end
          added_in_interval[interval_now][lane] = 1'b1;
        end
      end
    end
  end

  // A read in a cycle without a strobe is the read side dropping a marked
  // SKIP word. The values are taken mid-cycle, where they are settled.
  int read_drops_total [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_drops_total[lane] += dut.read_valid[lane] && !dut.strobe;
      end
    end
  end

  // STROBE PHASE
  // The phase is the number of core cycles, modulo 17, from the earliest
  // lane's first align word to the next cycle without a strobe.
  bit      strobe_phase_seen [2][17];
  bit      align_launched = 1'b0;
  int      cycles_after_align;
  bit      phase_taken;

  always @(posedge core_clk) begin
    if (!checking || round_beyond) begin
      align_launched = 1'b0;
      phase_taken = 1'b0;
    end else if (!align_launched && slot_launch[SETTLE_SLOTS][earliest_lane] != 0.0) begin
      align_launched = 1'b1;
      cycles_after_align = 0;
    end else if (align_launched && !phase_taken) begin
      if (!dut.strobe) begin
        strobe_phase_seen[round_ppm > 0][cycles_after_align % 17] = 1'b1;
        phase_taken = 1'b1;
      end
      cycles_after_align++;
    end
  end

  // SKEW JUDGED AT THE PINS
  // The lanes are judged on the core edge that takes the slot with ALIGN on
  // all four (rx_align_seen turns to 4'b1111). The spans that it compares
  // come from the write pointers as the synchronizer sampled them three core
  // edges earlier, so the bench counts each lane's capture edges since its
  // ALIGN up to that edge.
  realtime core_edges [4];

  function automatic int words_since_align(int lane, real at);
    int count;
    count = 0;
    for (int slot = SETTLE_SLOTS + 1; slot < slot_kind.size(); slot++) begin
      if (slot_launch[slot][lane] == 0.0 || slot_launch[slot][lane] >= at) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  function automatic void judge_at_pins();
    int most;
    int fewest;
    most = 0;
    fewest = 1 << 30;
    for (int lane = 0; lane < 4; lane++) begin
      int words;
      words = words_since_align(lane, core_edges[3]);
      most = words > most ? words : most;
      fewest = words < fewest ? words : fewest;
    end
    round_judged = 1'b1;
    round_pin_difference = most - fewest;
    round_in_range_at_pins = round_pin_difference <= SKEW_RANGE;
    if (!round_in_range_at_pins) begin
      expected.delete();
    end
  endfunction

  // STREAM CHECK
  // Outputs are registered, so they are read just after the edge that loads
  // them, and the latency runs from the latest lane's launching clock edge.
  always @(posedge core_clk) begin
    realtime edge_time;
    int      slot;
    real     latest;
    real     latency;
    edge_time = $realtime;
    for (int edge_index = 3; edge_index > 0; edge_index--) begin
      core_edges[edge_index] = core_edges[edge_index - 1];
    end
    core_edges[0] = edge_time;
    #1;
    if (checking && round_fraction && !round_judged && rx_align_seen == 4'hF) begin
      judge_at_pins();
    end
    if (checking && $isunknown({rx_word_valid, rx_aligned, rx_lane_down})) begin
      fail("unknown control output");
    end
    if (checking && rx_word_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("word %h with none expected", rx_word));
      end else begin
        slot = expected.pop_front();
        if (rx_word !== slot_data[slot]) begin
          fail($sformatf("slot %0d: got %h, expected %h", slot, rx_word, slot_data[slot]));
        end
        latest = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
          if (slot_launch[slot][lane] > latest) begin
            latest = slot_launch[slot][lane];
          end
        end
        latency = (edge_time - latest) / core_period;
        if (latency > latency_round_max) begin
          latency_round_max = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          latency_misses++;
          fail($sformatf("slot %0d: latency %.2f core cycles", slot, latency));
        end
        words_checked++;
      end
    end
    if (checking && rx_aligned) begin
      round_aligned = 1'b1;
    end
    if (checking && round_aligned && !rx_aligned && !round_down) begin
      round_down = 1'b1;
      fail("link went down after aligning");
    end
    if (checking && rx_aligned && (rx_lane_down != '0 || rx_align_seen != 4'hF)) begin
      fail($sformatf("lane down %b, align seen %b while aligned", rx_lane_down, rx_align_seen));
    end
  end

  // SCHEDULE
  function automatic logic [31:0] random_data();
    case ($urandom_range(31))
      0: return IDLE_WORD;
      1: return SKIP_WORD;
      2: return ALIGN_WORD;
      default: return $urandom();
    endcase
  endfunction

  function automatic void add_slot(slot_kind_t kind);
    logic [127:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      case (kind)
        SLOT_IDLE: data[32*lane +: 32] = IDLE_WORD;
        SLOT_SKIP: data[32*lane +: 32] = SKIP_WORD;
        SLOT_ALIGN: data[32*lane +: 32] = ALIGN_WORD;
        default: data[32*lane +: 32] = random_data();
      endcase
    end
    slot_kind.push_back(kind);
    slot_data.push_back(data);
    slot_skip_index.push_back(kind == SLOT_SKIP ? skip_slots.size() : -1);
    slot_launch.push_back('{0.0, 0.0, 0.0, 0.0});
    if (kind == SLOT_DATA) begin
      expected.push_back(slot_kind.size() - 1);
    end
    if (kind == SLOT_SKIP) begin
      skip_slots.push_back(slot_kind.size() - 1);
    end
  endfunction

  // With skips_after_align, an align set comes every 960 to 1000 slots and
  // its skip set 1 to 8 slots after it, so every SKIP word arrives inside
  // the lane's hold after ALIGN. There are no other skip sets.
  int since_align;
  int align_spacing;
  int skip_after;

  function automatic void place_hold_sets();
    since_align++;
    if (since_align == skip_after) begin
      add_slot(SLOT_SKIP);
      since_align++;
    end
    if (since_align >= align_spacing) begin
      add_slot(SLOT_ALIGN);
      since_align = 0;
      align_spacing = $urandom_range(1000, 960);
      skip_after = $urandom_range(8, 1);
    end
  endfunction

  // Packets of 1 to 20 words with short idle gaps, a skip set every 200 to
  // 1000 words and a second align set halfway.
  function automatic void build_schedule();
    int skip_due;
    int words;
    slot_kind.delete();
    slot_data.delete();
    slot_skip_index.delete();
    slot_launch.delete();
    expected.delete();
    skip_slots.delete();
    repeat (SETTLE_SLOTS) add_slot(SLOT_IDLE);
    add_slot(SLOT_ALIGN);
    skip_due = $urandom_range(1000, 200);
    if (skips_after_align) begin
      since_align = 0;
      align_spacing = $urandom_range(1000, 960);
      skip_after = $urandom_range(8, 1);
    end
    words = 0;
    while (words < traffic_words) begin
      int length;
      length = $urandom_range(20, 1);
      for (int word = 0; word < length; word++) begin
        add_slot(SLOT_DATA);
        words++;
        if (skips_after_align) begin
          place_hold_sets();
          continue;
        end
        skip_due--;
        if (skip_due == 0) begin
          add_slot(SLOT_SKIP);
          skip_due = $urandom_range(1000, 200);
        end
        if (words == traffic_words / 2 && second_align) begin
          add_slot(SLOT_ALIGN);
        end
      end
      repeat ($urandom_range(4)) begin
        add_slot(SLOT_IDLE);
        if (skips_after_align) begin
          place_hold_sets();
        end
      end
    end
    repeat (TAIL_SLOTS) add_slot(SLOT_IDLE);
  endfunction

  // ROUND
  task automatic run_round(int ppm, real skew, int phase, real core_ps, bit beyond, bit fractional = 1'b0);
    int  order [4];
    real base;
    int  settle_cycles;

    round_ppm = ppm;
    round_skew = skew;
    round_phase = phase;
    round_beyond = beyond;
    round_aligned = 1'b0;
    round_down = 1'b0;
    round_fraction = fractional;
    round_judged = 1'b0;
    round_in_range_at_pins = 1'b1;
    latency_round_max = 0.0;
    overrun_seen = '{0, 0, 0, 0};

    // all domains held in reset, lane clocks stopped
    lanes_running = 1'b0;
    checking = 1'b0;
    core_reset_n = 1'b0;
    rx_rst_n = '0;
    repeat (4) @(posedge core_clk);
    core_period = core_ps;
    lane_period = 1.0e6 / (1.0e3 + ppm * 1.0e-3);
    build_schedule();
    if (beyond) begin
      expected.delete();
    end

    // lane offsets: the earliest lane starts at the strobe phase, the latest
    // one skew words later, and the other two anywhere between, or with the
    // earliest in the fractional rounds
    order = '{0, 1, 2, 3};
    for (int index = 3; index > 0; index--) begin
      int other;
      int held;
      other = $urandom_range(index);
      held = order[index];
      order[index] = order[other];
      order[other] = held;
    end
    earliest_lane = order[0];
    // The fractional rounds also step the lanes through 17 positions within
    // the core cycle. They stay 0.06 of a cycle clear of the core edges, where
    // the strobe phase count would slip by one.
    base = (phase + 0.37) * core_period;
    if (fractional) begin
      base = (phase + 0.06 + 0.88 * ((phase * 7) % 17 + 0.5) / 17.0) * core_period;
    end
    lane_offset[order[0]] = base;
    lane_offset[order[1]] = base + skew * lane_period;
    if (fractional) begin
      lane_offset[order[2]] = base;
      lane_offset[order[3]] = base;
    end else begin
      lane_offset[order[2]] = base + $urandom_range(1000) / 1000.0 * skew * lane_period;
      lane_offset[order[3]] = base + $urandom_range(1000) / 1000.0 * skew * lane_period;
    end
    for (int lane = 0; lane < 4; lane++) begin
      skips_written[lane] = 0;
      drops_before[lane] = 0;
    end
    dropped_in_set.delete();
    added_in_interval.delete();
    interval_now = 0;

    // The strobe count starts at the core reset release, and every lane
    // clock starts at its offset from that edge.
    repeat (8) @(posedge core_clk);
    core_reset_n = 1'b1;
    lanes_running = 1'b1;
    settle_cycles = SKEW_RANGE + 24;
    repeat (settle_cycles) @(posedge core_clk);
    rx_rst_n = '1;
    checking = 1'b1;

    // wait for the latest lane to launch the last slot, then drain
    while (slot_launch[slot_kind.size() - 1][order[1]] == 0.0) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d of %0d data words never arrived", expected.size(),
                     words_in_schedule()));
    end
    if (beyond && round_aligned) begin
      fail("lanes aligned beyond the deskew range");
    end
    if (!beyond && !round_in_range_at_pins && round_aligned) begin
      fail($sformatf("lanes aligned %0d words apart at the judging edge", round_pin_difference));
    end
    if (!beyond && round_in_range_at_pins && !rx_aligned) begin
      fail("lanes never aligned");
    end
    checking = 1'b0;
    if (beyond || !round_in_range_at_pins) begin
      $display("round %0d: ppm %0d skew %.1f phase %0d core %.3f ps: %0s", round, ppm, skew, phase,
               core_ps, beyond ? "beyond the range" : "judged beyond the range at the pins");
      round++;
      return;
    end

    // lanes that split on one skip set
    for (int set = 0; set < dropped_in_set.size(); set++) begin
      int lanes;
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) lanes += dropped_in_set[set][lane];
      if (lanes != 0 && lanes != 4) drop_sets_split++;
    end
    for (int interval = 0; interval < added_in_interval.size(); interval++) begin
      int lanes;
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) lanes += added_in_interval[interval][lane];
      if (lanes != 0 && lanes != 4) add_intervals_split++;
    end

    if (latency_round_max > latency_max) begin
      latency_max = latency_round_max;
    end
    words_total += words_in_schedule();
    $display("round %0d: ppm %0d skew %.1f phase %0d core %.3f ps: %0d words, latency %.2f",
             round, ppm, skew, phase, core_ps, words_in_schedule(), latency_round_max);
    round++;
  endtask

  function automatic int words_in_schedule();
    int count;
    count = 0;
    foreach (slot_kind[slot]) count += slot_kind[slot] == SLOT_DATA;
    return count;
  endfunction

  // BAD POINTER
  // With +bad_pointer, lane 0's write pointer is forced two codes ahead for
  // one lane clock in the first round, so its Gray code jumps and the step
  // check must fire.
  logic [POINTER_BITS-1:0] bad_code;

  initial begin
    if ($test$plusargs("bad_pointer")) begin
      wait (checking);
      repeat (SETTLE_SLOTS + 20) @(posedge rx_clk[0]);
      #1;
      bad_code = dut.g_lane[0].u_lane_rx.u_write_pointer.code + 2'd2;
      force dut.g_lane[0].u_lane_rx.u_write_pointer.code = bad_code;
      @(posedge rx_clk[0]);
      #1;
      release dut.g_lane[0].u_lane_rx.u_write_pointer.code;
    end
  end

  // WATCHDOG
  realtime time_limit = 0;

  initial begin
    wait (time_limit != 0);
    #(time_limit);
    $display("ERROR watchdog: no end by %0t", $realtime);
    $fatal(1, "RX_FRONT FAIL depth %0d", EB_DEPTH);
  end

  // RUN
  // Each ppm value takes every skew from 0 to EB_DEPTH - 4 and every one of
  // the 17 strobe phases. Two rounds run the core clock at the rounded
  // 941 ps, which puts the slow lanes 488 ppm behind the strobe. The last
  // rounds take skews from EB_DEPTH - 2 to EB_DEPTH + 2, and then exactly
  // EB_DEPTH - 3 at every strobe phase, none of which may align.
  //
  // With +skips_after_align one long round at +300 ppm puts every skip set
  // just after an ALIGN. With +fraction_skews the lanes are in phase except
  // the latest, which is EB_DEPTH - 4 or EB_DEPTH - 3 words plus a fraction
  // late, over every strobe phase at each ppm value. Below EB_DEPTH - 3 the
  // outcome follows the whole words counted at the judging edge.
  real fractions [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
  int  fraction_aligned [2][2][5];       // [beyond][fast][fraction], phases that aligned
  int  fraction_in_range [2][2][5];      // phases judged within the range at the pins

  initial begin
    int rounds;
    int beyond_rounds;
    int seed;
    bit fraction_skews;
    static int ppm_values [2] = '{300, -300};

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    skips_after_align = $test$plusargs("skips_after_align");
    fraction_skews = $test$plusargs("fraction_skews");
    if (skips_after_align) begin
      traffic_words = 90000;
    end
    if (fraction_skews) begin
      traffic_words = 300;
      second_align = 1'b0;
    end
    void'($value$plusargs("words=%d", traffic_words));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    rounds = SKEW_RANGE + 1 > 17 ? SKEW_RANGE + 1 : 17;
    void'($value$plusargs("rounds=%d", rounds));
    if ($test$plusargs("bad_pointer")) begin
      rounds = 1;
    end
    beyond_rounds = $test$plusargs("bad_pointer") ? 0 : 17;
    time_limit = (2 * rounds + 4 * beyond_rounds + 2) * (traffic_words + 2000) * 1.2 * 1000.0;
    if (skips_after_align) begin
      time_limit = (traffic_words + 2000) * 1.2 * 1000.0;
    end
    if (fraction_skews) begin
      rounds = 17;
      time_limit = 4 * 5 * 17 * (traffic_words + 2000) * 1.2 * 1000.0;
    end

    if (skips_after_align) begin
      run_round(300, SKEW_RANGE, 7, CORE_PERIOD, 1'b0);
    end else if (fraction_skews) begin
      for (int beyond = 0; beyond < 2; beyond++) begin
        foreach (ppm_values[index]) begin
          foreach (fractions[fraction]) begin
            for (int phase = 0; phase < 17; phase++) begin
              run_round(ppm_values[index], SKEW_RANGE + beyond + fractions[fraction], phase,
                        CORE_PERIOD, beyond, 1'b1);
              fraction_aligned[beyond][ppm_values[index] > 0][fraction] += round_aligned;
              fraction_in_range[beyond][ppm_values[index] > 0][fraction] += round_judged && round_in_range_at_pins;
            end
          end
        end
      end
    end else begin
      foreach (ppm_values[index]) begin
        for (int step = 0; step < rounds; step++) begin
          run_round(ppm_values[index], step % (SKEW_RANGE + 1), step % 17, CORE_PERIOD, 1'b0);
        end
      end
      if (!$test$plusargs("bad_pointer")) begin
        run_round(-300, SKEW_RANGE, 5, ROUNDED_CORE_PERIOD, 1'b0);
        run_round(300, SKEW_RANGE, 11, ROUNDED_CORE_PERIOD, 1'b0);
      end

      // skew beyond the range at every strobe phase
      foreach (ppm_values[index]) begin
        for (int step = 0; step < beyond_rounds; step++) begin
          run_round(ppm_values[index], SKEW_RANGE + 2 + step % BEYOND_SKEWS, step % 17, CORE_PERIOD, 1'b1);
        end
      end

      // one word beyond the range
      foreach (ppm_values[index]) begin
        for (int step = 0; step < beyond_rounds; step++) begin
          run_round(ppm_values[index], SKEW_RANGE + 1, step % 17, CORE_PERIOD, 1'b1);
        end
      end
    end

    if (fraction_skews) begin
      for (int beyond = 0; beyond < 2; beyond++) begin
        for (int fast = 1; fast >= 0; fast--) begin
          foreach (fractions[fraction]) begin
            $display("FIGURE fraction_aligned %s skew %.1f aligned %0d of 17, within range at the pins %0d",
                     fast ? "+300" : "-300", SKEW_RANGE + beyond + fractions[fraction],
                     fraction_aligned[beyond][fast][fraction], fraction_in_range[beyond][fast][fraction]);
          end
        end
      end
      for (int beyond = 0; beyond < 2; beyond++) begin
        string counts;
        counts = "";
        for (int fast = 1; fast >= 0; fast--) begin
          counts = {counts, fast ? " +300" : " -300"};
          foreach (fractions[fraction]) begin
            counts = {counts, $sformatf(" %0d", fraction_aligned[beyond][fast][fraction])};
          end
        end
        $display("FIGURE fraction_aligned_%0s%0s", beyond ? "beyond" : "within", counts);
      end
    end
    $display("FIGURE occupancy_max %0d %0d %0d %0d", occupancy_max[0], occupancy_max[1],
             occupancy_max[2], occupancy_max[3]);
    $display("FIGURE read_side_drops %0d %0d %0d %0d", read_drops_total[0], read_drops_total[1],
             read_drops_total[2], read_drops_total[3]);
    $display("FIGURE latency_max %.2f", latency_max);
    $display("FIGURE latency_misses %0d", latency_misses);
    $display("FIGURE gray_errors %0d", gray_errors);
    $display("FIGURE words %0d", words_checked);
    $display("FIGURE skip_drops %0d %0d %0d %0d", drops_total[0], drops_total[1], drops_total[2],
             drops_total[3]);
    $display("FIGURE skip_adds %0d %0d %0d %0d", adds_total[0], adds_total[1], adds_total[2],
             adds_total[3]);
    $display("FIGURE drop_sets_split %0d", drop_sets_split);
    for (int fast = 0; fast < 2; fast++) begin
      int phases;
      phases = 0;
      foreach (strobe_phase_seen[fast][phase]) phases += strobe_phase_seen[fast][phase];
      $display("FIGURE strobe_phases %s %0d", fast ? "+300" : "-300", phases);
      if (phases != 17 && rounds >= 17 && !skips_after_align) begin
        fail($sformatf("%0d of 17 strobe phases reached", phases));
      end
    end
    $display("FIGURE add_intervals_split %0d", add_intervals_split);
    if (words_checked != words_total) begin
      fail($sformatf("%0d of %0d words checked", words_checked, words_total));
    end
    if (!skips_after_align && !fraction_skews && (drop_sets_split == 0 || add_intervals_split == 0)) begin
      fail("no skip set on which lanes dropped or added differently");
    end
    if (errors != 0) begin
      $fatal(1, "RX_FRONT FAIL depth %0d: %0d errors", EB_DEPTH, errors);
    end
    $display("RX_FRONT PASS depth %0d", EB_DEPTH);
    $finish;
  end

endmodule
