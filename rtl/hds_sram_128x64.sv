// Single-port 128x64 buffer on the fakeram7_128x64 macro.
module hds_sram_128x64 (
  input  logic          clk,
  input  logic          ce,             // access this cycle
  input  logic          we,             // write when ce is high, else read
  input  logic [6:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata           // valid after the clock edge of a read, held otherwise
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
