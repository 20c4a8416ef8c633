// Inbound port channel with a skid register and SEC-DED check toward the core.
module port_in_check #(
  parameter int SLICES     = 4,
  parameter int SIDE_WIDTH = 8,
  parameter int KIND_WIDTH = 1,                          // in_side[KIND_WIDTH-1:0] is the beat's kind
  parameter logic [2**KIND_WIDTH-1:0] CHECKED_KINDS = '1  // one bit per kind that carries checked data
) (
  input  logic                   clk,
  input  logic                   rst_n,          // synchronized core reset
  input  logic                   scan_en,

  // PORT SIDE
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [64*SLICES-1:0]   in_data,
  input  logic [8*SLICES-1:0]    in_check,
  input  logic [SIDE_WIDTH-1:0]  in_side,
  input  logic                   accept_next,    // may be ready in the next cycle

  // CORE SIDE
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [64*SLICES-1:0]   out_data,
  output logic [SLICES-1:0]      out_corrected,
  output logic [SLICES-1:0]      out_poisoned,
  output logic [SIDE_WIDTH-1:0]  out_side,
  output logic                   next_valid,     // port register, the next beat out
  output logic [SIDE_WIDTH-1:0]  next_side
);

  localparam int WIDTH = 72 * SLICES + SIDE_WIDTH;

  logic             in_fire;
  logic             check_load;
  logic             port_free;
  logic             port_valid;
  logic             port_valid_next;
  logic [WIDTH-1:0] port_beat;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_beat;
  logic             ready_next;

  // FLOW CONTROL
  assign in_fire = in_valid && in_ready;
  assign check_load = !out_valid || out_ready;
  assign port_free = !port_valid || check_load;

  // A beat that arrives while the port register is held waits in the skid
  // register. Ready is registered, so it drops one cycle after the skid fills.
  always_comb begin
    port_valid_next = port_valid;
    skid_valid_next = skid_valid;
    if (port_free) begin
      port_valid_next = skid_valid || in_fire;
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  assign ready_next = !skid_valid_next && accept_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ready_next;
      if (check_load) begin
        out_valid <= port_valid;
      end
    end
  end

  // PORT AND SKID REGISTERS
  logic skid_clk;
  logic port_clk;

  hds_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  hds_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= {in_side, in_check, in_data};
  end

  always_ff @(posedge port_clk) begin
    port_beat <= skid_valid ? skid_beat : {in_side, in_check, in_data};
  end

  assign next_valid = port_valid;
  assign next_side = port_beat[WIDTH-1:72*SLICES];

  // CHECK AND CORRECT
  logic port_checked;

  assign port_checked = CHECKED_KINDS[port_beat[72*SLICES +: KIND_WIDTH]];

  ecc_check #(
    .SLICES     (SLICES),
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_check (
    .clk           (clk),
    .scan_en       (scan_en),
    .enable        (check_load),
    .in_data       (port_beat[64*SLICES-1:0]),
    .in_check      (port_beat[72*SLICES-1:64*SLICES]),
    .in_side       (port_beat[WIDTH-1:72*SLICES]),
    .in_checked    (port_checked),
    .out_data      (out_data),
    .out_corrected (out_corrected),
    .out_poisoned  (out_poisoned),
    .out_side      (out_side)
  );

endmodule
