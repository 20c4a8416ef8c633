`timescale 1ns/1fs
module hds_channel_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "channel"
) (
  input  logic             clk,
  input  logic             active,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload
);
  import hds_tb_pkg::*;

  bit               held = 1'b0;
  logic [WIDTH-1:0] offered;

  always @(posedge clk) begin
    if (!active) begin
      held = 1'b0;
    end else begin
      if (held && !valid)
        fail($sformatf("%s: valid dropped before the beat was accepted", NAME));
      else if (held && payload != offered)
        fail($sformatf("%s: beat changed while waiting for ready", NAME));
      if (valid)
        check(!$isunknown(payload), $sformatf("%s: unknown bits in a valid beat", NAME));
      held = valid && !ready;
      offered = payload;
    end
  end

endmodule
