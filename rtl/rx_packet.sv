// Link receive packet layer: header decode, credits and dispatch of requests and completions.
module rx_packet
  import hds_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                  // synchronized core reset
  input  logic          scan_en,

  // DESKEWED STREAM AND LINK STATE
  input  logic          rx_word_valid,
  input  logic [127:0]  rx_word,
  input  logic          rx_aligned,
  input  logic          tx_down,                // transmit side in reset or its align set not yet sent
  output logic          link_up,

  // DMA WRITE DATA INTO U_WBUF_DATA AND U_MASKBUF ROWS 0 TO 31
  output logic          wbuf_write_valid,       // never refused
  output logic [5:0]    wbuf_write_row,         // 2 * slot + half
  output logic [255:0]  wbuf_write_data,
  output logic          mask_write_valid,       // never refused
  output logic [4:0]    mask_write_slot,
  output logic [63:0]   mask_write_data,

  // WRITE SLOT RETURNS
  input  logic          slot_release_valid,     // memory write issued
  input  logic [4:0]    slot_release,
  input  logic          slot_drop_valid,        // line dropped by translation
  input  logic [4:0]    slot_drop,
  input  logic          flush_done_valid,       // flush of the slot's line answered
  input  logic [4:0]    flush_done_slot,

  // LINES TO TRANSLATION, IN ARRIVAL ORDER
  output logic          line_valid,
  input  logic          line_ready,
  output logic          line_write,
  output logic [63:6]   line_address,
  output logic [4:0]    line_slot,              // write lines
  output logic          line_full,              // write line with all 64 bytes enabled
  output logic [7:0]    line_tag,               // read lines
  output logic          line_last,              // final line of a read request
  output logic          line_discard,           // held here during a link-down
  input  logic          translate_idle,

  // CONFIGURATION REQUESTS
  output logic          cfg_valid,
  input  logic          cfg_ready,              // done, completion queued
  output logic          cfg_write,
  output logic [7:0]    cfg_tag,
  output logic [15:0]   cfg_address,
  output logic [63:0]   cfg_data,

  // CREDITS GRANTED TO THE PARTNER
  output logic          credit_valid,
  input  logic          credit_ready,
  output logic          credit_init,
  output logic [7:0]    credit_posted,
  output logic [7:0]    credit_nonposted,

  // CREDITS GRANTED BY THE PARTNER
  output logic          partner_credit_valid,
  output logic          partner_credit_init,
  output logic [7:0]    partner_credit_posted,
  output logic [7:0]    partner_credit_nonposted,

  // PIO READS FROM THE TRANSMIT SIDE
  input  logic          pio_read_issue_valid,   // accepted from the fabric
  input  logic [5:0]    pio_read_issue_tag,
  input  logic [1:0]    pio_read_issue_length,  // words - 1
  input  logic          pio_read_issue_dropped, // accepted while the link is down
  input  logic          pio_read_sent_valid,    // PIO_RD sent on the link
  input  logic [5:0]    pio_read_sent_tag,
  output logic [3:0]    pio_read_space,         // completion words not reserved

  // PIO READ RESPONSES TO THE FABRIC
  output logic          pio_read_valid,
  input  logic          pio_read_ready,
  output logic          pio_read_error,
  output logic [5:0]    pio_read_tag,
  output logic [127:0]  pio_read_data,
  output logic [1:0]    pio_read_poison,
  output logic          pio_read_last,

  // EVENTS
  output logic          protocol_error          // one dropped packet
);

  localparam int CPL_WORDS = 8;

  // LINK STATE
  logic link_next;
  logic link_fall;

  assign link_next = rx_aligned && !tx_down;
  assign link_fall = link_up && !link_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_next;
    end
  end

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

  // INPUT REGISTER
  logic         word_valid;
  header_t      word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_word_valid && link_next;
    end
  end

  always_ff @(posedge clk) begin
    word <= header_t'(rx_word);
  end

  // WORD CLASS
  // A packet ends when its payload count runs out. Every state below is
  // cleared at a link-down, so a packet cut by it leaves nothing behind.
  logic         in_payload;
  logic [5:0]   payload_left;
  logic         header_valid;
  logic         payload_valid;
  logic         payload_last;

  assign header_valid = word_valid && !in_payload && !link_fall;
  assign payload_valid = word_valid && in_payload && !link_fall;
  assign payload_last = payload_left == 6'd1;

  // CREDITS HELD BY THE PARTNER
  logic [7:0]   posted_held;
  logic [7:0]   nonposted_held;

  // WRITE SLOTS
  logic [31:0]  slot_free;
  logic [4:0]   slot_next;
  logic [5:0]   slot_free_count;

  // REQUEST QUEUE ENTRIES
  logic [7:0]   entry_free;
  logic [2:0]   entry_next;
  logic [3:0]   entry_free_count;

  // PIO READS BY TAG
  logic [63:0]  pio_outstanding;
  logic [63:0]  pio_sent;
  logic [63:0]  pio_abort;
  logic [1:0]   pio_length [64];

  // HEADER DECODE
  // A packet is malformed when its type is not one the partner sends, its
  // length is outside the type's range, it is a request beyond the credits
  // granted, or it is a completion that matches no PIO read on the link.
  logic [3:0]   lines_touched;
  logic         kind_known;
  logic         length_good;
  logic         credit_good;
  logic         tag_good;
  logic         header_error;
  logic         has_payload;
  logic         is_request;
  logic         is_completion;
  logic [5:0]   cpl_tag;
  logic         cpl_data_good;

  assign lines_touched = 4'((7'(word.address[5:4]) + 7'(word.length) - 7'd1) >> 2) + 4'd1;
  assign cpl_tag = word.tag[5:0];
  assign cpl_data_good = word.kind == PKT_CPL_D && (word.status == CPL_OK || word.status == CPL_POISONED)
                         && word.length == 6'(pio_length[cpl_tag]) + 6'd1;
  assign is_request = word.kind == PKT_DMA_RD || word.kind == PKT_CFG_RD || word.kind == PKT_CFG_WR;
  assign is_completion = word.kind == PKT_CPL || word.kind == PKT_CPL_D;

  always_comb begin
    kind_known = 1'b1;
    length_good = 1'b0;
    case (word.kind)
      PKT_DMA_WR: length_good = word.length != 6'd0 && word.length <= 6'(DMA_WR_MAX_WORDS);
      PKT_DMA_RD: length_good = word.length != 6'd0 && word.length <= 6'(DMA_RD_MAX_WORDS);
      PKT_CFG_WR: length_good = word.length == 6'd1;
      PKT_CFG_RD: length_good = word.length == 6'd0;
      PKT_CPL:    length_good = word.length == 6'd0;
      PKT_CPL_D:  length_good = word.length != 6'd0 && word.length <= 6'(CPL_D_MAX_WORDS);
      PKT_CREDIT: length_good = word.length == 6'd0;
      default:    kind_known = 1'b0;
    endcase
  end

  assign credit_good = word.kind == PKT_DMA_WR ? posted_held >= 8'(lines_touched)
                     : is_request ? nonposted_held != 8'd0
                     : 1'b1;
  assign tag_good = !is_completion
                    || (word.tag[7:6] == 2'b00 && pio_outstanding[cpl_tag] && pio_sent[cpl_tag] && !pio_abort[cpl_tag]);
  assign header_error = !kind_known || !length_good || !credit_good || !tag_good;
  assign has_payload = word.kind == PKT_DMA_WR || word.kind == PKT_CFG_WR || word.kind == PKT_CPL_D;

  // A dropped packet skips the words that its length field names, except a
  // read, whose length counts the words asked for and which has no payload.
  logic         asks_words;
  logic [5:0]   skip_words;
  logic         header_dma_write;
  logic         header_request;
  logic         header_completion;
  logic         header_credit;

  assign asks_words = word.kind == PKT_DMA_RD || word.kind == PKT_PIO_RD;
  assign skip_words = (header_error || has_payload) && !asks_words ? word.length : 6'd0;
  assign header_dma_write = header_valid && !header_error && word.kind == PKT_DMA_WR;
  assign header_request = header_valid && !header_error && is_request;
  assign header_completion = header_valid && !header_error && is_completion;
  assign header_credit = header_valid && !header_error && word.kind == PKT_CREDIT;

  // PACKET STATE
  logic [3:0]   packet_kind;
  logic         packet_drop;
  logic [15:0]  packet_last_be;
  logic         packet_first;

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      in_payload <= 1'b0;
      payload_left <= 6'd0;
      packet_drop <= 1'b0;
    end else if (header_valid) begin
      in_payload <= skip_words != 6'd0;
      payload_left <= skip_words;
      packet_drop <= header_error;
    end else if (payload_valid) begin
      in_payload <= !payload_last;
      payload_left <= payload_left - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      packet_kind <= word.kind;
      packet_last_be <= word.last_be;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_first <= 1'b0;
    end else if (header_valid) begin
      packet_first <= 1'b1;
    end else if (payload_valid) begin
      packet_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= header_valid && header_error;
    end
  end

  // PARTNER CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_credit_valid <= 1'b0;
    end else begin
      partner_credit_valid <= header_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (header_credit) begin
      partner_credit_init <= word.address[CREDIT_INIT_BIT];
      partner_credit_posted <= word.address[CREDIT_POSTED_LSB +: 8];
      partner_credit_nonposted <= word.address[CREDIT_NONPOSTED_LSB +: 8];
    end
  end

  // DMA WRITE PAYLOAD
  // Words are packed two to a buffer row at their offset in the line, and a
  // line piece ends at the line's last word or the packet's last word.
  logic         dma_word;
  logic         dma_line_end;
  logic         line_open;
  logic [1:0]   word_offset;
  logic [63:6]  write_line;
  logic [4:0]   write_slot;
  logic [15:0]  packet_first_be;
  logic [15:0]  word_be;
  logic [63:0]  line_mask;
  logic [63:0]  line_mask_next;
  logic [127:0] even_word;
  logic [4:0]   word_slot;

  assign dma_word = payload_valid && !packet_drop && packet_kind == PKT_DMA_WR;
  assign dma_line_end = dma_word && (word_offset == 2'd3 || payload_last);
  assign word_be = (packet_first ? packet_first_be : 16'hFFFF) & (payload_last ? packet_last_be : 16'hFFFF);
  assign word_slot = line_open ? write_slot : slot_next;

  // The word's enables go in at a constant offset. A write at a variable
  // offset is read by synthesis as a shift by a negative amount, which
  // simulation of the synthesized form turns into zeros.
  always_comb begin
    line_mask_next = line_open ? line_mask : 64'd0;
    for (int offset = 0; offset < 4; offset++) begin
      if (word_offset == 2'(offset)) begin
        line_mask_next[16 * offset +: 16] = word_be;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      line_open <= 1'b0;
    end else if (dma_word) begin
      line_open <= !dma_line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (header_dma_write) begin
      word_offset <= word.address[5:4];
      write_line <= word.address[63:6];
      packet_first_be <= word.first_be;
    end else if (dma_word) begin
      word_offset <= word_offset + 2'd1;
      if (word_offset == 2'd3) begin
        write_line <= write_line + 58'd1;
      end
    end
    if (dma_word) begin
      write_slot <= word_slot;
      line_mask <= line_mask_next;
    end
    if (dma_word && !word_offset[0]) begin
      even_word <= word;
    end
  end

  // BUFFER WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_write_valid <= 1'b0;
      mask_write_valid <= 1'b0;
    end else begin
      wbuf_write_valid <= dma_word && (word_offset[0] || payload_last);
      mask_write_valid <= dma_line_end;
    end
  end

  always_ff @(posedge clk) begin
    if (dma_word) begin
      wbuf_write_row <= {word_slot, word_offset[1]};
      wbuf_write_data <= word_offset[0] ? {word, even_word} : {128'd0, word};
      mask_write_slot <= word_slot;
      mask_write_data <= line_mask_next;
    end
  end

  // SLOT FREE LIST
  logic         slot_take;
  logic         slot_discard;
  logic [31:0]  slot_free_next;
  logic [5:0]   slot_count_next;

  assign slot_take = dma_word && !line_open;
  assign slot_discard = link_fall && line_open;

  always_comb begin
    slot_free_next = slot_free;
    slot_count_next = slot_free_count;
    if (slot_take) begin
      slot_free_next[slot_next] = 1'b0;
      slot_count_next = slot_count_next - 6'd1;
    end
    if (slot_discard) begin
      slot_free_next[write_slot] = 1'b1;
      slot_count_next = slot_count_next + 6'd1;
    end
    if (slot_release_valid) begin
      slot_free_next[slot_release] = 1'b1;
      slot_count_next = slot_count_next + 6'd1;
    end
    if (slot_drop_valid) begin
      slot_free_next[slot_drop] = 1'b1;
      slot_count_next = slot_count_next + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_free_count <= 6'(WRITE_SLOTS);
      slot_next <= 5'd0;
    end else begin
      slot_free <= slot_free_next;
      slot_free_count <= slot_count_next;
      slot_next <= 5'(lowest_set(64'(slot_free_next)));
    end
  end

  // Credits keep the partner within the free slots.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && slot_take) begin
      assert (slot_free[slot_next]);
    end
  end

  // LINES WAITING FOR THEIR FLUSH
  logic [31:0]  unflushed;
  logic [31:0]  flushed_now;

  always_comb begin
    flushed_now = 32'd0;
    if (flush_done_valid) begin
      flushed_now[flush_done_slot] = 1'b1;
    end
    if (slot_drop_valid) begin
      flushed_now[slot_drop] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unflushed <= 32'd0;
    end else begin
      unflushed <= unflushed & ~flushed_now;
      if (dma_line_end) begin
        unflushed[word_slot] <= 1'b1;
      end
    end
  end

  // POSTED LINE QUEUE
  // One entry per complete DMA write line. It cannot overflow, because every
  // entry holds one of the 32 write slots.
  logic [5:0]   posted_head;
  logic [5:0]   posted_tail;
  logic         posted_empty;
  logic         posted_pop;
  logic [63:0]  posted_entry [WRITE_SLOTS];
  logic [63:0]  posted_head_entry;

  assign posted_empty = posted_head == posted_tail;
  assign posted_head_entry = posted_entry[posted_head[4:0]];

  for (genvar entry = 0; entry < WRITE_SLOTS; entry++) begin : g_posted
    logic        entry_clk;
    logic [63:0] value;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (dma_line_end && posted_tail[4:0] == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_line, word_slot, &line_mask_next};
    end

    assign posted_entry[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_head <= 6'd0;
      posted_tail <= 6'd0;
    end else begin
      if (dma_line_end) begin
        posted_tail <= posted_tail + 6'd1;
      end
      if (posted_pop) begin
        posted_head <= posted_head + 6'd1;
      end
    end
  end

  // REQUEST QUEUE
  // Entries are taken in any order and freed out of order, so a small ring of
  // entry numbers keeps the arrival order. Each entry remembers the posted
  // queue tail at its arrival, which orders it against DMA write lines.
  logic [1:0]   entry_kind [REQUEST_ENTRIES];
  logic [7:0]   entry_tag [REQUEST_ENTRIES];
  logic [63:0]  entry_address [REQUEST_ENTRIES];
  logic [5:0]   entry_length [REQUEST_ENTRIES];
  logic [5:0]   entry_mark [REQUEST_ENTRIES];
  logic [63:0]  entry_data [REQUEST_ENTRIES];
  logic [7:0]   entry_ready;
  logic [2:0]   order [REQUEST_ENTRIES];
  logic [3:0]   order_head;
  logic [3:0]   order_tail;
  logic         order_empty;
  logic [2:0]   head_entry;
  logic [2:0]   data_entry;
  logic         cfg_data_word;
  logic         entry_done;
  logic [7:0]   entry_freed;

  localparam logic [1:0] ENTRY_DMA_RD = 2'd0;
  localparam logic [1:0] ENTRY_CFG_RD = 2'd1;
  localparam logic [1:0] ENTRY_CFG_WR = 2'd2;

  assign order_empty = order_head == order_tail;
  assign head_entry = order[order_head[2:0]];
  assign cfg_data_word = payload_valid && !packet_drop && packet_kind == PKT_CFG_WR;

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_request
    logic        header_clk;
    logic        data_clk;
    logic [1:0]  kind;
    logic [7:0]  tag;
    logic [63:0] address;
    logic [5:0]  length;
    logic [5:0]  mark;
    logic [63:0] data;

    hds_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_request && entry_next == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    hds_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (cfg_data_word && data_entry == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge header_clk) begin
      kind <= word.kind == PKT_DMA_RD ? ENTRY_DMA_RD
            : word.kind == PKT_CFG_RD ? ENTRY_CFG_RD
            : ENTRY_CFG_WR;
      tag <= word.tag;
      address <= word.address;
      length <= word.length;
      mark <= posted_tail;
    end

    always_ff @(posedge data_clk) begin
      data <= word.address;
    end

    assign entry_kind[entry] = kind;
    assign entry_tag[entry] = tag;
    assign entry_address[entry] = address;
    assign entry_length[entry] = length;
    assign entry_mark[entry] = mark;
    assign entry_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (header_request) begin
      data_entry <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      entry_ready <= 8'd0;
    end else begin
      if (header_request) begin
        order[order_tail[2:0]] <= entry_next;
        order_tail <= order_tail + 4'd1;
        entry_ready[entry_next] <= word.kind != PKT_CFG_WR;
      end
      if (cfg_data_word) begin
        entry_ready[data_entry] <= 1'b1;
      end
      if (entry_done) begin
        order_head <= order_head + 4'd1;
        entry_ready[head_entry] <= 1'b0;
      end
    end
  end

  // A DMA read's entry is freed when its last line has gone, a
  // configuration request's when it is done. At a link-down every queued
  // entry is dropped, but a configuration request already presented keeps
  // its entry until it is done.
  logic [2:0]   cfg_entry;
  logic         cfg_done;
  logic         read_done;
  logic [7:0]   entry_free_next;
  logic [3:0]   entry_count_next;

  always_comb begin
    entry_freed = 8'd0;
    if (read_done) begin
      entry_freed[head_entry] = 1'b1;
    end
    if (cfg_done) begin
      entry_freed[cfg_entry] = 1'b1;
    end
    entry_free_next = entry_free | entry_freed;
    if (link_fall) begin
      entry_free_next = 8'hFF;
      if (cfg_valid && !cfg_done) begin
        entry_free_next[cfg_entry] = 1'b0;
      end
    end else if (header_request) begin
      entry_free_next[entry_next] = 1'b0;
    end
    entry_count_next = 4'd0;
    for (int entry = 0; entry < REQUEST_ENTRIES; entry++) begin
      entry_count_next = entry_count_next + 4'(entry_free_next[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 8'hFF;
      entry_free_count <= 4'(REQUEST_ENTRIES);
      entry_next <= 3'd0;
    end else begin
      entry_free <= entry_free_next;
      entry_free_count <= entry_count_next;
      entry_next <= 3'(lowest_set(64'(entry_free_next)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && header_request) begin
      assert (entry_free[entry_next]);
    end
  end

  // DISPATCH IN ARRIVAL ORDER
  // The request at the head of the order ring goes once every DMA write line
  // that arrived before it has gone, otherwise the oldest line goes.
  // Configuration requests also wait until translation is empty, and nothing
  // after them moves until they are done, so a register or map write lands
  // between the packets around it.
  logic         request_turn;
  logic         line_load;
  logic         line_free;
  logic [3:0]   read_lines;
  logic [3:0]   read_line_count;
  logic [1:0]   head_kind;
  logic [63:0]  head_address;
  logic         read_turn;
  logic         cfg_turn;

  assign head_kind = entry_kind[head_entry];
  assign head_address = entry_address[head_entry];
  assign read_lines = 4'((7'(head_address[5:4]) + 7'(entry_length[head_entry]) - 7'd1) >> 2) + 4'd1;
  assign request_turn = !order_empty && entry_ready[head_entry] && entry_mark[head_entry] == posted_head;
  assign read_turn = request_turn && head_kind == ENTRY_DMA_RD && !cfg_valid;
  assign cfg_turn = request_turn && head_kind != ENTRY_DMA_RD && !cfg_valid && !line_valid && translate_idle;
  assign line_free = !line_valid || line_ready;
  assign posted_pop = line_free && !request_turn && !posted_empty && !cfg_valid;
  assign line_load = posted_pop || (line_free && read_turn);
  assign cfg_done = cfg_valid && cfg_ready;
  assign read_done = line_free && read_turn && read_line_count == read_lines - 4'd1;
  assign entry_done = read_done || cfg_turn;

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      read_line_count <= 4'd0;
    end else if (line_free && read_turn) begin
      read_line_count <= read_line_count == read_lines - 4'd1 ? 4'd0 : read_line_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (line_free) begin
      line_valid <= line_load;
    end
  end

  always_ff @(posedge clk) begin
    if (posted_pop) begin
      line_write <= 1'b1;
      line_address <= posted_head_entry[63:6];
      line_slot <= posted_head_entry[5:1];
      line_full <= posted_head_entry[0];
      line_last <= 1'b0;
    end else if (line_free && read_turn) begin
      line_write <= 1'b0;
      line_address <= read_line_count == 4'd0 ? head_address[63:6] : line_address + 58'd1;
      line_tag <= entry_tag[head_entry];
      line_last <= read_line_count == read_lines - 4'd1;
    end
  end

  // A read line that waits here while the link is down belongs to a request
  // that the partner has dropped, so it is marked for its completion to be
  // dropped too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_discard <= 1'b0;
    end else begin
      line_discard <= (line_discard && !line_free) || !link_up;
    end
  end

  // CONFIGURATION REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_turn) begin
      cfg_valid <= 1'b1;
    end else if (cfg_done) begin
      cfg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_turn) begin
      cfg_entry <= head_entry;
      cfg_write <= head_kind == ENTRY_CFG_WR;
      cfg_tag <= entry_tag[head_entry];
      cfg_address <= head_address[15:0];
      cfg_data <= entry_data[head_entry];
    end
  end

  // CREDITS GRANTED TO THE PARTNER
  // The first credit packet after a link-up carries the free slots and
  // entries. Later returns collect the credits freed since the last packet.
  logic         credit_sent;
  logic         init_done;
  logic [7:0]   posted_return;
  logic [7:0]   nonposted_return;
  logic [5:0]   return_wait;
  logic [1:0]   posted_freed;
  logic         nonposted_freed;
  logic         return_due;
  logic [7:0]   posted_return_next;
  logic [7:0]   nonposted_return_next;

  assign posted_freed = 2'(slot_release_valid) + 2'(slot_drop_valid);
  assign nonposted_freed = (read_done || cfg_done) && link_up;
  assign credit_sent = credit_valid && credit_ready;
  assign return_due = (posted_return_next >= 8'(CREDIT_BATCH) || nonposted_return_next != 8'd0
                       || (return_wait == 6'(CREDIT_WAIT_CYCLES - 1) && posted_return_next != 8'd0));

  always_comb begin
    posted_return_next = posted_return + 8'(posted_freed);
    nonposted_return_next = nonposted_return + 8'(nonposted_freed);
    if (credit_sent) begin
      posted_return_next = credit_init ? 8'(posted_freed) : posted_return_next - credit_posted;
      nonposted_return_next = credit_init ? 8'(nonposted_freed) : nonposted_return_next - credit_nonposted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      init_done <= 1'b0;
      credit_valid <= 1'b0;
      credit_init <= 1'b0;
      return_wait <= 6'd0;
    end else begin
      if (credit_sent && credit_init) begin
        init_done <= 1'b1;
      end
      if (credit_valid && !credit_sent) begin
        credit_valid <= 1'b1;
      end else if (link_up && !init_done && !credit_sent) begin
        credit_valid <= 1'b1;
        credit_init <= 1'b1;
      end else begin
        credit_valid <= link_up && (init_done || credit_sent) && return_due;
        credit_init <= 1'b0;
      end
      if (posted_return_next == 8'd0 || (credit_valid && !credit_sent)) begin
        return_wait <= 6'd0;
      end else if (return_wait != 6'(CREDIT_WAIT_CYCLES - 1)) begin
        return_wait <= return_wait + 6'd1;
      end
    end
  end

  // The counts of a waiting credit packet follow the credits as they are
  // freed, so the packet always carries what is due when it leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_return <= 8'd0;
      nonposted_return <= 8'd0;
    end else begin
      posted_return <= posted_return_next;
      nonposted_return <= nonposted_return_next;
    end
  end

  always_comb begin
    if (credit_init) begin
      credit_posted = 8'(slot_free_count);
      credit_nonposted = 8'(entry_free_count);
    end else begin
      credit_posted = posted_return;
      credit_nonposted = nonposted_return;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      posted_held <= 8'd0;
      nonposted_held <= 8'd0;
    end else begin
      posted_held <= (credit_sent && credit_init ? 8'd0 : posted_held)
                     + (credit_sent ? credit_posted : 8'd0)
                     - (header_dma_write ? 8'(lines_touched) : 8'd0);
      nonposted_held <= (credit_sent && credit_init ? 8'd0 : nonposted_held)
                        + (credit_sent ? credit_nonposted : 8'd0)
                        - (header_request ? 8'd1 : 8'd0);
    end
  end

  // PIO READ TRACKING
  // Completion words are reserved when a PIO_RD leaves, so the words of
  // every completion have room while they wait for earlier flushes.
  logic         cpl_word;
  logic         cpl_commit;
  logic         cpl_is_error;
  logic [5:0]   cpl_current;
  logic         cpl_current_error;
  logic [31:0]  cpl_snapshot;
  logic         abort_pick;
  logic [5:0]   abort_tag;
  logic [63:0]  pio_cleared;
  logic [3:0]   space_next;
  logic         out_pop;

  assign cpl_is_error = !cpl_data_good;
  assign cpl_word = payload_valid && !packet_drop && packet_kind == PKT_CPL_D && !cpl_current_error;
  assign cpl_commit = (header_completion && cpl_is_error) || (cpl_word && payload_last);

  always_ff @(posedge clk) begin
    if (header_completion) begin
      cpl_current <= cpl_tag;
      cpl_current_error <= cpl_is_error;
      cpl_snapshot <= unflushed & ~flushed_now;
    end else begin
      cpl_snapshot <= cpl_snapshot & ~flushed_now;
    end
  end

  // The next aborted read is picked a cycle ahead, and a pick is used only
  // while its abort is still pending.
  logic [5:0]   abort_next;

  always_ff @(posedge clk) begin
    abort_next <= lowest_set(pio_abort & ~pio_cleared);
  end

  assign abort_tag = abort_next;

  always_comb begin
    pio_cleared = 64'd0;
    if (cpl_commit) begin
      pio_cleared[header_completion ? cpl_tag : cpl_current] = 1'b1;
    end
    if (abort_pick) begin
      pio_cleared[abort_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pio_outstanding <= 64'd0;
      pio_sent <= 64'd0;
      pio_abort <= 64'd0;
    end else begin
      pio_outstanding <= pio_outstanding & ~pio_cleared;
      pio_sent <= pio_sent & ~pio_cleared;
      pio_abort <= (pio_abort | (link_fall ? pio_outstanding & ~pio_cleared : 64'd0)) & ~pio_cleared;
      if (pio_read_issue_valid) begin
        pio_outstanding[pio_read_issue_tag] <= 1'b1;
        pio_sent[pio_read_issue_tag] <= 1'b0;
        pio_abort[pio_read_issue_tag] <= pio_read_issue_dropped || !link_next;
      end
      if (pio_read_sent_valid) begin
        pio_sent[pio_read_sent_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pio_read_issue_valid) begin
      pio_length[pio_read_issue_tag] <= pio_read_issue_length;
    end
  end

  // Space changes: minus a request's words when it leaves, plus the words a
  // completion does not use, plus one for every word handed to the fabric,
  // plus the reservation of a read that ends by abort.
  always_comb begin
    space_next = pio_read_space;
    if (pio_read_sent_valid) begin
      space_next = space_next - 4'(pio_length[pio_read_sent_tag]) - 4'd1;
    end
    if (header_completion && cpl_is_error) begin
      space_next = space_next + 4'(pio_length[cpl_tag]);
    end
    if (out_pop) begin
      space_next = space_next + 4'd1;
    end
    if (abort_pick && pio_sent[abort_tag]) begin
      space_next = space_next + 4'(pio_length[abort_tag]) + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pio_read_space <= 4'(CPL_WORDS);
    end else begin
      pio_read_space <= space_next;
    end
  end

  // COMPLETION WORDS
  // Words are written at a tail that becomes visible only with the last word
  // of the completion, so a completion cut by a link-down is never seen.
  logic [3:0]   cpl_tail;
  logic [3:0]   cpl_visible;
  logic [3:0]   cpl_head;
  logic         cpl_write;
  logic [137:0] cpl_entry [CPL_WORDS];
  logic [31:0]  cpl_wait [CPL_WORDS];
  logic [137:0] cpl_write_entry;
  logic [137:0] cpl_head_entry;
  logic         cpl_head_ready;
  logic [1:0]   cpl_word_index;
  logic [7:0]   packet_poison;

  assign cpl_write = (header_completion && cpl_is_error) || cpl_word;
  assign cpl_head_entry = cpl_entry[cpl_head[2:0]];
  assign cpl_head_ready = cpl_head != cpl_visible && cpl_wait[cpl_head[2:0]] == 32'd0;

  always_ff @(posedge clk) begin
    if (header_completion) begin
      cpl_word_index <= 2'd0;
      packet_poison <= word.poison_half;
    end else if (cpl_word) begin
      cpl_word_index <= cpl_word_index + 2'd1;
    end
  end

  always_comb begin
    if (header_valid) begin
      cpl_write_entry = {1'b1, 1'b1, cpl_tag, 2'b00, 128'd0};
    end else begin
      cpl_write_entry = {1'b0, payload_last, cpl_current, packet_poison[2 * cpl_word_index +: 2], word};
    end
  end

  for (genvar entry = 0; entry < CPL_WORDS; entry++) begin : g_completion
    logic         entry_clk;
    logic [137:0] value;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (cpl_write && cpl_tail[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= cpl_write_entry;
    end

    assign cpl_entry[entry] = value;

    always_ff @(posedge clk) begin
      if (cpl_write && cpl_tail[2:0] == 3'(entry)) begin
        cpl_wait[entry] <= header_valid ? unflushed & ~flushed_now : cpl_snapshot & ~flushed_now;
      end else begin
        cpl_wait[entry] <= cpl_wait[entry] & ~flushed_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_tail <= 4'd0;
      cpl_visible <= 4'd0;
      cpl_head <= 4'd0;
    end else begin
      if (link_fall) begin
        cpl_tail <= cpl_visible;
      end else if (cpl_write) begin
        cpl_tail <= cpl_tail + 4'd1;
        if (cpl_commit) begin
          cpl_visible <= cpl_tail + 4'd1;
        end
      end
      if (out_pop) begin
        cpl_head <= cpl_head + 4'd1;
      end
    end
  end

  // Reserved space keeps the completion words within the buffer.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && cpl_write) begin
      assert (4'(cpl_tail - cpl_head) < 4'(CPL_WORDS));
    end
  end

  // RESPONSE OUTPUT REGISTER
  // Completions from the link go first, and reads ended by a link-down fill
  // the gaps.
  logic out_free;

  assign out_free = !pio_read_valid || pio_read_ready;
  assign out_pop = out_free && cpl_head_ready;
  assign abort_pick = out_free && !cpl_head_ready && pio_abort[abort_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pio_read_valid <= 1'b0;
    end else if (out_free) begin
      pio_read_valid <= out_pop || abort_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      pio_read_error <= cpl_head_entry[137];
      pio_read_last <= cpl_head_entry[136];
      pio_read_tag <= cpl_head_entry[135:130];
      pio_read_poison <= cpl_head_entry[129:128];
      pio_read_data <= cpl_head_entry[127:0];
    end else if (abort_pick) begin
      pio_read_error <= 1'b1;
      pio_read_last <= 1'b1;
      pio_read_tag <= abort_tag;
      pio_read_poison <= 2'b00;
      pio_read_data <= 128'd0;
    end
  end

endmodule
