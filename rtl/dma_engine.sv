// DMA engine: line table, snoop and memory issue, and the line buffers' ports.
module dma_engine
  import hds_dma_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                  // synchronized core reset
  input  logic          scan_en,
  input  logic          link_up,

  // TRANSLATED LINES, IN ARRIVAL ORDER
  input  logic          line_valid,
  output logic          line_ready,
  input  logic          line_write,
  input  line_t         line_address,
  input  slot_t         line_slot,              // write lines
  input  logic          line_full,              // write lines
  input  logic          line_unmapped,          // read lines
  input  logic [7:0]    line_tag,               // read lines
  input  logic [63:6]   line_bus_address,       // read lines
  input  logic          line_last,              // read lines
  input  logic          line_discard,           // read lines held across a link-down

  // WRITE SLOT EVENTS
  output logic          slot_release_valid,     // memory write issued, slot free
  output slot_t         slot_release,
  output logic          flush_done_valid,
  output slot_t         flush_done_slot,

  // DMA WRITE DATA FROM THE RECEIVE SIDE
  input  logic          wbuf_write_valid,       // never refused
  input  logic [5:0]    wbuf_write_row,
  input  logic [255:0]  wbuf_write_data,
  input  logic          mask_write_valid,       // never refused
  input  slot_t         mask_write_slot,
  input  logic [63:0]   mask_write_data,

  // DMA READ COMPLETIONS, IN REQUEST ORDER
  output logic          completion_valid,
  input  logic          completion_ready,
  output logic [7:0]    completion_tag,
  output logic [63:6]   completion_address,
  output logic          completion_last,
  output logic          completion_unmapped,
  output slot_t         completion_slot,
  output logic          completion_cache,
  output logic [7:0]    completion_poison,
  output logic [6:0]    completion_pio_mark,
  output logic          completion_pio_reached, // pio_passed has been at the mark
  input  logic          read_slot_free_valid,
  input  slot_t         read_slot_free,
  input  logic [6:0]    pio_write_count,
  input  logic [6:0]    pio_passed,

  // READ BUFFER ROWS FOR THE TRANSMITTER
  input  logic          rbuf_read_valid,
  output logic          rbuf_read_ready,
  input  logic          rbuf_read_cache,
  input  logic [5:0]    rbuf_read_row,
  output logic          rbuf_data_valid,
  output logic [255:0]  rbuf_data,

  // PIO MASK ROWS FOR THE TRANSMITTER
  input  logic          pio_mask_valid,
  output logic          pio_mask_ready,
  input  logic          pio_mask_write,
  input  logic [5:0]    pio_mask_slot,
  input  logic [63:0]   pio_mask_wdata,
  output logic          pio_mask_rdata_valid,

  // FABRIC REQUESTS
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_cmd,
  input  logic [5:0]    req_tag,
  input  line_t         req_line,
  input  logic          req_next_valid,         // request beat shown in the next cycle
  input  logic [1:0]    req_next_cmd,
  input  line_t         req_next_line,
  input  logic [127:0]  req_data,
  input  logic [1:0]    req_corrected,
  input  logic [1:0]    req_poisoned,
  input  logic          req_last,
  output logic          pio_req_valid,
  input  logic          pio_req_ready,
  output logic          victim_free,

  // FILL DATA
  output logic          fill_valid,
  input  logic          fill_ready,
  output logic [5:0]    fill_tag,
  output logic [255:0]  fill_data,
  output logic [3:0]    fill_poison,
  output logic          fill_last,

  // SNOOPS
  output logic          snp_valid,
  input  logic          snp_ready,
  output logic          snp_cmd,
  output logic [5:0]    snp_tag,
  output line_t         snp_addr,
  input  logic          snpr_valid,
  output logic          snpr_ready,
  input  logic          snpr_status,
  input  logic [5:0]    snpr_tag,
  input  logic [5:0]    snpr_next_tag,          // answer beat shown in the next cycle
  input  logic [127:0]  snpr_data,
  input  logic [1:0]    snpr_corrected,
  input  logic [1:0]    snpr_poisoned,
  input  logic          snpr_last,

  // MEMORY
  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic          cmd_write,
  output logic [6:0]    cmd_tag,
  output line_t         cmd_addr,
  input  logic          wr_credit,
  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [6:0]    rd_tag,
  input  logic [255:0]  rd_data,
  input  logic [3:0]    rd_corrected,
  input  logic [3:0]    rd_poisoned,
  input  logic          rd_last,

  // MERGE
  output logic          merge_valid,
  input  logic          merge_ready,
  output logic [1:0]    merge_source,
  output logic          merge_upper,
  output logic [3:0]    merge_poison,
  output logic [3:0]    merge_merge_poison,
  output logic [63:0]   merge_mask,             // mask row for the beat in its read cycle
  output logic [255:0]  merge_snoop_data,       // snoop row for the beat in its read cycle

  // ECC EVENTS
  output logic [3:0]    corrected_count,
  output logic [3:0]    uncorrectable_count,

  // LINE BUFFERS
  output logic          wbuf_data_ce,
  output logic          wbuf_data_we,
  output logic [5:0]    wbuf_data_addr,
  output logic [255:0]  wbuf_data_wdata,
  output logic          wbuf_merge_ce,
  output logic          wbuf_merge_we,
  output logic [5:0]    wbuf_merge_addr,
  output logic [255:0]  wbuf_merge_wdata,
  output logic          rbuf_mem_ce,
  output logic          rbuf_mem_we,
  output logic [5:0]    rbuf_mem_addr,
  output logic [255:0]  rbuf_mem_wdata,
  input  logic [255:0]  rbuf_mem_rdata,
  output logic          rbuf_cache_ce,
  output logic          rbuf_cache_we,
  output logic [5:0]    rbuf_cache_addr,
  output logic [255:0]  rbuf_cache_wdata,
  input  logic [255:0]  rbuf_cache_rdata,
  output logic          vbuf_ce,
  output logic          vbuf_we,
  output logic [5:0]    vbuf_addr,
  output logic [255:0]  vbuf_wdata,
  input  logic [255:0]  vbuf_rdata,
  output logic          maskbuf_ce,
  output logic          maskbuf_we,
  output logic [6:0]    maskbuf_addr,
  output logic [63:0]   maskbuf_wdata,
  input  logic [63:0]   maskbuf_rdata
);

  // LINE ORDER
  // Every DMA write line, DMA read line and FILL takes a table entry. At entry
  // its line is searched, and it chains behind the youngest entry of that
  // line that is not yet released. It starts (snoop, or memory read for a
  // fill) only when that entry is released, and only while no victim of the
  // line still has its memory write queued. A write is released when its
  // memory write is issued, a read when its probe is answered, its memory
  // read and any write-back are issued, and a fill when its last data beat
  // has gone to the fabric port. The memory controller keeps command order
  // per line, so this gives arrival order at memory, and a snoop never
  // overtakes the data of an earlier fill of its line.
  //
  // A victim is taken without waiting for any access of its line. Then a
  // started DMA access of its line whose snoop is not answered gets a copy of
  // the victim's data in its own slot, and a MISS then counts as HIT_DIRTY
  // with that data. If that access is a write, the victim's memory write is
  // dropped in its favour. A victim that comes in after a probe went out drops
  // the probe's write-back if it has not been issued, because with a HIT_DIRTY
  // answer the victim was evicted after the answer and holds newer data. A
  // victim that comes in after a probe of its line was answered, while that
  // read's memory read is still to be issued, holds the victim writes until
  // the read has issued, so the read returns the line as it was at the
  // answer. Victim writes leave in acceptance order.
  //
  // Write lines are answered in arrival order: a line's memory write waits
  // for its own flush answer and for those of all earlier lines. A dirty
  // probe is written back from the arriving beats when the write path is
  // free, else later from the read cache buffer.

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int RUN_BITS = $clog2(READ_RUNS);

  // LOWEST SET BIT
  // Callers pass narrower vectors zero-extended, and the unused part folds
  // away in synthesis.
  function automatic logic [6:0] lowest(input logic [127:0] vector);
    logic [127:0] below;
    logic [6:0]   index;
    below[0] = 1'b0;
    for (int bit_index = 1; bit_index < 128; bit_index++) begin
      below[bit_index] = below[bit_index-1] | vector[bit_index-1];
    end
    index = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (vector[bit_index] && !below[bit_index]) begin
        index = index | 7'(bit_index);
      end
    end
    return index;
  endfunction

  // LOWEST SET BIT, ONE-HOT
  function automatic logic [127:0] lowest_bit(input logic [127:0] vector);
    logic [127:0] below;
    below[0] = 1'b0;
    for (int bit_index = 1; bit_index < 128; bit_index++) begin
      below[bit_index] = below[bit_index-1] | vector[bit_index-1];
    end
    return vector & ~below;
  endfunction

  // HIGHEST SET BIT, ONE-HOT
  function automatic logic [127:0] highest_bit(input logic [127:0] vector);
    logic [127:0] above;
    above[127] = 1'b0;
    for (int bit_index = 126; bit_index >= 0; bit_index--) begin
      above[bit_index] = above[bit_index+1] | vector[bit_index+1];
    end
    return vector & ~above;
  endfunction

  // ROUND ROBIN FROM A START INDEX
  function automatic logic [6:0] rotate_pick(input logic [127:0] vector, input logic [6:0] start);
    logic [127:0] upper;
    upper = vector & ({128{1'b1}} << start);
    if (upper != '0) begin
      return lowest(upper);
    end
    return lowest(vector);
  endfunction

  // TABLE STATE
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0] entry_released;
  logic [ENTRIES-1:0] entry_blocked;
  logic [ENTRIES-1:0] entry_successor_valid;
  logic [ENTRIES-1:0] entry_victim_wait;
  entry_t             entry_successor [ENTRIES];
  slot_t              entry_victim [ENTRIES];
  line_t              entry_line [ENTRIES];

  // WRITE SLOTS
  logic [WRITE_SLOTS-1:0] write_full;
  logic [WRITE_SLOTS-1:0] write_snooped;
  logic [WRITE_SLOTS-1:0] write_answered;
  logic [WRITE_SLOTS-1:0] write_hit;
  logic [WRITE_SLOTS-1:0] write_victim_data;
  logic [WRITE_SLOTS-1:0] write_merge_ready;
  logic [WRITE_SLOTS-1:0] write_read_issued;
  logic [WRITE_SLOTS-1:0] write_ordered;
  logic [WRITE_SLOTS-1:0] write_issued;        // command and first beat
  logic [WRITE_SLOTS-1:0] write_done;          // both beats left the memory port
  logic [WRITE_SLOTS-1:0] write_copy_wait;
  slot_t                  write_copy_victim [WRITE_SLOTS];
  logic [7:0]             write_merge_poison [WRITE_SLOTS];

  // READ SLOTS
  logic [READ_SLOTS-1:0]  read_busy;
  logic [READ_SLOTS-1:0]  read_presented;
  logic [READ_SLOTS-1:0]  read_discard;
  logic [READ_SLOTS-1:0]  read_unmapped;
  logic [READ_SLOTS-1:0]  read_snooped;
  logic [READ_SLOTS-1:0]  read_answered;
  logic [READ_SLOTS-1:0]  read_hit;
  logic [READ_SLOTS-1:0]  read_victim_data;
  logic [READ_SLOTS-1:0]  read_memory_issued;
  logic [READ_SLOTS-1:0]  read_memory_done;
  logic [READ_SLOTS-1:0]  read_writeback;      // dirty data still to be written back
  logic [READ_SLOTS-1:0]  read_newer_victim;   // a victim came after the probe went out
  logic [READ_SLOTS-1:0]  read_writeback_port; // write-back not yet out of the memory port
  logic [READ_SLOTS-1:0]  read_copy_wait;
  slot_t                  read_copy_victim [READ_SLOTS];
  logic [7:0]             read_memory_poison [READ_SLOTS];
  logic [7:0]             read_cache_poison [READ_SLOTS];
  logic [6:0]             read_pio_mark [READ_SLOTS];
  logic [READ_SLOTS-1:0]  read_pio_reached;    // pio_passed has been at the mark
  logic [READ_SLOTS-1:0]  read_continued;      // same request run as the line before
  logic [READ_SLOTS-1:0]  read_last;
  logic [7:0]             run_tag [READ_RUNS];
  logic [63:6]            run_bus_address [READ_RUNS];
  logic                   run_full;
  slot_t                  read_head;
  slot_t                  read_tail;
  logic [READ_SLOTS-1:0]  read_tail_select;    // read_tail, one-hot

  // FILL ENTRIES
  logic [FILL_ENTRIES-1:0] fill_read_issued;
  logic [FILL_ENTRIES-1:0] fill_done;
  logic [5:0]              fill_entry_tag [FILL_ENTRIES];

  // VICTIM SLOTS
  logic [VICTIM_SLOTS-1:0] victim_busy;
  logic [VICTIM_SLOTS-1:0] victim_filled;
  logic [VICTIM_SLOTS-1:0] victim_newest;
  logic [VICTIM_SLOTS-1:0] victim_dropped;
  logic [VICTIM_SLOTS-1:0] victim_issued;
  logic [VICTIM_SLOTS-1:0] victim_done;
  logic [VICTIM_SLOTS-1:0] victim_queued;
  logic [VICTIM_SLOTS-1:0] victim_copy_pending;
  logic [VICTIM_SLOTS-1:0] victim_copy_to_read;
  slot_t                   victim_copy_slot [VICTIM_SLOTS];
  logic [7:0]              victim_poison [VICTIM_SLOTS];
  line_t                   victim_line [VICTIM_SLOTS];

  // STARTED AND ANSWERED VIEWS
  logic [ENTRIES-1:0] entry_started;
  logic [ENTRIES-1:0] entry_answered;

  always_comb begin
    entry_started = entry_valid & ~entry_blocked & ~entry_victim_wait;
    entry_answered = '0;
    entry_answered[WRITE_SLOTS-1:0] = write_answered;
    entry_answered[READ_BASE +: READ_SLOTS] = read_answered;
  end

  // FABRIC REQUEST BEATS
  // PIO beats pass to the transmitter. FILL and VICTIM beats are always
  // taken, because fabric credits and victim slots were checked at the pins.
  logic       request_pio;
  logic       request_fire;
  logic       request_first;
  logic       fill_arrive;
  logic       victim_arrive;
  logic       victim_beat;
  logic [1:0] victim_beat_index;
  logic [1:0] victim_beat_count;
  slot_t      victim_receiving;
  slot_t      victim_new;
  slot_t      victim_slot;
  logic [2:0] fill_new;
  logic       request_stall;

  assign request_pio = req_cmd[1];
  assign pio_req_valid = req_valid && request_pio;
  assign req_ready = request_pio ? pio_req_ready : 1'b1;
  assign request_fire = req_valid && req_ready;
  assign request_stall = req_valid && !req_ready;
  assign fill_arrive = request_fire && request_first && req_cmd == REQ_FILL;
  assign victim_arrive = request_fire && request_first && req_cmd == REQ_VICTIM;
  assign victim_beat = request_fire && req_cmd == REQ_VICTIM;
  assign victim_beat_index = request_first ? 2'd0 : victim_beat_count;
  assign victim_new = 5'(lowest({96'b0, ~victim_busy}));
  assign victim_slot = request_first ? victim_new : victim_receiving;
  assign fill_new = 3'(lowest({120'b0, ~entry_valid[FILL_BASE +: FILL_ENTRIES]}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_first <= 1'b1;
      victim_beat_count <= 2'd0;
    end else begin
      if (request_fire) begin
        request_first <= req_last;
      end
      if (victim_beat) begin
        victim_beat_count <= victim_beat_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (victim_arrive) begin
      victim_receiving <= victim_new;
    end
  end

  // Even victim beats wait here for their odd partner to form a row.
  logic         victim_low_clk;
  logic [127:0] victim_low;
  logic         victim_row_write;

  assign victim_row_write = victim_beat && victim_beat_index[0];

  hds_clock_gate u_victim_low_gate (
    .clk         (clk),
    .enable      (victim_beat && !victim_beat_index[0]),
    .test_enable (scan_en),
    .gated_clk   (victim_low_clk)
  );

  always_ff @(posedge victim_low_clk) begin
    victim_low <= req_data;
  end

  // TRANSLATED LINES
  // A translated line waits one cycle in the stage, so that its line search
  // can compare in the cycle before it is taken.
  logic        stage_valid;
  logic        stage_write;
  line_t       stage_address;
  slot_t       stage_slot;
  logic        stage_full;
  logic        stage_unmapped;
  logic [7:0]  stage_tag;
  logic [63:6] stage_bus_address;
  logic        stage_last;
  logic        stage_discard;
  logic        line_load;
  logic        line_take;
  logic        line_table;
  logic        read_tail_free;

  assign read_tail_free = (read_busy & read_tail_select) == '0;
  assign line_take = stage_valid && !(req_valid && request_first && !request_pio) && (stage_write || (read_tail_free && !run_full));
  assign line_table = line_take && (stage_write || !stage_unmapped);
  assign line_ready = !stage_valid || line_take;
  assign line_load = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (line_ready) begin
      stage_valid <= line_valid;
    end
  end

  // A line that waits here for a read slot during a link-down is marked as
  // well, so that a slot taken after the link is up again drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_discard <= 1'b0;
    end else begin
      stage_discard <= (line_ready ? line_discard : stage_discard) || !link_up;
    end
  end

  logic stage_clk;

  hds_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_write <= line_write;
    stage_address <= line_address;
    stage_slot <= line_slot;
    stage_full <= line_full;
    stage_unmapped <= line_unmapped;
    stage_tag <= line_tag;
    stage_bus_address <= line_bus_address;
    stage_last <= line_last;
  end

  // LINE SEARCH
  // One search a cycle. FILL and VICTIM beats win it, and a translated line
  // waits, because fabric requests are never held.
  logic                    search_entry;
  entry_t                  search_index;
  line_t                   search_line;
  logic [ENTRIES-1:0]      entry_write;
  logic [VICTIM_SLOTS-1:0] victim_write;
  logic [ENTRIES-1:0]      entry_equal;
  logic [VICTIM_SLOTS-1:0] victim_equal;
  logic [ENTRIES-1:0]      match_entry;
  logic [VICTIM_SLOTS-1:0] match_victim;

  assign search_entry = line_table || fill_arrive;
  assign search_line = (fill_arrive || victim_arrive) ? req_line : stage_address;

  always_comb begin
    search_index = FILL_BASE[6:0] + 7'(fill_new);
    if (line_table && stage_write) begin
      search_index = 7'(stage_slot);
    end
    if (line_table && !stage_write) begin
      search_index = READ_BASE[6:0] + 7'(read_tail);
    end
  end

  // The lines are compared a cycle ahead, with the line that will be
  // searched next: the fabric beat in the port register when it is the first
  // beat of a FILL or VICTIM and moves up now, else the line in the stage
  // then. A line written into the table in that cycle is compared with the
  // written value instead.
  logic  request_load;
  logic  next_first;
  logic  next_fabric;
  line_t next_line;
  logic  next_same;

  assign request_load = !req_valid || req_ready;
  assign next_first = req_valid ? req_last : request_first;
  assign next_fabric = request_load && req_next_valid && next_first && (req_next_cmd == REQ_FILL || req_next_cmd == REQ_VICTIM);
  assign next_line = next_fabric ? req_next_line : (line_load ? line_address : stage_address);
  assign next_same = search_line == next_line;

  // The written entry is decoded per kind, in parallel with the index select.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match_entry
    if (entry < READ_BASE) begin : g_write
      assign entry_write[entry] = line_table && stage_write && stage_slot == slot_t'(entry);
    end else if (entry < FILL_BASE) begin : g_read
      assign entry_write[entry] = line_table && !stage_write && read_tail_select[entry - READ_BASE];
    end else begin : g_fill
      assign entry_write[entry] = fill_arrive && fill_new == 3'(entry - FILL_BASE);
    end
    assign match_entry[entry] = entry_valid[entry] && entry_equal[entry];

    always_ff @(posedge clk) begin
      entry_equal[entry] <= entry_write[entry] ? next_same : entry_line[entry] == next_line;
    end
  end

  for (genvar slot = 0; slot < VICTIM_SLOTS; slot++) begin : g_match_victim
    assign victim_write[slot] = victim_arrive && victim_new == 5'(slot);
    assign match_victim[slot] = victim_busy[slot] && victim_equal[slot];

    always_ff @(posedge clk) begin
      victim_equal[slot] <= victim_write[slot] ? next_same : victim_line[slot] == next_line;
    end
  end

  // RELEASE AND WAKE
  // At most two releases are taken a cycle, the lowest and highest pending.
  // Each wakes the entry chained behind it.
  logic [ENTRIES-1:0] release_condition;
  logic [ENTRIES-1:0] release_pending;
  logic [ENTRIES-1:0] release_low_bit;
  logic [ENTRIES-1:0] release_high_bit;
  logic [ENTRIES-1:0] wake;

  always_comb begin
    release_condition = '0;
    release_condition[WRITE_SLOTS-1:0] = write_issued;
    release_condition[READ_BASE +: READ_SLOTS] = read_answered & read_memory_issued & ~read_writeback;
    release_condition[FILL_BASE +: FILL_ENTRIES] = fill_done;
  end

  assign release_pending = entry_valid & release_condition & ~entry_released;
  assign release_low_bit = ENTRIES'(lowest_bit({56'b0, release_pending}));
  assign release_high_bit = ENTRIES'(highest_bit({56'b0, release_pending}));

  // The successors are selected by the one-hot releases, which settle
  // sooner than an encoded index.
  logic   wake_low_valid;
  logic   wake_high_valid;
  entry_t wake_low;
  entry_t wake_high;

  always_comb begin
    wake_low_valid = 1'b0;
    wake_high_valid = 1'b0;
    wake_low = '0;
    wake_high = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (release_low_bit[entry]) begin
        wake_low_valid = wake_low_valid | entry_successor_valid[entry];
        wake_low = wake_low | entry_successor[entry];
      end
      if (release_high_bit[entry]) begin
        wake_high_valid = wake_high_valid | entry_successor_valid[entry];
        wake_high = wake_high | entry_successor[entry];
      end
    end
  end

  always_comb begin
    wake = '0;
    if (wake_low_valid) begin
      wake[wake_low] = 1'b1;
    end
    if (wake_high_valid) begin
      wake[wake_high] = 1'b1;
    end
  end

  // PREDECESSOR OF A NEW ENTRY
  logic [ENTRIES-1:0] predecessor_match;
  logic               predecessor_found;
  entry_t             predecessor;
  logic               predecessor_leaving;
  logic               new_blocked;

  assign predecessor_match = match_entry & entry_tail & ~entry_released;
  assign predecessor_found = predecessor_match != '0;
  assign predecessor = lowest({56'b0, predecessor_match});
  assign predecessor_leaving = (ENTRIES'(lowest_bit({56'b0, predecessor_match})) & (release_low_bit | release_high_bit)) != '0;
  assign new_blocked = predecessor_found && !predecessor_leaving;

  // VICTIM WRITES IN ACCEPTANCE ORDER
  slot_t  victim_order [VICTIM_SLOTS];
  logic [5:0] victim_order_head;
  logic [5:0] victim_order_tail;
  logic   victim_order_empty;
  slot_t  victim_head;
  logic   victim_issue;                         // command of the head victim issued now
  logic   victim_skip;                          // dropped head leaves the queue

  assign victim_order_empty = victim_order_head == victim_order_tail;
  assign victim_skip = !victim_order_empty && head_dropped;

  // The head slot is kept in registers beside the queue, also one-hot, so
  // that its flags, line and poison are selected without a decode.
  logic                    victim_advance;
  logic [5:0]              victim_order_second;
  logic                    victim_head_new;
  logic [VICTIM_SLOTS-1:0] victim_head_select;
  logic                    head_filled;
  logic                    head_dropped;
  line_t                   head_line;
  logic [7:0]              head_poison;

  assign victim_advance = victim_issue || victim_skip;
  assign victim_order_second = victim_order_head + 6'd1;
  assign victim_head_new = victim_arrive && (victim_advance ? victim_order_tail == victim_order_second : victim_order_empty);

  always_ff @(posedge clk) begin
    if (victim_head_new) begin
      victim_head <= victim_new;
      victim_head_select <= VICTIM_SLOTS'(lowest_bit({96'b0, ~victim_busy}));
    end else if (victim_advance) begin
      victim_head <= victim_order[victim_order_second[4:0]];
      victim_head_select <= VICTIM_SLOTS'(1) << victim_order[victim_order_second[4:0]];
    end
  end

  always_comb begin
    head_filled = 1'b0;
    head_dropped = 1'b0;
    head_line = '0;
    head_poison = 8'd0;
    for (int slot = 0; slot < VICTIM_SLOTS; slot++) begin
      if (victim_head_select[slot]) begin
        head_filled = head_filled | victim_filled[slot];
        head_dropped = head_dropped | victim_dropped[slot];
        head_line = head_line | victim_line[slot];
        head_poison = head_poison | victim_poison[slot];
      end
    end
  end

  // VICTIM THAT A NEW ENTRY WAITS FOR
  logic [VICTIM_SLOTS-1:0] victim_pending_match;
  logic                    new_victim_wait;
  slot_t                   new_victim;

  always_comb begin
    victim_pending_match = match_victim & victim_newest & ~victim_issued & ~victim_dropped;
    if (victim_issue) begin
      victim_pending_match = victim_pending_match & ~victim_head_select;
    end
  end

  assign new_victim_wait = victim_pending_match != '0;
  assign new_victim = 5'(lowest({96'b0, victim_pending_match}));

  // VICTIM ARRIVAL AGAINST STARTED ACCESSES
  logic               answer_open;              // first beats of a HIT_DIRTY taken
  logic [5:0]         answer_open_tag;
  logic [ENTRIES-1:0] active_match;
  logic               active_found;
  entry_t             active;
  logic               active_write;
  logic               victim_drop_now;
  logic               victim_copy_now;
  logic [ENTRIES-1:0] waiting_match;
  logic [READ_SLOTS-1:0] writeback_cancel;
  logic [READ_SLOTS-1:0] read_victim_match;
  logic [READ_SLOTS-1:0] read_order_match;
  logic [READ_SLOTS-1:0] read_victim_hold;      // answered read that a later victim's write waits for

  // An answer whose beats are still coming counts as answered, because a
  // victim taken now was evicted after the fabric answered.
  always_comb begin
    active_match = match_entry & entry_started & ~entry_answered;
    active_match[FILL_BASE +: FILL_ENTRIES] = '0;
    if (answer_open) begin
      active_match[7'(answer_open_tag)] = 1'b0;
    end
  end

  assign active_found = active_match != '0;
  assign active = lowest({56'b0, active_match});
  assign active_write = active < entry_t'(WRITE_SLOTS);
  assign victim_drop_now = active_found && active_write;
  assign victim_copy_now = active_found && !(active_write && write_full[active[4:0]]);
  assign waiting_match = match_entry & ~entry_started;
  assign read_victim_match = victim_arrive ? (match_entry[READ_BASE +: READ_SLOTS] & entry_started[READ_BASE +: READ_SLOTS]) : '0;
  assign writeback_cancel = read_victim_match & read_writeback;

  // An answered read whose memory read has not been issued is older than the
  // victim. A line has at most one such read, because the next access of the
  // line starts only when it is released.
  assign read_order_match = match_entry[READ_BASE +: READ_SLOTS] & read_answered & ~read_memory_issued;

  // SNOOP ANSWERS
  logic         answer_read;
  slot_t        answer_slot;
  logic         answer_hit;
  logic [1:0]   answer_beat;
  logic         answer_copy_wait;
  logic         answer_row;
  logic         answer_write_row;
  logic         answer_read_row;
  logic         answer_port_free;
  logic         answer_fire;
  logic         answer_end;
  logic [7:0]   answer_poison;
  logic [7:0]   answer_poison_full;
  logic         answer_low_clk;
  logic [127:0] answer_low;
  logic [255:0] answer_row_data;

  assign answer_read = snpr_tag[5];
  assign answer_slot = snpr_tag[4:0];
  assign answer_hit = snpr_status == ANSWER_HIT_DIRTY;
  assign answer_copy_wait = answer_read ? read_copy_wait[answer_slot] : write_copy_wait[answer_slot];
  assign answer_row = answer_hit && answer_beat[0];
  assign answer_write_row = snpr_valid && !answer_read && answer_row && !write_full[answer_slot];
  assign answer_read_row = snpr_valid && answer_read && answer_row;
  assign answer_row_data = {snpr_data, answer_low};
  assign answer_fire = snpr_valid && snpr_ready;
  assign answer_end = answer_fire && snpr_last;

  // A MISS must not overtake a victim that the fabric sent before it, so
  // answers wait while a fabric request beat is held.
  assign snpr_ready = !answer_copy_wait && !request_stall && answer_port_free;

  // Poison slices are written at constant offsets. A write at a variable
  // offset is read by synthesis as a shift by a negative amount, which
  // simulation of the synthesized form turns into zeros.
  always_comb begin
    answer_poison_full = answer_poison;
    for (int beat = 0; beat < 4; beat++) begin
      if (answer_beat == 2'(beat)) begin
        answer_poison_full[2*beat +: 2] = snpr_poisoned;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_beat <= 2'd0;
      answer_open <= 1'b0;
    end else if (answer_fire) begin
      answer_beat <= snpr_last ? 2'd0 : answer_beat + 2'd1;
      answer_open <= !snpr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_fire) begin
      answer_open_tag <= snpr_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_poison <= 8'd0;
    end else if (answer_fire) begin
      answer_poison <= snpr_last ? 8'd0 : answer_poison_full;
    end
  end

  hds_clock_gate u_answer_low_gate (
    .clk         (clk),
    .enable      (answer_fire && answer_hit && !answer_beat[0]),
    .test_enable (scan_en),
    .gated_clk   (answer_low_clk)
  );

  always_ff @(posedge answer_low_clk) begin
    answer_low <= snpr_data;
  end

  // MEMORY READ DATA
  logic [1:0] memory_kind;
  slot_t      memory_slot;
  logic       memory_fire;
  logic       memory_write_row;
  logic       memory_read_row;
  logic       memory_merge_free;

  assign memory_kind = rd_tag[6:5];
  assign memory_slot = rd_tag[4:0];
  assign memory_fire = rd_valid && rd_ready;
  assign memory_write_row = rd_valid && memory_kind == TAG_WRITE;
  assign memory_read_row = rd_valid && memory_kind == TAG_READ;
  assign fill_valid = rd_valid && memory_kind == TAG_FILL;
  assign fill_tag = fill_entry_tag[rd_tag[2:0]];
  assign fill_data = rd_data;
  assign fill_poison = rd_poisoned;
  assign fill_last = rd_last;

  always_comb begin
    rd_ready = 1'b1;
    if (memory_kind == TAG_WRITE) begin
      rd_ready = memory_merge_free;
    end
    if (memory_kind == TAG_FILL) begin
      rd_ready = fill_ready;
    end
  end

  // COPIES FROM THE VICTIM BUFFER
  // A copy reads a victim row in one cycle and writes it into the slot's
  // buffer from the victim buffer output in the next, ahead of every other
  // access of that buffer.
  slot_t      copy_order [VICTIM_SLOTS];
  logic [5:0] copy_order_head;
  logic [5:0] copy_order_tail;
  slot_t      copy_head;
  logic       copy_half;
  logic       copy_read;
  logic       copy_write;
  logic       copy_write_half;
  logic       copy_write_to_read;
  slot_t      copy_write_slot;
  slot_t      copy_write_victim;
  logic       copy_finish;
  logic       copy_write_merge;
  logic       copy_write_cache;
  logic       vbuf_copy_free;

  assign copy_head = copy_order[copy_order_head[4:0]];
  assign copy_read = copy_order_head != copy_order_tail && victim_filled[copy_head] && vbuf_copy_free;
  assign copy_finish = copy_write && copy_write_half;
  assign copy_write_merge = copy_write && !copy_write_to_read;
  assign copy_write_cache = copy_write && copy_write_to_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_half <= 1'b0;
      copy_write <= 1'b0;
      copy_order_head <= '0;
      copy_order_tail <= '0;
    end else begin
      copy_write <= copy_read;
      if (copy_read) begin
        copy_half <= !copy_half;
      end
      if (copy_read && copy_half) begin
        copy_order_head <= copy_order_head + 6'd1;
      end
      if (victim_arrive && victim_copy_now) begin
        copy_order_tail <= copy_order_tail + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_read) begin
      copy_write_half <= copy_half;
      copy_write_to_read <= victim_copy_to_read[copy_head];
      copy_write_slot <= victim_copy_slot[copy_head];
      copy_write_victim <= copy_head;
    end
    if (victim_arrive && victim_copy_now) begin
      copy_order[copy_order_tail[4:0]] <= victim_new;
    end
  end

  // MEMORY WRITE SEQUENCER
  // A line's command goes with its first beat. The second beat follows as
  // soon as its buffer and a credit allow, and no other line starts between.
  localparam logic [1:0] SEQUENCE_WRITE = 2'd0;
  localparam logic [1:0] SEQUENCE_VICTIM = 2'd1;
  localparam logic [1:0] SEQUENCE_DEFERRED = 2'd2;
  localparam logic [1:0] SEQUENCE_STREAM = 2'd3;

  logic       sequence_busy;                    // second beat still to go
  logic [1:0] sequence_kind;
  slot_t      sequence_slot;
  logic [2:0] credits;
  logic       prefer_victim;

  logic [WRITE_SLOTS-1:0] write_candidates;
  logic [READ_SLOTS-1:0]  deferred_candidates;
  logic       write_candidate;
  logic       victim_candidate;
  logic       deferred_candidate;
  slot_t      write_pick;
  slot_t      deferred_pick;
  logic       start_deferred;
  logic       start_write;
  logic       start_victim;
  logic       sequence_start;
  slot_t      start_slot;
  logic [6:0] start_tag;
  logic       stream_start;
  logic       stream_second;
  logic       second_write;
  logic       second_victim;
  logic       second_deferred;
  logic       merge_fire;
  logic       write_buffers_free;
  logic       answer_merge_write;               // a flush row is written now
  logic       write_merge_read;
  logic       mask_read;

  always_comb begin
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      write_candidates[slot] = entry_valid[slot] && write_answered[slot] && write_ordered[slot] && (write_full[slot] || write_merge_ready[slot]) && !write_issued[slot];
    end
  end

  assign deferred_candidates = read_busy & read_writeback;
  assign victim_candidate = !victim_order_empty && head_filled && !head_dropped && read_victim_hold == '0;

  // PICKS FOR THE SEQUENCER
  // The write pick and its line are registered. A write line stays a
  // candidate until its command is issued, so a held pick never goes stale.
  // A deferred write-back can be cancelled by a victim, so its pick is
  // taken afresh every cycle and checked again when it is used.
  logic [WRITE_SLOTS-1:0] write_open;
  logic                   write_held;
  slot_t                  write_next;
  logic                   write_load;
  logic                   write_line_clk;
  line_t                  write_line;
  logic                   deferred_valid;
  slot_t                  deferred_next;
  line_t                  deferred_line;

  always_comb begin
    write_open = write_candidates;
    if (write_held) begin
      write_open[write_pick] = 1'b0;
    end
  end

  assign write_next = 5'(lowest({96'b0, write_open}));
  assign write_load = !write_held || (sequence_start && start_write);
  assign write_candidate = write_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_held <= 1'b0;
    end else if (write_load) begin
      write_held <= write_open != '0;
    end
  end

  hds_clock_gate u_write_line_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_line_clk)
  );

  always_ff @(posedge write_line_clk) begin
    write_pick <= write_next;
    write_line <= entry_line[7'(write_next)];
  end

  assign deferred_next = 5'(lowest({96'b0, deferred_candidates}));
  assign deferred_candidate = deferred_valid && read_busy[deferred_pick] && read_writeback[deferred_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
    end else begin
      deferred_valid <= deferred_candidates != '0;
    end
  end

  always_ff @(posedge clk) begin
    deferred_pick <= deferred_next;
    deferred_line <= entry_line[READ_BASE[6:0] + 7'(deferred_next)];
  end

  // Buffer ports for a write line's beat: the receive side, copies and
  // flush rows go first.
  assign write_buffers_free = !wbuf_write_valid && !copy_write_merge;
  assign answer_merge_write = answer_write_row && answer_fire;

  // A dirty probe is written back from its beats only with the whole write
  // path free, so its two beats can never wait for a credit.
  assign stream_start = snpr_valid && answer_read && answer_hit && answer_beat == 2'd1
                        && !answer_copy_wait && !request_stall && !copy_write_cache
                        && !sequence_busy && credits >= 3'd2 && merge_ready && cmd_ready
                        && !read_newer_victim[answer_slot] && !read_victim_match[answer_slot];
  assign stream_second = answer_fire && answer_read && sequence_busy && sequence_kind == SEQUENCE_STREAM && answer_beat == 2'd3;

  always_comb begin
    start_deferred = 1'b0;
    start_write = 1'b0;
    start_victim = 1'b0;
    if (!sequence_busy && !stream_start && merge_ready) begin
      if (deferred_candidate && !copy_write_cache && !answer_read_row) begin
        start_deferred = 1'b1;
      end else if (write_candidate && write_buffers_free && !answer_merge_write && !mask_write_valid && (!victim_candidate || !prefer_victim)) begin
        start_write = 1'b1;
      end else if (victim_candidate && !victim_row_write && (!write_candidate || prefer_victim || !write_buffers_free || answer_merge_write || mask_write_valid)) begin
        start_victim = 1'b1;
      end
    end
  end

  always_comb begin
    start_slot = victim_head;
    start_tag = {TAG_VICTIM, victim_head};
    if (start_write) begin
      start_slot = write_pick;
      start_tag = {TAG_WRITE, write_pick};
    end
    if (start_deferred) begin
      start_slot = deferred_pick;
      start_tag = {TAG_READ, deferred_pick};
    end
    if (stream_start) begin
      start_slot = answer_slot;
      start_tag = {TAG_READ, answer_slot};
    end
  end

  // The command channel is shown the write before it is known to be taken,
  // so a refused start simply tries again.
  assign sequence_start = (start_deferred || start_write || start_victim) && cmd_ready;
  assign victim_issue = start_victim && cmd_ready;

  assign second_write = sequence_busy && sequence_kind == SEQUENCE_WRITE && merge_ready && write_buffers_free && !answer_merge_write;
  assign second_victim = sequence_busy && sequence_kind == SEQUENCE_VICTIM && merge_ready && !victim_row_write;
  assign second_deferred = sequence_busy && sequence_kind == SEQUENCE_DEFERRED && merge_ready && !copy_write_cache && !answer_read_row;

  assign write_merge_read = (start_write && cmd_ready && !write_full[write_pick]) || (second_write && !write_full[sequence_slot]);
  assign mask_read = start_write && cmd_ready;

  always_comb begin
    merge_valid = 1'b0;
    merge_source = MERGE_VICTIM;
    merge_upper = 1'b0;
    merge_poison = 4'd0;
    merge_merge_poison = 4'd0;
    if (stream_start) begin
      merge_valid = 1'b1;
      merge_source = MERGE_SNOOP;
      merge_poison = answer_poison_full[3:0];
    end
    if (stream_second) begin
      merge_valid = 1'b1;
      merge_source = MERGE_SNOOP;
      merge_upper = 1'b1;
      merge_poison = answer_poison_full[7:4];
    end
    if (sequence_start) begin
      merge_valid = 1'b1;
      if (start_victim) begin
        merge_poison = head_poison[3:0];
      end
      if (start_write) begin
        merge_source = MERGE_WRITE;
        merge_merge_poison = write_merge_poison[write_pick][3:0];
      end
      if (start_deferred) begin
        merge_source = MERGE_SNOOP;
        merge_poison = read_cache_poison[deferred_pick][3:0];
      end
    end
    if (second_write || second_victim || second_deferred) begin
      merge_valid = 1'b1;
      merge_upper = 1'b1;
      if (second_victim) begin
        merge_poison = victim_poison[sequence_slot][7:4];
      end
      if (second_write) begin
        merge_source = MERGE_WRITE;
        merge_merge_poison = write_merge_poison[sequence_slot][7:4];
      end
      if (second_deferred) begin
        merge_source = MERGE_SNOOP;
        merge_poison = read_cache_poison[sequence_slot][7:4];
      end
    end
  end

  assign merge_fire = merge_valid && merge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_busy <= 1'b0;
      credits <= 3'(MEM_WRITE_DEPTH);
      prefer_victim <= 1'b0;
    end else begin
      credits <= credits - 3'(merge_fire) + 3'(wr_credit);
      if (stream_start || sequence_start) begin
        sequence_busy <= 1'b1;
      end
      if (stream_second || second_write || second_victim || second_deferred) begin
        sequence_busy <= 1'b0;
      end
      if (start_write && cmd_ready) begin
        prefer_victim <= 1'b1;
      end
      if (victim_issue) begin
        prefer_victim <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      sequence_kind <= SEQUENCE_STREAM;
      sequence_slot <= answer_slot;
    end
    if (sequence_start) begin
      sequence_slot <= start_slot;
      sequence_kind <= SEQUENCE_VICTIM;
      if (start_write) begin
        sequence_kind <= SEQUENCE_WRITE;
      end
      if (start_deferred) begin
        sequence_kind <= SEQUENCE_DEFERRED;
      end
    end
  end

  // WRITES IN THE MEMORY PORT
  // A slot is freed, and a read completes, only once its write has left the
  // memory port, so its tag never meets a newer snoop of the slot on the
  // way out. Credits come back in beat order, two for each line.
  logic [1:0] port_kind [4];
  slot_t      port_slot [4];
  logic [2:0] port_head;
  logic [2:0] port_tail;
  logic       port_credit_half;
  logic       port_push;
  logic [1:0] port_push_kind;
  logic       port_pop;
  logic [1:0] port_pop_kind;
  slot_t      port_pop_slot;

  assign port_push = stream_second || second_write || second_victim || second_deferred;
  assign port_pop = wr_credit && port_credit_half;
  assign port_pop_kind = port_kind[port_head[1:0]];
  assign port_pop_slot = port_slot[port_head[1:0]];

  always_comb begin
    port_push_kind = SEQUENCE_VICTIM;
    if (second_write) begin
      port_push_kind = SEQUENCE_WRITE;
    end
    if (stream_second || second_deferred) begin
      port_push_kind = SEQUENCE_DEFERRED;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_head <= '0;
      port_tail <= '0;
      port_credit_half <= 1'b0;
    end else begin
      if (port_push) begin
        port_tail <= port_tail + 3'd1;
      end
      if (port_pop) begin
        port_head <= port_head + 3'd1;
      end
      if (wr_credit) begin
        port_credit_half <= !port_credit_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_push) begin
      port_kind[port_tail[1:0]] <= port_push_kind;
      port_slot[port_tail[1:0]] <= sequence_slot;
    end
  end

  // MERGE READ STAGE
  // In the cycle after a beat's buffer read the merge samples the mask row
  // and the snoop data. The upper half of the mask is kept from the first
  // beat, so a line reads its mask row once.
  logic         stage_mask_read;
  logic         stage_deferred;
  logic         mask_upper_clk;
  logic [31:0]  mask_upper;
  logic         snoop_upper_clk;
  logic [127:0] snoop_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_mask_read <= 1'b0;
      stage_deferred <= 1'b0;
    end else begin
      stage_mask_read <= mask_read;
      stage_deferred <= (sequence_start && start_deferred) || second_deferred;
    end
  end

  hds_clock_gate u_mask_upper_gate (
    .clk         (clk),
    .enable      (stage_mask_read),
    .test_enable (scan_en),
    .gated_clk   (mask_upper_clk)
  );

  always_ff @(posedge mask_upper_clk) begin
    mask_upper <= maskbuf_rdata[63:32];
  end

  // The lower half of a streamed row is still in answer_low when the merge
  // samples it, because the next even beat can only be taken in that cycle.
  hds_clock_gate u_snoop_upper_gate (
    .clk         (clk),
    .enable      (answer_fire && answer_read && answer_row),
    .test_enable (scan_en),
    .gated_clk   (snoop_upper_clk)
  );

  always_ff @(posedge snoop_upper_clk) begin
    snoop_upper <= snpr_data;
  end

  assign merge_mask = stage_mask_read ? maskbuf_rdata : {mask_upper, 32'd0};
  assign merge_snoop_data = stage_deferred ? rbuf_cache_rdata : {snoop_upper, answer_low};

  // SNOOP ISSUE
  // The pick is registered and its snoop is shown from the register. A
  // started entry stays a candidate until its snoop is taken, so a held pick
  // never goes stale.
  logic [63:0] snoop_candidates;
  logic [63:0] snoop_open;
  logic        snoop_held;
  logic [5:0]  snoop_pick;
  logic [5:0]  snoop_next;
  logic [5:0]  snoop_start;
  logic        snoop_load;
  logic        snoop_fire;

  always_comb begin
    snoop_candidates[WRITE_SLOTS-1:0] = entry_started[WRITE_SLOTS-1:0] & ~write_snooped;
    snoop_candidates[63:32] = entry_started[READ_BASE +: READ_SLOTS] & ~read_snooped;
    snoop_open = snoop_candidates;
    if (snoop_held) begin
      snoop_open[snoop_pick] = 1'b0;
    end
  end

  assign snoop_next = 6'(rotate_pick({64'b0, snoop_open}, {1'b0, snoop_start}));
  assign snoop_load = !snoop_held || snp_ready;
  assign snp_valid = snoop_held;
  assign snp_cmd = snoop_pick[5] ? SNOOP_PROBE : SNOOP_FLUSH;
  assign snp_tag = snoop_pick;
  assign snp_addr = entry_line[7'(snoop_pick)];
  assign snoop_fire = snoop_held && snp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_held <= 1'b0;
      snoop_start <= '0;
    end else if (snoop_load) begin
      snoop_held <= snoop_open != '0;
      if (snoop_open != '0) begin
        snoop_start <= snoop_next + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_load) begin
      snoop_pick <= snoop_next;
    end
  end

  // MEMORY READ ISSUE
  // The pick is registered and its read is shown from the register. An
  // entry stays a candidate until its read is issued, so a held pick never
  // goes stale.
  logic [ENTRIES-1:0] read_candidates;
  logic [ENTRIES-1:0] read_open;
  logic               read_held;
  entry_t             read_pick;
  entry_t             read_next;
  logic [6:0]         read_start;
  logic               read_load;
  logic               read_issue;
  logic               read_slot_issue;          // memory read of a read slot issued now
  logic               sequence_command;

  always_comb begin
    for (int slot = 0; slot < WRITE_SLOTS; slot++) begin
      read_candidates[slot] = entry_valid[slot] && write_answered[slot] && !write_hit[slot] && !write_full[slot] && !write_victim_data[slot] && !write_read_issued[slot];
    end
    read_candidates[READ_BASE +: READ_SLOTS] = entry_started[READ_BASE +: READ_SLOTS] & ~read_memory_issued;
    read_candidates[FILL_BASE +: FILL_ENTRIES] = entry_started[FILL_BASE +: FILL_ENTRIES] & ~fill_read_issued;
    read_open = read_candidates;
    if (read_held) begin
      read_open[read_pick] = 1'b0;
    end
  end

  assign read_next = rotate_pick({56'b0, read_open}, read_start);
  assign sequence_command = stream_start || start_deferred || start_write || start_victim;
  assign read_issue = !sequence_command && read_held && cmd_ready;
  assign read_slot_issue = read_issue && read_pick >= entry_t'(READ_BASE) && read_pick < entry_t'(FILL_BASE);
  assign read_load = !read_held || read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      read_start <= '0;
    end else if (read_load) begin
      read_held <= read_open != '0;
      if (read_open != '0) begin
        read_start <= (read_next == entry_t'(ENTRIES - 1)) ? 7'd0 : read_next + 7'd1;
      end
    end
  end

  logic  read_line_clk;
  line_t read_line;

  hds_clock_gate u_read_line_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_line_clk)
  );

  always_ff @(posedge read_line_clk) begin
    read_pick <= read_next;
    read_line <= entry_line[read_next];
  end

  // Each kind of command selects its line from its own pick, and the
  // decision between them comes last. The line of a read slot's answer is
  // looked up as the answer moves into the port's check stage, which holds
  // it as long as the answer waits.
  logic  answer_load;
  logic  answer_line_clk;
  line_t answer_line;

  assign answer_load = !snpr_valid || snpr_ready;

  hds_clock_gate u_answer_line_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_line_clk)
  );

  always_ff @(posedge answer_line_clk) begin
    answer_line <= entry_line[READ_BASE[6:0] + 7'(snpr_next_tag[4:0])];
  end

  always_comb begin
    cmd_valid = sequence_command || read_held;
    cmd_write = sequence_command;
    cmd_tag = start_tag;
    cmd_addr = read_line;
    if (start_victim) begin
      cmd_addr = head_line;
    end
    if (start_write) begin
      cmd_addr = write_line;
    end
    if (start_deferred) begin
      cmd_addr = deferred_line;
    end
    if (stream_start) begin
      cmd_addr = answer_line;
    end
    if (!sequence_command) begin
      cmd_tag = {TAG_WRITE, read_pick[4:0]};
      if (read_pick >= entry_t'(READ_BASE)) begin
        cmd_tag = {TAG_READ, read_pick[4:0]};
      end
      if (read_pick >= entry_t'(FILL_BASE)) begin
        cmd_tag = {TAG_FILL, 2'b00, read_pick[2:0]};
      end
    end
  end

  // WRITE LINE ORDER
  slot_t      order [WRITE_SLOTS];
  logic [5:0] order_head;
  logic [5:0] order_tail;
  slot_t      order_first;
  logic       order_pop;

  assign order_first = order[order_head[4:0]];
  assign order_pop = order_head != order_tail && write_answered[order_first];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (order_pop) begin
        order_head <= order_head + 6'd1;
      end
      if (line_table && stage_write) begin
        order_tail <= order_tail + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_table && stage_write) begin
      order[order_tail[4:0]] <= stage_slot;
    end
  end

  // FREEING
  logic [WRITE_SLOTS-1:0]  write_free_ready;
  logic                    write_free;
  slot_t                   write_free_slot;
  logic [VICTIM_SLOTS-1:0] victim_free_ready;
  logic                    victim_free_now;
  slot_t                   victim_free_slot;
  logic                    read_drop;
  logic                    completion_fire;
  logic [READ_SLOTS-1:0]   read_ready_view;

  assign write_free_ready = entry_valid[WRITE_SLOTS-1:0] & write_done & entry_released[WRITE_SLOTS-1:0];
  assign write_free = write_free_ready != '0;
  assign write_free_slot = 5'(lowest({96'b0, write_free_ready}));
  assign victim_free_ready = victim_busy & victim_filled & (victim_done | victim_dropped) & ~victim_queued & ~victim_copy_pending;
  assign victim_free_now = victim_free_ready != '0;
  assign victim_free_slot = 5'(lowest({96'b0, victim_free_ready}));

  // COMPLETIONS
  always_comb begin
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      read_ready_view[slot] = read_busy[slot] && !read_presented[slot] && (read_unmapped[slot] || (read_answered[slot] && read_memory_done[slot] && !read_writeback[slot] && !read_writeback_port[slot] && entry_released[READ_BASE + slot] && !read_copy_wait[slot]));
    end
  end

  assign completion_valid = read_ready_view[read_head] && !read_discard[read_head];
  assign read_drop = read_ready_view[read_head] && read_discard[read_head];
  assign completion_fire = completion_valid && completion_ready;
  assign completion_last = read_last[read_head];
  assign completion_unmapped = read_unmapped[read_head];
  assign completion_slot = read_head;
  assign completion_cache = read_hit[read_head] || read_victim_data[read_head];
  assign completion_poison = completion_cache ? read_cache_poison[read_head] : read_memory_poison[read_head];
  assign completion_pio_mark = read_pio_mark[read_head];
  assign completion_pio_reached = read_pio_reached[read_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_tail_select <= READ_SLOTS'(1);
    end else begin
      if (completion_fire || read_drop) begin
        read_head <= read_head + 5'd1;
      end
      if (line_take && !stage_write) begin
        read_tail <= read_tail + 5'd1;
        read_tail_select <= {read_tail_select[READ_SLOTS-2:0], read_tail_select[READ_SLOTS-1]};
      end
    end
  end

  // READ METADATA
  // Completions leave in slot order, and the lines of a request follow each
  // other with one tag and consecutive addresses. A line that continues the
  // line taken before it keeps no tag or address, and the head rebuilds them
  // from the line that left before it. Only the first line of a run takes a
  // run entry, and read lines wait while all run entries are taken.
  logic [7:0]        expected_tag;
  logic [63:6]       expected_address;
  logic              stage_continued;
  logic              run_push;
  logic              run_pop;
  logic [RUN_BITS:0] run_head;
  logic [RUN_BITS:0] run_tail;
  logic [7:0]        running_tag;
  logic [63:6]       running_address;
  logic              head_continued;
  logic              read_leave;

  assign stage_continued = stage_tag == expected_tag && stage_bus_address == expected_address;
  assign run_full = run_tail - run_head == (RUN_BITS + 1)'(READ_RUNS);
  assign run_push = line_take && !stage_write && !stage_continued;
  assign head_continued = read_continued[read_head];
  assign completion_tag = head_continued ? running_tag : run_tag[run_head[RUN_BITS-1:0]];
  assign completion_address = head_continued ? running_address : run_bus_address[run_head[RUN_BITS-1:0]];
  assign read_leave = completion_fire || read_drop;
  assign run_pop = read_leave && !head_continued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_tag <= 8'd0;
      expected_address <= '0;
      running_tag <= 8'd0;
      running_address <= '0;
      run_head <= '0;
      run_tail <= '0;
    end else begin
      if (line_take && !stage_write) begin
        expected_tag <= stage_tag;
        expected_address <= stage_bus_address + 58'd1;
      end
      if (read_leave) begin
        running_tag <= completion_tag;
        running_address <= completion_address + 58'd1;
      end
      if (run_push) begin
        run_tail <= run_tail + 1'b1;
      end
      if (run_pop) begin
        run_head <= run_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_take && !stage_write) begin
      read_continued[read_tail] <= stage_continued;
      read_last[read_tail] <= stage_last;
    end
  end

  for (genvar run = 0; run < READ_RUNS; run++) begin : g_read_run
    logic run_clk;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (run_push && run_tail[RUN_BITS-1:0] == RUN_BITS'(run)),
      .test_enable (scan_en),
      .gated_clk   (run_clk)
    );

    logic [7:0]  tag;
    logic [63:6] bus_address;

    always_ff @(posedge run_clk) begin
      tag <= stage_tag;
      bus_address <= stage_bus_address;
    end

    assign run_tag[run] = tag;
    assign run_bus_address[run] = bus_address;
  end

  // ENTRY LINES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_line
    logic line_clk;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    line_t value;

    always_ff @(posedge line_clk) begin
      value <= search_line;
    end

    assign entry_line[entry] = value;
  end

  for (genvar slot = 0; slot < VICTIM_SLOTS; slot++) begin : g_victim_line
    logic line_clk;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (victim_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    line_t value;

    always_ff @(posedge line_clk) begin
      value <= search_line;
    end

    assign victim_line[slot] = value;
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_tail <= '0;
      entry_released <= '0;
      entry_blocked <= '0;
      entry_successor_valid <= '0;
      entry_victim_wait <= '0;
    end else begin
      entry_blocked <= entry_blocked & ~wake;
      entry_released <= entry_released | release_low_bit | release_high_bit;

      // victim commands clear the waits on them
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (victim_issue && entry_victim[entry] == victim_head) begin
          entry_victim_wait[entry] <= 1'b0;
        end
      end

      // victim arrival marks waiting entries of its line
      if (victim_arrive && !victim_drop_now) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (waiting_match[entry]) begin
            entry_victim_wait[entry] <= 1'b1;
          end
        end
      end

      // new entry
      if (search_entry) begin
        entry_valid[search_index] <= 1'b1;
        entry_tail[search_index] <= 1'b1;
        entry_released[search_index] <= 1'b0;
        entry_blocked[search_index] <= new_blocked;
        entry_successor_valid[search_index] <= 1'b0;
        entry_victim_wait[search_index] <= new_victim_wait;
        if (predecessor_found) begin
          entry_tail[predecessor] <= 1'b0;
        end
        if (new_blocked) begin
          entry_successor_valid[predecessor] <= 1'b1;
        end
      end

      // frees
      if (write_free) begin
        entry_valid[7'(write_free_slot)] <= 1'b0;
        entry_tail[7'(write_free_slot)] <= 1'b0;
      end
      if (read_slot_free_valid) begin
        entry_valid[READ_BASE + 32'(read_slot_free)] <= 1'b0;
        entry_tail[READ_BASE + 32'(read_slot_free)] <= 1'b0;
      end
      if (read_drop) begin
        entry_valid[READ_BASE + 32'(read_head)] <= 1'b0;
        entry_tail[READ_BASE + 32'(read_head)] <= 1'b0;
      end
      for (int fill = 0; fill < FILL_ENTRIES; fill++) begin
        if (entry_valid[FILL_BASE + fill] && fill_done[fill] && entry_released[FILL_BASE + fill]) begin
          entry_valid[FILL_BASE + fill] <= 1'b0;
          entry_tail[FILL_BASE + fill] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_entry && new_blocked) begin
      entry_successor[predecessor] <= search_index;
    end
    if (search_entry) begin
      entry_victim[search_index] <= new_victim;
    end
    if (victim_arrive && !victim_drop_now) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (waiting_match[entry]) begin
          entry_victim[entry] <= victim_new;
        end
      end
    end
  end

  // WRITE SLOT UPDATE
  logic answer_write_end;
  logic answer_read_end;

  assign answer_write_end = answer_end && !answer_read;
  assign answer_read_end = answer_end && answer_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_snooped <= '0;
      write_answered <= '0;
      write_ordered <= '0;
      write_issued <= '0;
      write_done <= '0;
      write_read_issued <= '0;
      write_merge_ready <= '0;
      write_victim_data <= '0;
      write_copy_wait <= '0;
    end else begin
      if (line_table && stage_write) begin
        write_snooped[stage_slot] <= 1'b0;
        write_answered[stage_slot] <= 1'b0;
        write_ordered[stage_slot] <= 1'b0;
        write_issued[stage_slot] <= 1'b0;
        write_done[stage_slot] <= 1'b0;
        write_read_issued[stage_slot] <= 1'b0;
        write_merge_ready[stage_slot] <= 1'b0;
        write_victim_data[stage_slot] <= 1'b0;
        write_copy_wait[stage_slot] <= 1'b0;
      end
      if (snoop_fire && !snoop_pick[5]) begin
        write_snooped[snoop_pick[4:0]] <= 1'b1;
      end
      if (answer_write_end) begin
        write_answered[answer_slot] <= 1'b1;
        if (answer_hit) begin
          write_merge_ready[answer_slot] <= 1'b1;
        end
      end
      if (order_pop) begin
        write_ordered[order_first] <= 1'b1;
      end
      if (read_issue && read_pick < entry_t'(READ_BASE)) begin
        write_read_issued[read_pick[4:0]] <= 1'b1;
      end
      if (memory_fire && memory_kind == TAG_WRITE && rd_last) begin
        write_merge_ready[memory_slot] <= 1'b1;
      end
      if (sequence_start && start_write) begin
        write_issued[write_pick] <= 1'b1;
      end
      if (port_pop && port_pop_kind == SEQUENCE_WRITE) begin
        write_done[port_pop_slot] <= 1'b1;
      end
      if (victim_arrive && victim_copy_now && active_write) begin
        write_copy_wait[active[4:0]] <= 1'b1;
      end
      if (copy_finish && !copy_write_to_read) begin
        write_victim_data[copy_write_slot] <= 1'b1;
        write_merge_ready[copy_write_slot] <= 1'b1;
        if (write_copy_victim[copy_write_slot] == copy_write_victim) begin
          write_copy_wait[copy_write_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_table && stage_write) begin
      write_full[stage_slot] <= stage_full;
    end
    if (answer_write_end) begin
      write_hit[answer_slot] <= answer_hit;
      if (answer_hit) begin
        write_merge_poison[answer_slot] <= answer_poison_full;
      end
    end
    if (memory_fire && memory_kind == TAG_WRITE && !rd_last) begin
      write_merge_poison[memory_slot][3:0] <= rd_poisoned;
    end
    if (memory_fire && memory_kind == TAG_WRITE && rd_last) begin
      write_merge_poison[memory_slot][7:4] <= rd_poisoned;
    end
    if (victim_arrive && victim_copy_now && active_write) begin
      write_copy_victim[active[4:0]] <= victim_new;
    end
    if (copy_finish && !copy_write_to_read) begin
      write_merge_poison[copy_write_slot] <= victim_poison[copy_write_victim];
    end
  end

  // READ SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= '0;
      read_presented <= '0;
      read_discard <= '0;
      read_snooped <= '0;
      read_answered <= '0;
      read_memory_issued <= '0;
      read_memory_done <= '0;
      read_writeback <= '0;
      read_newer_victim <= '0;
      read_writeback_port <= '0;
      read_copy_wait <= '0;
      read_victim_data <= '0;
    end else begin
      // Whole-vector updates come first, so that the per-slot writes below override them.
      if (!link_up) begin
        read_discard <= read_discard | (read_busy & ~read_presented);
      end
      read_writeback <= read_writeback & ~writeback_cancel;
      read_newer_victim <= read_newer_victim | read_victim_match;

      if (line_take && !stage_write) begin
        read_busy[read_tail] <= 1'b1;
        read_presented[read_tail] <= 1'b0;
        read_discard[read_tail] <= !link_up || stage_discard;
        read_snooped[read_tail] <= 1'b0;
        read_answered[read_tail] <= 1'b0;
        read_memory_issued[read_tail] <= 1'b0;
        read_memory_done[read_tail] <= 1'b0;
        read_writeback[read_tail] <= 1'b0;
        read_newer_victim[read_tail] <= 1'b0;
        read_writeback_port[read_tail] <= 1'b0;
        read_copy_wait[read_tail] <= 1'b0;
        read_victim_data[read_tail] <= 1'b0;
      end
      if (completion_fire) begin
        read_presented[read_head] <= 1'b1;
      end
      if (read_drop) begin
        read_busy[read_head] <= 1'b0;
      end
      if (read_slot_free_valid) begin
        read_busy[read_slot_free] <= 1'b0;
      end
      if (snoop_fire && snoop_pick[5]) begin
        read_snooped[snoop_pick[4:0]] <= 1'b1;
      end
      if (read_issue && read_pick >= entry_t'(READ_BASE) && read_pick < entry_t'(FILL_BASE)) begin
        read_memory_issued[read_pick[4:0]] <= 1'b1;
      end
      if (memory_fire && memory_kind == TAG_READ && rd_last) begin
        read_memory_done[memory_slot] <= 1'b1;
      end

      // A dirty probe is not written back when a newer victim of the line came in.
      if (answer_read_end) begin
        read_answered[answer_slot] <= 1'b1;
        if (answer_hit && !(sequence_busy && sequence_kind == SEQUENCE_STREAM) && !read_newer_victim[answer_slot] && !read_victim_match[answer_slot]) begin
          read_writeback[answer_slot] <= 1'b1;
        end
      end
      if (sequence_start && start_deferred) begin
        read_writeback[deferred_pick] <= 1'b0;
        read_writeback_port[deferred_pick] <= 1'b1;
      end
      if (stream_start) begin
        read_writeback_port[answer_slot] <= 1'b1;
      end
      if (port_pop && port_pop_kind == SEQUENCE_DEFERRED) begin
        read_writeback_port[port_pop_slot] <= 1'b0;
      end
      if (victim_arrive && victim_copy_now && !active_write) begin
        read_copy_wait[active[4:0]] <= 1'b1;
      end
      if (copy_finish && copy_write_to_read) begin
        read_victim_data[copy_write_slot] <= 1'b1;
        if (read_copy_victim[copy_write_slot] == copy_write_victim) begin
          read_copy_wait[copy_write_slot] <= 1'b0;
        end
      end
    end
  end

  // PIO lines keep leaving while a read line waits, so pio_passed can run 64
  // or more lines past the mark, where the 7-bit compare reads the line as
  // waiting again. The flag is set when pio_passed steps onto the mark and
  // holds until the mark is written again.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      if (!rst_n || (line_take && !stage_write && read_tail_select[slot])
          || (answer_read_end && answer_slot == slot_t'(slot))) begin
        read_pio_reached[slot] <= 1'b0;
      end else if (read_pio_mark[slot] == pio_passed) begin
        read_pio_reached[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_take && !stage_write) begin
      read_unmapped[read_tail] <= stage_unmapped;
      read_pio_mark[read_tail] <= pio_write_count;
    end
    if (answer_read_end) begin
      read_hit[answer_slot] <= answer_hit;
      read_pio_mark[answer_slot] <= pio_write_count;
      if (answer_hit) begin
        read_cache_poison[answer_slot] <= answer_poison_full;
      end
    end
    if (memory_fire && memory_kind == TAG_READ && !rd_last) begin
      read_memory_poison[memory_slot][3:0] <= rd_poisoned;
    end
    if (memory_fire && memory_kind == TAG_READ && rd_last) begin
      read_memory_poison[memory_slot][7:4] <= rd_poisoned;
    end
    if (victim_arrive && victim_copy_now && !active_write) begin
      read_copy_victim[active[4:0]] <= victim_new;
    end
    if (copy_finish && copy_write_to_read) begin
      read_cache_poison[copy_write_slot] <= victim_poison[copy_write_victim];
    end
  end

  // FILL UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_issued <= '0;
      fill_done <= '0;
    end else begin
      if (fill_arrive) begin
        fill_read_issued[fill_new] <= 1'b0;
        fill_done[fill_new] <= 1'b0;
      end
      if (read_issue && read_pick >= entry_t'(FILL_BASE)) begin
        fill_read_issued[read_pick[2:0]] <= 1'b1;
      end
      if (memory_fire && memory_kind == TAG_FILL && rd_last) begin
        fill_done[rd_tag[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_arrive) begin
      fill_entry_tag[fill_new] <= req_tag;
    end
  end

  // VICTIM UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_busy <= '0;
      victim_filled <= '0;
      victim_newest <= '0;
      victim_dropped <= '0;
      victim_issued <= '0;
      victim_done <= '0;
      victim_queued <= '0;
      victim_copy_pending <= '0;
      victim_order_head <= '0;
      victim_order_tail <= '0;
    end else begin
      if (victim_arrive) begin
        victim_newest <= victim_newest & ~match_victim;
        victim_busy[victim_new] <= 1'b1;
        victim_filled[victim_new] <= 1'b0;
        victim_newest[victim_new] <= 1'b1;
        victim_dropped[victim_new] <= victim_drop_now;
        victim_issued[victim_new] <= 1'b0;
        victim_done[victim_new] <= 1'b0;
        victim_queued[victim_new] <= 1'b1;
        victim_copy_pending[victim_new] <= victim_copy_now;
        victim_order_tail <= victim_order_tail + 6'd1;
      end
      if (victim_beat && req_last) begin
        victim_filled[victim_slot] <= 1'b1;
      end
      if (victim_issue) begin
        victim_issued[victim_head] <= 1'b1;
      end
      if (victim_advance) begin
        victim_queued[victim_head] <= 1'b0;
        victim_order_head <= victim_order_second;
      end
      if (port_pop && port_pop_kind == SEQUENCE_VICTIM) begin
        victim_done[port_pop_slot] <= 1'b1;
      end
      if (copy_finish) begin
        victim_copy_pending[copy_write_victim] <= 1'b0;
      end
      if (victim_free_now) begin
        victim_busy[victim_free_slot] <= 1'b0;
        victim_newest[victim_free_slot] <= 1'b0;
      end
    end
  end

  // READS THAT HOLD VICTIM WRITES
  // A victim accepted after a read of its line was answered, while that
  // read's memory read is still to be issued, marks the read slot. No victim
  // write starts while any slot is marked, so victim writes keep acceptance
  // order and each waits for the reads that are older than it.
  logic [READ_SLOTS-1:0] read_issue_now;

  assign read_issue_now = read_slot_issue ? READ_SLOTS'(1) << read_pick[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_victim_hold <= '0;
    end else begin
      read_victim_hold <= (read_victim_hold | (victim_arrive ? read_order_match : '0)) & ~read_issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_arrive) begin
      victim_order[victim_order_tail[4:0]] <= victim_new;
      victim_copy_to_read[victim_new] <= !active_write;
      victim_copy_slot[victim_new] <= active[4:0];
    end
    for (int beat = 0; beat < 4; beat++) begin
      if (victim_beat && victim_beat_index == 2'(beat)) begin
        victim_poison[victim_slot][2*beat +: 2] <= req_poisoned;
      end
    end
  end

  // EVENTS TO THE RECEIVE SIDE, THE FABRIC PORT AND THE REGISTERS
  logic [3:0] corrected_now;
  logic [3:0] uncorrectable_now;

  always_comb begin
    corrected_now = 4'd0;
    uncorrectable_now = 4'd0;
    for (int word = 0; word < 4; word++) begin
      corrected_now = corrected_now + 4'(memory_fire && rd_corrected[word]);
      uncorrectable_now = uncorrectable_now + 4'(memory_fire && rd_poisoned[word]);
    end
    for (int word = 0; word < 2; word++) begin
      corrected_now = corrected_now + 4'(request_fire && req_corrected[word]) + 4'(answer_fire && snpr_corrected[word]);
      uncorrectable_now = uncorrectable_now + 4'(request_fire && req_poisoned[word]) + 4'(answer_fire && snpr_poisoned[word]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
      flush_done_valid <= 1'b0;
      victim_free <= 1'b0;
      corrected_count <= 4'd0;
      uncorrectable_count <= 4'd0;
    end else begin
      slot_release_valid <= write_free;
      flush_done_valid <= answer_write_end;
      victim_free <= victim_free_now;
      corrected_count <= corrected_now;
      uncorrectable_count <= uncorrectable_now;
    end
  end

  always_ff @(posedge clk) begin
    slot_release <= write_free_slot;
    flush_done_slot <= answer_slot;
  end

  // BUFFER PORTS
  // Priority on each port, highest first:
  //   u_wbuf_data   receive rows, merge reads
  //   u_wbuf_merge  copies, flush rows, merge reads, memory rows
  //   u_rbuf_mem    memory rows, transmitter reads
  //   u_rbuf_cache  copies, probe rows, write-back reads, transmitter reads
  //   u_vbuf        victim rows, memory write reads, copy reads
  //   u_maskbuf     receive masks, merge reads, PIO masks
  logic rbuf_read_fire;
  logic rbuf_read_select;
  logic pio_mask_fire;

  always_comb begin
    wbuf_data_ce = wbuf_write_valid || (start_write && cmd_ready) || second_write;
    wbuf_data_we = wbuf_write_valid;
    wbuf_data_addr = wbuf_write_valid ? wbuf_write_row : {(second_write ? sequence_slot : write_pick), second_write};
    wbuf_data_wdata = wbuf_write_data;
  end

  assign memory_merge_free = !copy_write_merge && !write_merge_read && !answer_write_row;

  always_comb begin
    answer_port_free = 1'b1;
    if (answer_write_row) begin
      answer_port_free = !copy_write_merge;
    end
    if (answer_read_row) begin
      answer_port_free = !copy_write_cache;
    end
  end

  always_comb begin
    wbuf_merge_ce = 1'b0;
    wbuf_merge_we = 1'b0;
    wbuf_merge_addr = {memory_slot, rd_last};
    wbuf_merge_wdata = rd_data;
    if (memory_write_row && memory_merge_free) begin
      wbuf_merge_ce = 1'b1;
      wbuf_merge_we = 1'b1;
    end
    if (write_merge_read) begin
      wbuf_merge_ce = 1'b1;
      wbuf_merge_we = 1'b0;
      wbuf_merge_addr = {(second_write ? sequence_slot : write_pick), second_write};
    end
    if (answer_write_row) begin
      wbuf_merge_wdata = answer_row_data;
    end
    if (answer_merge_write) begin
      wbuf_merge_ce = 1'b1;
      wbuf_merge_we = 1'b1;
      wbuf_merge_addr = {answer_slot, answer_beat[1]};
    end
    if (copy_write_merge) begin
      wbuf_merge_ce = 1'b1;
      wbuf_merge_we = 1'b1;
      wbuf_merge_addr = {copy_write_slot, copy_write_half};
      wbuf_merge_wdata = vbuf_rdata;
    end
  end

  always_comb begin
    rbuf_read_ready = rbuf_read_cache ? !(copy_write_cache || answer_read_row || (sequence_start && start_deferred) || second_deferred) : !memory_read_row;
  end

  assign rbuf_read_fire = rbuf_read_valid && rbuf_read_ready;

  always_comb begin
    rbuf_mem_ce = memory_read_row || (rbuf_read_fire && !rbuf_read_cache);
    rbuf_mem_we = memory_read_row;
    rbuf_mem_addr = memory_read_row ? {memory_slot, rd_last} : rbuf_read_row;
    rbuf_mem_wdata = rd_data;
  end

  always_comb begin
    rbuf_cache_ce = 1'b0;
    rbuf_cache_we = 1'b0;
    rbuf_cache_addr = rbuf_read_row;
    rbuf_cache_wdata = answer_row_data;
    if (rbuf_read_fire && rbuf_read_cache) begin
      rbuf_cache_ce = 1'b1;
    end
    if ((sequence_start && start_deferred) || second_deferred) begin
      rbuf_cache_ce = 1'b1;
      rbuf_cache_addr = {(second_deferred ? sequence_slot : deferred_pick), second_deferred};
    end
    if (answer_read_row && answer_fire) begin
      rbuf_cache_ce = 1'b1;
      rbuf_cache_we = 1'b1;
      rbuf_cache_addr = {answer_slot, answer_beat[1]};
    end
    if (copy_write_cache) begin
      rbuf_cache_ce = 1'b1;
      rbuf_cache_we = 1'b1;
      rbuf_cache_addr = {copy_write_slot, copy_write_half};
      rbuf_cache_wdata = vbuf_rdata;
    end
  end

  assign vbuf_copy_free = !victim_row_write && !victim_issue && !second_victim;

  always_comb begin
    vbuf_ce = 1'b0;
    vbuf_we = 1'b0;
    vbuf_addr = {copy_head, copy_half};
    vbuf_wdata = {req_data, victim_low};
    if (copy_read) begin
      vbuf_ce = 1'b1;
    end
    if (victim_issue || second_victim) begin
      vbuf_ce = 1'b1;
      vbuf_addr = {(second_victim ? sequence_slot : victim_head), second_victim};
    end
    if (victim_row_write) begin
      vbuf_ce = 1'b1;
      vbuf_we = 1'b1;
      vbuf_addr = {victim_slot, victim_beat_index[1]};
    end
  end

  assign pio_mask_ready = !mask_write_valid && !mask_read;
  assign pio_mask_fire = pio_mask_valid && pio_mask_ready;

  always_comb begin
    maskbuf_ce = mask_write_valid || mask_read || pio_mask_fire;
    maskbuf_we = mask_write_valid || (!mask_read && pio_mask_write);
    maskbuf_addr = {1'b1, pio_mask_slot};
    maskbuf_wdata = pio_mask_wdata;
    if (mask_read) begin
      maskbuf_addr = {2'b00, write_pick};
    end
    if (mask_write_valid) begin
      maskbuf_addr = {2'b00, mask_write_slot};
      maskbuf_wdata = mask_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbuf_data_valid <= 1'b0;
      pio_mask_rdata_valid <= 1'b0;
    end else begin
      rbuf_data_valid <= rbuf_read_fire;
      pio_mask_rdata_valid <= pio_mask_fire && !pio_mask_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rbuf_read_fire) begin
      rbuf_read_select <= rbuf_read_cache;
    end
  end

  assign rbuf_data = rbuf_read_select ? rbuf_cache_rdata : rbuf_mem_rdata;

  // RESET SEEN
  // The initial value holds the checks off until the first reset, because
  // from a random power-up state the synchronized reset can read high before
  // the pin has acted. Only the checks use this flop.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && line_table && stage_write) begin
      assert (!entry_valid[7'(stage_slot)]);
    end
    if (rst_n && reset_seen && fill_arrive) begin
      assert (!entry_valid[FILL_BASE + 32'(fill_new)]);
    end
    if (rst_n && reset_seen && victim_arrive) begin
      assert (!victim_busy[victim_new]);
      assert ((read_order_match & (read_order_match - 1'b1)) == '0);
    end
    if (rst_n && reset_seen && merge_valid) begin
      assert (merge_ready);
    end
    if (rst_n && reset_seen && answer_merge_write) begin
      assert (!write_merge_read);
    end
  end

endmodule
