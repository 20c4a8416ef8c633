// Fabric port: checked request and snoop response channels, snoop and response channels out.
module fabric_port
  import hds_ecc_pkg::*;
#(
  parameter int VICTIM_SLOTS = 32
) (
  input  logic          clk,
  input  logic          rst_n,                // synchronized core reset
  input  logic          scan_en,

  // FABRIC REQUEST
  input  logic          fab_req_valid,
  output logic          fab_req_ready,
  input  logic [1:0]    fab_req_cmd,
  input  logic [5:0]    fab_req_tag,
  input  logic [45:0]   fab_req_addr,
  input  logic [15:0]   fab_req_be,
  input  logic [127:0]  fab_req_data,
  input  logic [15:0]   fab_req_ecc,
  input  logic          fab_req_last,

  // FABRIC RESPONSE
  output logic          fab_rsp_valid,
  input  logic          fab_rsp_ready,
  output logic [1:0]    fab_rsp_status,
  output logic [5:0]    fab_rsp_tag,
  output logic [127:0]  fab_rsp_data,
  output logic [15:0]   fab_rsp_ecc,
  output logic          fab_rsp_last,

  // FABRIC SNOOP
  output logic          fab_snp_valid,
  input  logic          fab_snp_ready,
  output logic          fab_snp_cmd,
  output logic [5:0]    fab_snp_tag,
  output logic [39:0]   fab_snp_addr,

  // FABRIC SNOOP RESPONSE
  input  logic          fab_snpr_valid,
  output logic          fab_snpr_ready,
  input  logic          fab_snpr_status,
  input  logic [5:0]    fab_snpr_tag,
  input  logic [127:0]  fab_snpr_data,
  input  logic [15:0]   fab_snpr_ecc,
  input  logic          fab_snpr_last,

  // CORE REQUEST STREAM
  output logic          req_valid,
  input  logic          req_ready,
  output logic [1:0]    req_cmd,
  output logic [5:0]    req_tag,
  output logic [45:0]   req_addr,
  output logic [15:0]   req_be,
  output logic [127:0]  req_data,
  output logic [1:0]    req_corrected,        // VICTIM and PIO_WR beats only
  output logic [1:0]    req_poisoned,
  output logic          req_last,
  output logic          req_next_valid,       // beat that the request stream shows next
  output logic [1:0]    req_next_cmd,
  output logic [45:0]   req_next_addr,
  input  logic          victim_free,          // one victim slot was freed

  // CORE SNOOP STREAM
  input  logic          snp_valid,
  output logic          snp_ready,
  input  logic          snp_cmd,
  input  logic [5:0]    snp_tag,
  input  logic [39:0]   snp_addr,

  // CORE SNOOP RESPONSE STREAM
  output logic          snpr_valid,
  input  logic          snpr_ready,
  output logic          snpr_status,
  output logic [5:0]    snpr_tag,
  output logic [5:0]    snpr_next_tag,        // beat that the answer stream shows next
  output logic [127:0]  snpr_data,
  output logic [1:0]    snpr_corrected,       // HIT_DIRTY beats only
  output logic [1:0]    snpr_poisoned,
  output logic          snpr_last,

  // FILL DATA, ONE HALF LINE A TRANSFER
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [5:0]    fill_tag,
  input  logic [255:0]  fill_data,
  input  logic [3:0]    fill_poison,
  input  logic          fill_last,            // upper half of the line

  // PIO READ COMPLETION
  input  logic          pio_read_valid,
  output logic          pio_read_ready,
  input  logic          pio_read_error,
  input  logic [5:0]    pio_read_tag,
  input  logic [127:0]  pio_read_data,
  input  logic [1:0]    pio_read_poison,
  input  logic          pio_read_last,

  // PIO WRITE DONE
  input  logic          pio_done_valid,
  output logic          pio_done_ready,
  input  logic [5:0]    pio_done_tag
);

  localparam logic [1:0] CMD_VICTIM = 2'd1;
  localparam logic [1:0] CMD_PIO_WR = 2'd3;
  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_DONE = 2'd2;
  localparam int CREDIT_WIDTH = $clog2(VICTIM_SLOTS + 1);

  // VICTIM SLOT CREDITS
  // Ready drops for every command once all victim slots are taken, but a
  // request whose first beat was accepted always gets its remaining beats in.
  logic                    req_fire;
  logic                    req_inside;
  logic                    req_inside_next;
  logic                    victim_take;
  logic [CREDIT_WIDTH-1:0] victim_credits;
  logic [CREDIT_WIDTH-1:0] victim_credits_next;
  logic                    req_accept_next;

  assign req_fire = fab_req_valid && fab_req_ready;
  assign victim_take = req_fire && !req_inside && fab_req_cmd == CMD_VICTIM;
  assign req_inside_next = req_fire ? !fab_req_last : req_inside;
  assign victim_credits_next = victim_credits - CREDIT_WIDTH'(victim_take) + CREDIT_WIDTH'(victim_free);
  assign req_accept_next = victim_credits_next != '0 || req_inside_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_inside <= 1'b0;
      victim_credits <= CREDIT_WIDTH'(VICTIM_SLOTS);
    end else begin
      req_inside <= req_inside_next;
      victim_credits <= victim_credits_next;
    end
  end

  // REQUEST CHANNEL
  logic [70:0] req_next_side;

  port_in_check #(
    .SLICES        (2),
    .SIDE_WIDTH    (71),
    .KIND_WIDTH    (2),
    .CHECKED_KINDS (4'(1 << CMD_VICTIM) | 4'(1 << CMD_PIO_WR))
  ) u_req (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (fab_req_valid),
    .in_ready      (fab_req_ready),
    .in_data       (fab_req_data),
    .in_check      (fab_req_ecc),
    .in_side       ({fab_req_last, fab_req_be, fab_req_addr, fab_req_tag, fab_req_cmd}),
    .accept_next   (req_accept_next),
    .out_valid     (req_valid),
    .out_ready     (req_ready),
    .out_data      (req_data),
    .out_corrected (req_corrected),
    .out_poisoned  (req_poisoned),
    .out_side      ({req_last, req_be, req_addr, req_tag, req_cmd}),
    .next_valid    (req_next_valid),
    .next_side     (req_next_side)
  );

  assign req_next_cmd = req_next_side[1:0];
  assign req_next_addr = req_next_side[53:8];

  // SNOOP RESPONSE CHANNEL
  logic [7:0] snpr_next_side;

  port_in_check #(
    .SLICES        (2),
    .SIDE_WIDTH    (8),
    .KIND_WIDTH    (1),
    .CHECKED_KINDS (2'b10)        // HIT_DIRTY
  ) u_snpr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (fab_snpr_valid),
    .in_ready      (fab_snpr_ready),
    .in_data       (fab_snpr_data),
    .in_check      (fab_snpr_ecc),
    .in_side       ({fab_snpr_last, fab_snpr_tag, fab_snpr_status}),
    .accept_next   (1'b1),
    .out_valid     (snpr_valid),
    .out_ready     (snpr_ready),
    .out_data      (snpr_data),
    .out_corrected (snpr_corrected),
    .out_poisoned  (snpr_poisoned),
    .out_side      ({snpr_last, snpr_tag, snpr_status}),
    .next_valid    (),
    .next_side     (snpr_next_side)
  );

  assign snpr_next_tag = snpr_next_side[6:1];

  // SNOOP CHANNEL
  port_out_buffer #(
    .WIDTH (47)
  ) u_snp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (snp_valid),
    .in_ready  (snp_ready),
    .in_beat   ({snp_cmd, snp_tag, snp_addr}),
    .out_valid (fab_snp_valid),
    .out_ready (fab_snp_ready),
    .out_beat  ({fab_snp_cmd, fab_snp_tag, fab_snp_addr})
  );

  // RESPONSE ARBITRATION
  // Sources are served round robin, and a source keeps the channel until
  // the last beat of its response.
  localparam int SOURCE_FILL = 0;
  localparam int SOURCE_READ = 1;
  localparam int SOURCE_DONE = 2;

  logic [2:0]   source_valid;
  logic [2:0]   after_previous;
  logic [2:0]   later_valid;
  logic [2:0]   pick;
  logic [2:0]   grant;
  logic [2:0]   owner;
  logic         locked;
  logic [1:0]   previous;       // fill or PIO read won last, one-hot
  logic         fill_upper;
  logic         rsp_in_ready;
  logic         rsp_fire;
  logic         beat_valid;
  logic [1:0]   beat_status;
  logic [5:0]   beat_tag;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [15:0]  beat_ecc;

  assign source_valid = {pio_done_valid, pio_read_valid, fill_valid};
  assign after_previous = {previous[1] || previous[0], previous[0], 1'b0};
  assign later_valid = source_valid & after_previous;
  assign pick = (later_valid != 3'b000) ? later_valid & -later_valid : source_valid & -source_valid;
  assign grant = locked ? owner : pick;

  // CHECK BITS
  // Each data source is encoded before the grant selects it, because the
  // grant settles late. A done beat carries zero data, whose check bits are
  // zero.
  logic [127:0] fill_beat;
  logic [1:0]   fill_beat_poison;
  logic [15:0]  fill_ecc;
  logic [15:0]  read_ecc;

  assign fill_beat = fill_upper ? fill_data[255:128] : fill_data[127:0];
  assign fill_beat_poison = fill_upper ? fill_poison[3:2] : fill_poison[1:0];

  for (genvar slice = 0; slice < 2; slice++) begin : g_encode
    assign fill_ecc[8*slice +: 8] = ecc_encode(fill_beat[64*slice +: 64]) ^ (fill_beat_poison[slice] ? ECC_POISON : 8'h00);
    assign read_ecc[8*slice +: 8] = ecc_encode(pio_read_data[64*slice +: 64]) ^ (pio_read_poison[slice] ? ECC_POISON : 8'h00);
  end

  // BEAT SELECT
  always_comb begin
    beat_valid = |(grant & source_valid);
    beat_status = STATUS_DATA;
    beat_tag = fill_tag;
    beat_data = fill_beat;
    beat_ecc = fill_ecc;
    beat_last = fill_last && fill_upper;
    if (grant[SOURCE_READ]) begin
      beat_status = pio_read_error ? STATUS_ERROR : STATUS_DATA;
      beat_tag = pio_read_tag;
      beat_data = pio_read_data;
      beat_ecc = read_ecc;
      beat_last = pio_read_last;
    end
    if (grant[SOURCE_DONE]) begin
      beat_status = STATUS_DONE;
      beat_tag = pio_done_tag;
      beat_data = 128'd0;
      beat_ecc = 16'd0;
      beat_last = 1'b1;
    end
  end

  // SOURCE HANDSHAKES
  assign rsp_fire = beat_valid && rsp_in_ready;
  assign fill_ready = grant[SOURCE_FILL] && rsp_in_ready && fill_upper;
  assign pio_read_ready = grant[SOURCE_READ] && rsp_in_ready;
  assign pio_done_ready = grant[SOURCE_DONE] && rsp_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= 3'b000;
      previous <= 2'b00;
      fill_upper <= 1'b0;
    end else if (rsp_fire) begin
      locked <= !beat_last;
      owner <= grant;
      previous <= grant[1:0];
      if (grant[SOURCE_FILL]) begin
        fill_upper <= !fill_upper;
      end
    end
  end

  // RESPONSE CHANNEL
  port_out_buffer #(
    .WIDTH (153)
  ) u_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (rsp_in_ready),
    .in_beat   ({beat_status, beat_tag, beat_data, beat_ecc, beat_last}),
    .out_valid (fab_rsp_valid),
    .out_ready (fab_rsp_ready),
    .out_beat  ({fab_rsp_status, fab_rsp_tag, fab_rsp_data, fab_rsp_ecc, fab_rsp_last})
  );

endmodule
