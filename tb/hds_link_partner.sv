`timescale 1ns/1fs
module hds_link_partner (
  input  logic        core_clk,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  output logic        rx_valid0,
  output logic [31:0] rx_data0,
  output logic [3:0]  rx_datak0,
  output logic        rx_valid1,
  output logic [31:0] rx_data1,
  output logic [3:0]  rx_datak1,
  output logic        rx_valid2,
  output logic [31:0] rx_data2,
  output logic [3:0]  rx_datak2,
  output logic        rx_valid3,
  output logic [31:0] rx_data3,
  output logic [3:0]  rx_datak3,

  input  logic        tx_clk,
  input  logic        tx_active,      // the transmit domain is out of reset and has acted
  input  logic        tx_idle_only,   // the transmit domain is in reset: every lane must idle
  input  logic [31:0] tx_data0,
  input  logic [3:0]  tx_datak0,
  input  logic [31:0] tx_data1,
  input  logic [3:0]  tx_datak1,
  input  logic [31:0] tx_data2,
  input  logic [3:0]  tx_datak2,
  input  logic [31:0] tx_data3,
  input  logic [3:0]  tx_datak3
);
  import hds_tb_pkg::*;

  localparam int LEAD = 6;               // slots written ahead of the leading lane

  // LANES
  hds_lane_tx #(.LANE(0)) u_lane0 (.clk(rx_clk0), .valid(rx_valid0), .data(rx_data0), .datak(rx_datak0));
  hds_lane_tx #(.LANE(1)) u_lane1 (.clk(rx_clk1), .valid(rx_valid1), .data(rx_data1), .datak(rx_datak1));
  hds_lane_tx #(.LANE(2)) u_lane2 (.clk(rx_clk2), .valid(rx_valid2), .data(rx_data2), .datak(rx_datak2));
  hds_lane_tx #(.LANE(3)) u_lane3 (.clk(rx_clk3), .valid(rx_valid3), .data(rx_data3), .datak(rx_datak3));

  hds_tx_monitor u_monitor (
    .clk(tx_clk), .active(tx_active), .idle_only(tx_idle_only),
    .data0(tx_data0), .datak0(tx_datak0), .data1(tx_data1), .datak1(tx_datak1),
    .data2(tx_data2), .datak2(tx_datak2), .data3(tx_data3), .datak3(tx_datak3)
  );

  // CONTROLS
  int     skip_interval_min = 700;
  int     skip_interval_max = 1024;
  int     align_interval = 2048;
  int     align_interval_max = 0;         // above align_interval: each spacing drawn between the two
  int     training_align = 64;            // align set spacing while waiting for the slice's credits
  int     skip_after_align = 0;           // above 0: the only skip sets, one 1 to this many words after each ALIGN
  int     gap_percent = 0;                // rx_valid low on every lane in this share of slots
  int     junk_percent = 0;               // framing errors between packets, in this share of idle slots
  int     idle_percent = 10;              // IDLE between packets though one is ready
  int     grant_posted = 16;              // partner credits for the next link-up
  int     grant_nonposted = 4;
  int     answer_delay_max = 40;
  bit     hold_returns = 1'b0;            // return no credits, so the slice has only the grants
  bit     broken_align = 1'b0;            // send one align word on lane 0 alone

  // LINK STATE
  typedef enum logic [1:0] {LINK_DOWN, LINK_TRAINING, LINK_UP} link_state_e;
  link_state_e state = LINK_DOWN;
  longint down_cycle = -1000;
  bit     init_sent = 1'b0;

  // STREAM
  int     since_skip = 0;
  int     since_align = 0;
  int     skip_interval = 1024;
  int     align_spacing = 2048;
  int     skip_countdown = 0;
  bit     align_first = 1'b0;
  packet  current;
  int     word_index = 0;
  longint last_write_slot = -1;           // slot of the last word of the latest DMA_WR

  // QUEUES
  packet  control_queue[$];               // CREDIT packets of the partner
  packet  send_queue[$];                  // program packets and PIO read answers, in link order
  int     send_need[$];                   // flushes each queued packet implies
  bit     send_unchecked[$];              // send beyond the credits on purpose

  // CREDITS
  int     slice_posted = 0;               // granted by the slice, not yet used
  int     slice_nonposted = 0;
  bit     slice_init_seen = 1'b0;
  int     slice_inits = 0;                // CREDIT packets with init, one for each link-up
  int     partner_posted = 0;             // granted to the slice, not yet used
  int     partner_nonposted = 0;
  int     return_posted = 0;
  int     return_nonposted = 0;
  longint return_due = 0;

  // OUTSTANDING REQUESTS OF THE PARTNER
  typedef enum logic [1:0] {TAG_FREE, TAG_DMA, TAG_CONFIG} tag_kind_e;
  tag_kind_e tag_kind[256];

  // PIO READS HELD BY THE DEVICE
  typedef struct {
    logic [7:0]   tag;
    int           length;
    logic [63:0]  address;
    longint       due;
    logic [127:0] words[4];     // the device's data when the read arrived
  } pio_read_t;
  pio_read_t pio_reads[$];
  bit     hold_pio_reads = 1'b0;
  int     release_pio_reads = 0;
  logic [127:0] device[logic [59:0]];

  // PROGRAM
  bit     at_barrier = 1'b0;
  longint wait_until = 0;
  bit     waiting = 1'b0;
  int     flushes_sent = 0;
  bit     reset_asked = 1'b0;
  int     resets_before = 0;

  // statistics
  longint pio_writes_seen = 0;
  longint pio_writes_passing = 0;       // sent ahead of an earlier PIO read
  longint dma_completions = 0;
  longint packets_sent = 0;
  longint data_words_sent = 0;
  longint pio_measure_first = 0;
  longint align_sets = 0;
  longint skip_sets = 0;

  // IDLE STRETCHES
  // The longest run of slots without a data word, over `watch_words` slots from the first data
  // word after the watch starts.
  longint watch_words = 0;
  longint watch_first = -1;
  longint watch_last_data = -1;
  longint idle_longest = 0;
  int     pio_measured = 0;
  int     pio_measure_total = 0;

  // LINE RATE AT THE LINK
  line_meter inbound_meter = new();       // DMA write lines on the RX lanes
  line_meter outbound_meter = new();      // DMA read completion lines on the TX lanes
  longint    inbound_line_ends[$];        // ring slots that carry the last word of a DMA write line

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value ^ (value >> 31);
    value = value * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  function automatic logic [127:0] device_word(logic [63:0] address);
    logic [59:0] index;
    index = address[63:4];
    if (!device.exists(index))
      device[index] = {mix64({3'b0, index, 1'b1}), mix64({3'b0, index, 1'b0})};
    return device[index];
  endfunction

  function automatic bit lanes_past(longint slot);
    for (int lane = 0; lane < 4; lane++)
      if (lane_slot[lane] < slot)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_up();
    return state == LINK_UP;
  endfunction

  function automatic bit tags_outstanding();
    for (int tag = 0; tag < 256; tag++)
      if (tag_kind[tag] != TAG_FREE)
        return 1'b1;
    return 1'b0;
  endfunction

  // LINK CONTROL FROM THE BENCH
  function automatic void link_down();
    if (state == LINK_DOWN && core_cycle - down_cycle < 4)
      return;
    state = LINK_DOWN;
    down_cycle = core_cycle;
    link_downs++;
    stream_running = 1'b0;
    current = null;
    inbound_line_ends.delete();
    control_queue.delete();
    send_queue.delete();
    send_need.delete();
    send_unchecked.delete();
    pio_reads.delete();
    slice_posted = 0;
    slice_nonposted = 0;
    slice_init_seen = 1'b0;
    partner_posted = 0;
    partner_nonposted = 0;
    return_posted = 0;
    return_nonposted = 0;
    init_sent = 1'b0;
    for (int tag = 0; tag < 256; tag++)
      tag_kind[tag] = TAG_FREE;
    foreach (expect_dma[i])
      expect_dma[i].optional = 1'b1;
    foreach (expect_config[i])
      expect_config[i].optional = 1'b1;
    foreach (expect_pio[i])
      expect_pio[i].optional = 1'b1;
  endfunction

  function automatic void link_start();
    state = LINK_TRAINING;
    align_first = 1'b1;
    since_align = 0;
    stream_restart();
    while (ring_produced < LEAD)
      produce();
  endfunction

  // The slice's transmitter went down while a packet of the partner was on the lanes. The
  // partner finishes that packet on the running stream and then trains again.
  function automatic void retrain_after_packet();
    packet unfinished;
    int index;
    unfinished = current;
    index = word_index;
    link_down();
    stream_running = 1'b1;
    current = unfinished;
    word_index = index;
    state = LINK_TRAINING;
    since_align = 0;
  endfunction

  // STREAM
  function automatic packet credit_packet(int posted, int nonposted, bit init);
    packet credit;
    credit = new();
    credit.header = '0;
    credit.header.ptype = PKT_CREDIT;
    credit.header.address = {47'b0, init, 8'(nonposted), 8'(posted)};
    return credit;
  endfunction

  // Take the next packet that may go, or null.
  function automatic packet pick_packet();
    packet candidate;
    header_t header;
    int lines;
    bit unchecked;

    if (state != LINK_UP)
      return null;
    if (control_queue.size() > 0)
      return control_queue.pop_front();
    if (send_queue.size() == 0)
      return null;

    candidate = send_queue[0];
    header = candidate.header;
    unchecked = send_unchecked[0];
    if (unchecked)
      note($sformatf("partner sends beyond its credits: posted %0d non-posted %0d", slice_posted, slice_nonposted));
    case (header.ptype)
      PKT_DMA_WR: begin
        lines = lines_touched(header.address, int'(header.length));
        if (slice_posted < lines && !unchecked)
          return null;
        if (!unchecked)
          slice_posted -= lines;
        flushes_sent += send_need[0];
      end
      PKT_DMA_RD, PKT_CFG_WR, PKT_CFG_RD: begin
        if ((slice_nonposted == 0 || tag_kind[header.tag] != TAG_FREE) && !unchecked)
          return null;
        if (!unchecked) begin
          slice_nonposted--;
          tag_kind[header.tag] = (header.ptype == PKT_DMA_RD) ? TAG_DMA : TAG_CONFIG;
        end
      end
      PKT_CPL_D, PKT_CPL: begin
        if (link_downs == 0)
          u_fabric_flush_need(header.tag, flushes_sent);
      end
      default: ;
    endcase
    void'(send_queue.pop_front());
    void'(send_need.pop_front());
    void'(send_unchecked.pop_front());
    return candidate;
  endfunction

  // The fabric checks this count before it accepts the PIO read data on fab_rsp.
  function automatic void u_fabric_flush_need(logic [7:0] tag, int need);
    hds_slice_tb.u_fabric.pio_flush_need[tag[5:0]] = need;
  endfunction

  function automatic slot_t align_slot();
    since_align = 0;
    align_sets++;
    if (align_interval_max > align_interval)
      align_spacing = $urandom_range(align_interval_max, align_interval);
    if (skip_after_align > 0)
      skip_countdown = $urandom_range(skip_after_align, 1);
    return '{kind: SLOT_ALIGN, word: '0};
  endfunction

  function automatic slot_t skip_slot();
    since_skip = 0;
    skip_sets++;
    return '{kind: SLOT_SKIP, word: '0};
  endfunction

  function automatic slot_t next_slot();
    slot_t symbol;
    int spacing;
    symbol.kind = SLOT_IDLE;
    symbol.word = '0;
    since_skip++;
    since_align++;

    if (align_first) begin
      align_first = 1'b0;
      return align_slot();
    end
    if (skip_after_align > 0) begin
      if (skip_countdown > 0) begin
        skip_countdown--;
        if (skip_countdown == 0)
          return skip_slot();
      end
    end else if (since_skip >= skip_interval) begin
      skip_interval = $urandom_range(skip_interval_max, skip_interval_min);
      return skip_slot();
    end
    spacing = align_interval_max > align_interval ? align_spacing : align_interval;
    if (since_align >= (state == LINK_UP ? spacing : training_align))
      return align_slot();
    if (broken_align) begin
      broken_align = 1'b0;
      symbol.kind = SLOT_BROKEN_ALIGN;
      return symbol;
    end
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      symbol.kind = SLOT_GAP;
      return symbol;
    end
    if (current == null && $urandom_range(99) >= idle_percent) begin
      current = pick_packet();
      word_index = -1;
      if (current != null) begin
        packets_sent++;
        note($sformatf("RX %s", current.describe()));
      end
    end
    if (current == null && junk_percent > 0 && $urandom_range(99) < junk_percent) begin
      symbol.kind = SLOT_JUNK;
      return symbol;
    end
    if (current != null) begin
      symbol.kind = SLOT_DATA;
      symbol.word = (word_index < 0) ? 128'(current.header) : current.payload[word_index];
      if (word_index >= 0)
        data_words_sent++;
      if (word_index >= 0 && current.header.ptype == PKT_DMA_WR && inbound_meter.armed() &&
          ((int'(current.header.address[5:4]) + word_index) % 4 == 3 || word_index == current.payload.size() - 1))
        inbound_line_ends.push_back(ring_produced);
      word_index++;
      if (word_index == current.payload.size()) begin
        if (current.header.ptype == PKT_DMA_WR)
          last_write_slot = ring_produced;
        current = null;
      end
    end
    return symbol;
  endfunction

  function automatic void produce();
    slot_t symbol;
    symbol = next_slot();
    if (watch_words > 0 && symbol.kind == SLOT_DATA) begin
      if (watch_first < 0)
        watch_first = ring_produced;
      else if (ring_produced < watch_first + watch_words && ring_produced - watch_last_data - 1 > idle_longest)
        idle_longest = ring_produced - watch_last_data - 1;
      watch_last_data = ring_produced;
    end
    ring_write(symbol);
  endfunction

  always @(posedge rx_clk0 or posedge rx_clk1 or posedge rx_clk2 or posedge rx_clk3) begin
    if (stream_running)
      while (ring_produced <= lane_slot_max() + LEAD)
        produce();
  end

  // COMPLETIONS FROM THE SLICE
  function automatic bit same_completion(completion_expect want, packet got);
    if (want.header != got.header || want.payload.size() != got.payload.size())
      return 1'b0;
    foreach (want.payload[i])
      if (want.payload[i] != got.payload[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string completion_text(completion_expect want);
    packet shown;
    shown = new();
    shown.header = want.header;
    return shown.describe();
  endfunction

  function automatic completion_expect match_completion(ref completion_expect queue[$], input packet got, input string what);
    completion_expect want;
    while (queue.size() > 0) begin
      want = queue.pop_front();
      if (same_completion(want, got))
        return want;
      if (!want.optional) begin
        fail($sformatf("%s completion differs: got %s, expected %s", what, got.describe(), completion_text(want)));
        foreach (want.payload[i])
          if (i < got.payload.size() && want.payload[i] != got.payload[i])
            $display("    word %0d: got %h expected %h", i, got.payload[i], want.payload[i]);
        return want;
      end
    end
    fail($sformatf("%s completion beyond those expected: %s", what, got.describe()));
    return null;
  endfunction

  function automatic void take_completion(packet got);
    completion_expect want;
    int required;
    int tag;
    tag = int'(got.header.tag);
    if (tag_kind[tag] == TAG_FREE) begin
      fail($sformatf("completion with tag %02h, which no request of the partner holds: %s", tag, got.describe()));
      return;
    end
    if (tag_kind[tag] == TAG_CONFIG) begin
      void'(match_completion(expect_config, got, "configuration"));
      tag_kind[tag] = TAG_FREE;
      return;
    end

    want = match_completion(expect_dma, got, "DMA read");
    dma_completions++;
    if (got.header.ptype == PKT_CPL_D)
      outbound_meter.point(got.cycle);
    if (got.header.last)
      tag_kind[tag] = TAG_FREE;
    if (want == null || got.header.ptype != PKT_CPL_D || link_downs != 0)
      return;

    // PIO writes accepted before the probe answer must already have gone out
    if (!probe_answer_cycle.exists(want.line))
      return;
    if (probe_answer_cycle[want.line].size() > 0) begin
      required = 0;
      foreach (pio_write_accept_cycle[i])
        if (pio_write_accept_cycle[i] < probe_answer_cycle[want.line][0])
          required++;
      void'(probe_answer_cycle[want.line].pop_front());
      check(pio_writes_seen >= required,
            $sformatf("DMA read completion of line %h ahead of a PIO write accepted before its probe answer (%0d of %0d sent)",
                      want.line, pio_writes_seen, required));
    end
  endfunction

  // PIO ORDER
  // Writes keep their order among themselves, and so do reads. A read never passes an earlier
  // write, and a write passes an earlier read only while that read waits for completion space.

  // Completion words held by reads sent so far whose response had not left by cycle `since`.
  function automatic int space_held(longint since);
    int words = 0;
    foreach (pio_read_space[i])
      if (pio_read_space[i].freed < 0 || pio_read_space[i].freed >= since)
        words += pio_read_space[i].words;
    return words;
  endfunction

  // The write was picked after its acceptance on fab_req. Reads whose response left before that
  // no longer held space then, so the space counted here is the most the slice can have seen.
  function automatic void judge_pass(packet write, completion_expect want, completion_expect passed[$]);
    int held;
    bit waited = 1'b0;
    completion_expect read;
    completion_expect oldest;
    held = space_held(want.accept_cycle);

    // the device returns the passing write's bytes to the read
    foreach (passed[i]) begin
      read = passed[i];
      for (int word = 0; word < int'(read.header.length); word++)
        for (int index = 0; index < int'(write.header.length); index++)
          if (read.header.address + 64'(16 * word) == write.header.address + 64'(16 * index))
            hds_slice_tb.u_fabric.pass_pio_write(read.header.tag[5:0], word, write.payload[index],
                                                 index == 0 ? write.header.first_be :
                                                 index == int'(write.header.length) - 1 ? write.header.last_be : 16'hFFFF);
    end

    // A read cut by a link-down may never leave, so the oldest read that must leave decides.
    foreach (passed[i])
      if (oldest == null) begin
        waited |= held + int'(passed[i].header.length) > PIO_READ_SPACE;
        if (!passed[i].optional)
          oldest = passed[i];
      end
    if (oldest != null) begin
      pio_writes_passing++;
      check(waited, $sformatf("PIO_WR passed %s, which had completion space (at most %0d of %0d words held): %s",
                              completion_text(oldest), held, PIO_READ_SPACE, write.describe()));
    end

    for (int i = pio_read_space.size() - 1; i >= 0; i--)
      if (pio_read_space[i].freed >= 0 && pio_read_space[i].freed < want.accept_cycle)
        pio_read_space.delete(i);
  endfunction

  function automatic void match_pio_write(packet got);
    completion_expect want;
    completion_expect passed[$];
    int index = 0;
    while (index < expect_pio.size()) begin
      want = expect_pio[index];
      if (want.header.ptype == PKT_PIO_RD) begin
        passed.push_back(want);
        index++;
      end else if (got.header == want.header && same_payload(want, got)) begin
        expect_pio.delete(index);
        if (passed.size() > 0)
          judge_pass(got, want, passed);
        return;
      end else if (want.optional) begin
        expect_pio.delete(index);
      end else begin
        fail($sformatf("PIO packet differs: got %s, expected %s", got.describe(), completion_text(want)));
        return;
      end
    end
    fail($sformatf("PIO packet beyond those the fabric sent: %s", got.describe()));
  endfunction

  function automatic void match_pio_read(packet got);
    completion_expect want;
    while (expect_pio.size() > 0) begin
      want = expect_pio.pop_front();
      if (want.header.ptype == PKT_PIO_RD && got.header == want.header && same_payload(want, got))
        return;
      if (!want.optional) begin
        if (want.header.ptype == PKT_PIO_WR)
          fail($sformatf("PIO_RD ahead of an earlier PIO_WR: got %s, expected %s", got.describe(), completion_text(want)));
        else if (want.header.ptype == PKT_PIO_RD && want.header.tag == got.header.tag &&
                 want.header.length != got.header.length)
          fail($sformatf("PIO_RD tag %02h asks for %0d words, fab_req_data[1:0] + 1 is %0d whatever fab_req_ecc holds (Fabric port, PIO_RD): %s",
                         got.header.tag, got.header.length, want.header.length, got.describe()));
        else
          fail($sformatf("PIO packet differs: got %s, expected %s", got.describe(), completion_text(want)));
        return;
      end
    end
    fail($sformatf("PIO packet beyond those the fabric sent: %s", got.describe()));
  endfunction

  function automatic void take_pio(packet got);
    pio_read_t read;

    if (got.header.ptype == PKT_PIO_WR) begin
      check(partner_posted > 0, "PIO_WR beyond the partner's posted credits");
      partner_posted--;
      return_posted++;
      pio_writes_seen++;
      if (measure_pio_lines > 0) begin
        if (pio_measured == 0) begin
          pio_measure_first = core_cycle;
          pio_measure_total = measure_pio_lines;
        end
        pio_measured++;
        if (pio_measured == pio_measure_total) begin
          if (measure_cut_through)
            figure_pio_cut_through = real'(core_cycle - pio_measure_first) / real'(pio_measure_total - 1);
          else begin
            figure_pio = real'(core_cycle - pio_measure_first) / real'(pio_measure_total - 1);
            figure_pio_lines = pio_measure_total;
          end
          measure_pio_lines = 0;
          pio_measured = 0;
        end
      end
      for (int word = 0; word < int'(got.header.length) && word < got.payload.size(); word++)
        for (int byte_index = 0; byte_index < 16; byte_index++)
          if ((word == 0 ? got.header.first_be[byte_index] :
               word == int'(got.header.length) - 1 ? got.header.last_be[byte_index] : 1'b1)) begin
            logic [127:0] value;
            value = device_word(got.header.address + 64'(16 * word));
            value[8*byte_index +: 8] = got.payload[word][8*byte_index +: 8];
            device[(got.header.address[63:4] + 60'(word))] = value;
          end
      match_pio_write(got);
    end else begin
      check(partner_nonposted > 0, "PIO_RD beyond the partner's non-posted credits");
      partner_nonposted--;
      // reads sent before this one whose response has not left still hold their words
      check(space_held(core_cycle + 1) + int'(got.header.length) <= PIO_READ_SPACE,
            $sformatf("PIO_RD sent with %0d of %0d completion words held: %s", space_held(core_cycle + 1),
                      PIO_READ_SPACE, got.describe()));
      read.tag = got.header.tag;
      read.length = int'(got.header.length);
      read.address = got.header.address;
      read.due = core_cycle + longint'($urandom_range(answer_delay_max, 4));
      for (int word = 0; word < 4; word++)
        read.words[word] = device_word(got.header.address + 64'(16 * word));
      pio_reads.push_back(read);
      pio_read_space.push_back('{tag: got.header.tag, words: int'(got.header.length), freed: -1});
      match_pio_read(got);
    end
  endfunction

  function automatic bit same_payload(completion_expect want, packet got);
    if (want.payload.size() != got.payload.size())
      return 1'b0;
    foreach (want.payload[i])
      if (want.payload[i] != got.payload[i])
        return 1'b0;
    return 1'b1;
  endfunction

  int     expect_init_posted = -1;         // counts the next CREDIT with init must carry
  int     expect_init_nonposted = -1;

  function automatic void take_credit(packet got);
    int posted;
    int nonposted;
    posted = int'(got.header.address[7:0]);
    nonposted = int'(got.header.address[15:8]);
    check(got.header.address[63:17] == '0 && got.header.tag == '0 && got.header.length == '0,
          $sformatf("CREDIT with stray fields: %s", got.describe()));
    if (got.header.address[16]) begin
      check(!slice_init_seen, "second CREDIT with init before a link-down");
      // lines from before the link-down still hold slots; any credit beyond the free slots
      // shows later as a grant above 32
      if (expect_init_posted >= 0)
        check(posted <= expect_init_posted && nonposted <= expect_init_nonposted,
              $sformatf("CREDIT with init grants %0d posted and %0d non-posted, at most %0d and %0d are free",
                        posted, nonposted, expect_init_posted, expect_init_nonposted));
      expect_init_posted = -1;
      slice_posted = posted;
      slice_nonposted = nonposted;
      slice_init_seen = 1'b1;
      slice_inits++;
      if (state == LINK_TRAINING) begin
        state = LINK_UP;
        control_queue.push_back(credit_packet(grant_posted, grant_nonposted, 1'b1));
        partner_posted = grant_posted;
        partner_nonposted = grant_nonposted;
        init_sent = 1'b1;
        hds_slice_tb.u_fabric.note_link_up();
      end
    end else begin
      check(slice_init_seen, "CREDIT increment before the CREDIT with init");
      check(posted != 0 || nonposted != 0, "CREDIT that returns nothing");
      slice_posted += posted;
      slice_nonposted += nonposted;
    end
    check(slice_posted <= WRITE_SLOTS, $sformatf("slice granted %0d posted credits", slice_posted));
    check(slice_nonposted <= REQUEST_QUEUE, $sformatf("slice granted %0d non-posted credits", slice_nonposted));
  endfunction

  function automatic void take_packet(packet got);
    note($sformatf("TX %s", got.describe()));
    hds_slice_tb.check_read_packet(got);
    if (state != LINK_UP && !(got.header.ptype == PKT_CREDIT && got.header.address[16])) begin
      // a packet begun before the link went down may still finish
      if (got.start_cycle - down_cycle > 40)
        fail($sformatf("packet while the link is not up: %s", got.describe()));
      return;
    end
    if (state == LINK_UP && !slice_init_seen) begin
      fail($sformatf("first packet after link-up is not CREDIT with init: %s", got.describe()));
      return;
    end
    case (got.header.ptype)
      PKT_CREDIT: take_credit(got);
      PKT_CPL, PKT_CPL_D: take_completion(got);
      PKT_PIO_WR, PKT_PIO_RD: take_pio(got);
      default: fail($sformatf("TX packet of type %s", type_name(got.header.ptype)));
    endcase
  endfunction

  // DEVICE ANSWERS AND CREDIT RETURNS
  // The device answers reads of address bit 14 with an error, and poisons the low half of every
  // word read at address bit 15.
  function automatic void answer_pio_read(pio_read_t read);
    packet answer;
    answer = new();
    answer.header = '0;
    answer.header.tag = read.tag;
    answer.header.last = 1'b1;
    answer.header.address = read.address;
    if (read.address[14]) begin
      answer.header.ptype = PKT_CPL;
      answer.header.status = CPL_UNMAPPED;
    end else begin
      answer.header.ptype = PKT_CPL_D;
      answer.header.length = 6'(read.length);
      answer.header.first_be = 16'hFFFF;
      answer.header.last_be = 16'hFFFF;
      for (int word = 0; word < read.length; word++)
        answer.payload.push_back(read.words[word]);
      if (read.address[15]) begin
        answer.header.status = CPL_POISONED;
        answer.header.poison = 1'b1;
        for (int word = 0; word < read.length; word++)
          answer.header.poison_half[2 * word] = 1'b1;
      end
    end
    send_queue.push_back(answer);
    send_need.push_back(0);
    send_unchecked.push_back(1'b0);
    return_nonposted++;
  endfunction

  // PROGRAM
  function automatic packet packet_of(int first_index, output int flushes, output bit unchecked);
    packet made;
    record_t head;
    int words;
    int index;
    head = link_program[first_index];
    made = new();
    made.header = header_t'(record_arg(head));
    words = int'(record_line(head)[7:0]);
    flushes = int'(record_line(head)[15:8]);
    unchecked = record_line(head)[17];
    index = first_index;
    for (int word = 0; word < words; word++) begin
      if (word > 0 && word % 4 == 0)
        index++;
      made.payload.push_back(record_data(link_program[index])[128*(word % 4) +: 128]);
    end
    return made;
  endfunction

  function automatic void run_program();
    record_t head;
    packet made;
    int flushes;
    bit unchecked;
    int records;

    if (link_program.size() == 0 || state != LINK_UP)
      return;
    head = link_program[0];
    case (record_op(head))
      OP_SEND: begin
        if (send_queue.size() >= 2)
          return;
        made = packet_of(0, flushes, unchecked);
        send_queue.push_back(made);
        send_need.push_back(flushes);
        send_unchecked.push_back(unchecked);
        records = 1 + (int'(record_line(head)[7:0]) - 1) / 4;
        if (int'(record_line(head)[7:0]) == 0)
          records = 1;
        for (int i = 0; i < records; i++)
          void'(link_program.pop_front());
        while (link_program.size() > 0 && is_expectation(link_program[0]))
          register_expectation(link_program.pop_front(), 6'd0);
      end
      OP_BARRIER: begin
        if (!at_barrier) begin
          barrier_link++;
          at_barrier = 1'b1;
        end else if (barrier_passed == barrier_link) begin
          void'(link_program.pop_front());
          at_barrier = 1'b0;
        end
      end
      OP_WAIT: begin
        if (!waiting) begin
          if (send_queue.size() == 0 && current == null) begin
            waiting = 1'b1;
            wait_until = core_cycle + longint'(record_arg(head)[31:0]);
          end
        end else if (core_cycle >= wait_until) begin
          waiting = 1'b0;
          void'(link_program.pop_front());
        end
      end
      OP_HOLD_WRITES: begin
        hds_slice_tb.u_memory.hold_writes = 1'b1;
        void'(link_program.pop_front());
      end
      // arg [1] holds the commands alone
      OP_HOLD_MEMORY: begin
        hds_slice_tb.u_memory.hold_writes = record_arg(head)[0] && !record_arg(head)[1];
        hds_slice_tb.u_memory.hold_commands = record_arg(head)[0];
        void'(link_program.pop_front());
      end
      OP_MEMORY_LATENCY: begin
        hds_slice_tb.u_memory.latency_min = int'(record_arg(head)[15:0]);
        hds_slice_tb.u_memory.latency_max = int'(record_arg(head)[31:16]);
        void'(link_program.pop_front());
      end
      OP_EXPECT_INIT: begin
        expect_init_posted = int'(record_arg(head)[7:0]);
        expect_init_nonposted = int'(record_arg(head)[15:8]);
        void'(link_program.pop_front());
      end
      OP_GRANT: begin
        control_queue.push_back(credit_packet(int'(record_arg(head)[7:0]), int'(record_arg(head)[15:8]), 1'b0));
        partner_posted += int'(record_arg(head)[7:0]);
        partner_nonposted += int'(record_arg(head)[15:8]);
        void'(link_program.pop_front());
      end
      OP_RELEASE_WRITES: begin
        hds_slice_tb.u_memory.eager = 1'b1;
        hds_slice_tb.u_memory.start_measure(int'(record_arg(head)[15:0]), 1'b1, 1'b1);
        hds_slice_tb.u_memory.hold_writes = 1'b0;
        void'(link_program.pop_front());
      end
      OP_MEASURE_READS: begin
        hds_slice_tb.u_memory.eager = 1'b1;
        hds_slice_tb.u_fabric.eager = 1'b1;
        hds_slice_tb.u_memory.start_measure(int'(record_arg(head)[15:0]), 1'b0, 1'b0);
        outbound_meter.start(int'(record_arg(head)[15:0]));
        void'(link_program.pop_front());
      end
      OP_MEASURE_LINK: begin
        hds_slice_tb.u_memory.eager = 1'b1;
        hds_slice_tb.u_fabric.eager = 1'b1;
        idle_percent = 0;
        hds_slice_tb.u_memory.start_measure(int'(record_arg(head)[15:0]), 1'b1, 1'b0);
        inbound_meter.start(int'(record_arg(head)[15:0]));
        void'(link_program.pop_front());
      end
      OP_HOLD_CREDITS: begin
        hold_returns = record_arg(head)[0];
        void'(link_program.pop_front());
      end
      OP_PARTNER_CREDITS: begin
        grant_posted = int'(record_arg(head)[7:0]);
        grant_nonposted = int'(record_arg(head)[15:8]);
        void'(link_program.pop_front());
      end
      OP_WAIT_PIO_READ: begin
        if (record_arg(head)[0] == 1'b0) begin
          hold_pio_reads = 1'b1;
          void'(link_program.pop_front());
        end else if (pio_reads.size() > 0 && send_queue.size() == 0) begin
          answer_pio_read(pio_reads.pop_front());
          hold_pio_reads = 1'b0;
          void'(link_program.pop_front());
        end
      end
      // the packets after a reset go once it is over
      OP_RESET: begin
        if (!reset_asked) begin
          hds_slice_tb.reset_request = int'(record_arg(head)[31:0]);
          resets_before = hds_slice_tb.reset_count;
          reset_asked = 1'b1;
        end else if (hds_slice_tb.reset_count > resets_before) begin
          reset_asked = 1'b0;
          void'(link_program.pop_front());
        end
      end
      OP_EXPECT_WRITE, OP_EXPECT_SNOOP, OP_EXPECT_CPL, OP_EXPECT_CONFIG: begin
        register_expectation(link_program.pop_front(), 6'd0);
      end
      default: begin
        fail($sformatf("bench: link program op %h", record_op(head)));
        void'(link_program.pop_front());
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    packet got;
    while (tx_packets.size() > 0) begin
      got = tx_packets.pop_front();
      progress();
      take_packet(got);
    end

    if (state == LINK_UP) begin
      if (!hold_pio_reads && pio_reads.size() > 0 && pio_reads[0].due <= core_cycle)
        answer_pio_read(pio_reads.pop_front());
      if ((return_posted > 0 || return_nonposted > 0) && core_cycle >= return_due && !hold_returns) begin
        control_queue.push_back(credit_packet(return_posted, return_nonposted, 1'b0));
        partner_posted += return_posted;
        partner_nonposted += return_nonposted;
        return_posted = 0;
        return_nonposted = 0;
        return_due = core_cycle + longint'($urandom_range(30, 5));
      end
    end
    run_program();

    // a DMA write line is in once every lane has sent its last word
    while (inbound_line_ends.size() > 0 && lanes_past(inbound_line_ends[0])) begin
      inbound_meter.point(core_cycle);
      void'(inbound_line_ends.pop_front());
    end
  end

  initial
    for (int tag = 0; tag < 256; tag++)
      tag_kind[tag] = TAG_FREE;

endmodule
