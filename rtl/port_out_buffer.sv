// Outbound port register with a skid register, so both sides see registered handshakes.
module port_out_buffer #(
  parameter int WIDTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,          // synchronized core reset
  input  logic              scan_en,

  // CORE SIDE
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_beat,

  // PORT SIDE
  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_beat
);

  logic             in_fire;
  logic             head_free;
  logic             out_valid_next;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_beat;

  // FLOW CONTROL
  assign in_fire = in_valid && in_ready;
  assign head_free = !out_valid || out_ready;

  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (head_free) begin
      out_valid_next = skid_valid || in_fire;
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // HEAD AND SKID REGISTERS
  logic skid_clk;
  logic head_clk;

  hds_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  hds_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  always_ff @(posedge head_clk) begin
    out_beat <= skid_valid ? skid_beat : in_beat;
  end

endmodule
