// Configuration registers, counters and completions of configuration requests.
module config_regs
  import hds_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,                // synchronized core reset
  input  logic                scan_en,

  // REQUESTS FROM THE RECEIVE SIDE
  input  logic                cfg_valid,
  output logic                cfg_ready,            // done, completion queued
  input  logic                cfg_write,
  input  logic [7:0]          cfg_tag,
  input  logic [15:0]         cfg_address,
  input  logic [63:0]         cfg_data,

  // COMPLETIONS TO THE TRANSMIT SIDE
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic                cpl_with_data,
  output logic [7:0]          cpl_tag,
  output logic [3:0]          cpl_status,
  output logic [15:0]         cpl_address,
  output logic [63:0]         cpl_data,

  // WINDOWS AND CACHE LOCKS
  output logic [3:0]          window_enable,
  output logic [3:0][63:13]   window_base,
  output logic [3:0][63:13]   window_mask,
  output logic [3:0][45:13]   window_tbase,
  output logic [3:0]          cache_lock,

  // MAP TABLE ACCESS THROUGH TRANSLATION
  output logic                map_valid,
  input  logic                map_ready,
  output logic                map_write,
  output logic [7:0]          map_index,
  output logic [33:0]         map_wdata,
  input  logic                map_rdata_valid,
  input  logic [33:0]         map_rdata,

  // STATUS
  input  logic                link_up,
  input  logic                partner_initialized,
  input  logic [3:0]          lane_aligned,

  // COUNTED EVENTS
  input  logic [3:0]          corrected_count,      // words this cycle
  input  logic [3:0]          uncorrectable_count,
  input  logic                unmapped_event,
  input  logic                protocol_error
);

  // ADDRESS DECODE
  // Registers sit at 8-byte addresses, so bits [2:0] are not decoded.
  logic        access_map;
  logic [3:0]  access_window;
  logic [1:0]  window_register;
  logic        access_lock;
  logic        access_status;
  logic [3:0]  access_counter;
  logic        access_defined;

  assign access_map = cfg_address[15:11] == REG_MAP_BASE[15:11];
  assign window_register = cfg_address[4:3];

  always_comb begin
    for (int window = 0; window < 4; window++) begin
      access_window[window] = cfg_address[15:7] == 9'd0 && cfg_address[6:5] == 2'(window);
    end
  end

  assign access_lock = cfg_address[15:3] == REG_CACHE_LOCK[15:3];
  assign access_status = cfg_address[15:3] == REG_STATUS[15:3];
  assign access_counter[0] = cfg_address[15:3] == REG_CORRECTED[15:3];
  assign access_counter[1] = cfg_address[15:3] == REG_UNCORRECTABLE[15:3];
  assign access_counter[2] = cfg_address[15:3] == REG_UNMAPPED[15:3];
  assign access_counter[3] = cfg_address[15:3] == REG_PROTOCOL[15:3];
  assign access_defined = access_map || access_window != 4'd0 || access_lock || access_status || access_counter != 4'd0;

  // REQUEST SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    MAP_ACCESS,
    MAP_DATA,
    DONE
  } state_t;

  state_t state;
  logic   start;
  logic   register_write;
  logic   map_take;
  logic   cpl_load;

  assign start = state == IDLE && cfg_valid && (!cpl_valid || cpl_ready);
  assign register_write = start && cfg_write && !access_map;
  assign map_take = map_valid && map_ready;
  assign cfg_ready = state == DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:       state <= start ? (access_map ? MAP_ACCESS : DONE) : IDLE;
        MAP_ACCESS: state <= map_take ? (map_write ? DONE : MAP_DATA) : MAP_ACCESS;
        MAP_DATA:   state <= map_rdata_valid ? DONE : MAP_DATA;
        default:    state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (start && access_map) begin
      map_valid <= 1'b1;
    end else if (map_take) begin
      map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && access_map) begin
      map_write <= cfg_write;
      map_index <= cfg_address[10:3];
      map_wdata <= cfg_data[33:0];
    end
  end

  // WINDOW CONTROL AND LOCKS
  logic [3:0] window_write;

  assign window_write = register_write ? access_window : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_enable <= 4'd0;
      cache_lock <= 4'd0;
    end else begin
      for (int window = 0; window < 4; window++) begin
        if (window_write[window] && window_register == 2'd0) begin
          window_enable[window] <= cfg_data[0];
        end
      end
      if (register_write && access_lock) begin
        cache_lock <= cfg_data[3:0];
      end
    end
  end

  // WINDOW BANKS
  // Each bank runs on its own gated clock. The enable includes the reset, so
  // a bank is cleared by the synchronous reset like every other register.
  logic [3:0][63:13] base_value;
  logic [3:0][63:13] mask_value;
  logic [3:0][45:13] tbase_value;

  for (genvar window = 0; window < 4; window++) begin : g_window
    if (window == WINDOW_WIDE) begin : g_wide
      logic [63:46] base;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          base <= '0;
        end else if (window_write[window] && window_register == 2'd1) begin
          base <= cfg_data[63:46];
        end
      end

      assign base_value[window] = {base, 33'd0};
      assign mask_value[window] = {18'd0, 33'h1_FFFF_FFFF};
      assign tbase_value[window] = '0;
    end else begin : g_base
      logic        base_clk;
      logic [63:13] base;

      hds_clock_gate u_base_gate (
        .clk         (clk),
        .enable      ((window_write[window] && window_register == 2'd1) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );

      always_ff @(posedge base_clk) begin
        if (!rst_n) begin
          base <= '0;
        end else begin
          base <= cfg_data[63:13];
        end
      end

      assign base_value[window] = base;
    end

    if (window == WINDOW_MAPPED) begin : g_page_mask
      logic [20:13] mask;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          mask <= '0;
        end else if (window_write[window] && window_register == 2'd2) begin
          mask <= cfg_data[20:13];
        end
      end

      assign mask_value[window] = {43'd0, mask};
      assign tbase_value[window] = '0;
    end else if (window != WINDOW_WIDE) begin : g_direct
      logic         mask_clk;
      logic         tbase_clk;
      logic [63:13] mask;
      logic [45:13] tbase;

      hds_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      ((window_write[window] && window_register == 2'd2) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      hds_clock_gate u_tbase_gate (
        .clk         (clk),
        .enable      ((window_write[window] && window_register == 2'd3) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tbase_clk)
      );

      always_ff @(posedge mask_clk) begin
        if (!rst_n) begin
          mask <= '0;
        end else begin
          mask <= cfg_data[63:13];
        end
      end

      always_ff @(posedge tbase_clk) begin
        if (!rst_n) begin
          tbase <= '0;
        end else begin
          tbase <= cfg_data[45:13];
        end
      end

      assign mask_value[window] = mask;
      assign tbase_value[window] = tbase;
    end
  end

  assign window_base = base_value;
  assign window_mask = mask_value;
  assign window_tbase = tbase_value;

  // COUNTERS
  // Saturating at all ones. A write of any value clears the counter.
  logic [3:0][31:0] counter_value;
  logic [3:0][3:0]  counter_add;

  assign counter_add[0] = corrected_count;
  assign counter_add[1] = uncorrectable_count;
  assign counter_add[2] = {3'd0, unmapped_event};
  assign counter_add[3] = {3'd0, protocol_error};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic        counter_clk;
    logic        clear;
    logic [32:0] sum;
    logic [31:0] count;

    assign clear = register_write && access_counter[index];
    assign sum = {1'b0, count} + 33'(counter_add[index]);

    hds_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || counter_add[index] != 4'd0 || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        count <= 32'd0;
      end else begin
        count <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
      end
    end

    assign counter_value[index] = count;
  end

  // READ VALUE
  logic [63:0] read_value;

  always_comb begin
    read_value = 64'd0;
    for (int window = 0; window < 4; window++) begin
      if (access_window[window]) begin
        case (window_register)
          2'd0: read_value = {63'd0, window_enable[window]};
          2'd1: read_value = {window_base[window], 13'd0};
          2'd2: read_value = {window_mask[window], 13'h1FFF};
          default: read_value = {18'd0, window_tbase[window], 13'd0};
        endcase
      end
    end
    if (access_lock) begin
      read_value = {60'd0, cache_lock};
    end
    if (access_status) begin
      read_value = {48'd0, 8'(EB_DEPTH), 2'd0, lane_aligned, partner_initialized, link_up};
    end
    for (int index = 0; index < 4; index++) begin
      if (access_counter[index]) begin
        read_value = {32'd0, counter_value[index]};
      end
    end
  end

  // COMPLETION
  assign cpl_load = (start && !access_map) || (state == MAP_ACCESS && map_take && map_write)
                    || (state == MAP_DATA && map_rdata_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (cpl_load) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cpl_tag <= cfg_tag;
      cpl_address <= cfg_address;
      cpl_with_data <= !cfg_write && access_defined;
      cpl_status <= access_defined ? CPL_OK : CPL_UNMAPPED;
      cpl_data <= read_value;
    end else if (state == MAP_DATA && map_rdata_valid) begin
      cpl_data <= {30'd0, map_rdata};
    end
  end

endmodule
