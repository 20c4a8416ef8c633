// Ring pointer of a clock-crossing FIFO, with a Gray code that changes one bit at every step.
module hds_gray_pointer #(
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(2 * DEPTH)
) (
  input  logic                    clk,
  input  logic                    clear,       // to the first code
  input  logic                    advance,
  output logic [POINTER_BITS-1:0] code,        // binary, offset into the middle of the code space
  output logic [POINTER_BITS-1:0] code_next,
  output logic [POINTER_BITS-1:0] gray,        // to the far side
  output logic [DEPTH-1:0]        row          // one-hot
);

  // The pointer counts modulo 2 x DEPTH and runs over the codes in the middle
  // of the power-of-two range, so the Gray code also changes one bit at the
  // wrap when DEPTH is not a power of two.
  localparam int MODULUS = 2 * DEPTH;
  localparam int OFFSET = ((1 << POINTER_BITS) - MODULUS) / 2;
  localparam logic [POINTER_BITS-1:0] FIRST_CODE = POINTER_BITS'(OFFSET);
  localparam logic [POINTER_BITS-1:0] LAST_CODE = POINTER_BITS'(OFFSET + MODULUS - 1);

  // NEXT CODE
  logic [POINTER_BITS-1:0] gray_next;

  assign code_next = code == LAST_CODE ? FIRST_CODE : code + 1'b1;
  assign gray_next = code_next ^ (code_next >> 1);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (clear) begin
      code <= FIRST_CODE;
      gray <= FIRST_CODE ^ (FIRST_CODE >> 1);
      row <= DEPTH'(1);
    end else if (advance) begin
      code <= code_next;
      gray <= gray_next;
      row <= {row[DEPTH-2:0], row[DEPTH-1]};
    end
  end

  // CLEAR SEEN
  // The initial value holds the check off until the first clear, because
  // from a random power-up state the code and the Gray value need not match.
  // Only the check uses this flop.
  logic clear_seen;

  initial clear_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (clear) begin
      clear_seen <= 1'b1;
    end
  end

  // GRAY STEP CHECK
  logic [POINTER_BITS-1:0] gray_step;

  assign gray_step = gray ^ gray_next;

  always_ff @(posedge clk) begin
    if (advance && !clear && clear_seen) begin
      assert (gray_step != '0 && (gray_step & (gray_step - 1'b1)) == '0);
    end
  end

endmodule
