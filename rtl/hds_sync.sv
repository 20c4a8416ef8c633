// Two-flop synchronizer, one chain for each bit.
module hds_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,    // from another clock domain
  output logic [WIDTH-1:0] data_out
);

  // STAGES
  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= data_in;
    sync_out <= sync_meta;
  end

  assign data_out = sync_out;

endmodule
