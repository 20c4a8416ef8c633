// Port list of hds_slice with a request ready that no reset clears.
module hds_slice (
  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // LINK RECEIVE
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic         rx_valid0,
  input  logic [31:0]  rx_data0,
  input  logic [3:0]   rx_datak0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic         rx_valid1,
  input  logic [31:0]  rx_data1,
  input  logic [3:0]   rx_datak1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic         rx_valid2,
  input  logic [31:0]  rx_data2,
  input  logic [3:0]   rx_datak2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic         rx_valid3,
  input  logic [31:0]  rx_data3,
  input  logic [3:0]   rx_datak3,

  // LINK TRANSMIT
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [31:0]  tx_data0,
  output logic [3:0]   tx_datak0,
  output logic [31:0]  tx_data1,
  output logic [3:0]   tx_datak1,
  output logic [31:0]  tx_data2,
  output logic [3:0]   tx_datak2,
  output logic [31:0]  tx_data3,
  output logic [3:0]   tx_datak3,

  // FABRIC REQUEST
  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [1:0]   fab_req_cmd,
  input  logic [5:0]   fab_req_tag,
  input  logic [45:0]  fab_req_addr,
  input  logic [15:0]  fab_req_be,
  input  logic [127:0] fab_req_data,
  input  logic [15:0]  fab_req_ecc,
  input  logic         fab_req_last,

  // FABRIC RESPONSE
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [1:0]   fab_rsp_status,
  output logic [5:0]   fab_rsp_tag,
  output logic [127:0] fab_rsp_data,
  output logic [15:0]  fab_rsp_ecc,
  output logic         fab_rsp_last,

  // FABRIC SNOOP
  output logic         fab_snp_valid,
  input  logic         fab_snp_ready,
  output logic         fab_snp_cmd,
  output logic [5:0]   fab_snp_tag,
  output logic [39:0]  fab_snp_addr,

  // FABRIC SNOOP RESPONSE
  input  logic         fab_snpr_valid,
  output logic         fab_snpr_ready,
  input  logic         fab_snpr_status,
  input  logic [5:0]   fab_snpr_tag,
  input  logic [127:0] fab_snpr_data,
  input  logic [15:0]  fab_snpr_ecc,
  input  logic         fab_snpr_last,

  // MEMORY COMMAND
  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic [6:0]   mem_cmd_tag,
  output logic [39:0]  mem_cmd_addr,

  // MEMORY WRITE DATA
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [255:0] mem_wr_data,
  output logic [31:0]  mem_wr_ecc,
  output logic         mem_wr_last,

  // MEMORY READ DATA
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [6:0]   mem_rd_tag,
  input  logic [255:0] mem_rd_data,
  input  logic [31:0]  mem_rd_ecc,
  input  logic         mem_rd_last,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // REQUEST READY
  logic request_ready;    // never reset, so it stays unknown

  always_ff @(posedge core_clk) begin
    request_ready <= request_ready;
  end

  assign fab_req_ready = request_ready;

  // OTHER OUTPUTS
  assign {tx_data0, tx_datak0, tx_data1, tx_datak1, tx_data2, tx_datak2, tx_data3, tx_datak3} = '0;
  assign {fab_rsp_valid, fab_rsp_status, fab_rsp_tag, fab_rsp_data, fab_rsp_ecc, fab_rsp_last} = '0;
  assign {fab_snp_valid, fab_snp_cmd, fab_snp_tag, fab_snp_addr, fab_snpr_ready} = '0;
  assign {mem_cmd_valid, mem_cmd_write, mem_cmd_tag, mem_cmd_addr} = '0;
  assign {mem_wr_valid, mem_wr_data, mem_wr_ecc, mem_wr_last, mem_rd_ready} = '0;
  assign scan_out = '0;

endmodule
