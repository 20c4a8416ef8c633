// Lane deskew on the alignment marker into one 128-bit stream on core_clk.
module rx_deskew
  import hds_link_pkg::*;
#(
  parameter int EB_DEPTH = 16,
  localparam int FILL_BITS = $clog2(EB_DEPTH + 1)
) (
  // CORE CLOCK AND RESET
  input  logic                    core_clk,
  input  logic                    core_reset_n,      // synchronized core reset
  input  logic                    scan_en,
  input  logic                    tx_down,           // transmit side in reset or its align set not yet sent

  // ELASTIC BUFFER READ
  output logic                    strobe,            // 16 of every 17 cycles
  input  logic [3:0]              lane_valid,
  input  logic [4*ENTRY_BITS-1:0] lane_entry,        // lane N in [36N+35:36N]
  input  logic [4*FILL_BITS-1:0]  lane_fill,         // elastic buffer fill, registered
  input  logic [3:0]              lane_stopped,

  // CORE STREAM
  output logic                    rx_word_valid,
  output logic [127:0]            rx_word,           // lane N in [32N+31:32N]
  output logic                    rx_aligned,
  output logic [3:0]              rx_align_seen,     // lanes with ALIGN in the last alignment
  output logic [3:0]              rx_lane_down
);

  localparam int STORE_DEPTH = EB_DEPTH - 1;
  localparam int DESKEW_RANGE = EB_DEPTH - 4;
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int SPAN_BITS = $clog2(STORE_DEPTH + EB_DEPTH + 1);

  // LINK-RATE STROBE
  logic [4:0] strobe_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      strobe_count <= '0;
      strobe <= 1'b0;
    end else begin
      strobe_count <= strobe_count == 5'd16 ? 5'd0 : strobe_count + 1'b1;
      strobe <= strobe_count != 5'd16;
    end
  end

  // CURRENT WORD OF EACH LANE
  // A lane's current word is the head of its store, or the word arriving from
  // its elastic buffer when the store is empty. The latest lane's store stays
  // empty, so its words go straight to the output register.
  logic [3:0]  arriving;
  logic [3:0]  arriving_align;
  logic [3:0]  nonempty;
  logic [3:0]  full;
  logic [SPAN_BITS-1:0] span [4];      // words read since ALIGN plus elastic buffer fill
  logic [3:0]  current;
  logic [3:0]  current_align;
  logic [3:0]  current_data;
  logic [31:0] current_word [4];
  logic [STORE_BITS-1:0] head [4];
  logic [3:0]  consume;
  logic [3:0]  push;
  logic [3:0]  pop;
  logic        overflow;
  logic [3:0]  flush;

  for (genvar lane = 0; lane < 4; lane++) begin : g_current
    logic [ENTRY_BITS-1:0] entry;

    assign entry = lane_entry[lane*ENTRY_BITS +: ENTRY_BITS];
    assign arriving[lane] = lane_valid[lane] && !entry[ENTRY_SKIP];
    assign arriving_align[lane] = entry[ENTRY_ALIGN];
    assign current[lane] = nonempty[lane] || arriving[lane];
    assign current_align[lane] = nonempty[lane] ? head[lane][STORE_ALIGN] : entry[ENTRY_ALIGN];
    assign current_data[lane] = nonempty[lane] ? head[lane][STORE_DATA_WORD] : entry[ENTRY_DATA_WORD];
    assign current_word[lane] = nonempty[lane] ? head[lane][31:0] : entry[31:0];
  end

  // SLOT DECISION
  // Before alignment an empty store takes only an ALIGN word, so every store
  // holds an ALIGN at its head, and the slot in which all four lanes have one
  // aligns the link. A slot with ALIGN on some lanes only means that they
  // have slipped, and the link waits for the next align set. A slot of data
  // and IDLE words is dropped.
  //
  // Alignment is also dropped while the transmit side is down. A transmit
  // reset alone would otherwise leave the lanes aligned in the middle of a
  // packet of the partner, and only an align set marks a packet boundary.
  logic       aligned;
  logic       fire;
  logic [3:0] accept;
  logic       mixed;
  logic       data_slot;
  logic       drop_all;
  logic       beyond;                  // last slot aligned lanes too far apart at the pins

  assign fire = &current && (aligned || &current_align);
  assign consume = {4{fire}};
  assign pop = nonempty & consume;
  assign accept = aligned ? 4'b1111 : nonempty | arriving_align;
  assign push = arriving & accept & ~(consume & ~nonempty);
  assign mixed = |current_align && !(&current_align);
  assign data_slot = fire && aligned && &current_data;
  assign overflow = |(push & ~pop & full);
  assign drop_all = overflow || tx_down || beyond || (aligned && (|lane_stopped || (fire && mixed)));
  assign flush = lane_stopped | {4{drop_all}};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || |flush) begin
      aligned <= 1'b0;
    end else if (fire) begin
      aligned <= !mixed;
    end
  end

  // SKEW AT THE PINS
  // A lane's span is the number of words it has read since the ALIGN at the
  // head of its store, SKIP words included, plus its elastic buffer fill.
  // That is the count of its write pointer since the ALIGN, taken on the
  // same core edge for all four lanes. Once every lane holds ALIGN, the
  // spans differ by the skew at the pins whatever the latency of each
  // buffer. A SKIP word that follows an ALIGN closely is written and counted
  // even when it is dropped, because the elastic buffer drops it on the read
  // side.
  //
  // The compare is registered, so an attempt with lanes more than
  // DESKEW_RANGE apart is dropped in the cycle after it aligns. The output
  // registers are loaded under the flush, so nothing leaves in that cycle.
  logic wide;

  always_comb begin
    wide = 1'b0;
    for (int early = 0; early < 4; early++) begin
      for (int late = 0; late < 4; late++) begin
        if ({1'b0, span[early]} > {1'b0, span[late]} + (SPAN_BITS + 1)'(DESKEW_RANGE)) begin
          wide = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      beyond <= 1'b0;
    end else begin
      beyond <= fire && !aligned && wide && !(|flush);
    end
  end

  // ALIGN STATUS
  // Lanes holding ALIGN when a slot with ALIGN is taken, or when an
  // overflowing store ends an alignment attempt.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_align_seen <= 4'b0000;
    end else if ((fire && |current_align) || (overflow && !aligned)) begin
      rx_align_seen <= current_align & current;
    end
  end

  // LANE STORES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [STORE_DEPTH-1:0] write_slot;    // one-hot
    logic [STORE_DEPTH-1:0] read_slot;     // one-hot
    logic [COUNT_BITS-1:0]  count;
    logic [SPAN_BITS-1:0]   taken;         // words read since the ALIGN at the head
    logic [STORE_BITS-1:0]  slot_selected [STORE_DEPTH];
    logic [ENTRY_BITS-1:0]  entry;

    assign entry = lane_entry[lane*ENTRY_BITS +: ENTRY_BITS];
    assign span[lane] = taken + SPAN_BITS'(lane_fill[lane*FILL_BITS +: FILL_BITS]);

    for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_slot
      logic                  slot_clk;
      logic [STORE_BITS-1:0] word;

      hds_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (push[lane] && write_slot[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= {entry[ENTRY_ALIGN], entry[ENTRY_DATA_WORD], entry[31:0]};
      end

      assign slot_selected[slot] = read_slot[slot] ? word : '0;
    end

    always_comb begin
      head[lane] = '0;
      for (int slot = 0; slot < STORE_DEPTH; slot++) begin
        head[lane] = head[lane] | slot_selected[slot];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n || flush[lane] || aligned) begin
        taken <= '0;
      end else if (push[lane] || (nonempty[lane] && lane_valid[lane])) begin
        taken <= taken + 1'b1;
      end
    end

    // Push and pop settle late in the cycle, so they only select among
    // counts and flags formed from the registered count.
    logic grow;
    logic shrink;

    assign grow = push[lane] && !pop[lane];
    assign shrink = pop[lane] && !push[lane];

    always_ff @(posedge core_clk) begin
      if (!core_reset_n || flush[lane]) begin
        write_slot <= STORE_DEPTH'(1);
        read_slot <= STORE_DEPTH'(1);
        count <= '0;
        nonempty[lane] <= 1'b0;
        full[lane] <= 1'b0;
      end else begin
        if (push[lane]) begin
          write_slot <= {write_slot[STORE_DEPTH-2:0], write_slot[STORE_DEPTH-1]};
        end
        if (pop[lane]) begin
          read_slot <= {read_slot[STORE_DEPTH-2:0], read_slot[STORE_DEPTH-1]};
        end
        if (grow) begin
          count <= count + 1'b1;
          nonempty[lane] <= 1'b1;
          full[lane] <= count == COUNT_BITS'(STORE_DEPTH - 1);
        end else if (shrink) begin
          count <= count - 1'b1;
          nonempty[lane] <= count != COUNT_BITS'(1);
          full[lane] <= 1'b0;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  logic word_clk;

  hds_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (data_slot),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    rx_word <= {current_word[3], current_word[2], current_word[1], current_word[0]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_word_valid <= 1'b0;
      rx_aligned <= 1'b0;
      rx_lane_down <= 4'b1111;
    end else begin
      rx_word_valid <= data_slot && !(|flush);
      rx_aligned <= aligned && !(|flush);
      rx_lane_down <= lane_stopped;
    end
  end

endmodule
