// Registered SEC-DED check and correct of SLICES 72/64 words.
module ecc_check
  import hds_ecc_pkg::*;
#(
  parameter int SLICES     = 4,
  parameter int SIDE_WIDTH = 8
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    enable,          // load the output register
  input  logic [64*SLICES-1:0]    in_data,         // from the caller's port register
  input  logic [8*SLICES-1:0]     in_check,
  input  logic [SIDE_WIDTH-1:0]   in_side,         // carried alongside unchanged
  input  logic                    in_checked,      // beat carries checked data
  output logic [64*SLICES-1:0]    out_data,
  output logic [SLICES-1:0]       out_corrected,   // single error corrected
  output logic [SLICES-1:0]       out_poisoned,    // uncorrectable, or marked poisoned
  output logic [SIDE_WIDTH-1:0]   out_side
);

  logic [64*SLICES-1:0] data_fixed;
  logic [SLICES-1:0]    corrected;
  logic [SLICES-1:0]    poisoned;

  // CHECK AND CORRECT
  // A beat that is not a checked input passes as received and unflagged,
  // because its data can hold a command field (the length of a PIO_RD).
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [63:0] data;
    logic [7:0]  syndrome;
    logic [63:0] data_hit;
    logic [7:0]  check_hit;

    assign data = in_data[64*slice +: 64];
    assign syndrome = ecc_syndrome(data, in_check[8*slice +: 8]);

    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data_bit
      assign data_hit[bit_index] = in_checked && syndrome == ECC_COLUMN[bit_index];
    end

    for (genvar row = 0; row < 8; row++) begin : g_check_bit
      assign check_hit[row] = in_checked && syndrome == 8'(1 << row);
    end

    assign data_fixed[64*slice +: 64] = data ^ data_hit;
    assign corrected[slice] = |{data_hit, check_hit};
    assign poisoned[slice] = in_checked && syndrome != 8'd0 && !corrected[slice];
  end

  // OUTPUT REGISTER
  logic out_clk;

  hds_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= data_fixed;
    out_corrected <= corrected;
    out_poisoned <= poisoned;
    out_side <= in_side;
  end

endmodule
