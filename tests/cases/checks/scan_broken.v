module hds_slice (core_clk, core_rst_n, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b2;

  // WHOLE CHAIN
  SDFHx1_ASAP7_75t_L a_0 (.CLK(core_clk), .D(a0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a_1 (.CLK(core_clk), .D(a1), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L a_2 (.CLK(core_clk), .D(a2), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_L a_out (.A(a2), .Y(scan_out[0]));

  // BROKEN CHAIN
  // The second flop takes scan_in as well, so the chain is one stage short
  // of its description.
  SDFHx1_ASAP7_75t_L b_0 (.CLK(core_clk), .D(b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b_1 (.CLK(core_clk), .D(b1), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  SDFHx1_ASAP7_75t_L b_2 (.CLK(core_clk), .D(b2), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_L b_out (.A(b2), .Y(scan_out[1]));
endmodule
