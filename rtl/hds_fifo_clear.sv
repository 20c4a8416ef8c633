// Clear handshake for one side of a clock-crossing FIFO.
module hds_fifo_clear #(
  parameter int HOLD = 4,        // stopped cycles before the pointers clear
  parameter int MINIMUM = 12     // shortest life of the local flag
) (
  input  logic clk,
  input  logic reset_n,          // this domain's synchronized reset
  input  logic far_flag,         // far side's local_flag, unsynchronized
  input  logic far_ack,          // far side's local_ack, unsynchronized
  output logic local_flag,       // this side was reset and waits for the far side
  output logic local_ack,        // this side's pointers hold their reset code
  output logic far_down,         // far_flag on this clock
  output logic stop_next,
  output logic stop,             // no transfer on this side
  output logic clear             // pointers to their reset code
);

  // FAR SIDE
  logic far_ack_sync;

  hds_sync #(
    .WIDTH (2)
  ) u_far_sync (
    .clk      (clk),
    .data_in  ({far_ack, far_flag}),
    .data_out ({far_ack_sync, far_down})
  );

  // LOCAL FLAG
  // The flag is held until the far side acknowledges that its pointers are
  // cleared. The minimum life keeps an acknowledge left over from an earlier
  // reset from releasing it.
  logic [MINIMUM-1:0] age;

  always_ff @(posedge clk) begin
    age <= local_flag ? {age[MINIMUM-2:0], 1'b1} : '0;
    if (!reset_n) begin
      local_flag <= 1'b1;
    end else if (age[MINIMUM-1] && far_ack_sync) begin
      local_flag <= 1'b0;
    end
  end

  // STOP AND CLEAR
  // The pointers clear only after HOLD stopped cycles, so the far side has
  // seen local_flag and stopped before the multi-bit jump reaches it.
  logic [HOLD-1:0] hold;

  assign stop_next = !reset_n || local_flag || far_down;

  always_ff @(posedge clk) begin
    stop <= stop_next;
    hold <= stop_next ? {hold[HOLD-2:0], 1'b1} : '0;
  end

  assign clear = hold[HOLD-1];

  // ACKNOWLEDGE
  // Two cycles after the clear, so the far side sees the reset code of the
  // pointers no later than the acknowledge.
  logic [1:0] ack_delay;

  always_ff @(posedge clk) begin
    ack_delay <= {ack_delay[0], clear};
  end

  assign local_ack = ack_delay[1];

endmodule
