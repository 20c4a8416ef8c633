`timescale 1ns/1fs
module hds_lane_tx #(
  parameter int LANE = 0
) (
  input  logic        clk,
  output logic        valid,
  output logic [31:0] data,
  output logic [3:0]  datak
);
  import hds_tb_pkg::*;

  localparam realtime DATA_DELAY = 0.4ns;   // inside the 0.35 to 0.45 ns window after the pin clock

  longint count = 0;
  longint slot;
  slot_t  symbol;

  initial begin
    valid = 1'b0;
    data  = SYMBOL_IDLE;
    datak = 4'hF;
  end

  always @(posedge clk) begin
    if (lane_restart[LANE]) begin
      lane_restart[LANE] = 1'b0;
      lane_epoch[LANE] = count;
    end

    symbol = '{kind: SLOT_IDLE, word: '0};
    if (stream_running) begin
      slot = count - lane_epoch[LANE] - longint'(lane_skew[LANE]);
      lane_slot[LANE] = slot;
      if (slot >= 0)
        symbol = ring_read(slot, LANE);
    end
    count++;

    #(DATA_DELAY);
    valid <= (symbol.kind != SLOT_GAP);
    case (symbol.kind)
      SLOT_DATA: begin
        data  <= symbol.word[32*LANE +: 32];
        datak <= 4'h0;
      end
      SLOT_SKIP: begin
        data  <= SYMBOL_SKIP;
        datak <= 4'hF;
      end
      SLOT_ALIGN: begin
        data  <= SYMBOL_ALIGN;
        datak <= 4'hF;
      end
      SLOT_BROKEN_ALIGN: begin
        data  <= (LANE == 0) ? SYMBOL_ALIGN : SYMBOL_IDLE;
        datak <= 4'hF;
      end
      SLOT_JUNK: begin
        data  <= (LANE % 2 == 0) ? 32'hBC5A_3CFE : 32'h7C7C_7C7C;
        datak <= (LANE % 2 == 0) ? 4'hF : 4'h3;
      end
      SLOT_GAP: begin
        data  <= 32'h0;
        datak <= 4'h0;
      end
      default: begin
        data  <= SYMBOL_IDLE;
        datak <= 4'hF;
      end
    endcase
  end

endmodule
