// Single-port 256x34 buffer on the fakeram7_256x34 macro.
module hds_sram_256x34 (
  input  logic          clk,
  input  logic          ce,             // access this cycle
  input  logic          we,             // write when ce is high, else read
  input  logic [7:0]    addr,
  input  logic [33:0]   wdata,
  output logic [33:0]   rdata           // valid after the clock edge of a read, held otherwise
);

  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
