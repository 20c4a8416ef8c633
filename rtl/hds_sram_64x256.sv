// Single-port 64x256 buffer on the fakeram7_64x256 macro.
module hds_sram_64x256 (
  input  logic          clk,
  input  logic          ce,             // access this cycle
  input  logic          we,             // write when ce is high, else read
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata           // valid after the clock edge of a read, held otherwise
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
