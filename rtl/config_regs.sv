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

endmodule
