{
  "top": "secunda_mst",
  "files": [
    "rtl/common/cdc_fifo.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/region_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_bridge_dst.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/port/bch_check.sv",
    "rtl/port/hdmi_char_align.sv",
    "rtl/port/hdmi_descramble.sv",
    "rtl/port/hdmi_deskew.sv",
    "rtl/port/hdmi_packet.sv",
    "rtl/port/hdmi_period.sv",
    "rtl/port/hdmi_port.sv",
    "rtl/port/hdmi_timing.sv",
    "rtl/port/port_formatter.sv",
    "rtl/port/port_ring_regs.sv",
    "rtl/port/port_rx.sv",
    "rtl/port/port_rx_entry.sv",
    "rtl/port/port_rx_regs.sv",
    "rtl/port/port_write.sv",
    "rtl/port/tmds_decode.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/gate_ctrl.sv",
    "rtl/top/link_side.sv",
    "rtl/top/mst_packer.sv",
    "rtl/top/mtp_funnel.sv",
    "rtl/top/mtp_stream.sv",
    "rtl/top/out_fifo.sv",
    "rtl/top/payload_calc.sv",
    "rtl/top/rate_sync.sv",
    "rtl/top/rb_ctrl.sv",
    "rtl/top/rb_ram.sv",
    "rtl/top/secunda_mst.sv",
    "rtl/top/slot_alloc.sv",
    "rtl/top/top_ring_regs.sv"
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
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk4",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk5",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk6",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk7",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "link_clk",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "secunda_mst_tb",
    "files": [
      "model/fakeram_256x64.sv",
      "model/hdmi_model_pkg.sv",
      "model/mst_model_pkg.sv",
      "tb/ring_master.sv",
      "tb/secunda_mst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=long_lines",
      "+test=frame_4k60",
      "+test=two_4k50",
      "+test=port_restart",
      "+test=config_closed",
      "+test=resets",
      "+test=leftover",
      "+test=rate_buffers",
      "+test=rate_windows",
      "+test=high_water",
      "+test=region_timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mst_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "hdmi_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/secunda_mst/config.mk",
    "sdc": [
      "constraints/secunda_mst_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mtp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}