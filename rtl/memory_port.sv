// Memory channel port: registered command, write data and checked read data.
module memory_port #(
  parameter int WR_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,               // synchronized core reset
  input  logic          scan_en,

  // MEMORY COMMAND
  output logic          mem_cmd_valid,
  input  logic          mem_cmd_ready,
  output logic          mem_cmd_write,
  output logic [6:0]    mem_cmd_tag,
  output logic [39:0]   mem_cmd_addr,

  // MEMORY WRITE DATA
  output logic          mem_wr_valid,
  input  logic          mem_wr_ready,
  output logic [255:0]  mem_wr_data,
  output logic [31:0]   mem_wr_ecc,
  output logic          mem_wr_last,

  // MEMORY READ DATA
  input  logic          mem_rd_valid,
  output logic          mem_rd_ready,
  input  logic [6:0]    mem_rd_tag,
  input  logic [255:0]  mem_rd_data,
  input  logic [31:0]   mem_rd_ecc,
  input  logic          mem_rd_last,

  // CORE COMMAND STREAM
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic          cmd_write,
  input  logic [6:0]    cmd_tag,
  input  logic [39:0]   cmd_addr,

  // CORE WRITE DATA, SENT AGAINST CREDITS
  input  logic          wr_valid,
  input  logic [255:0]  wr_data,
  input  logic [31:0]   wr_ecc,
  input  logic          wr_last,
  output logic          wr_credit,           // one beat left the port

  // CORE READ DATA STREAM
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [6:0]    rd_tag,
  output logic [255:0]  rd_data,
  output logic [3:0]    rd_corrected,
  output logic [3:0]    rd_poisoned,
  output logic          rd_last
);

  localparam int WR_WIDTH = 256 + 32 + 1;
  localparam int COUNT_WIDTH = $clog2(WR_DEPTH + 1);

  // COMMAND
  port_out_buffer #(
    .WIDTH (48)
  ) u_cmd (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_beat   ({cmd_write, cmd_tag, cmd_addr}),
    .out_valid (mem_cmd_valid),
    .out_ready (mem_cmd_ready),
    .out_beat  ({mem_cmd_write, mem_cmd_tag, mem_cmd_addr})
  );

  // WRITE DATA QUEUE
  // Entry 0 is the port register. The producer holds one credit per entry,
  // so a beat always finds room.
  logic [WR_WIDTH-1:0]    wr_entry      [WR_DEPTH];
  logic [WR_WIDTH-1:0]    wr_entry_next [WR_DEPTH];
  logic [COUNT_WIDTH-1:0] wr_count;
  logic [COUNT_WIDTH-1:0] wr_count_next;
  logic [COUNT_WIDTH-1:0] wr_slot;
  logic                   wr_pop;
  logic                   wr_head_last;
  logic                   wr_allowed_next;

  assign wr_pop = mem_wr_valid && mem_wr_ready;
  assign wr_credit = wr_pop;
  assign wr_slot = wr_count - COUNT_WIDTH'(wr_pop);
  assign wr_count_next = wr_slot + COUNT_WIDTH'(wr_valid);

  always_comb begin
    for (int entry = 0; entry < WR_DEPTH; entry++) begin
      wr_entry_next[entry] = wr_entry[entry];
      if (wr_pop && entry + 1 < WR_DEPTH) begin
        wr_entry_next[entry] = wr_entry[entry + 1];
      end
      if (wr_valid && COUNT_WIDTH'(entry) == wr_slot) begin
        wr_entry_next[entry] = {wr_last, wr_ecc, wr_data};
      end
    end
  end

  // Only the last flags are reset, so that mem_wr_last is known from reset.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WR_DEPTH; entry++) begin
      wr_entry[entry] <= wr_entry_next[entry];
      if (!rst_n) begin
        wr_entry[entry][WR_WIDTH-1] <= 1'b0;
      end
    end
  end

  assign {mem_wr_last, mem_wr_ecc, mem_wr_data} = wr_entry[0];

  // WRITE ORDER AFTER COMMANDS
  // The first beat of a line is held back until a write command has been
  // accepted for it, so the controller never sees data ahead of its command.
  logic [7:0] write_grants;
  logic [7:0] write_grants_next;
  logic       cmd_write_fire;

  assign cmd_write_fire = mem_cmd_valid && mem_cmd_ready && mem_cmd_write;
  assign write_grants_next = write_grants + 8'(cmd_write_fire) - 8'(wr_pop && !mem_wr_last);
  assign wr_head_last = wr_entry_next[0][WR_WIDTH-1];
  assign wr_allowed_next = (wr_count_next != '0) && (wr_head_last || write_grants_next != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= '0;
      write_grants <= 8'd0;
      mem_wr_valid <= 1'b0;
    end else begin
      wr_count <= wr_count_next;
      write_grants <= write_grants_next;
      mem_wr_valid <= wr_allowed_next;
    end
  end

  // RESET SEEN
  // The initial value holds the check off until the first reset, because
  // from a random power-up state the synchronized reset can read high before
  // the pin has acted. Only the check uses this flop.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A beat without room means that the producer overran its credits.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && wr_valid) begin
      assert (wr_slot < COUNT_WIDTH'(WR_DEPTH));
    end
  end

  // READ DATA
  port_in_check #(
    .SLICES     (4),
    .SIDE_WIDTH (8)
  ) u_rd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (mem_rd_valid),
    .in_ready      (mem_rd_ready),
    .in_data       (mem_rd_data),
    .in_check      (mem_rd_ecc),
    .in_side       ({mem_rd_last, mem_rd_tag}),
    .accept_next   (1'b1),
    .out_valid     (rd_valid),
    .out_ready     (rd_ready),
    .out_data      (rd_data),
    .out_corrected (rd_corrected),
    .out_poisoned  (rd_poisoned),
    .out_side      ({rd_last, rd_tag}),
    .next_valid    (),
    .next_side     ()
  );

endmodule
