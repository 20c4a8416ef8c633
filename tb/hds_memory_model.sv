`timescale 1ns/1fs
module hds_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,          // the slice's core reset has acted and been released

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [6:0]   cmd_tag,
  input  logic [39:0]  cmd_addr,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_ecc,
  input  logic         wr_last,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [6:0]   rd_tag,
  output logic [255:0] rd_data,
  output logic [31:0]  rd_ecc,
  output logic         rd_last
);
  import hds_tb_pkg::*;

  // CONTROLS
  bit     hold_writes = 1'b0;
  bit     hold_commands = 1'b0;
  bit     freeze = 1'b0;                // stop between the beats of a write, and return no reads
  bit     eager = 1'b0;               // no stalls and the shortest read latency
  int     stall_percent = 10;
  int     latency_min = 3;
  int     latency_max = 30;

  // LINE VERSIONS
  // Every accepted write command opens a version of its line; a read returns the version that
  // was newest when its command was accepted, once that version's data has arrived.
  class line_history;
    line_version_t versions[$];
  endclass

  line_history history[logic [39:0]];

  typedef struct {
    logic [39:0] line;
    int          version;
    logic [6:0]  tag;
  } pending_write_t;

  typedef struct {
    logic [39:0] line;
    int          version;
    longint      due;
  } pending_read_t;

  pending_write_t pending_writes[$];
  pending_read_t  reads[logic [6:0]];
  logic [255:0]   low_half;
  logic [31:0]    low_check;
  int             write_beat = 0;
  bit             sending = 1'b0;
  logic [6:0]     send_tag;
  int             send_beat = 0;
  int             ready_low_cycles = 0;

  // statistics and measurement
  longint         reads_accepted = 0;
  longint         writes_done = 0;
  int             measure_writes = 0;      // lines still to measure on mem_wr
  int             measure_reads = 0;
  int             measured = 0;
  int             measure_total = 0;
  longint         measure_first = 0;
  longint         measure_last = 0;
  bit             measure_drain = 1'b0;
  bit             measure_link = 1'b0;

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value ^ (value >> 31);
    value = value * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  function automatic line_history history_of(logic [39:0] line);
    line_version_t initial_version;
    if (!history.exists(line)) begin
      history[line] = new();
      for (int word = 0; word < 8; word++)
        initial_version.data[64*word +: 64] = mix64({21'b0, line, 3'(word)});
      initial_version.check = ecc_of_line(initial_version.data);
      initial_version.present = 1'b1;
      history[line].versions.push_back(initial_version);
    end
    return history[line];
  endfunction

  function automatic void set_line(logic [39:0] line, logic [511:0] data, logic [63:0] check);
    line_history entry;
    entry = history_of(line);
    entry.versions[0] = '{data: data, check: check, present: 1'b1};
  endfunction

  function automatic int version_count(logic [39:0] line);
    return history_of(line).versions.size();
  endfunction

  function automatic line_version_t version_at(logic [39:0] line, int index);
    return history_of(line).versions[index];
  endfunction

  function automatic line_version_t newest(logic [39:0] line);
    line_history entry;
    entry = history_of(line);
    for (int index = entry.versions.size() - 1; index >= 0; index--)
      if (entry.versions[index].present)
        return entry.versions[index];
    return entry.versions[0];
  endfunction

  function automatic void start_measure(int lines, bit on_writes, bit drain);
    measured = 0;
    measure_total = lines;
    if (on_writes) begin
      measure_writes = lines;
      measure_drain = drain;
      measure_link = !drain;
    end else begin
      measure_reads = lines;
    end
  endfunction

  function automatic void measure_point(bit on_writes);
    if (on_writes ? measure_writes == 0 : measure_reads == 0)
      return;
    if (measured == 0)
      measure_first = core_cycle;
    measure_last = core_cycle;
    measured++;
    if (on_writes)
      measure_writes--;
    else
      measure_reads--;
    if (measured == measure_total && measure_total > 1) begin
      if (!on_writes)
        figure_memory_read = real'(measure_last - measure_first) / real'(measure_total - 1);
      else if (measure_drain)
        figure_memory_drain = real'(measure_last - measure_first) / real'(measure_total - 1);
      else
        figure_link = real'(measure_last - measure_first) / real'(measure_total - 1);
    end
  endfunction

  function automatic string differing_words(logic [511:0] got, logic [511:0] want,
                                            logic [63:0] got_check, logic [63:0] want_check);
    string text = "";
    for (int word = 0; word < 8; word++)
      if (got[64*word +: 64] != want[64*word +: 64] || got_check[8*word +: 8] != want_check[8*word +: 8])
        text = {text, $sformatf(" w%0d %h/%h got %h/%h", word, want[64*word +: 64], want_check[8*word +: 8],
                                got[64*word +: 64], got_check[8*word +: 8])};
    return text;
  endfunction

  // An optional write may match anywhere, because the two programs register the expectations of
  // one line in either order; otherwise the write is the first required one.
  function automatic void check_write(logic [39:0] line, logic [511:0] data, logic [63:0] check);
    line_expect entry;
    line_write_t expected;
    if (!line_expects.exists(line)) begin
      fail($sformatf("memory write to line %h, which no access should write", line));
      return;
    end
    entry = line_expects[line];
    foreach (entry.writes[i])
      if (entry.writes[i].optional && entry.writes[i].data == data && entry.writes[i].check == check) begin
        entry.writes.delete(i);
        return;
      end
    while (entry.writes.size() > 0) begin
      expected = entry.writes.pop_front();
      if (expected.data == data && expected.check == check)
        return;
      if (!expected.optional) begin
        fail($sformatf("memory write to line %h differs:%s", line, differing_words(data, expected.data, check, expected.check)));
        return;
      end
    end
    fail($sformatf("memory write to line %h beyond those expected", line));
  endfunction

  function automatic void clear_on_reset();
    line_history entry;
    foreach (pending_writes[i]) begin
      entry = history_of(pending_writes[i].line);
      while (entry.versions.size() > 1 && !entry.versions[entry.versions.size() - 1].present)
        void'(entry.versions.pop_back());
    end
    pending_writes.delete();
    reads.delete();
    write_beat = 0;
    sending = 1'b0;
    ready_low_cycles = 0;
  endfunction

  initial begin
    cmd_ready = 1'b0;
    wr_ready = 1'b0;
    rd_valid = 1'b0;
    rd_tag = '0;
    rd_data = '0;
    rd_ecc = '0;
    rd_last = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    pending_read_t request;
    line_version_t version;
    line_history entry;
    logic [6:0] candidates[$];
    logic [1:0] kind;
    bit slot_match;

    if (!rst_n) begin
      clear_on_reset();
      cmd_ready <= 1'b0;
      wr_ready <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      // COMMANDS
      if (cmd_valid && cmd_ready && active) begin
        kind = cmd_tag[6:5];
        note($sformatf("mem_cmd %s tag %0d line %h", cmd_write ? "write" : "read", cmd_tag, cmd_addr));
        if (cmd_write) begin
          check(kind != 2'd2, $sformatf("memory write with fill tag %0d", cmd_tag));
          // a DMA slot writes the line that it snooped
          if (kind == 2'd0 || kind == 2'd1) begin
            slot_match = 1'b0;
            if (hds_slice_tb.u_fabric.slot_line.exists({kind[0], cmd_tag[4:0]}))
              slot_match = hds_slice_tb.u_fabric.slot_line[{kind[0], cmd_tag[4:0]}] == cmd_addr;
            check(slot_match, $sformatf("memory write of line %h by slot tag %0d, which snooped another line",
                                        cmd_addr, cmd_tag));
          end
          entry = history_of(cmd_addr);
          entry.versions.push_back('{data: '0, check: '0, present: 1'b0});
          pending_writes.push_back('{line: cmd_addr, version: entry.versions.size() - 1, tag: cmd_tag});
        end else begin
          check(kind != 2'd3, $sformatf("memory read with victim tag %0d", cmd_tag));
          check(kind != 2'd2 || cmd_tag[4:3] == 2'd0, $sformatf("fill read tag %0d outside 64 to 71", cmd_tag));
          check(!reads.exists(cmd_tag), $sformatf("memory read tag %0d reused before its data returned", cmd_tag));
          entry = history_of(cmd_addr);
          request.line = cmd_addr;
          request.version = entry.versions.size() - 1;
          request.due = core_cycle + (eager ? 2 : $urandom_range(latency_max, latency_min));
          reads[cmd_tag] = request;
          reads_accepted++;
        end
        progress();
      end

      // WRITE DATA
      if (wr_valid && active && pending_writes.size() == 0)
        fail("mem_wr_valid without an accepted write command");
      if (wr_valid && wr_ready && active && pending_writes.size() > 0) begin
        check(wr_last == (write_beat == 1), $sformatf("mem_wr_last %b on beat %0d", wr_last, write_beat));
        check(wr_ecc[31:0] !== 'x, "mem_wr_ecc unknown");
        if (write_beat == 0) begin
          low_half = wr_data;
          low_check = wr_ecc;
          measure_point(1'b1);
          write_beat = 1;
        end else begin
          entry = history_of(pending_writes[0].line);
          version = entry.versions[pending_writes[0].version];
          version.data = {wr_data, low_half};
          version.check = {wr_ecc, low_check};
          version.present = 1'b1;
          entry.versions[pending_writes[0].version] = version;
          note($sformatf("mem_wr line %h done", pending_writes[0].line));
          check_write(pending_writes[0].line, version.data, version.check);
          void'(pending_writes.pop_front());
          writes_done++;
          write_beat = 0;
        end
        progress();
      end

      // READ DATA
      if (rd_valid && rd_ready) begin
        progress();
        if (send_beat == 0)
          measure_point(1'b0);
        send_beat++;
        note($sformatf("mem_rd tag %0d beat %0d", send_tag, send_beat - 1));
        if (send_beat == 2) begin
          reads.delete(send_tag);
          sending = 1'b0;
        end
      end
      if (rd_valid && !rd_ready) begin
        ready_low_cycles++;
        if (ready_low_cycles == 64)
          fail("mem_rd_ready low for 64 cycles");
      end else begin
        ready_low_cycles = 0;
      end

      if (!sending && !freeze) begin
        candidates.delete();
        foreach (reads[tag]) begin
          entry = history_of(reads[tag].line);
          if (reads[tag].due <= core_cycle && entry.versions[reads[tag].version].present)
            candidates.push_back(tag);
        end
        if (candidates.size() > 0) begin
          send_tag = candidates[$urandom_range(candidates.size() - 1)];
          sending = 1'b1;
          send_beat = 0;
        end
      end

      if (sending) begin
        entry = history_of(reads[send_tag].line);
        version = entry.versions[reads[send_tag].version];
        rd_valid <= 1'b1;
        rd_tag <= send_tag;
        rd_data <= version.data[256*send_beat +: 256];
        rd_ecc <= version.check[32*send_beat +: 32];
        rd_last <= (send_beat == 1);
      end else begin
        rd_valid <= 1'b0;
        rd_last <= 1'b0;
      end

      // READY
      cmd_ready <= !hold_commands && (eager || $urandom_range(99) >= stall_percent);
      wr_ready <= !hold_writes && !(freeze && write_beat == 1) && (eager || $urandom_range(99) >= stall_percent);
    end
  end

endmodule
