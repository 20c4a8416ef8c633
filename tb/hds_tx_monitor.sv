`timescale 1ns/1fs
module hds_tx_monitor #(
  parameter bit ZERO_SKEW = 1'b1      // the slice pops all four lanes together
) (
  input  logic        clk,
  input  logic        active,         // the transmit domain is out of reset and has acted
  input  logic        idle_only,      // the transmit domain is in reset
  input  logic [31:0] data0,
  input  logic [3:0]  datak0,
  input  logic [31:0] data1,
  input  logic [3:0]  datak1,
  input  logic [31:0] data2,
  input  logic [3:0]  datak2,
  input  logic [31:0] data3,
  input  logic [3:0]  datak3
);
  import hds_tb_pkg::*;

  localparam int SKIP_SPACING  = 1024;
  localparam int ALIGN_SPACING = 4096;
  localparam int CORE_RESET_DRAIN = 5;   // tx_clk edges in which the TX FIFO may still send

  typedef struct packed {
    slot_kind_e  kind;
    logic [31:0] bits;
  } lane_symbol_t;

  lane_symbol_t lanes[4][$];
  bit           aligned = 1'b0;
  bit           abandoned = 1'b0;
  bit           idle_reported = 1'b0;
  int           core_reset_edges = -1;   // tx_clk edges since core_rst_n was asserted, until the CREDIT with init
  int           since_skip = 0;
  int           since_align = 0;
  int           words_left = 0;
  packet        building;

  // statistics for the bench
  longint       slots_seen = 0;
  longint       data_slots = 0;
  longint       packets_seen = 0;
  int           skew_seen = 0;

  function automatic lane_symbol_t classify(logic [31:0] bits, logic [3:0] k, int lane);
    lane_symbol_t symbol;
    symbol.bits = bits;
    symbol.kind = SLOT_DATA;
    if (k == 4'hF && bits == SYMBOL_IDLE)
      symbol.kind = SLOT_IDLE;
    else if (k == 4'hF && bits == SYMBOL_SKIP)
      symbol.kind = SLOT_SKIP;
    else if (k == 4'hF && bits == SYMBOL_ALIGN)
      symbol.kind = SLOT_ALIGN;
    else if (k != 4'h0 || $isunknown({k, bits})) begin
      fail($sformatf("TX lane %0d: illegal symbol %h k %h", lane, bits, k));
      symbol.kind = SLOT_IDLE;
    end
    return symbol;
  endfunction

  function automatic void restart();
    for (int lane = 0; lane < 4; lane++)
      lanes[lane].delete();
    aligned = 1'b0;
    words_left = 0;
    building = null;
    abandoned = 1'b0;
    idle_reported = 1'b0;
    since_skip = 0;
    since_align = 0;
  endfunction

  // A reset of either side of the FIFO may stop the packet on the lanes short.
  function automatic void abandon();
    if (building != null)
      abandoned = 1'b1;
  endfunction

  function automatic void core_reset();
    abandon();
    core_reset_edges = 0;
  endfunction

  function automatic bit credit_init(logic [127:0] word);
    header_t header;
    header = header_t'(word);
    return header.ptype == PKT_CREDIT && header.address[16];
  endfunction

  function automatic void take_data(logic [127:0] word);
    header_t header;
    data_slots++;
    if (building == null) begin
      header = header_t'(word);
      building = new();
      building.header = header;
      building.start_cycle = core_cycle;
      idle_reported = 1'b0;
      if (core_reset_edges >= 0 && core_reset_edges <= CORE_RESET_DRAIN)
        abandoned = 1'b1;
      words_left = payload_words(header);
      if (!(header.ptype inside {PKT_CPL, PKT_CPL_D, PKT_PIO_WR, PKT_PIO_RD, PKT_CREDIT}))
        fail($sformatf("TX: header of unknown or inbound type: %h", word));
    end else begin
      building.payload.push_back(word);
      words_left--;
    end
    if (words_left == 0 && abandoned) begin
      building = null;
      abandoned = 1'b0;
    end else if (words_left == 0) begin
      building.cycle = core_cycle;
      tx_packets.push_back(building);
      packets_seen++;
      building = null;
    end
  endfunction

  function automatic void take_slot(slot_kind_e kind, logic [127:0] word);
    slots_seen++;

    // after a core reset only control words follow the drain, until the CREDIT with init
    if (core_reset_edges > CORE_RESET_DRAIN) begin
      if (building != null && abandoned) begin
        building = null;
        abandoned = 1'b0;
      end
      if (kind == SLOT_DATA && building == null && credit_init(word)) begin
        core_reset_edges = -1;
      end else if (kind == SLOT_DATA) begin
        fail($sformatf("TX: data word %0d tx_clk edges after the core reset: %h", core_reset_edges, word));
        return;
      end
    end
    since_skip++;
    since_align++;
    case (kind)
      SLOT_SKIP: since_skip = 0;
      SLOT_ALIGN: since_align = 0;
      SLOT_IDLE:
        if (building != null && abandoned) begin
          building = null;
          abandoned = 1'b0;
        end else if (building != null && !idle_reported) begin
          fail($sformatf("TX: IDLE inside packet %s", building.describe()));
          idle_reported = 1'b1;
        end
      default: take_data(word);
    endcase
    if (since_skip > SKIP_SPACING)
      fail($sformatf("TX: no skip set for %0d words", since_skip));
    if (since_align > ALIGN_SPACING)
      fail($sformatf("TX: no alignment marker for %0d words", since_align));
  endfunction

  always @(posedge clk)
    if (core_reset_edges >= 0)
      core_reset_edges++;

  // Sample between edges, so the registered outputs are settled in RTL and in netlists.
  always @(negedge clk) begin
    lane_symbol_t symbol;
    lane_symbol_t head[4];
    logic [127:0] word;
    bit all_align;
    int shortest;
    int longest;

    if (idle_only)
      check(data0 == SYMBOL_IDLE && data1 == SYMBOL_IDLE && data2 == SYMBOL_IDLE && data3 == SYMBOL_IDLE &&
            datak0 == 4'hF && datak1 == 4'hF && datak2 == 4'hF && datak3 == 4'hF,
            $sformatf("TX lanes not idle in reset: %h %h %h %h", data0, data1, data2, data3));
    if (!active) begin
      restart();
    end else begin
      lanes[0].push_back(classify(data0, datak0, 0));
      lanes[1].push_back(classify(data1, datak1, 1));
      lanes[2].push_back(classify(data2, datak2, 2));
      lanes[3].push_back(classify(data3, datak3, 3));

      // before the first marker every lane must idle, then lock when all four show it
      if (!aligned) begin
        for (int lane = 0; lane < 4; lane++)
          while (lanes[lane].size() > 0 && lanes[lane][0].kind != SLOT_ALIGN) begin
            symbol = lanes[lane].pop_front();
            if (symbol.kind != SLOT_IDLE)
              fail($sformatf("TX lane %0d: %s before the first alignment marker", lane, symbol.kind.name()));
          end
        all_align = 1'b1;
        shortest = lanes[0].size();
        longest = lanes[0].size();
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane].size() == 0)
            all_align = 1'b0;
          if (lanes[lane].size() < shortest)
            shortest = lanes[lane].size();
          if (lanes[lane].size() > longest)
            longest = lanes[lane].size();
        end
        if (all_align) begin
          aligned = 1'b1;
          skew_seen = longest - shortest;
          if (ZERO_SKEW && skew_seen != 0)
            fail($sformatf("TX: lanes skewed by %0d words at the alignment marker", skew_seen));
        end
      end

      if (aligned) begin
        while (lanes[0].size() > 0 && lanes[1].size() > 0 && lanes[2].size() > 0 && lanes[3].size() > 0) begin
          for (int lane = 0; lane < 4; lane++) begin
            head[lane] = lanes[lane].pop_front();
            word[32*lane +: 32] = head[lane].bits;
          end
          if (head[1].kind != head[0].kind || head[2].kind != head[0].kind || head[3].kind != head[0].kind)
            fail($sformatf("TX: lanes disagree in one word: %s %s %s %s", head[0].kind.name(),
                           head[1].kind.name(), head[2].kind.name(), head[3].kind.name()));
          take_slot(head[0].kind, word);
        end
        if (ZERO_SKEW)
          for (int lane = 0; lane < 4; lane++)
            if (lanes[lane].size() != 0)
              fail($sformatf("TX lane %0d: word left over after the other lanes", lane));
      end
    end
  end

endmodule
