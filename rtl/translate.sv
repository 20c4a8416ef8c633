// Bus address translation through four windows and the translation cache.
module translate
  import hds_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,                // synchronized core reset
  input  logic                scan_en,
  input  logic                link_up,

  // LINES FROM THE RECEIVE SIDE, IN ARRIVAL ORDER
  input  logic                line_valid,
  output logic                line_ready,
  input  logic                line_write,
  input  logic [63:6]         line_address,
  input  logic [4:0]          line_slot,
  input  logic                line_full,
  input  logic [7:0]          line_tag,
  input  logic                line_last,
  input  logic                line_discard,         // held across a link-down
  output logic                translate_idle,       // no line inside

  // WINDOWS AND CACHE LOCKS
  input  logic [3:0]          window_enable,
  input  logic [3:0][63:13]   window_base,
  input  logic [3:0][63:13]   window_mask,
  input  logic [3:0][45:13]   window_tbase,
  input  logic [3:0]          cache_lock,

  // TRANSLATED LINES TO THE DMA ENGINE
  output logic                dma_valid,
  input  logic                dma_ready,
  output logic                dma_write,
  output logic [45:6]         dma_line,             // physical line address
  output logic [4:0]          dma_slot,             // write lines
  output logic                dma_full,             // write lines
  output logic                dma_unmapped,         // read lines
  output logic [7:0]          dma_tag,              // read lines
  output logic [63:6]         dma_bus_line,         // read lines, for the completion
  output logic                dma_last,             // read lines
  output logic                dma_discard,          // held across a link-down

  // UNMAPPED LINES
  output logic                slot_drop_valid,      // write line dropped, slot free
  output logic [4:0]          slot_drop,
  output logic                unmapped_event,

  // MAP TABLE ACCESS FROM THE REGISTERS
  input  logic                map_valid,
  output logic                map_ready,
  input  logic                map_write,
  input  logic [7:0]          map_index,
  input  logic [33:0]         map_wdata,
  output logic                map_rdata_valid,
  output logic [33:0]         map_rdata,

  // U_MAPTABLE
  output logic                maptable_ce,
  output logic                maptable_we,
  output logic [7:0]          maptable_addr,
  output logic [33:0]         maptable_wdata,
  input  logic [33:0]         maptable_rdata
);

  localparam int ENTRIES = 8;

  // CACHE STATE
  logic [ENTRIES-1:0] entry_valid;
  logic [5:0]         entry_group [ENTRIES];
  logic [33:0]        entry_map [ENTRIES][4];
  logic [2:0]         replace_pointer;

  // STAGE 1: REQUEST
  logic         s1_valid;
  logic         s1_write;
  logic [63:6]  s1_address;
  logic [4:0]   s1_slot;
  logic         s1_full;
  logic [7:0]   s1_tag;
  logic         s1_last;
  logic         s1_discard;
  logic         s1_move;

  // STAGE 2: WINDOW AND CACHE RESULT
  logic         s2_valid;
  logic         s2_write;
  logic [63:6]  s2_address;
  logic [4:0]   s2_slot;
  logic         s2_full;
  logic [7:0]   s2_tag;
  logic         s2_last;
  logic         s2_discard;
  logic [3:0]   s2_window;              // one-hot, lowest hit
  logic [7:0]   s2_page;
  logic         s2_hit;
  logic [2:0]   s2_entry;
  logic         s2_miss;
  logic         s2_move;

  logic         fill_busy;
  logic         fill_done;
  logic [2:0]   fill_entry;

  assign line_ready = !s1_valid || s1_move;
  assign translate_idle = !s1_valid && !s2_valid && !fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (line_ready) begin
      s1_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid && line_ready) begin
      s1_write <= line_write;
      s1_address <= line_address;
      s1_slot <= line_slot;
      s1_full <= line_full;
      s1_tag <= line_tag;
      s1_last <= line_last;
    end
  end

  // WINDOW HITS
  logic [3:0]   window_hit;
  logic [3:0]   window_first;
  logic [7:0]   page;

  for (genvar window = 0; window < 4; window++) begin : g_window
    if (window == WINDOW_WIDE) begin : g_wide
      assign window_hit[window] = window_enable[window] && s1_address[63:46] == window_base[window][63:46];
    end else begin : g_masked
      assign window_hit[window] = window_enable[window]
                                  && ((s1_address[63:13] ^ window_base[window]) & ~window_mask[window]) == 51'd0;
    end
  end

  assign window_first = window_hit & -window_hit;
  assign page = s1_address[20:13] & window_mask[WINDOW_MAPPED][20:13];

  // CACHE LOOKUP
  logic [ENTRIES-1:0] group_hit;
  logic [2:0]         hit_entry;

  // RESET SEEN
  // The initial value holds the check off until the first reset, because
  // from a random power-up state the synchronized reset can read high before
  // the pin has acted. Only the check uses this flop.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // At most one valid entry holds a group, so the hit vector is one-hot.
  always_comb begin
    hit_entry = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      group_hit[entry] = entry_valid[entry] && entry_group[entry] == page[7:2];
      hit_entry = hit_entry | (group_hit[entry] ? 3'(entry) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && s1_valid) begin
      assert ((group_hit & (group_hit - 8'd1)) == 8'd0);
    end
  end

  // STAGE 2 REGISTER
  logic out_free;

  assign s2_miss = s2_valid && s2_window[WINDOW_MAPPED] && !s2_hit;
  assign s2_move = s2_valid && !s2_miss && out_free;
  assign s1_move = s1_valid && (!s2_valid || s2_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!s2_valid || s2_move) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_write <= s1_write;
      s2_address <= s1_address;
      s2_slot <= s1_slot;
      s2_full <= s1_full;
      s2_tag <= s1_tag;
      s2_last <= s1_last;
      s2_window <= window_first;
      s2_page <= page;
      s2_hit <= group_hit != 8'd0;
      s2_entry <= hit_entry;
    end else if (fill_done) begin
      s2_hit <= 1'b1;
      s2_entry <= fill_entry;
    end
  end

  // PHYSICAL ADDRESS
  logic [33:0]  map_entry;
  logic [45:6]  pa_line;
  logic         mapped;

  assign map_entry = entry_map[s2_entry][s2_page[1:0]];

  always_comb begin
    pa_line = s2_address[45:6];
    mapped = 1'b1;
    if (s2_window[WINDOW_DIRECT]) begin
      pa_line[45:13] = (window_tbase[WINDOW_DIRECT] & ~window_mask[WINDOW_DIRECT][45:13])
                       | (s2_address[45:13] & window_mask[WINDOW_DIRECT][45:13]);
    end else if (s2_window[WINDOW_MAPPED]) begin
      pa_line[45:13] = map_entry[32:0];
      mapped = map_entry[33];
    end else if (s2_window[WINDOW_WIDE]) begin
      pa_line = s2_address[45:6];
    end else if (s2_window[WINDOW_LEGACY]) begin
      pa_line[45:13] = (window_tbase[WINDOW_LEGACY] & ~window_mask[WINDOW_LEGACY][45:13])
                       | (s2_address[45:13] & window_mask[WINDOW_LEGACY][45:13]);
    end else begin
      mapped = 1'b0;
    end
  end

  // OUTPUT REGISTER
  // An unmapped write line never reaches the DMA engine. Its slot goes back
  // to the receive side at once, which also counts as its flush.
  logic drop_line;

  assign out_free = !dma_valid || dma_ready;
  assign drop_line = s2_move && s2_write && !mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_valid <= 1'b0;
      slot_drop_valid <= 1'b0;
      unmapped_event <= 1'b0;
    end else begin
      if (out_free) begin
        dma_valid <= s2_move && !drop_line;
      end
      slot_drop_valid <= drop_line;
      unmapped_event <= s2_move && !mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      dma_write <= s2_write;
      dma_line <= pa_line;
      dma_slot <= s2_slot;
      dma_full <= s2_full;
      dma_unmapped <= !mapped;
      dma_tag <= s2_tag;
      dma_bus_line <= s2_address;
      dma_last <= s2_last;
      slot_drop <= s2_slot;
    end
  end

  // LINK-DOWN MARKS
  // Every line inside during a link-down is marked, and the mark moves with
  // the line, however many times the link goes down while it waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_discard <= 1'b0;
      s2_discard <= 1'b0;
      dma_discard <= 1'b0;
    end else begin
      s1_discard <= (line_ready ? line_discard : s1_discard) || !link_up;
      s2_discard <= (s1_move ? s1_discard : s2_discard) || !link_up;
      dma_discard <= (s2_move ? s2_discard : dma_discard) || !link_up;
    end
  end

  // MAP TABLE PORT
  // The port registers address, data and enables, so read data comes back
  // two cycles after the access is chosen. A configuration request waits in
  // the receive side until translation is empty, so register accesses and
  // fills never meet on the port.
  logic         map_take;
  logic         map_write_take;
  logic         fill_issue;
  logic [1:0]   fill_issued;
  logic         fill_issued_all;
  logic [1:0]   fill_received;
  logic [5:0]   fill_group;
  logic [1:0]   read_fill;              // per stage of the read pipeline
  logic [1:0]   read_register;
  logic [1:0]   read_word [2];
  logic         fill_word;

  assign map_take = map_valid && map_ready;
  assign map_write_take = map_take && map_write;
  assign fill_issue = fill_busy && !fill_issued_all;
  assign fill_word = read_fill[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ready <= 1'b0;
    end else begin
      map_ready <= !map_ready && map_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && map_take) begin
      assert (translate_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maptable_ce <= 1'b0;
      maptable_we <= 1'b0;
    end else begin
      maptable_ce <= map_take || fill_issue;
      maptable_we <= map_write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (map_take) begin
      maptable_addr <= map_index;
      maptable_wdata <= map_wdata;
    end else if (fill_issue) begin
      maptable_addr <= {fill_group, fill_issued};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fill <= 2'b00;
      read_register <= 2'b00;
    end else begin
      read_fill <= {read_fill[0], fill_issue};
      read_register <= {read_register[0], map_take && !map_write};
    end
  end

  always_ff @(posedge clk) begin
    read_word[0] <= fill_issued;
    read_word[1] <= read_word[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rdata_valid <= 1'b0;
    end else begin
      map_rdata_valid <= read_register[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_register[1]) begin
      map_rdata <= maptable_rdata;
    end
  end

  // FILL
  logic [ENTRIES-1:0] replace_candidate;
  logic [2:0]         replace_entry;
  logic [ENTRIES-1:0] replace_rotated;
  logic               fill_start;

  assign fill_start = s2_miss && !fill_busy;
  assign fill_done = fill_word && fill_received == 2'd3;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      replace_candidate[entry] = !entry_valid[entry] || entry >= 4 || !cache_lock[entry];
    end
    replace_rotated = ENTRIES'({replace_candidate, replace_candidate} >> replace_pointer);
    replace_entry = replace_pointer + 3'(lowest_set(64'(replace_rotated)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_issued <= 2'd0;
      fill_issued_all <= 1'b0;
      fill_received <= 2'd0;
      replace_pointer <= 3'd0;
    end else begin
      if (fill_start) begin
        fill_busy <= 1'b1;
        replace_pointer <= replace_entry + 3'd1;
      end else if (fill_done) begin
        fill_busy <= 1'b0;
      end
      if (fill_start || fill_done) begin
        fill_issued <= 2'd0;
        fill_issued_all <= 1'b0;
        fill_received <= 2'd0;
      end else begin
        if (fill_issue) begin
          fill_issued <= fill_issued + 2'd1;
          fill_issued_all <= fill_issued == 2'd3;
        end
        if (fill_word) begin
          fill_received <= fill_received + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_group <= s2_page[7:2];
      fill_entry <= replace_entry;
    end
  end

  // CACHE ENTRIES
  // A map write invalidates the entry holding its group, locked or not. The
  // entry being filled turns valid only with its fourth word.
  logic [ENTRIES-1:0] invalidate;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      invalidate[entry] = map_write_take && entry_group[entry] == map_index[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid & ~invalidate;
      if (fill_start) begin
        entry_valid[replace_entry] <= 1'b0;
      end
      if (fill_done) begin
        entry_valid[fill_entry] <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [5:0] group;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group <= 6'd0;
      end else if (fill_start && replace_entry == 3'(entry)) begin
        group <= s2_page[7:2];
      end
    end

    assign entry_group[entry] = group;

    for (genvar word = 0; word < 4; word++) begin : g_word
      logic        word_clk;
      logic [33:0] value;

      hds_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_word && fill_entry == 3'(entry) && read_word[1] == 2'(word)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= maptable_rdata;
      end

      assign entry_map[entry][word] = value;
    end
  end

endmodule
