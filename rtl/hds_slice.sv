// Host data slice: one x4 link joined to one memory channel and the coherent fabric.
module hds_slice #(
  parameter int EB_DEPTH = 12
) (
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

  // CORE RESET
  logic core_reset_n;

  hds_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  // Chains are stitched in the layout, so the RTL only ties their outputs.
  assign scan_out = '0;

  // LINK RECEIVE FRONT END
  logic         rx_word_valid;
  logic [127:0] rx_word;
  logic         rx_aligned;
  logic [3:0]   rx_align_seen;
  logic [3:0]   rx_lane_down;
  logic         tx_up;

  rx_front #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_front (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .tx_down       (!tx_up),
    .rx_clk0       (rx_clk0),
    .rx_rst_n0     (rx_rst_n0),
    .rx_valid0     (rx_valid0),
    .rx_data0      (rx_data0),
    .rx_datak0     (rx_datak0),
    .rx_clk1       (rx_clk1),
    .rx_rst_n1     (rx_rst_n1),
    .rx_valid1     (rx_valid1),
    .rx_data1      (rx_data1),
    .rx_datak1     (rx_datak1),
    .rx_clk2       (rx_clk2),
    .rx_rst_n2     (rx_rst_n2),
    .rx_valid2     (rx_valid2),
    .rx_data2      (rx_data2),
    .rx_datak2     (rx_datak2),
    .rx_clk3       (rx_clk3),
    .rx_rst_n3     (rx_rst_n3),
    .rx_valid3     (rx_valid3),
    .rx_data3      (rx_data3),
    .rx_datak3     (rx_datak3),
    .rx_word_valid (rx_word_valid),
    .rx_word       (rx_word),
    .rx_aligned    (rx_aligned),
    .rx_align_seen (rx_align_seen),
    .rx_lane_down  (rx_lane_down),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  // RECEIVE PACKETS
  logic         link_up;
  logic         wbuf_write_valid;
  logic [5:0]   wbuf_write_row;
  logic [255:0] wbuf_write_data;
  logic         mask_write_valid;
  logic [4:0]   mask_write_slot;
  logic [63:0]  mask_write_data;
  logic         slot_release_valid;
  logic [4:0]   slot_release;
  logic         slot_drop_valid;
  logic [4:0]   slot_drop;
  logic         flush_done_valid;
  logic [4:0]   flush_done_slot;
  logic         line_valid;
  logic         line_ready;
  logic         line_write;
  logic [63:6]  line_address;
  logic [4:0]   line_slot;
  logic         line_full;
  logic [7:0]   line_tag;
  logic         line_last;
  logic         line_discard;
  logic         translate_idle;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [7:0]   cfg_tag;
  logic [15:0]  cfg_address;
  logic [63:0]  cfg_data;
  logic         credit_valid;
  logic         credit_ready;
  logic         credit_init;
  logic [7:0]   credit_posted;
  logic [7:0]   credit_nonposted;
  logic         partner_credit_valid;
  logic         partner_credit_init;
  logic [7:0]   partner_credit_posted;
  logic [7:0]   partner_credit_nonposted;
  logic         pio_read_issue_valid;
  logic [5:0]   pio_read_issue_tag;
  logic [1:0]   pio_read_issue_length;
  logic         pio_read_issue_dropped;
  logic         pio_read_sent_valid;
  logic [5:0]   pio_read_sent_tag;
  logic [3:0]   pio_read_space;
  logic         pio_read_valid;
  logic         pio_read_ready;
  logic         pio_read_error;
  logic [5:0]   pio_read_tag;
  logic [127:0] pio_read_data;
  logic [1:0]   pio_read_poison;
  logic         pio_read_last;
  logic         protocol_error;

  rx_packet u_rx_packet (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .rx_word_valid            (rx_word_valid),
    .rx_word                  (rx_word),
    .rx_aligned               (rx_aligned),
    .tx_down                  (!tx_up),
    .link_up                  (link_up),
    .wbuf_write_valid         (wbuf_write_valid),
    .wbuf_write_row           (wbuf_write_row),
    .wbuf_write_data          (wbuf_write_data),
    .mask_write_valid         (mask_write_valid),
    .mask_write_slot          (mask_write_slot),
    .mask_write_data          (mask_write_data),
    .slot_release_valid       (slot_release_valid),
    .slot_release             (slot_release),
    .slot_drop_valid          (slot_drop_valid),
    .slot_drop                (slot_drop),
    .flush_done_valid         (flush_done_valid),
    .flush_done_slot          (flush_done_slot),
    .line_valid               (line_valid),
    .line_ready               (line_ready),
    .line_write               (line_write),
    .line_address             (line_address),
    .line_slot                (line_slot),
    .line_full                (line_full),
    .line_tag                 (line_tag),
    .line_last                (line_last),
    .line_discard             (line_discard),
    .translate_idle           (translate_idle),
    .cfg_valid                (cfg_valid),
    .cfg_ready                (cfg_ready),
    .cfg_write                (cfg_write),
    .cfg_tag                  (cfg_tag),
    .cfg_address              (cfg_address),
    .cfg_data                 (cfg_data),
    .credit_valid             (credit_valid),
    .credit_ready             (credit_ready),
    .credit_init              (credit_init),
    .credit_posted            (credit_posted),
    .credit_nonposted         (credit_nonposted),
    .partner_credit_valid     (partner_credit_valid),
    .partner_credit_init      (partner_credit_init),
    .partner_credit_posted    (partner_credit_posted),
    .partner_credit_nonposted (partner_credit_nonposted),
    .pio_read_issue_valid     (pio_read_issue_valid),
    .pio_read_issue_tag       (pio_read_issue_tag),
    .pio_read_issue_length    (pio_read_issue_length),
    .pio_read_issue_dropped   (pio_read_issue_dropped),
    .pio_read_sent_valid      (pio_read_sent_valid),
    .pio_read_sent_tag        (pio_read_sent_tag),
    .pio_read_space           (pio_read_space),
    .pio_read_valid           (pio_read_valid),
    .pio_read_ready           (pio_read_ready),
    .pio_read_error           (pio_read_error),
    .pio_read_tag             (pio_read_tag),
    .pio_read_data            (pio_read_data),
    .pio_read_poison          (pio_read_poison),
    .pio_read_last            (pio_read_last),
    .protocol_error           (protocol_error)
  );

  // CONFIGURATION REGISTERS
  logic              cpl_valid;
  logic              cpl_ready;
  logic              cpl_with_data;
  logic [7:0]        cpl_tag;
  logic [3:0]        cpl_status;
  logic [15:0]       cpl_address;
  logic [63:0]       cpl_data;
  logic [3:0]        window_enable;
  logic [3:0][63:13] window_base;
  logic [3:0][63:13] window_mask;
  logic [3:0][45:13] window_tbase;
  logic [3:0]        cache_lock;
  logic              map_valid;
  logic              map_ready;
  logic              map_write;
  logic [7:0]        map_index;
  logic [33:0]       map_wdata;
  logic              map_rdata_valid;
  logic [33:0]       map_rdata;
  logic              partner_initialized;
  logic [3:0]        corrected_count;
  logic [3:0]        uncorrectable_count;
  logic              unmapped_event;

  config_regs #(
    .EB_DEPTH (EB_DEPTH)
  ) u_config_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_write           (cfg_write),
    .cfg_tag             (cfg_tag),
    .cfg_address         (cfg_address),
    .cfg_data            (cfg_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_with_data       (cpl_with_data),
    .cpl_tag             (cpl_tag),
    .cpl_status          (cpl_status),
    .cpl_address         (cpl_address),
    .cpl_data            (cpl_data),
    .window_enable       (window_enable),
    .window_base         (window_base),
    .window_mask         (window_mask),
    .window_tbase        (window_tbase),
    .cache_lock          (cache_lock),
    .map_valid           (map_valid),
    .map_ready           (map_ready),
    .map_write           (map_write),
    .map_index           (map_index),
    .map_wdata           (map_wdata),
    .map_rdata_valid     (map_rdata_valid),
    .map_rdata           (map_rdata),
    .link_up             (link_up),
    .partner_initialized (partner_initialized),
    .lane_aligned        (rx_align_seen),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .unmapped_event      (unmapped_event),
    .protocol_error      (protocol_error)
  );

  // TRANSLATION
  logic         dma_valid;
  logic         dma_ready;
  logic         dma_write;
  logic [45:6]  dma_line;
  logic [4:0]   dma_slot;
  logic         dma_full;
  logic         dma_unmapped;
  logic [7:0]   dma_tag;
  logic [63:6]  dma_bus_line;
  logic         dma_last;
  logic         dma_discard;
  logic         maptable_ce;
  logic         maptable_we;
  logic [7:0]   maptable_addr;
  logic [33:0]  maptable_wdata;
  logic [33:0]  maptable_rdata;

  translate u_translate (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_write      (line_write),
    .line_address    (line_address),
    .line_slot       (line_slot),
    .line_full       (line_full),
    .line_tag        (line_tag),
    .line_last       (line_last),
    .line_discard    (line_discard),
    .translate_idle  (translate_idle),
    .window_enable   (window_enable),
    .window_base     (window_base),
    .window_mask     (window_mask),
    .window_tbase    (window_tbase),
    .cache_lock      (cache_lock),
    .dma_valid       (dma_valid),
    .dma_ready       (dma_ready),
    .dma_write       (dma_write),
    .dma_line        (dma_line),
    .dma_slot        (dma_slot),
    .dma_full        (dma_full),
    .dma_unmapped    (dma_unmapped),
    .dma_tag         (dma_tag),
    .dma_bus_line    (dma_bus_line),
    .dma_last        (dma_last),
    .dma_discard     (dma_discard),
    .slot_drop_valid (slot_drop_valid),
    .slot_drop       (slot_drop),
    .unmapped_event  (unmapped_event),
    .map_valid       (map_valid),
    .map_ready       (map_ready),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_wdata       (map_wdata),
    .map_rdata_valid (map_rdata_valid),
    .map_rdata       (map_rdata),
    .maptable_ce     (maptable_ce),
    .maptable_we     (maptable_we),
    .maptable_addr   (maptable_addr),
    .maptable_wdata  (maptable_wdata),
    .maptable_rdata  (maptable_rdata)
  );

  hds_sram_256x34 u_maptable (
    .clk   (core_clk),
    .ce    (maptable_ce),
    .we    (maptable_we),
    .addr  (maptable_addr),
    .wdata (maptable_wdata),
    .rdata (maptable_rdata)
  );

  // FABRIC PORT
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_cmd;
  logic [5:0]   req_tag;
  logic [45:0]  req_addr;
  logic [15:0]  req_be;
  logic [127:0] req_data;
  logic [1:0]   req_corrected;
  logic [1:0]   req_poisoned;
  logic         req_last;
  logic         req_next_valid;
  logic [1:0]   req_next_cmd;
  logic [45:0]  req_next_addr;
  logic         victim_free;
  logic         snp_valid;
  logic         snp_ready;
  logic         snp_cmd;
  logic [5:0]   snp_tag;
  logic [39:0]  snp_addr;
  logic         snpr_valid;
  logic         snpr_ready;
  logic         snpr_status;
  logic [5:0]   snpr_tag;
  logic [5:0]   snpr_next_tag;
  logic [127:0] snpr_data;
  logic [1:0]   snpr_corrected;
  logic [1:0]   snpr_poisoned;
  logic         snpr_last;
  logic         fill_valid;
  logic         fill_ready;
  logic [5:0]   fill_tag;
  logic [255:0] fill_data;
  logic [3:0]   fill_poison;
  logic         fill_last;
  logic         pio_done_valid;
  logic         pio_done_ready;
  logic [5:0]   pio_done_tag;

  fabric_port u_fabric_port (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_cmd     (fab_req_cmd),
    .fab_req_tag     (fab_req_tag),
    .fab_req_addr    (fab_req_addr),
    .fab_req_be      (fab_req_be),
    .fab_req_data    (fab_req_data),
    .fab_req_ecc     (fab_req_ecc),
    .fab_req_last    (fab_req_last),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_status  (fab_rsp_status),
    .fab_rsp_tag     (fab_rsp_tag),
    .fab_rsp_data    (fab_rsp_data),
    .fab_rsp_ecc     (fab_rsp_ecc),
    .fab_rsp_last    (fab_rsp_last),
    .fab_snp_valid   (fab_snp_valid),
    .fab_snp_ready   (fab_snp_ready),
    .fab_snp_cmd     (fab_snp_cmd),
    .fab_snp_tag     (fab_snp_tag),
    .fab_snp_addr    (fab_snp_addr),
    .fab_snpr_valid  (fab_snpr_valid),
    .fab_snpr_ready  (fab_snpr_ready),
    .fab_snpr_status (fab_snpr_status),
    .fab_snpr_tag    (fab_snpr_tag),
    .fab_snpr_data   (fab_snpr_data),
    .fab_snpr_ecc    (fab_snpr_ecc),
    .fab_snpr_last   (fab_snpr_last),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_cmd         (req_cmd),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_be          (req_be),
    .req_data        (req_data),
    .req_corrected   (req_corrected),
    .req_poisoned    (req_poisoned),
    .req_last        (req_last),
    .req_next_valid  (req_next_valid),
    .req_next_cmd    (req_next_cmd),
    .req_next_addr   (req_next_addr),
    .victim_free     (victim_free),
    .snp_valid       (snp_valid),
    .snp_ready       (snp_ready),
    .snp_cmd         (snp_cmd),
    .snp_tag         (snp_tag),
    .snp_addr        (snp_addr),
    .snpr_valid      (snpr_valid),
    .snpr_ready      (snpr_ready),
    .snpr_status     (snpr_status),
    .snpr_tag        (snpr_tag),
    .snpr_next_tag   (snpr_next_tag),
    .snpr_data       (snpr_data),
    .snpr_corrected  (snpr_corrected),
    .snpr_poisoned   (snpr_poisoned),
    .snpr_last       (snpr_last),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
    .fill_poison     (fill_poison),
    .fill_last       (fill_last),
    .pio_read_valid  (pio_read_valid),
    .pio_read_ready  (pio_read_ready),
    .pio_read_error  (pio_read_error),
    .pio_read_tag    (pio_read_tag),
    .pio_read_data   (pio_read_data),
    .pio_read_poison (pio_read_poison),
    .pio_read_last   (pio_read_last),
    .pio_done_valid  (pio_done_valid),
    .pio_done_ready  (pio_done_ready),
    .pio_done_tag    (pio_done_tag)
  );

  // MEMORY PORT AND MERGE
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_write;
  logic [6:0]   cmd_tag;
  logic [39:0]  cmd_addr;
  logic         wr_valid;
  logic [255:0] wr_data;
  logic [31:0]  wr_ecc;
  logic         wr_last;
  logic         wr_credit;
  logic         rd_valid;
  logic         rd_ready;
  logic [6:0]   rd_tag;
  logic [255:0] rd_data;
  logic [3:0]   rd_corrected;
  logic [3:0]   rd_poisoned;
  logic         rd_last;
  logic         merge_valid;
  logic         merge_ready;
  logic [1:0]   merge_source;
  logic         merge_upper;
  logic [3:0]   merge_poison;
  logic [3:0]   merge_merge_poison;
  logic [63:0]  merge_mask;
  logic [255:0] merge_snoop_data;

  memory_port u_memory_port (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_ready (mem_cmd_ready),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_tag   (mem_cmd_tag),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (mem_wr_ready),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_ecc    (mem_wr_ecc),
    .mem_wr_last   (mem_wr_last),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_tag    (mem_rd_tag),
    .mem_rd_data   (mem_rd_data),
    .mem_rd_ecc    (mem_rd_ecc),
    .mem_rd_last   (mem_rd_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_write     (cmd_write),
    .cmd_tag       (cmd_tag),
    .cmd_addr      (cmd_addr),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ecc        (wr_ecc),
    .wr_last       (wr_last),
    .wr_credit     (wr_credit),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .rd_corrected  (rd_corrected),
    .rd_poisoned   (rd_poisoned),
    .rd_last       (rd_last)
  );

  logic [255:0] wbuf_data_rdata;
  logic [255:0] wbuf_merge_rdata;
  logic [255:0] vbuf_rdata;

  merge_ecc u_merge_ecc (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .req_valid        (merge_valid),
    .req_ready        (merge_ready),
    .req_source       (merge_source),
    .req_upper        (merge_upper),
    .req_poison       (merge_poison),
    .req_merge_poison (merge_merge_poison),
    .wbuf_data_rdata  (wbuf_data_rdata),
    .wbuf_merge_rdata (wbuf_merge_rdata),
    .maskbuf_rdata    (merge_mask),
    .vbuf_rdata       (vbuf_rdata),
    .snoop_data       (merge_snoop_data),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_ecc           (wr_ecc),
    .wr_last          (wr_last),
    .wr_credit        (wr_credit)
  );

  // DMA ENGINE AND ITS BUFFERS
  logic         completion_valid;
  logic         completion_ready;
  logic [7:0]   completion_tag;
  logic [63:6]  completion_address;
  logic         completion_last;
  logic         completion_unmapped;
  logic [4:0]   completion_slot;
  logic         completion_cache;
  logic [7:0]   completion_poison;
  logic [6:0]   completion_pio_mark;
  logic         completion_pio_reached;
  logic         read_slot_free_valid;
  logic [4:0]   read_slot_free;
  logic [6:0]   pio_write_count;
  logic [6:0]   pio_passed;
  logic         rbuf_read_valid;
  logic         rbuf_read_ready;
  logic         rbuf_read_cache;
  logic [5:0]   rbuf_read_row;
  logic         rbuf_data_valid;
  logic [255:0] rbuf_data;
  logic         pio_mask_valid;
  logic         pio_mask_ready;
  logic         pio_mask_write;
  logic [5:0]   pio_mask_slot;
  logic [63:0]  pio_mask_wdata;
  logic         pio_mask_rdata_valid;
  logic         pio_req_valid;
  logic         pio_req_ready;
  logic         wbuf_data_ce;
  logic         wbuf_data_we;
  logic [5:0]   wbuf_data_addr;
  logic [255:0] wbuf_data_wdata;
  logic         wbuf_merge_ce;
  logic         wbuf_merge_we;
  logic [5:0]   wbuf_merge_addr;
  logic [255:0] wbuf_merge_wdata;
  logic         rbuf_mem_ce;
  logic         rbuf_mem_we;
  logic [5:0]   rbuf_mem_addr;
  logic [255:0] rbuf_mem_wdata;
  logic [255:0] rbuf_mem_rdata;
  logic         rbuf_cache_ce;
  logic         rbuf_cache_we;
  logic [5:0]   rbuf_cache_addr;
  logic [255:0] rbuf_cache_wdata;
  logic [255:0] rbuf_cache_rdata;
  logic         vbuf_ce;
  logic         vbuf_we;
  logic [5:0]   vbuf_addr;
  logic [255:0] vbuf_wdata;
  logic         maskbuf_ce;
  logic         maskbuf_we;
  logic [6:0]   maskbuf_addr;
  logic [63:0]  maskbuf_wdata;
  logic [63:0]  maskbuf_rdata;

  dma_engine u_dma_engine (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .link_up              (link_up),
    .line_valid           (dma_valid),
    .line_ready           (dma_ready),
    .line_write           (dma_write),
    .line_address         (dma_line),
    .line_slot            (dma_slot),
    .line_full            (dma_full),
    .line_unmapped        (dma_unmapped),
    .line_tag             (dma_tag),
    .line_bus_address     (dma_bus_line),
    .line_last            (dma_last),
    .line_discard         (dma_discard),
    .slot_release_valid   (slot_release_valid),
    .slot_release         (slot_release),
    .flush_done_valid     (flush_done_valid),
    .flush_done_slot      (flush_done_slot),
    .wbuf_write_valid     (wbuf_write_valid),
    .wbuf_write_row       (wbuf_write_row),
    .wbuf_write_data      (wbuf_write_data),
    .mask_write_valid     (mask_write_valid),
    .mask_write_slot      (mask_write_slot),
    .mask_write_data      (mask_write_data),
    .completion_valid     (completion_valid),
    .completion_ready     (completion_ready),
    .completion_tag       (completion_tag),
    .completion_address   (completion_address),
    .completion_last      (completion_last),
    .completion_unmapped  (completion_unmapped),
    .completion_slot      (completion_slot),
    .completion_cache     (completion_cache),
    .completion_poison    (completion_poison),
    .completion_pio_mark  (completion_pio_mark),
    .completion_pio_reached (completion_pio_reached),
    .read_slot_free_valid (read_slot_free_valid),
    .read_slot_free       (read_slot_free),
    .pio_write_count      (pio_write_count),
    .pio_passed           (pio_passed),
    .rbuf_read_valid      (rbuf_read_valid),
    .rbuf_read_ready      (rbuf_read_ready),
    .rbuf_read_cache      (rbuf_read_cache),
    .rbuf_read_row        (rbuf_read_row),
    .rbuf_data_valid      (rbuf_data_valid),
    .rbuf_data            (rbuf_data),
    .pio_mask_valid       (pio_mask_valid),
    .pio_mask_ready       (pio_mask_ready),
    .pio_mask_write       (pio_mask_write),
    .pio_mask_slot        (pio_mask_slot),
    .pio_mask_wdata       (pio_mask_wdata),
    .pio_mask_rdata_valid (pio_mask_rdata_valid),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_cmd              (req_cmd),
    .req_tag              (req_tag),
    .req_line             (req_addr[45:6]),
    .req_next_valid       (req_next_valid),
    .req_next_cmd         (req_next_cmd),
    .req_next_line        (req_next_addr[45:6]),
    .req_data             (req_data),
    .req_corrected        (req_corrected),
    .req_poisoned         (req_poisoned),
    .req_last             (req_last),
    .pio_req_valid        (pio_req_valid),
    .pio_req_ready        (pio_req_ready),
    .victim_free          (victim_free),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_tag             (fill_tag),
    .fill_data            (fill_data),
    .fill_poison          (fill_poison),
    .fill_last            (fill_last),
    .snp_valid            (snp_valid),
    .snp_ready            (snp_ready),
    .snp_cmd              (snp_cmd),
    .snp_tag              (snp_tag),
    .snp_addr             (snp_addr),
    .snpr_valid           (snpr_valid),
    .snpr_ready           (snpr_ready),
    .snpr_status          (snpr_status),
    .snpr_tag             (snpr_tag),
    .snpr_next_tag        (snpr_next_tag),
    .snpr_data            (snpr_data),
    .snpr_corrected       (snpr_corrected),
    .snpr_poisoned        (snpr_poisoned),
    .snpr_last            (snpr_last),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_write            (cmd_write),
    .cmd_tag              (cmd_tag),
    .cmd_addr             (cmd_addr),
    .wr_credit            (wr_credit),
    .rd_valid             (rd_valid),
    .rd_ready             (rd_ready),
    .rd_tag               (rd_tag),
    .rd_data              (rd_data),
    .rd_corrected         (rd_corrected),
    .rd_poisoned          (rd_poisoned),
    .rd_last              (rd_last),
    .merge_valid          (merge_valid),
    .merge_ready          (merge_ready),
    .merge_source         (merge_source),
    .merge_upper          (merge_upper),
    .merge_poison         (merge_poison),
    .merge_merge_poison   (merge_merge_poison),
    .merge_mask           (merge_mask),
    .merge_snoop_data     (merge_snoop_data),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .wbuf_data_ce         (wbuf_data_ce),
    .wbuf_data_we         (wbuf_data_we),
    .wbuf_data_addr       (wbuf_data_addr),
    .wbuf_data_wdata      (wbuf_data_wdata),
    .wbuf_merge_ce        (wbuf_merge_ce),
    .wbuf_merge_we        (wbuf_merge_we),
    .wbuf_merge_addr      (wbuf_merge_addr),
    .wbuf_merge_wdata     (wbuf_merge_wdata),
    .rbuf_mem_ce          (rbuf_mem_ce),
    .rbuf_mem_we          (rbuf_mem_we),
    .rbuf_mem_addr        (rbuf_mem_addr),
    .rbuf_mem_wdata       (rbuf_mem_wdata),
    .rbuf_mem_rdata       (rbuf_mem_rdata),
    .rbuf_cache_ce        (rbuf_cache_ce),
    .rbuf_cache_we        (rbuf_cache_we),
    .rbuf_cache_addr      (rbuf_cache_addr),
    .rbuf_cache_wdata     (rbuf_cache_wdata),
    .rbuf_cache_rdata     (rbuf_cache_rdata),
    .vbuf_ce              (vbuf_ce),
    .vbuf_we              (vbuf_we),
    .vbuf_addr            (vbuf_addr),
    .vbuf_wdata           (vbuf_wdata),
    .vbuf_rdata           (vbuf_rdata),
    .maskbuf_ce           (maskbuf_ce),
    .maskbuf_we           (maskbuf_we),
    .maskbuf_addr         (maskbuf_addr),
    .maskbuf_wdata        (maskbuf_wdata),
    .maskbuf_rdata        (maskbuf_rdata)
  );

  hds_sram_64x256 u_wbuf_data (
    .clk   (core_clk),
    .ce    (wbuf_data_ce),
    .we    (wbuf_data_we),
    .addr  (wbuf_data_addr),
    .wdata (wbuf_data_wdata),
    .rdata (wbuf_data_rdata)
  );

  hds_sram_64x256 u_wbuf_merge (
    .clk   (core_clk),
    .ce    (wbuf_merge_ce),
    .we    (wbuf_merge_we),
    .addr  (wbuf_merge_addr),
    .wdata (wbuf_merge_wdata),
    .rdata (wbuf_merge_rdata)
  );

  hds_sram_64x256 u_rbuf_mem (
    .clk   (core_clk),
    .ce    (rbuf_mem_ce),
    .we    (rbuf_mem_we),
    .addr  (rbuf_mem_addr),
    .wdata (rbuf_mem_wdata),
    .rdata (rbuf_mem_rdata)
  );

  hds_sram_64x256 u_rbuf_cache (
    .clk   (core_clk),
    .ce    (rbuf_cache_ce),
    .we    (rbuf_cache_we),
    .addr  (rbuf_cache_addr),
    .wdata (rbuf_cache_wdata),
    .rdata (rbuf_cache_rdata)
  );

  hds_sram_64x256 u_vbuf (
    .clk   (core_clk),
    .ce    (vbuf_ce),
    .we    (vbuf_we),
    .addr  (vbuf_addr),
    .wdata (vbuf_wdata),
    .rdata (vbuf_rdata)
  );

  hds_sram_128x64 u_maskbuf (
    .clk   (core_clk),
    .ce    (maskbuf_ce),
    .we    (maskbuf_we),
    .addr  (maskbuf_addr),
    .wdata (maskbuf_wdata),
    .rdata (maskbuf_rdata)
  );

  // TRANSMIT PACKETS
  logic         piobuf_ce;
  logic         piobuf_we;
  logic [7:0]   piobuf_addr;
  logic [127:0] piobuf_wdata;
  logic [127:0] piobuf_rdata;
  logic         tx_word_valid;
  logic         tx_word_ready;
  logic [127:0] tx_word;

  tx_packet u_tx_packet (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .link_up                  (link_up),
    .tx_up                    (tx_up),
    .credit_valid             (credit_valid),
    .credit_ready             (credit_ready),
    .credit_init              (credit_init),
    .credit_posted            (credit_posted),
    .credit_nonposted         (credit_nonposted),
    .partner_credit_valid     (partner_credit_valid),
    .partner_credit_init      (partner_credit_init),
    .partner_credit_posted    (partner_credit_posted),
    .partner_credit_nonposted (partner_credit_nonposted),
    .partner_initialized      (partner_initialized),
    .cpl_valid                (cpl_valid),
    .cpl_ready                (cpl_ready),
    .cpl_with_data            (cpl_with_data),
    .cpl_tag                  (cpl_tag),
    .cpl_status               (cpl_status),
    .cpl_address              (cpl_address),
    .cpl_data                 (cpl_data),
    .read_line_valid          (completion_valid),
    .read_line_ready          (completion_ready),
    .read_line_tag            (completion_tag),
    .read_line_address        (completion_address),
    .read_line_last           (completion_last),
    .read_line_unmapped       (completion_unmapped),
    .read_line_slot           (completion_slot),
    .read_line_cache          (completion_cache),
    .read_line_poison         (completion_poison),
    .read_line_pio_mark       (completion_pio_mark),
    .read_line_pio_reached    (completion_pio_reached),
    .read_slot_free_valid     (read_slot_free_valid),
    .read_slot_free           (read_slot_free),
    .rbuf_read_valid          (rbuf_read_valid),
    .rbuf_read_ready          (rbuf_read_ready),
    .rbuf_read_cache          (rbuf_read_cache),
    .rbuf_read_row            (rbuf_read_row),
    .rbuf_data_valid          (rbuf_data_valid),
    .rbuf_data                (rbuf_data),
    .pio_req_valid            (pio_req_valid),
    .pio_req_ready            (pio_req_ready),
    .pio_req_cmd              (req_cmd),
    .pio_req_tag              (req_tag),
    .pio_req_addr             (req_addr),
    .pio_req_be               (req_be),
    .pio_req_data             (req_data),
    .pio_req_poisoned         (req_poisoned),
    .pio_req_last             (req_last),
    .pio_write_count          (pio_write_count),
    .pio_passed               (pio_passed),
    .pio_read_issue_valid     (pio_read_issue_valid),
    .pio_read_issue_tag       (pio_read_issue_tag),
    .pio_read_issue_length    (pio_read_issue_length),
    .pio_read_issue_dropped   (pio_read_issue_dropped),
    .pio_read_sent_valid      (pio_read_sent_valid),
    .pio_read_sent_tag        (pio_read_sent_tag),
    .pio_read_space           (pio_read_space),
    .pio_done_valid           (pio_done_valid),
    .pio_done_ready           (pio_done_ready),
    .pio_done_tag             (pio_done_tag),
    .piobuf_ce                (piobuf_ce),
    .piobuf_we                (piobuf_we),
    .piobuf_addr              (piobuf_addr),
    .piobuf_wdata             (piobuf_wdata),
    .piobuf_rdata             (piobuf_rdata),
    .maskbuf_valid            (pio_mask_valid),
    .maskbuf_ready            (pio_mask_ready),
    .maskbuf_write            (pio_mask_write),
    .maskbuf_slot             (pio_mask_slot),
    .maskbuf_wdata            (pio_mask_wdata),
    .maskbuf_rdata_valid      (pio_mask_rdata_valid),
    .maskbuf_rdata            (maskbuf_rdata),
    .tx_word_valid            (tx_word_valid),
    .tx_word_ready            (tx_word_ready),
    .tx_word                  (tx_word)
  );

  hds_sram_256x128 u_piobuf (
    .clk   (core_clk),
    .ce    (piobuf_ce),
    .we    (piobuf_we),
    .addr  (piobuf_addr),
    .wdata (piobuf_wdata),
    .rdata (piobuf_rdata)
  );

  // LINK TRANSMIT
  tx_fifo u_tx_fifo (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .tx_word_valid (tx_word_valid),
    .tx_word_ready (tx_word_ready),
    .tx_word       (tx_word),
    .tx_up         (tx_up),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data0      (tx_data0),
    .tx_datak0     (tx_datak0),
    .tx_data1      (tx_data1),
    .tx_datak1     (tx_datak1),
    .tx_data2      (tx_data2),
    .tx_datak2     (tx_datak2),
    .tx_data3      (tx_data3),
    .tx_datak3     (tx_datak3),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

endmodule
