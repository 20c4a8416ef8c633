module hds_slice (core_clk, fab_req_valid, fab_rsp_valid);
  input core_clk;
  input fab_req_valid;
  output fab_rsp_valid;
  wire core_clk_tree;
  wire request;
  wire request_held;
  wire request_copy;

  // NAMED BY THE FLOW
  BUFx24_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk), .Y(core_clk_tree));
  BUFx2_ASAP7_75t_L input1 (.A(fab_req_valid), .Y(request));
  BUFx2_ASAP7_75t_L hold1 (.A(request), .Y(request_held));
  TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();

  // NAMED BY NO STAGE
  NAND2x1_ASAP7_75t_L clone1 (.A(request_held), .B(request_held), .Y(request_copy));
  BUFx2_ASAP7_75t_L output1 (.A(request_copy), .Y(fab_rsp_valid));
endmodule
