// Reset synchronizer with asynchronous assertion and two-stage release.
module hds_reset_sync (
  input  logic clk,
  input  logic reset_in_n,     // raw pin, asynchronous
  input  logic scan_mode,
  output logic reset_out_n     // synchronized, low while in reset
);

  // RELEASE STAGES
  // These two flops are the only ones in the design with an asynchronous
  // clear, so they map to the set/reset flop of the library and stay out of
  // the scan chains.
  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // SCAN OVERRIDE
  assign reset_out_n = sync_out | scan_mode;

endmodule
