{
  "top": "hds_slice",
  "files": [
    "rtl/hds_dma_pkg.sv",
    "rtl/hds_ecc_pkg.sv",
    "rtl/hds_link_pkg.sv",
    "rtl/hds_pkg.sv",
    "rtl/hds_clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/dma_engine.sv",
    "rtl/ecc_check.sv",
    "rtl/hds_sync.sv",
    "rtl/hds_fifo_clear.sv",
    "rtl/hds_gray_pointer.sv",
    "rtl/elastic_buffer.sv",
    "rtl/port_in_check.sv",
    "rtl/port_out_buffer.sv",
    "rtl/fabric_port.sv",
    "rtl/hds_reset_sync.sv",
    "rtl/hds_sram_128x64.sv",
    "rtl/hds_sram_256x128.sv",
    "rtl/hds_sram_256x34.sv",
    "rtl/hds_sram_64x256.sv",
    "rtl/memory_port.sv",
    "rtl/merge_ecc.sv",
    "rtl/lane_rx.sv",
    "rtl/rx_deskew.sv",
    "rtl/rx_front.sv",
    "rtl/rx_packet.sv",
    "rtl/translate.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_packet.sv",
    "rtl/hds_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hds_slice_tb",
    "files": [
      "tb/hds_tb_pkg.sv",
      "tb/hds_channel_check.sv",
      "tb/hds_lane_tx.sv",
      "tb/hds_tx_monitor.sv",
      "tb/hds_link_partner.sv",
      "tb/hds_fabric_model.sv",
      "tb/hds_memory_model.sv",
      "tb/hds_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=3",
      "+test=ppm_skew +seed=5",
      "+test=tx_phase +seed=7",
      "+test=ecc",
      "+test=credits_full +seed=2",
      "+test=translate",
      "+test=dirty_pio +seed=4",
      "+test=races +seed=6",
      "+test=link_down +seed=8",
      "+test=pio_stress +seed=4",
      "+test=port_rules +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hds_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hds_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design and Verification of the AlphaStation 600 5-series Workstation"
    ]
  }
}
