// Integrated clock gate; callers OR the domain's synchronized reset into the enable of any bank that resets.
module hds_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,    // scan_en
  output logic gated_clk
);

  // The library cell is used directly so that simulation and the netlist
  // share one latch, with no behavioral model to keep in step.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
