// Bytewise merge of buffer reads and check-bit generation for memory write data.
module merge_ecc
  import hds_ecc_pkg::*;
#(
  parameter int CREDITS = 4                  // entries of the memory write queue
) (
  input  logic          clk,
  input  logic          rst_n,               // synchronized core reset
  input  logic          scan_en,

  // REQUEST, ISSUED WITH THE BUFFER READS
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [1:0]    req_source,          // 0 write pair, 1 victim buffer, 2 snoop data
  input  logic          req_upper,           // upper 32 bytes of the line, the last beat
  input  logic [3:0]    req_poison,          // poisoned words of the source
  input  logic [3:0]    req_merge_poison,    // poisoned words of u_wbuf_merge

  // BUFFER READ DATA, ONE CYCLE AFTER THE REQUEST
  input  logic [255:0]  wbuf_data_rdata,
  input  logic [255:0]  wbuf_merge_rdata,
  input  logic [63:0]   maskbuf_rdata,
  input  logic [255:0]  vbuf_rdata,
  input  logic [255:0]  snoop_data,

  // MEMORY WRITE DATA, TO THE WRITE QUEUE REGISTER
  output logic          wr_valid,
  output logic [255:0]  wr_data,
  output logic [31:0]   wr_ecc,
  output logic          wr_last,
  input  logic          wr_credit
);

  localparam logic [1:0] SOURCE_WRITE = 2'd0;
  localparam logic [1:0] SOURCE_VICTIM = 2'd1;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // CREDITS
  // One credit per queue entry in the memory port. A beat takes its credit
  // when it is requested, because the buffer read cannot be stalled.
  logic                    req_fire;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;

  assign req_fire = req_valid && req_ready;
  assign credits_next = credits - CREDIT_WIDTH'(req_fire) + CREDIT_WIDTH'(wr_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
      req_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      req_ready <= credits_next != '0;
    end
  end

  // READ STAGE
  logic       read_valid;
  logic [1:0] read_source;
  logic       read_upper;
  logic [3:0] read_poison;
  logic [3:0] read_merge_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= req_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (req_fire) begin
      read_source <= req_source;
      read_upper <= req_upper;
      read_poison <= req_poison;
      read_merge_poison <= req_merge_poison;
    end
  end

  // SOURCE SELECT
  // Victim and snoop lines are whole, so their mask is all ones.
  logic [255:0] source_data;
  logic [31:0]  source_mask;

  always_comb begin
    source_data = snoop_data;
    source_mask = 32'hFFFF_FFFF;
    if (read_source == SOURCE_WRITE) begin
      source_data = wbuf_data_rdata;
      source_mask = read_upper ? maskbuf_rdata[63:32] : maskbuf_rdata[31:0];
    end
    if (read_source == SOURCE_VICTIM) begin
      source_data = vbuf_rdata;
    end
  end

  // SELECT REGISTER
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [255:0] hold_merge;
  logic [31:0]  hold_mask;
  logic [3:0]   hold_poison;
  logic [3:0]   hold_merge_poison;
  logic         hold_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= read_valid;
    end
  end

  logic hold_clk;

  hds_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= source_data;
    hold_merge <= wbuf_merge_rdata;
    hold_mask <= source_mask;
    hold_poison <= read_poison;
    hold_merge_poison <= read_merge_poison;
    hold_last <= read_upper;
  end

  // MERGE AND CHECK BITS
  // A word stays poisoned unless the source enables all eight of its bytes.
  logic [255:0] merged;
  logic [31:0]  merged_ecc;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
    assign merged[8*byte_index +: 8] = hold_mask[byte_index] ? hold_data[8*byte_index +: 8] : hold_merge[8*byte_index +: 8];
  end

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [7:0] mask;
    logic       poison;

    assign mask = hold_mask[8*word +: 8];
    assign poison = (mask != 8'h00 && hold_poison[word]) || (mask != 8'hFF && hold_merge_poison[word]);
    assign merged_ecc[8*word +: 8] = ecc_encode(merged[64*word +: 64]) ^ (poison ? ECC_POISON : 8'h00);
  end

  // The memory port registers the merged beat in its write queue.
  assign wr_valid = hold_valid;
  assign wr_data = merged;
  assign wr_ecc = merged_ecc;
  assign wr_last = hold_last;

endmodule
