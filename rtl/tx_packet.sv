// Link transmit packet layer: credits, completions and PIO requests into the 128-bit stream.
module tx_packet
  import hds_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,                  // synchronized core reset
  input  logic          scan_en,
  input  logic          link_up,
  input  logic          tx_up,                  // transmit side running, align set sent

  // CREDITS GRANTED TO THE PARTNER
  input  logic          credit_valid,
  output logic          credit_ready,
  input  logic          credit_init,
  input  logic [7:0]    credit_posted,
  input  logic [7:0]    credit_nonposted,

  // CREDITS GRANTED BY THE PARTNER
  input  logic          partner_credit_valid,
  input  logic          partner_credit_init,
  input  logic [7:0]    partner_credit_posted,
  input  logic [7:0]    partner_credit_nonposted,
  output logic          partner_initialized,

  // CONFIGURATION COMPLETIONS
  input  logic          cpl_valid,
  output logic          cpl_ready,
  input  logic          cpl_with_data,
  input  logic [7:0]    cpl_tag,
  input  logic [3:0]    cpl_status,
  input  logic [15:0]   cpl_address,
  input  logic [63:0]   cpl_data,

  // DMA READ LINES READY, IN REQUEST ORDER
  input  logic          read_line_valid,
  output logic          read_line_ready,
  input  logic [7:0]    read_line_tag,
  input  logic [63:6]   read_line_address,      // bus address of the line
  input  logic          read_line_last,
  input  logic          read_line_unmapped,
  input  logic [4:0]    read_line_slot,
  input  logic          read_line_cache,        // data in u_rbuf_cache, else u_rbuf_mem
  input  logic [7:0]    read_line_poison,       // per 64-bit word of the line
  input  logic [6:0]    read_line_pio_mark,     // pio_write_count when the probe was answered
  input  logic          read_line_pio_reached,  // pio_passed has been at the mark
  output logic          read_slot_free_valid,   // both rows read, or the line dropped
  output logic [4:0]    read_slot_free,

  // READ BUFFER ROWS
  output logic          rbuf_read_valid,
  input  logic          rbuf_read_ready,
  output logic          rbuf_read_cache,
  output logic [5:0]    rbuf_read_row,
  input  logic          rbuf_data_valid,        // in request order
  input  logic [255:0]  rbuf_data,

  // PIO REQUESTS FROM THE FABRIC PORT
  input  logic          pio_req_valid,
  output logic          pio_req_ready,
  input  logic [1:0]    pio_req_cmd,
  input  logic [5:0]    pio_req_tag,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [45:0]   pio_req_addr,           // [3:0] are not carried on the link
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]   pio_req_be,
  input  logic [127:0]  pio_req_data,
  input  logic [1:0]    pio_req_poisoned,
  input  logic          pio_req_last,
  output logic [6:0]    pio_write_count,        // PIO_WR requests received, modulo 128
  output logic [6:0]    pio_passed,             // PIO_WR lines sent or skipped, modulo 128

  // PIO READ TRACKING ON THE RECEIVE SIDE
  output logic          pio_read_issue_valid,
  output logic [5:0]    pio_read_issue_tag,
  output logic [1:0]    pio_read_issue_length,
  output logic          pio_read_issue_dropped,
  output logic          pio_read_sent_valid,
  output logic [5:0]    pio_read_sent_tag,
  input  logic [3:0]    pio_read_space,

  // PIO WRITE DONE
  output logic          pio_done_valid,
  input  logic          pio_done_ready,
  output logic [5:0]    pio_done_tag,

  // U_PIOBUF
  output logic          piobuf_ce,
  output logic          piobuf_we,
  output logic [7:0]    piobuf_addr,            // 4 * slot + beat
  output logic [127:0]  piobuf_wdata,
  input  logic [127:0]  piobuf_rdata,

  // U_MASKBUF ROWS 64 TO 127
  output logic          maskbuf_valid,
  input  logic          maskbuf_ready,
  output logic          maskbuf_write,
  output logic [5:0]    maskbuf_slot,
  output logic [63:0]   maskbuf_wdata,
  input  logic          maskbuf_rdata_valid,
  input  logic [63:0]   maskbuf_rdata,

  // STREAM TO THE TX FIFO
  output logic          tx_word_valid,
  input  logic          tx_word_ready,
  output logic [127:0]  tx_word
);

  localparam int HOLD_BEATS = 4;
  localparam int PAYLOAD_WORDS = 8;
  localparam int PIO_SLOTS = 64;
  localparam int READ_QUEUE = 8;

  localparam logic [1:0] CMD_PIO_WR = 2'd3;

  function automatic header_t make_header(
    input logic [3:0]  kind,
    input logic [7:0]  tag,
    input logic [5:0]  length,
    input logic [15:0] first_be,
    input logic [15:0] last_be,
    input logic [3:0]  status,
    input logic [7:0]  poison_half,
    input logic        last,
    input logic [63:0] address
  );
    header_t header;
    header.kind = kind;
    header.tag = tag;
    header.length = length;
    header.first_be = first_be;
    header.last_be = last_be;
    header.status = status;
    header.poison = poison_half != 8'd0;
    header.poison_half = poison_half;
    header.last = last;
    header.address = address;
    return header;
  endfunction

  // SHARED STATE
  logic         link_ok;
  logic         credit_init_sent;
  logic         write_pressure;         // holding queue at two beats or more
  logic         line_active;            // a PIO write line is leaving the holding queue
  logic [5:0]   mask_write_slot;
  logic [1:0]   mask_count;             // mask rows waiting for the port
  logic         mask_write_done;
  logic         choose_skip;
  logic         done_rows_waiting;      // the next done line still has rows to read

  assign link_ok = link_up && tx_up;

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

  // PARTNER CREDITS
  logic [7:0] posted_credits;
  logic [7:0] nonposted_credits;
  logic       take_posted;
  logic       take_nonposted;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      partner_initialized <= 1'b0;
      posted_credits <= 8'd0;
      nonposted_credits <= 8'd0;
    end else begin
      if (partner_credit_valid && partner_credit_init) begin
        partner_initialized <= 1'b1;
        posted_credits <= partner_credit_posted - 8'(take_posted);
        nonposted_credits <= partner_credit_nonposted - 8'(take_nonposted);
      end else begin
        posted_credits <= posted_credits + (partner_credit_valid ? partner_credit_posted : 8'd0) - 8'(take_posted);
        nonposted_credits <= nonposted_credits + (partner_credit_valid ? partner_credit_nonposted : 8'd0)
                             - 8'(take_nonposted);
      end
    end
  end

  // HOLDING QUEUE FOR FABRIC BEATS
  // Every PIO beat enters here. The queue drains by at least one beat a
  // cycle once it holds two, so it never fills.
  typedef struct packed {
    logic         write;
    logic         first;
    logic         discard;
    logic [5:0]   tag;
    logic [45:4]  address;
    logic [15:0]  be;
    logic [1:0]   poison;
    logic         last;
    logic [127:0] data;
  } beat_t;

  beat_t        hold [HOLD_BEATS];
  logic [2:0]   hold_head;
  logic [2:0]   hold_tail;
  logic [2:0]   hold_count;
  logic         hold_push;
  logic         hold_pop;
  logic         hold_in_line;
  beat_t        hold_in;
  beat_t        hold_beat;
  logic         hold_valid;
  logic         link_fall;
  logic         link_seen;

  assign hold_push = pio_req_valid && pio_req_ready;
  assign hold_count = hold_tail - hold_head;
  assign hold_valid = hold_count != 3'd0;
  assign hold_beat = hold[hold_head[1:0]];
  assign pio_req_ready = rst_n && hold_count != 3'(HOLD_BEATS);
  assign link_fall = link_seen && !link_up;

  always_comb begin
    hold_in.write = pio_req_cmd == CMD_PIO_WR;
    hold_in.first = !hold_in_line;
    hold_in.discard = !link_up;
    hold_in.tag = pio_req_tag;
    hold_in.address = pio_req_addr[45:4];
    hold_in.be = pio_req_be;
    hold_in.poison = pio_req_poisoned;
    hold_in.last = pio_req_last;
    hold_in.data = pio_req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_head <= 3'd0;
      hold_tail <= 3'd0;
      hold_in_line <= 1'b0;
      link_seen <= 1'b0;
      pio_write_count <= 7'd0;
    end else begin
      link_seen <= link_up;
      if (hold_push) begin
        hold_tail <= hold_tail + 3'd1;
        hold_in_line <= !pio_req_last;
        if (hold_in.write && hold_in.first) begin
          pio_write_count <= pio_write_count + 7'd1;
        end
      end
      if (hold_pop) begin
        hold_head <= hold_head + 3'd1;
      end
    end
  end

  // A link-down marks every beat that waits here, so lines queued before it
  // are discarded even if the link comes back before they reach the head.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < HOLD_BEATS; beat++) begin
      if (hold_push && hold_tail[1:0] == 2'(beat)) begin
        hold[beat] <= hold_in;
      end else if (link_fall) begin
        hold[beat].discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pio_read_issue_valid <= 1'b0;
    end else begin
      pio_read_issue_valid <= hold_push && !hold_in.write;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_push) begin
      pio_read_issue_tag <= pio_req_tag;
      pio_read_issue_length <= pio_req_data[1:0];
      pio_read_issue_dropped <= !link_up;
    end
  end

  // PIO WRITE RING
  // Slots are taken in arrival order and freed in the same order when the
  // fabric has accepted their done response. A slot is sent (or skipped when
  // discarded) at the send pointer once it is ready.
  logic [6:0]   ring_alloc;
  logic [6:0]   ring_send;
  logic [6:0]   ring_done;
  logic [63:0]  slot_ready;
  logic [63:0]  slot_discard;
  logic [23:4]  slot_address [PIO_SLOTS];  // [45:24] are kept in the mask row
  logic [5:0]   slot_tag [PIO_SLOTS];
  logic         ring_take;
  logic         ring_pending;
  logic         ring_send_step;
  logic         line_mark;              // discarded or direct line complete
  logic         line_mark_discard;
  logic [5:0]   line_mark_slot;
  logic         mask_mark;              // spilled line's mask row written

  assign ring_pending = ring_send != ring_alloc;

  for (genvar slot = 0; slot < PIO_SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [23:4] address;
    logic [5:0]  tag;

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_take && ring_alloc[5:0] == 6'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address <= hold_beat.address[23:4];
      tag <= hold_beat.tag;
    end

    assign slot_address[slot] = address;
    assign slot_tag[slot] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_alloc <= 7'd0;
      ring_send <= 7'd0;
      ring_done <= 7'd0;
      slot_ready <= 64'd0;
      slot_discard <= 64'd0;
    end else begin
      if (ring_take) begin
        ring_alloc <= ring_alloc + 7'd1;
        slot_ready[ring_alloc[5:0]] <= 1'b0;
        slot_discard[ring_alloc[5:0]] <= 1'b0;
      end
      if (line_mark) begin
        slot_ready[line_mark_slot] <= 1'b1;
        slot_discard[line_mark_slot] <= line_mark_discard;
      end
      if (mask_mark) begin
        slot_ready[mask_write_slot] <= 1'b1;
      end
      if (ring_send_step) begin
        ring_send <= ring_send + 7'd1;
      end
      if (pio_done_valid && pio_done_ready) begin
        ring_done <= ring_done + 7'd1;
      end
    end
  end

  // The fabric's 64 line credits bound the ring.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && ring_take) begin
      assert (ring_alloc - ring_done != 7'd64);
    end
  end

  // Every line in the ring at a link-down is discarded, also one that becomes
  // ready only after the link is back. A line that was on its way at the
  // link-down takes its own count when it steps the send pointer, or the
  // count would discard a line written after the link is back.
  logic [6:0] skip_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_count <= 7'd0;
    end else if (link_fall) begin
      skip_count <= ring_alloc - ring_send - 7'(ring_send_step);
    end else if (ring_send_step && skip_count != 7'd0) begin
      skip_count <= skip_count - 7'd1;
    end
  end

  // PIO WRITE DONE
  // A spilled line is done only once its rows are read, because the fabric
  // may reuse its credit at once and the new line can take the same slot.
  assign pio_done_valid = ring_done != ring_send && !done_rows_waiting;
  assign pio_done_tag = slot_tag[ring_done[5:0]];

  // PIO READ QUEUE
  // A read waits here with the ring position at its arrival, and leaves once
  // every earlier write has been sent. Later writes may pass it while it waits
  // for completion space, so the send pointer can move beyond its mark.
  logic [3:0]   read_head;
  logic [3:0]   read_tail;
  logic         read_push;
  logic         read_pop;
  logic         read_queued;
  logic [5:0]   read_tag [READ_QUEUE];
  logic [45:4]  read_address [READ_QUEUE];
  logic [15:0]  read_be [READ_QUEUE];
  logic [1:0]   read_length [READ_QUEUE];
  logic [6:0]   read_mark [READ_QUEUE];
  logic [READ_QUEUE-1:0] read_reached;  // send pointer has been at the mark
  logic         read_turn;
  logic         read_space_short;
  logic         write_turn;

  assign read_queued = read_head != read_tail;
  assign read_turn = read_queued && (read_reached[read_head[2:0]] || read_mark[read_head[2:0]] == ring_send);
  assign read_space_short = pio_read_space < 4'(read_length[read_head[2:0]]) + 4'd1;
  assign write_turn = !read_turn || read_space_short;

  // The send pointer moves by one at a time, so every mark it reaches is
  // caught here however far the writes run past it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < READ_QUEUE; entry++) begin
      if (!rst_n || (read_push && read_tail[2:0] == 3'(entry))) begin
        read_reached[entry] <= 1'b0;
      end else if (read_mark[entry] == ring_send) begin
        read_reached[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_fall) begin
      read_head <= 4'd0;
      read_tail <= 4'd0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + 4'd1;
      end
      if (read_pop) begin
        read_head <= read_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_tag[read_tail[2:0]] <= hold_beat.tag;
      read_address[read_tail[2:0]] <= hold_beat.address;
      read_be[read_tail[2:0]] <= hold_beat.be;
      read_length[read_tail[2:0]] <= hold_beat.data[1:0];
      read_mark[read_tail[2:0]] <= ring_alloc;
    end
  end

  // PAYLOAD AND HEADER QUEUES
  // Payload words are reserved when a packet is chosen and written in packet
  // order, so the send stage only pairs each header with the next words.
  logic [127:0] payload [PAYLOAD_WORDS];
  logic [3:0]   payload_head;
  logic [3:0]   payload_tail;
  logic [3:0]   payload_free;
  logic [3:0]   payload_reserve;
  logic [3:0]   payload_unused;
  logic         payload_pop;
  logic [1:0]   payload_push;
  logic [255:0] payload_in;

  header_t      header_queue [2];
  logic [2:0]   header_words [2];
  logic [1:0]   header_head;
  logic [1:0]   header_tail;
  logic         header_push;
  logic         header_pop;
  header_t      header_in;
  logic [2:0]   header_in_words;
  logic         header_room;

  assign header_room = header_tail - header_head != 2'd2;

  for (genvar word = 0; word < PAYLOAD_WORDS; word++) begin : g_payload
    logic         word_clk;
    logic         write_low;
    logic         write_high;
    logic [127:0] value;

    assign write_low = payload_push != 2'd0 && payload_tail[2:0] == 3'(word);
    assign write_high = payload_push == 2'd2 && 3'(payload_tail[2:0] + 3'd1) == 3'(word);

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_low || write_high),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= write_high ? payload_in[255:128] : payload_in[127:0];
    end

    assign payload[word] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_head <= 4'd0;
      payload_tail <= 4'd0;
      payload_free <= 4'(PAYLOAD_WORDS);
      header_head <= 2'd0;
      header_tail <= 2'd0;
    end else begin
      payload_tail <= payload_tail + 4'(payload_push);
      if (payload_pop) begin
        payload_head <= payload_head + 4'd1;
      end
      payload_free <= payload_free - payload_reserve + payload_unused + 4'(payload_pop);
      if (header_push) begin
        header_tail <= header_tail + 2'd1;
      end
      if (header_pop) begin
        header_head <= header_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (payload_tail - payload_head <= 4'(PAYLOAD_WORDS));
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_queue[header_tail[0]] <= header_in;
      header_words[header_tail[0]] <= header_in_words;
    end
  end

  // FETCH STAGE
  // One packet at a time is chosen, its header queued and its payload words
  // brought in. Choice order: a due credit packet, a configuration
  // completion, then the PIO queue and DMA read completions in turn.
  // The rows of a spilled PIO line are read after its header is queued, so
  // another packet with payload waits until those rows are in the payload
  // queue, which keeps the payload in header order.
  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_MASK,
    FETCH_DIRECT
  } fetch_t;

  fetch_t       fetch;
  logic         pio_first;
  logic         choose_credit;
  logic         choose_cpl;
  logic         choose_read_line;
  logic         choose_pio_read;
  logic         choose_pio_write;
  logic         choose_direct;
  logic         drop_cpl;
  logic         drop_read_line;
  logic         drop_pio_read;
  logic         pio_read_ready;
  logic         pio_write_ready;
  logic         direct_ready;
  logic         read_line_ordered;
  logic         read_line_due;          // ready to be chosen but for payload space
  logic         read_line_go;
  logic         pio_go;
  logic         idle;
  logic [1:0]   row_count;              // spilled lines whose rows are not all read
  logic         rows_busy;              // rows not yet in the payload queue
  logic [1:0]   line_beat;
  logic [1:0]   beat_index;             // beat of the head, also in the cycle its line starts
  logic [45:4]  beat_address;
  logic [15:0]  line_first_be;
  logic [45:4]  line_address;
  logic [7:0]   line_poison;
  logic [7:0]   line_poison_next;
  logic [5:0]   fetch_slot;
  logic         direct_move;
  logic         direct_last;

  assign idle = fetch == FETCH_IDLE && header_room;

  // Read lines leave after every PIO write accepted before their probe was
  // answered has gone out.
  // The order check is registered and used only on a line that was already
  // offered in the cycle before, so a new line waits one cycle. It counts a
  // PIO line whose header is queued in the same cycle, because the next
  // choice follows at once and would otherwise find the read line not ready.
  logic       read_line_seen;
  logic [6:0] read_line_lead;           // pio_passed less the line's mark

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_line_seen <= 1'b0;
    end else begin
      read_line_seen <= read_line_valid && !read_line_ready;
    end
  end

  assign read_line_lead = pio_passed - read_line_pio_mark;

  always_ff @(posedge clk) begin
    read_line_ordered <= read_line_pio_reached || $signed(read_line_lead) >= 0
                         || (read_line_lead == 7'h7F && ring_send_step);
  end

  // The receive side takes a PIO_RD's words off pio_read_space two cycles
  // after it is chosen, so a PIO_RD never follows another in the next cycle.
  assign pio_read_ready = read_turn && !read_space_short && nonposted_credits != 8'd0 && partner_initialized
                          && !pio_read_sent_valid;
  assign pio_write_ready = write_turn && ring_pending && slot_ready[ring_send[5:0]] && !slot_discard[ring_send[5:0]]
                           && posted_credits != 8'd0 && partner_initialized && row_count != 2'd2;
  assign direct_ready = !read_queued && !ring_pending && hold_valid && hold_beat.write && hold_beat.first
                        && !hold_beat.discard && posted_credits != 8'd0 && partner_initialized
                        && payload_free >= 4'd4 && !line_active && !write_pressure && !rows_busy;

  // On the read line's turn, PIO packets wait while the line waits for its
  // payload words. The rows of queued PIO lines take free words as they are
  // read, so a read line that needed them free before its turn counted would
  // lose every choice to a PIO stream.
  assign read_line_due = read_line_valid && read_line_seen && read_line_ordered;
  assign read_line_go = read_line_due && (read_line_unmapped || payload_free >= 4'd4);
  assign pio_go = pio_read_ready || pio_write_ready || direct_ready;

  always_comb begin
    choose_credit = 1'b0;
    choose_cpl = 1'b0;
    choose_read_line = 1'b0;
    choose_pio_read = 1'b0;
    choose_pio_write = 1'b0;
    choose_direct = 1'b0;
    choose_skip = 1'b0;
    drop_cpl = 1'b0;
    drop_read_line = 1'b0;
    drop_pio_read = 1'b0;
    if (idle) begin
      if (!link_ok) begin
        drop_cpl = cpl_valid;
        drop_read_line = read_line_valid;
        drop_pio_read = read_queued;
        choose_skip = ring_pending && slot_ready[ring_send[5:0]];
      end else if (credit_valid) begin
        choose_credit = 1'b1;
      end else if (!credit_init_sent) begin
        choose_credit = 1'b0;
      end else if (ring_pending && slot_ready[ring_send[5:0]] && (slot_discard[ring_send[5:0]] || skip_count != 7'd0)
                   && write_turn) begin
        choose_skip = 1'b1;
      end else if (cpl_valid && payload_free >= 4'd1) begin
        choose_cpl = !rows_busy;
      end else if (pio_go && (pio_first || !read_line_due)) begin
        choose_pio_read = pio_read_ready;
        choose_pio_write = pio_write_ready;
        choose_direct = direct_ready;
      end else if (read_line_go) begin
        choose_read_line = !rows_busy;
      end
    end
  end

  // The first packet after a link-up must be the credit packet with init.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      credit_init_sent <= 1'b0;
    end else if (choose_credit && credit_init) begin
      credit_init_sent <= 1'b1;
    end
  end

  assign credit_ready = choose_credit;
  assign cpl_ready = choose_cpl || drop_cpl;
  assign read_line_ready = choose_read_line || drop_read_line;
  assign read_pop = choose_pio_read || drop_pio_read;
  assign take_posted = choose_pio_write || choose_direct;
  assign take_nonposted = choose_pio_read;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pio_first <= 1'b1;
    end else if (choose_pio_read || choose_pio_write || choose_direct) begin
      pio_first <= 1'b0;
    end else if (choose_read_line) begin
      pio_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pio_passed <= 7'd0;
    end else if (ring_send_step) begin
      pio_passed <= pio_passed + 7'd1;
    end
  end

  // Fetch sequence
  logic rbuf_beats_done;
  logic piobuf_word;
  logic mask_read_done;
  logic [1:0] rbuf_beats;

  assign rbuf_beats_done = rbuf_data_valid && rbuf_beats == 2'd1;
  assign mask_read_done = fetch == FETCH_MASK && maskbuf_rdata_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= FETCH_IDLE;
    end else begin
      case (fetch)
        FETCH_IDLE: begin
          if (choose_read_line && !read_line_unmapped) begin
            fetch <= FETCH_READ;
          end else if (choose_pio_write) begin
            fetch <= FETCH_MASK;
          end else if (choose_direct && !direct_last) begin
            fetch <= FETCH_DIRECT;
          end
        end
        FETCH_READ:   fetch <= rbuf_beats_done ? FETCH_IDLE : FETCH_READ;
        FETCH_MASK:   fetch <= maskbuf_rdata_valid ? FETCH_IDLE : FETCH_MASK;
        FETCH_DIRECT: fetch <= (direct_move && direct_last) ? FETCH_IDLE : FETCH_DIRECT;
        default:      fetch <= FETCH_IDLE;
      endcase
    end
  end

  // DMA read line rows
  logic [4:0] read_slot;
  logic [1:0] rbuf_requests;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbuf_read_valid <= 1'b0;
      rbuf_requests <= 2'd0;
      rbuf_beats <= 2'd0;
      read_slot_free_valid <= 1'b0;
    end else begin
      if (choose_read_line && !read_line_unmapped) begin
        rbuf_read_valid <= 1'b1;
        rbuf_requests <= 2'd0;
        rbuf_beats <= 2'd0;
      end else if (rbuf_read_valid && rbuf_read_ready) begin
        rbuf_read_valid <= rbuf_requests == 2'd0;
        rbuf_requests <= rbuf_requests + 2'd1;
      end
      if (rbuf_data_valid) begin
        rbuf_beats <= rbuf_beats + 2'd1;
      end
      read_slot_free_valid <= rbuf_beats_done || drop_read_line || (choose_read_line && read_line_unmapped);
    end
  end

  always_ff @(posedge clk) begin
    if (choose_read_line || drop_read_line) begin
      read_slot <= read_line_slot;
      rbuf_read_cache <= read_line_cache;
    end
  end

  assign rbuf_read_row = {read_slot, rbuf_requests[0]};
  assign read_slot_free = read_slot;

  // PIO line assembly
  // Beats leave the holding queue toward u_piobuf (spill), straight into the
  // payload queue (direct, only with the ring empty), or nowhere (discard).
  // A direct line moves its first beat in the cycle that it is chosen. With
  // a gap there, a stream at one beat a cycle would grow the holding queue by
  // a beat a line and spill from its second line.
  logic         spill_active;
  logic         discard_active;
  logic         spill_start;
  logic         discard_start;
  logic         discard_move;
  logic         spill_write;
  logic         spill_last;
  logic         mask_write_pending;
  logic [63:0]  mask_write_data;
  logic         piobuf_read;

  assign line_active = spill_active || discard_active || fetch == FETCH_DIRECT;
  assign write_pressure = hold_count >= 3'd2;
  assign discard_start = hold_valid && hold_beat.first && hold_beat.write && !line_active && !choose_direct
                         && (hold_beat.discard || !link_up);
  assign spill_start = hold_valid && hold_beat.first && hold_beat.write && !line_active && !choose_direct
                       && !discard_start && (write_pressure || read_queued || ring_pending || !link_ok);
  assign read_push = hold_valid && !hold_beat.write && !line_active && !hold_beat.discard && link_up;
  assign spill_last = hold_beat.last;
  assign spill_write = (spill_start || spill_active) && hold_valid && (!piobuf_read || write_pressure)
                       && !(spill_last && mask_count == 2'd2);
  assign direct_move = (choose_direct || fetch == FETCH_DIRECT) && hold_valid;
  assign direct_last = hold_beat.last;
  assign discard_move = hold_valid && (discard_start || discard_active);
  assign ring_take = spill_start || discard_start || choose_direct;
  assign hold_pop = spill_write || direct_move || discard_move || read_push
                    || (hold_valid && !hold_beat.write && !line_active && (hold_beat.discard || !link_up));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_active <= 1'b0;
      discard_active <= 1'b0;
    end else begin
      if (spill_write) begin
        spill_active <= !spill_last;
      end else if (spill_start) begin
        spill_active <= 1'b1;
      end
      if (discard_move) begin
        discard_active <= !hold_beat.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_take) begin
      fetch_slot <= ring_alloc[5:0];
      line_address <= hold_beat.address;
    end
    if (spill_write || direct_move) begin
      line_beat <= beat_index + 2'd1;
    end else if (ring_take) begin
      line_beat <= 2'd0;
    end
    if ((spill_write || direct_move) && beat_index == 2'd0) begin
      line_first_be <= hold_beat.be;
    end
    if (spill_write || direct_move) begin
      line_poison <= line_poison_next;
    end
  end

  // The beat's poison goes in at a constant offset. A write at a variable
  // offset is read by synthesis as a shift by a negative amount, which
  // simulation of the synthesized form turns into zeros.
  always_comb begin
    line_poison_next = beat_index == 2'd0 ? 8'd0 : line_poison;
    for (int beat = 0; beat < 4; beat++) begin
      if (beat_index == 2'(beat)) begin
        line_poison_next[2 * beat +: 2] = hold_beat.poison;
      end
    end
  end

  // Ring slots turn ready when their mask row is written, at once when
  // discarded, and when their header is queued on the direct path.
  logic [5:0] spill_slot;
  logic [5:0] active_slot;

  assign spill_slot = spill_start ? ring_alloc[5:0] : fetch_slot;
  assign beat_index = ring_take ? 2'd0 : line_beat;
  assign beat_address = ring_take ? hold_beat.address : line_address;
  assign active_slot = ring_take ? ring_alloc[5:0] : fetch_slot;

  assign line_mark = (discard_move || direct_move) && hold_beat.last;
  assign line_mark_discard = discard_move;
  assign line_mark_slot = active_slot;
  assign mask_mark = mask_write_done;

  // Mask row of a spilled line
  // From bit 63 down the row holds address bits [45:24], the beat count less
  // one, the poison of each half word and the first and last byte enables.
  // Two rows can wait for the port, so a line's last beat rarely waits.
  logic         mask_head;
  logic         mask_tail;
  logic [5:0]   mask_queue_slot [2];
  logic [63:0]  mask_queue_data [2];
  logic         mask_push;
  logic         mask_read_pending;
  logic         mask_read_taken;
  logic         mask_port_busy;
  logic         mask_port_read;

  assign mask_push = spill_write && spill_last;
  assign mask_write_pending = mask_count != 2'd0;
  assign mask_write_slot = mask_queue_slot[mask_head];
  assign mask_write_data = mask_queue_data[mask_head];
  assign mask_write_done = maskbuf_valid && maskbuf_ready && maskbuf_write;
  assign mask_read_taken = maskbuf_valid && maskbuf_ready && !maskbuf_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_count <= 2'd0;
      mask_head <= 1'b0;
      mask_tail <= 1'b0;
    end else begin
      mask_count <= mask_count + 2'(mask_push) - 2'(mask_write_done);
      if (mask_push) begin
        mask_tail <= !mask_tail;
      end
      if (mask_write_done) begin
        mask_head <= !mask_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_push) begin
      mask_queue_slot[mask_tail] <= spill_slot;
      mask_queue_data[mask_tail] <= {beat_address[45:24], beat_index, line_poison_next,
                                     beat_index == 2'd0 ? hold_beat.be : line_first_be, hold_beat.be};
    end
  end

  // Mask port
  // A waiting row write goes before the read of the line to send. Once
  // offered, a request stays offered until the port takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_read_pending <= 1'b0;
    end else if (choose_pio_write) begin
      mask_read_pending <= 1'b1;
    end else if (mask_read_taken) begin
      mask_read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_port_busy <= 1'b0;
      mask_port_read <= 1'b0;
    end else if (!mask_port_busy || maskbuf_ready) begin
      mask_port_busy <= maskbuf_valid && !maskbuf_ready;
      mask_port_read <= !maskbuf_write;
    end
  end

  assign maskbuf_valid = mask_write_pending || mask_read_pending;
  assign maskbuf_write = mask_port_busy ? !mask_port_read : mask_write_pending;
  assign maskbuf_slot = maskbuf_write ? mask_write_slot : ring_send[5:0];
  assign maskbuf_wdata = mask_write_data;

  // Rows of a spilled line
  // The header is queued when the mask row is read, and the line's slot and
  // length wait here for their rows. A second line can wait behind the one
  // being read, so the next mask read overlaps these rows and the port reads
  // one row every free cycle across lines. Payload words are reserved with
  // the first row read rather than when the line is chosen, because the
  // eight words cannot cover the mask read as well at the link rate.
  logic [1:0] piobuf_pipe;
  logic [1:0] spill_length;
  logic       row_head;
  logic       row_tail;
  logic [5:0] row_queue_slot [2];
  logic [1:0] row_queue_length [2];
  logic [1:0] row_index;
  logic       row_issue;
  logic       row_start;
  logic       row_pop;

  assign spill_length = maskbuf_rdata[41:40];
  assign piobuf_read = row_count != 2'd0 && (row_index != 2'd0 || payload_free > 4'(row_queue_length[row_head]));
  assign piobuf_word = piobuf_pipe[1];
  assign row_issue = piobuf_read && !(spill_write && write_pressure);
  assign row_start = row_issue && row_index == 2'd0;
  assign row_pop = row_issue && row_index == row_queue_length[row_head];
  assign rows_busy = row_count != 2'd0 || piobuf_pipe != 2'b00;
  assign done_rows_waiting = row_count != 2'd0 && row_queue_slot[row_head] == ring_done[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piobuf_pipe <= 2'b00;
      row_count <= 2'd0;
      row_head <= 1'b0;
      row_tail <= 1'b0;
      row_index <= 2'd0;
    end else begin
      piobuf_pipe <= {piobuf_pipe[0], row_issue};
      row_count <= row_count + 2'(mask_read_done) - 2'(row_pop);
      if (mask_read_done) begin
        row_tail <= !row_tail;
      end
      if (row_pop) begin
        row_head <= !row_head;
        row_index <= 2'd0;
      end else if (row_issue) begin
        row_index <= row_index + 2'd1;
      end
    end
  end

  // The send pointer moves on when the header is queued, so the rows are
  // read from the slot noted here.
  always_ff @(posedge clk) begin
    if (mask_read_done) begin
      row_queue_slot[row_tail] <= ring_send[5:0];
      row_queue_length[row_tail] <= spill_length;
    end
  end

  // u_piobuf port: reads of the line being sent win unless the holding
  // queue is filling.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piobuf_ce <= 1'b0;
      piobuf_we <= 1'b0;
    end else begin
      piobuf_ce <= spill_write || piobuf_read;
      piobuf_we <= spill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_write) begin
      piobuf_addr <= {spill_slot, beat_index};
      piobuf_wdata <= hold_beat.data;
    end else if (piobuf_read) begin
      piobuf_addr <= {row_queue_slot[row_head], row_index};
    end
  end

  // Header and payload of the chosen packet
  header_t mask_header;
  logic [5:0] ring_head_slot;

  assign ring_head_slot = ring_send[5:0];

  always_comb begin
    mask_header = make_header(PKT_PIO_WR, 8'd0, 6'(spill_length) + 6'd1,
                              maskbuf_rdata[31:16], maskbuf_rdata[15:0], CPL_OK, maskbuf_rdata[39:32], 1'b0,
                              {18'd0, maskbuf_rdata[63:42], slot_address[ring_head_slot], 4'd0});
  end

  always_comb begin
    header_push = 1'b0;
    header_in = '0;
    header_in_words = 3'd0;
    payload_push = 2'd0;
    payload_in = {rbuf_data[255:128], rbuf_data[127:0]};
    payload_reserve = 4'd0;
    if (choose_credit) begin
      header_push = 1'b1;
      header_in = make_header(PKT_CREDIT, 8'd0, 6'd0, 16'd0, 16'd0, CPL_OK, 8'd0, 1'b0,
                              {47'd0, credit_init, credit_nonposted, credit_posted});
    end
    if (choose_cpl) begin
      header_push = 1'b1;
      header_in = make_header(cpl_with_data ? PKT_CPL_D : PKT_CPL, cpl_tag, cpl_with_data ? 6'd1 : 6'd0,
                              cpl_with_data ? 16'hFFFF : 16'd0, cpl_with_data ? 16'hFFFF : 16'd0, cpl_status,
                              8'd0, 1'b1, {48'd0, cpl_address});
      header_in_words = cpl_with_data ? 3'd1 : 3'd0;
      payload_push = cpl_with_data ? 2'd1 : 2'd0;
      payload_in[127:0] = {64'd0, cpl_data};
      payload_reserve = cpl_with_data ? 4'd1 : 4'd0;
    end
    if (choose_read_line) begin
      header_push = 1'b1;
      if (read_line_unmapped) begin
        header_in = make_header(PKT_CPL, read_line_tag, 6'd0, 16'd0, 16'd0, CPL_UNMAPPED, 8'd0,
                                read_line_last, {read_line_address, 6'd0});
      end else begin
        header_in = make_header(PKT_CPL_D, read_line_tag, 6'd4, 16'hFFFF, 16'hFFFF,
                                read_line_poison != 8'd0 ? CPL_POISONED : CPL_OK, read_line_poison,
                                read_line_last, {read_line_address, 6'd0});
        header_in_words = 3'd4;
        payload_reserve = 4'd4;
      end
    end
    if (choose_pio_read) begin
      header_push = 1'b1;
      header_in = make_header(PKT_PIO_RD, {2'b00, read_tag[read_head[2:0]]}, 6'(read_length[read_head[2:0]]) + 6'd1,
                              read_be[read_head[2:0]],
                              read_length[read_head[2:0]] == 2'd0 ? read_be[read_head[2:0]] : 16'hFFFF,
                              CPL_OK, 8'd0, 1'b0, {18'd0, read_address[read_head[2:0]], 4'd0});
    end
    if (choose_direct) begin
      payload_reserve = 4'd4;
    end
    if (row_start) begin
      payload_reserve = 4'(row_queue_length[row_head]) + 4'd1;
    end
    if (mask_read_done) begin
      header_push = 1'b1;
      header_in = mask_header;
      header_in_words = 3'(spill_length) + 3'd1;
    end
    if (rbuf_data_valid) begin
      payload_push = 2'd2;
    end
    if (piobuf_word) begin
      payload_push = 2'd1;
      payload_in[127:0] = piobuf_rdata;
    end
    if (direct_move) begin
      payload_push = 2'd1;
      payload_in[127:0] = hold_beat.data;
      if (direct_last) begin
        header_push = 1'b1;
        header_in = make_header(PKT_PIO_WR, 8'd0, 6'(beat_index) + 6'd1,
                                beat_index == 2'd0 ? hold_beat.be : line_first_be, hold_beat.be, CPL_OK,
                                line_poison_next, 1'b0, {18'd0, beat_address, 4'd0});
        header_in_words = 3'(beat_index) + 3'd1;
      end
    end
  end

  // Words reserved for a PIO write but not carried by it are handed back.
  assign payload_unused = (direct_move && direct_last) ? 4'(2'd3 - beat_index) : 4'd0;

  assign ring_send_step = choose_skip || mask_read_done || (direct_move && direct_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pio_read_sent_valid <= 1'b0;
    end else begin
      pio_read_sent_valid <= choose_pio_read;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_pio_read) begin
      pio_read_sent_tag <= read_tag[read_head[2:0]];
    end
  end

  // SEND STAGE
  // A packet that has begun is finished while the transmit side runs. A
  // packet not yet begun at a link-down is read out of the queues and
  // dropped, and a transmit reset drops the rest of the current one.
  logic         out_free;
  logic         sending;
  logic         send_drop;
  logic [2:0]   send_left;
  logic         start_packet;
  logic         send_word;
  logic         payload_ready;

  assign out_free = !tx_word_valid || tx_word_ready || !tx_up;
  // A packet starts only when all its payload words are queued or will be
  // by the time they are sent, because the link allows no IDLE inside a
  // packet. A row read from u_piobuf is pushed two cycles after its read, so
  // the row in the last stage counts, and the row in the first stage counts
  // when a word is ahead of it for the first send.
  logic [3:0]   payload_count;
  logic [3:0]   payload_coming;

  assign payload_count = payload_tail - payload_head;
  assign payload_ready = payload_count != 4'd0;
  assign payload_coming = payload_count + 4'(piobuf_word) + 4'(piobuf_pipe[0] && (payload_ready || piobuf_word));
  assign start_packet = !sending && header_head != header_tail && out_free
                        && payload_coming >= 4'(header_words[header_head[0]]);
  assign send_word = sending && payload_ready && (out_free || send_drop);
  assign header_pop = start_packet;
  assign payload_pop = send_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_drop <= 1'b0;
      send_left <= 3'd0;
    end else begin
      if (start_packet) begin
        sending <= header_words[header_head[0]] != 3'd0;
        send_left <= header_words[header_head[0]];
        send_drop <= !link_ok;
      end else begin
        if (send_word) begin
          send_left <= send_left - 3'd1;
          sending <= send_left != 3'd1;
        end
        if (!tx_up) begin
          send_drop <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_up) begin
      tx_word_valid <= 1'b0;
    end else if (out_free) begin
      tx_word_valid <= (start_packet && link_ok) || (send_word && !send_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && start_packet) begin
      tx_word <= header_queue[header_head[0]];
    end else if (out_free && send_word) begin
      tx_word <= payload[payload_head[2:0]];
    end
  end

endmodule
