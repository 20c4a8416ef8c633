`timescale 1ns/1fs
module hds_fabric_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,          // core reset released at least five edges ago

  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_cmd,
  output logic [5:0]   req_tag,
  output logic [45:0]  req_addr,
  output logic [15:0]  req_be,
  output logic [127:0] req_data,
  output logic [15:0]  req_ecc,
  output logic         req_last,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [1:0]   rsp_status,
  input  logic [5:0]   rsp_tag,
  input  logic [127:0] rsp_data,
  input  logic [15:0]  rsp_ecc,
  input  logic         rsp_last,

  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic         snp_cmd,
  input  logic [5:0]   snp_tag,
  input  logic [39:0]  snp_addr,

  output logic         snpr_valid,
  input  logic         snpr_ready,
  output logic         snpr_status,
  output logic [5:0]   snpr_tag,
  output logic [127:0] snpr_data,
  output logic [15:0]  snpr_ecc,
  output logic         snpr_last
);
  import hds_tb_pkg::*;

  // CONTROLS
  int     snoop_delay_max = 12;
  int     snoop_stall_percent = 15;
  int     issue_gap_max = 3;
  bit     eager = 1'b0;              // answer snoops at once and never stall
  real    pio_write_pace = 0.0;      // core cycles from one PIO write to the next, 0 for back to back
  real    pio_write_due = 0.0;
  bit     pio_gate = 1'b0;           // hold the next PIO write until the bench opens the gate

  // CPU CACHE
  cpu_line_t cpu[logic [39:0]];

  // Reading a missing key would insert a default entry, so test first.
  function automatic cpu_state_e state_of(logic [39:0] line);
    if (!cpu.exists(line))
      return LINE_INVALID;
    return cpu[line].state;
  endfunction

  // REQUESTS
  typedef struct {
    logic [1:0]   command;
    logic [5:0]   tag;
    logic [45:0]  address;
    int           beats;
    logic [511:0] data;
    logic [63:0]  check;
    logic [63:0]  enables;
    logic [39:0]  line;
  } request_t;

  typedef enum logic [1:0] {WAIT_FILL, WAIT_PIO_READ, WAIT_PIO_WRITE} wait_kind_e;

  typedef struct {
    wait_kind_e   kind;
    logic [39:0]  line;
    int           beats;
    logic [511:0] data;
    logic [63:0]  check;
    bit           error_allowed;
    bit           error_required;
    bit           any_data;        // a race leaves open which version of the line the fill returns
    int           flush_need;      // flushes that must be answered before the data
    int           first_version;   // oldest memory version of the line that the fill may return
  } outstanding_t;

  request_t     send_queue[$];
  int           send_beat = 0;
  outstanding_t outstanding[logic [5:0]];
  int           fill_credits = FILL_CREDITS;
  int           pio_read_credits = PIO_RD_CREDITS;
  int           pio_write_credits = PIO_WR_CREDITS;
  logic [5:0]   next_tag = '0;
  int           issue_wait = 0;
  bit           at_barrier = 1'b0;
  logic [5:0]   last_tag = '0;
  int           resets_seen = 0;
  int           delay_wait = 0;
  logic [39:0]  slot_line[logic [5:0]];        // line of the latest snoop of each slot
  int           line_delay[logic [39:0]];      // snoop answer delay of one line, for races
  bit           answered_lines[logic [39:0]];  // lines with a snoop answered since the last barrier
  bit           started_lines[logic [39:0]];   // lines with a snoop answer begun since the last barrier
  bit           fill_first = 1'b0;             // a snoop of a line must wait for its earlier fill's data
  int           answer_gap = 0;                // idle cycles between the beats of a snoop answer
  int           gap_left = 0;

  // response in progress
  bit           receiving = 1'b0;
  logic [5:0]   receive_tag;
  int           receive_beat = 0;
  logic [511:0] receive_data;
  logic [63:0]  receive_check;

  // SNOOPS
  typedef struct {
    logic [5:0]  tag;
    bit          command;
    logic [39:0] line;
    longint      due;
  } snoop_t;

  snoop_t       snoops[$];               // received, not yet answered
  bit           snoop_open[logic [5:0]];  // tag -> line of the answer not yet accepted
  logic [39:0]  snoop_line[logic [5:0]];
  bit           answering = 1'b0;
  int           answer_beat = 0;
  snoop_t       answer;
  bit           answer_dirty;
  logic [511:0] answer_data;
  logic [63:0]  answer_check;

  // counters for the bench
  longint       victims_accepted = 0;
  longint       requests_done = 0;
  longint       responses_done = 0;
  longint       snoops_seen = 0;
  longint       hits_dirty = 0;
  int           ready_low_cycles = 0;
  int           snoop_wait_cycles = 0;
  int           pio_flush_need[logic [5:0]];   // flushes that must be answered before this PIO read's data
  longint       victim_writes = 0;             // set by the bench from the memory side
  int           poisoned_race_fills = 0;       // racing fills that returned a poisoned word
  longint       pio_writes_accepted = 0;
  longint       pio_write_dones = 0;
  bit           link_went_down = 1'b0;

  // PIO write stream measurement
  int           measure_pio = 0;

  // beats other than VICTIM offered and held with a victim slot free
  longint       offered_cycles = 0;
  longint       held_cycles = 0;
  int           held_run = 0;
  int           held_longest = 0;

  // PIO reads outstanding at a link-down, or issued while it lasts, may end with an error.
  function automatic void note_link_down();
    link_went_down = 1'b1;
    foreach (outstanding[tag])
      if (outstanding[tag].kind == WAIT_PIO_READ)
        outstanding[tag].error_allowed = 1'b1;
  endfunction

  function automatic int pio_outstanding();
    int count = 0;
    foreach (outstanding[tag])
      if (outstanding[tag].kind != WAIT_FILL)
        count++;
    return count;
  endfunction

  function automatic void note_link_up();
    link_went_down = 1'b0;
  endfunction

  // PIO ORDER ON THE LINK
  function automatic void note_pio_accepted();
    foreach (expect_pio[i])
      if (expect_pio[i].accept_cycle < 0) begin
        expect_pio[i].accept_cycle = core_cycle;
        return;
      end
  endfunction

  // A PIO read's completion space is free once its response has left. A read still expected
  // on the link was dropped there at a link-down, so its expectation goes too.
  function automatic void note_pio_read_done(logic [5:0] tag);
    foreach (pio_read_space[i])
      if (pio_read_space[i].tag == {2'b00, tag} && pio_read_space[i].freed < 0)
        pio_read_space[i].freed = core_cycle;
    for (int i = expect_pio.size() - 1; i >= 0; i--)
      if (expect_pio[i].header.ptype == PKT_PIO_RD && expect_pio[i].header.tag == {2'b00, tag} &&
          expect_pio[i].accept_cycle >= 0)
        expect_pio.delete(i);
  endfunction

  // A PIO write that passed this read on the link is in the data that the device returns.
  function automatic void pass_pio_write(logic [5:0] tag, int word, logic [127:0] data, logic [15:0] enables);
    logic [127:0] old_word;
    logic [127:0] new_word;
    if (!outstanding.exists(tag) || outstanding[tag].kind != WAIT_PIO_READ || outstanding[tag].error_required)
      return;
    old_word = outstanding[tag].data[128*word +: 128];
    new_word = old_word;
    for (int byte_index = 0; byte_index < 16; byte_index++)
      if (enables[byte_index])
        new_word[8*byte_index +: 8] = data[8*byte_index +: 8];
    note($sformatf("PIO read tag %0d word %0d takes bytes %h of a PIO write that passed it", tag, word, enables));
    outstanding[tag].data[128*word +: 128] = new_word;
    outstanding[tag].check[16*word +: 16] = outstanding[tag].check[16*word +: 16] ^ ecc_of_128(old_word) ^ ecc_of_128(new_word);
  endfunction

  function automatic bit fill_pending(logic [39:0] line);
    foreach (outstanding[tag])
      if (outstanding[tag].kind == WAIT_FILL && outstanding[tag].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit victim_queued(logic [39:0] line);
    foreach (send_queue[i])
      if (send_queue[i].command == FAB_VICTIM && send_queue[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit tag_free(logic [5:0] tag);
    if (outstanding.exists(tag))
      return 1'b0;
    foreach (send_queue[i])
      if (send_queue[i].tag == tag && send_queue[i].command != FAB_VICTIM)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [5:0] take_tag();
    for (int step = 0; step < 64; step++) begin
      if (tag_free(next_tag + 6'(step))) begin
        take_tag = next_tag + 6'(step);
        next_tag = take_tag + 6'd1;
        return take_tag;
      end
    end
    fail("bench: fabric model out of tags");
    return '0;
  endfunction

  // 64 tags serve the 80 credits, so a request may also wait for a tag.
  function automatic bit any_tag_free();
    for (int tag = 0; tag < 64; tag++)
      if (tag_free(6'(tag)))
        return 1'b1;
    return 1'b0;
  endfunction

  // Issue the head of the program if its credit is there; false while it must wait.
  function automatic bit issue(record_t op);
    request_t request;
    outstanding_t waiting;
    logic [39:0] line;

    line = record_line(op);
    request.line = line;
    // the CPU touches a line again only after its fill has arrived
    if (record_op(op) inside {OP_FILL, OP_VICTIM, OP_STORE} && fill_pending(line))
      return 1'b0;
    if (record_op(op) inside {OP_FILL, OP_PIO_WR, OP_PIO_RD} && !any_tag_free())
      return 1'b0;
    request.data = '0;
    request.check = '0;
    request.enables = '0;
    case (record_op(op))
      OP_FILL: begin
        if (fill_credits == 0)
          return 1'b0;
        fill_credits--;
        request.command = FAB_FILL;
        request.tag = take_tag();
        request.address = {line, 6'b0};
        request.beats = 1;
        waiting = '{kind: WAIT_FILL, line: line, beats: 4, data: record_data(op), check: record_check(op),
                    error_allowed: 1'b0, error_required: 1'b0, any_data: record_arg(op)[32],
                    flush_need: int'(record_arg(op)[31:0]),
                    first_version: hds_slice_tb.u_memory.version_count(line) - 1};
        outstanding[request.tag] = waiting;
        send_queue.push_back(request);
      end
      OP_VICTIM: begin
        // in a race the snoop may already have taken the dirty line
        if (state_of(line) != LINE_DIRTY && record_arg(op)[0])
          return 1'b1;
        if (state_of(line) != LINE_DIRTY)
          fail($sformatf("bench: victim of line %h, which the CPU does not hold dirty", line));
        request.command = FAB_VICTIM;
        request.tag = 6'($urandom_range(63));
        request.address = {line, 6'b0};
        request.beats = 4;
        request.data = cpu[line].data;
        request.check = cpu[line].check;
        request.enables = '1;
        cpu.delete(line);
        send_queue.push_back(request);
      end
      OP_STORE: begin
        cpu[line] = '{state: LINE_DIRTY, data: record_data(op), check: record_check(op)};
      end
      OP_PIO_WR: begin
        if (pio_gate)
          return 1'b0;
        if (pio_write_pace > 0.0 && real'(core_cycle) < pio_write_due)
          return 1'b0;
        if (pio_write_credits == 0)
          return 1'b0;
        pio_write_credits--;
        if (pio_write_pace > 0.0)
          pio_write_due = (pio_write_due > 0.0 ? pio_write_due : real'(core_cycle)) + pio_write_pace;
        request.command = FAB_PIO_WR;
        request.tag = take_tag();
        request.address = record_arg(op)[45:0];
        request.beats = int'(line[2:0]);
        request.data = record_data(op);
        request.check = record_check(op);
        request.enables = record_arg(op)[127:64];
        waiting = '{kind: WAIT_PIO_WRITE, line: '0, beats: 1, data: '0, check: '0, error_allowed: 1'b0,
                    error_required: 1'b0, any_data: 1'b0, flush_need: 0, first_version: 0};
        outstanding[request.tag] = waiting;
        send_queue.push_back(request);
      end
      OP_PIO_RD: begin
        if (pio_read_credits == 0)
          return 1'b0;
        pio_read_credits--;
        request.command = FAB_PIO_RD;
        request.tag = take_tag();
        request.address = record_arg(op)[45:0];
        request.beats = 1;
        last_tag = request.tag;
        request.data = {510'b0, line[1:0]};
        request.check = {48'b0, ecc_of_128({126'b0, line[1:0]}) ^ record_arg(op)[95:80]};
        request.enables = {48'b0, record_arg(op)[63:48]};
        waiting = '{kind: WAIT_PIO_READ, line: '0, beats: int'(line[1:0]) + 1, data: record_data(op),
                    check: record_check(op), error_allowed: link_went_down || record_arg(op)[64],
                    error_required: record_arg(op)[64], any_data: 1'b0, flush_need: 0, first_version: 0};
        outstanding[request.tag] = waiting;
        send_queue.push_back(request);
      end
      OP_MEASURE_PIO: begin
        measure_pio_lines = int'(record_arg(op)[15:0]);
        eager = 1'b1;
      end
      OP_AWAIT: begin
        if (record_arg(op)[31:0] != 0) begin
          delay_wait = int'(record_arg(op)[31:0]);
        end else if (outstanding.size() > 0 || send_queue.size() > 0) begin
          return 1'b0;
        end
      end
      OP_SNOOP_DELAY: begin
        if (record_line(op) == '0)
          snoop_delay_max = int'(record_arg(op)[31:0]);
        else
          line_delay[record_line(op)] = int'(record_arg(op)[31:0]);
      end
      OP_AWAIT_SNOOP: begin
        if (record_arg(op)[0] ? !started_lines.exists(line) : !answered_lines.exists(line))
          return 1'b0;
      end
      OP_FILL_FIRST: begin
        fill_first = record_arg(op)[0];
      end
      OP_ANSWER_GAP: begin
        answer_gap = int'(record_arg(op)[15:0]);
      end
      OP_PIO_GATE: begin
        pio_gate = record_arg(op)[0];
      end
      default: fail($sformatf("bench: fabric program op %h", record_op(op)));
    endcase
    return 1'b1;
  endfunction

  function automatic void answer_snoop(snoop_t snoop);
    cpu_state_e state;
    state = state_of(snoop.line);
    started_lines[snoop.line] = 1'b1;
    answer = snoop;
    answer_dirty = (state == LINE_DIRTY);
    answer_beat = 0;
    answering = 1'b1;
    if (answer_dirty) begin
      answer_data = cpu[snoop.line].data;
      answer_check = cpu[snoop.line].check;
      hits_dirty++;
    end
    if (snoop.command == SNOOP_FLUSH)
      cpu.delete(snoop.line);
    else if (answer_dirty)
      cpu[snoop.line].state = LINE_CLEAN;
  endfunction

  function automatic void take_snoop(bit command, logic [5:0] tag, logic [39:0] line);
    line_expect entry;
    longint delay;
    note($sformatf("fab_snp %s tag %0d line %h", command ? "PROBE" : "FLUSH", tag, line));
    snoops_seen++;
    if (command == SNOOP_FLUSH)
      check(tag < 6'd32, $sformatf("FLUSH with read slot tag %0d", tag));
    else
      check(tag >= 6'd32, $sformatf("PROBE with write slot tag %0d", tag));
    check(!snoop_open.exists(tag), $sformatf("snoop tag %0d reused before its answer", tag));
    foreach (snoop_line[open_tag])
      check(snoop_line[open_tag] != line, $sformatf("snoop of line %h while tag %0d on it is open", line, open_tag));
    if (!line_expects.exists(line) || line_expects[line].snoops.size() == 0) begin
      fail($sformatf("%s of line %h, which no access should snoop", command ? "PROBE" : "FLUSH", line));
    end else begin
      entry = line_expects[line];
      while (entry.snoops.size() > 0 && entry.snoops[0] != command && entry.snoop_optional[0]) begin
        void'(entry.snoops.pop_front());
        void'(entry.snoop_optional.pop_front());
      end
      if (entry.snoops.size() == 0 || entry.snoops[0] != command)
        fail($sformatf("%s of line %h out of order", command ? "PROBE" : "FLUSH", line));
      if (entry.snoops.size() > 0) begin
        void'(entry.snoops.pop_front());
        void'(entry.snoop_optional.pop_front());
      end
    end
    if (fill_first)
      check(!fill_pending(line), $sformatf("%s of line %h before the data of its earlier FILL", command ? "PROBE" : "FLUSH", line));
    snoop_open[tag] = 1'b1;
    snoop_line[tag] = line;
    slot_line[tag] = line;
    delay = eager ? 0 : longint'($urandom_range(snoop_delay_max));
    if (line_delay.exists(line))
      delay = longint'(line_delay[line]);
    snoops.push_back('{tag: tag, command: command, line: line, due: core_cycle + delay});
  endfunction

  // A fill that races a write of its line returns one whole version of the line from memory,
  // checked as the slice checks a read. So poisoned words keep their data as stored and carry
  // the poison mark, and the other words are clean or corrected.
  function automatic void check_fill_version(outstanding_t waiting, logic [511:0] data, logic [63:0] check_bits);
    line_version_t version;
    logic [511:0] held;
    logic [7:0] poison;
    for (int index = waiting.first_version; index < hds_slice_tb.u_memory.version_count(waiting.line); index++) begin
      version = hds_slice_tb.u_memory.version_at(waiting.line, index);
      if (!version.present)
        continue;
      held_line(version.data, version.check, held, poison);
      if (data == held && check_bits == marked_ecc_of_line(held, poison)) begin
        note($sformatf("FILL of line %h returned memory version %0d, poison %b", waiting.line, index, poison));
        if (poison != 8'h00)
          poisoned_race_fills++;
        return;
      end
    end
    fail($sformatf("racing FILL of line %h returned %h/%h, no version of the line in memory since the request",
                   waiting.line, data, check_bits));
  endfunction

  function automatic void take_response_beat();
    outstanding_t waiting;
    logic [127:0] want_data;
    logic [15:0] want_check;
    note($sformatf("fab_rsp tag %0d status %0d last %b", rsp_tag, rsp_status, rsp_last));

    if (!receiving) begin
      if (!outstanding.exists(rsp_tag)) begin
        fail($sformatf("fab_rsp with tag %0d, which has no request outstanding", rsp_tag));
        return;
      end
      receiving = 1'b1;
      receive_tag = rsp_tag;
      receive_beat = 0;
    end else if (rsp_tag != receive_tag) begin
      fail($sformatf("fab_rsp tag %0d inside the response of tag %0d", rsp_tag, receive_tag));
      return;
    end
    waiting = outstanding[receive_tag];

    case (waiting.kind)
      WAIT_FILL: begin
        check(rsp_status == RSP_OK, $sformatf("FILL tag %0d answered with status %0d", receive_tag, rsp_status));
        if (receive_beat == 0 && link_downs == 0 && (!waiting.any_data || rsp_data == waiting.data[127:0]))
          check(flushes_answered >= waiting.flush_need,
                $sformatf("FILL of line %h answered with DMA write data before %0d flushes were answered (%0d)",
                          waiting.line, waiting.flush_need, flushes_answered));
        want_data = waiting.any_data ? rsp_data : waiting.data[128*receive_beat +: 128];
        want_check = waiting.any_data ? rsp_ecc : waiting.check[16*receive_beat +: 16];
        check(rsp_data == want_data && rsp_ecc == want_check,
              $sformatf("FILL of line %h beat %0d: %h/%h, expected %h/%h", waiting.line, receive_beat,
                        rsp_data, rsp_ecc, want_data, want_check));
        check(rsp_last == (receive_beat == 3), $sformatf("FILL tag %0d: last %b on beat %0d", receive_tag, rsp_last, receive_beat));
        receive_data[128*receive_beat +: 128] = rsp_data;
        receive_check[16*receive_beat +: 16] = rsp_ecc;
      end
      WAIT_PIO_READ: begin
        if (waiting.error_required)
          check(rsp_status == RSP_ERROR, $sformatf("PIO read tag %0d answered by the device with an error got status %0d",
                                                   receive_tag, rsp_status));
        if (rsp_status == RSP_ERROR && receive_beat == 0) begin
          check(waiting.error_allowed, $sformatf("PIO read tag %0d ended with an error", receive_tag));
          check(rsp_data == '0 && rsp_ecc == '0 && rsp_last, $sformatf("PIO read error of tag %0d not one zero beat", receive_tag));
          waiting.beats = 1;
        end else begin
          check(rsp_status == RSP_OK, $sformatf("PIO read tag %0d answered with status %0d", receive_tag, rsp_status));
          if (receive_beat == 0 && pio_flush_need.exists(receive_tag))
            check(flushes_answered >= pio_flush_need[receive_tag],
                  $sformatf("PIO read tag %0d data before %0d earlier DMA write flushes were answered (%0d)",
                            receive_tag, pio_flush_need[receive_tag], flushes_answered));
          want_data = waiting.data[128*receive_beat +: 128];
          want_check = waiting.check[16*receive_beat +: 16];
          check(rsp_data == want_data && rsp_ecc == want_check,
                $sformatf("PIO read tag %0d beat %0d: %h/%h, expected %h/%h", receive_tag, receive_beat,
                          rsp_data, rsp_ecc, want_data, want_check));
          check(rsp_last == (receive_beat == waiting.beats - 1),
                $sformatf("PIO read tag %0d: last %b on beat %0d", receive_tag, rsp_last, receive_beat));
        end
      end
      default: begin
        check(rsp_status == RSP_PIO_DONE, $sformatf("PIO write tag %0d answered with status %0d", receive_tag, rsp_status));
        check(rsp_data == '0 && rsp_ecc == '0 && rsp_last, $sformatf("PIO write done of tag %0d not one zero beat", receive_tag));
      end
    endcase
    outstanding[receive_tag] = waiting;

    receive_beat++;
    if (rsp_last || receive_beat >= waiting.beats) begin
      receiving = 1'b0;
      responses_done++;
      case (waiting.kind)
        WAIT_FILL: begin
          fill_credits++;
          if (waiting.any_data)
            check_fill_version(waiting, receive_data, receive_check);
          cpu[waiting.line] = '{state: LINE_CLEAN, data: receive_data, check: receive_check};
        end
        WAIT_PIO_READ: begin
          pio_read_credits++;
          note_pio_read_done(receive_tag);
        end
        default: begin
          pio_write_credits++;
          pio_write_dones++;
        end
      endcase
      outstanding.delete(receive_tag);
      pio_flush_need.delete(receive_tag);
    end
  endfunction

  function automatic void clear_on_reset();
    send_queue.delete();
    send_beat = 0;
    outstanding.delete();
    fill_credits = FILL_CREDITS;
    pio_read_credits = PIO_RD_CREDITS;
    pio_write_credits = PIO_WR_CREDITS;
    receiving = 1'b0;
    snoops.delete();
    snoop_open.delete();
    snoop_line.delete();
    answering = 1'b0;
    pio_flush_need.delete();
    ready_low_cycles = 0;
    issue_wait = 0;

    // requests still queued never reach the slice
    pio_read_space.delete();
    for (int i = expect_pio.size() - 1; i >= 0; i--)
      if (expect_pio[i].accept_cycle < 0)
        expect_pio.delete(i);
  endfunction

  function automatic void drive_request();
    request_t head;
    if (send_queue.size() == 0) begin
      req_valid <= 1'b0;
      req_last <= 1'b0;
      return;
    end
    head = send_queue[0];
    req_valid <= 1'b1;
    req_cmd <= head.command;
    req_tag <= head.tag;
    req_addr <= head.address;
    req_be <= head.enables[16*send_beat +: 16];
    req_data <= head.data[128*send_beat +: 128];
    req_ecc <= head.check[16*send_beat +: 16];
    req_last <= (send_beat == head.beats - 1);
  endfunction

  initial begin
    req_valid = 1'b0;
    req_cmd = '0;
    req_tag = '0;
    req_addr = '0;
    req_be = '0;
    req_data = '0;
    req_ecc = '0;
    req_last = 1'b0;
    rsp_ready = 1'b0;
    snp_ready = 1'b0;
    snpr_valid = 1'b0;
    snpr_status = 1'b0;
    snpr_tag = '0;
    snpr_data = '0;
    snpr_ecc = '0;
    snpr_last = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    request_t head;
    int pick;

    if (!rst_n) begin
      clear_on_reset();
      at_barrier = 1'b0;
      req_valid <= 1'b0;
      rsp_ready <= 1'b0;
      snp_ready <= 1'b0;
      snpr_valid <= 1'b0;
    end else begin
      // REQUEST CHANNEL
      if (req_valid && req_ready && send_queue.size() > 0) begin
        head = send_queue[0];
        progress();
        send_beat++;
        if (send_beat == head.beats) begin
          void'(send_queue.pop_front());
          send_beat = 0;
          requests_done++;
          note($sformatf("fab_req cmd %0d tag %0d addr %h accepted", head.command, head.tag, head.address));
          if (head.command == FAB_VICTIM)
            victims_accepted++;
          if (head.command == FAB_PIO_WR) begin
            pio_write_accept_cycle.push_back(core_cycle);
            pio_writes_accepted++;
          end
          if (head.command inside {FAB_PIO_WR, FAB_PIO_RD})
            note_pio_accepted();
        end
      end
      if (active && !req_ready && victims_accepted - victim_writes < VICTIM_SLOTS) begin
        ready_low_cycles++;
        if (ready_low_cycles == 24)
          fail($sformatf("fab_req_ready low for 24 cycles with %0d victims in the slice",
                         victims_accepted - victim_writes));
      end else begin
        ready_low_cycles = 0;
      end
      // Every FILL or PIO beat must be taken at once while a victim slot is free.
      if (active && req_valid && req_cmd != FAB_VICTIM && victims_accepted - victim_writes < VICTIM_SLOTS)
        offered_cycles++;
      if (active && req_valid && !req_ready && req_cmd != FAB_VICTIM && victims_accepted - victim_writes < VICTIM_SLOTS) begin
        held_cycles++;
        held_run++;
        if (held_run > held_longest)
          held_longest = held_run;
        fail($sformatf("fab_req_ready low for a %s beat with %0d victims in the slice",
                       req_cmd == FAB_FILL ? "FILL" : req_cmd == FAB_PIO_RD ? "PIO_RD" : "PIO_WR",
                       victims_accepted - victim_writes));
      end else begin
        held_run = 0;
      end

      // RESPONSE CHANNEL
      if (rsp_valid && rsp_ready) begin
        progress();
        take_response_beat();
      end

      // SNOOP CHANNEL
      if (snp_valid && snp_ready) begin
        progress();
        take_snoop(snp_cmd, snp_tag, snp_addr);
      end

      // SNOOP ANSWERS
      if (gap_left > 0)
        gap_left--;
      if (snpr_valid && snpr_ready && answering) begin
        progress();
        answer_beat++;
        gap_left = answer_gap;
        if (!answer_dirty || answer_beat == 4) begin
          note($sformatf("fab_snpr tag %0d %s done", answer.tag, answer_dirty ? "HIT_DIRTY" : "MISS"));
          answering = 1'b0;
          snoop_open.delete(answer.tag);
          snoop_line.delete(answer.tag);
          answered_lines[answer.line] = 1'b1;
          if (answer.command == SNOOP_FLUSH)
            flushes_answered++;
          else
            probe_answer_cycle[answer.line].push_back(core_cycle);
        end
      end
      if (snpr_valid && !snpr_ready) begin
        snoop_wait_cycles++;
        if (snoop_wait_cycles == 64)
          fail("fab_snpr_ready low for 64 cycles");
      end else begin
        snoop_wait_cycles = 0;
      end
      if (!answering) begin
        pick = -1;
        foreach (snoops[i])
          if (pick < 0 && snoops[i].due <= core_cycle && !victim_queued(snoops[i].line))
            pick = i;
        if (pick >= 0) begin
          answer_snoop(snoops[pick]);
          snoops.delete(pick);
        end
      end

      // PROGRAM
      if (issue_wait > 0) begin
        issue_wait--;
      end else if (fabric_program.size() > 0) begin
        // after a reset, the next request goes out in the first cycle
        if (record_op(fabric_program[0]) == OP_RESET && resets_seen < hds_slice_tb.reset_count) begin
          void'(fabric_program.pop_front());
          resets_seen++;
        end
        if (fabric_program.size() == 0) begin
        end else if (record_op(fabric_program[0]) == OP_RESET) begin
        end else if (record_op(fabric_program[0]) == OP_BARRIER) begin
          if (!at_barrier) begin
            barrier_fabric++;
            at_barrier = 1'b1;
          end else if (barrier_passed == barrier_fabric) begin
            void'(fabric_program.pop_front());
            at_barrier = 1'b0;
          end
        end else if (is_expectation(fabric_program[0])) begin
          register_expectation(fabric_program.pop_front(), last_tag);
        end else if (issue(fabric_program[0])) begin
          void'(fabric_program.pop_front());
          while (fabric_program.size() > 0 && is_expectation(fabric_program[0]))
            register_expectation(fabric_program.pop_front(), last_tag);
          issue_wait = eager ? 0 : $urandom_range(issue_gap_max);
          if (delay_wait > 0) begin
            issue_wait = delay_wait;
            delay_wait = 0;
          end
        end
      end

      // OUTPUTS
      drive_request();
      rsp_ready <= 1'b1;
      snp_ready <= eager || $urandom_range(99) >= snoop_stall_percent;
      if (answering && gap_left == 0) begin
        snpr_valid <= 1'b1;
        snpr_status <= answer_dirty;
        snpr_tag <= answer.tag;
        snpr_data <= answer_dirty ? answer_data[128*answer_beat +: 128] : '0;
        snpr_ecc <= answer_dirty ? answer_check[16*answer_beat +: 16] : '0;
        snpr_last <= !answer_dirty || answer_beat == 3;
      end else begin
        snpr_valid <= 1'b0;
        snpr_last <= 1'b0;
      end
    end
  end

endmodule
