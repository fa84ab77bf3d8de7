{
  "top": "hdmi_port",
  "files": [
    "rtl/common/cdc_fifo.sv",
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
    "rtl/port/tmds_decode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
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
      "port": "rx_rst_n",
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
    "top": "hdmi_port_tb",
    "files": [
      "model/hdmi_model_pkg.sv",
      "tb/ring_master.sv",
      "tb/hdmi_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=islands",
      "+test=scramble",
      "+test=overflow",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring_slow",
      "+test=clock_stop",
      "+test=ring_protocol",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hdmi_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdmi_port/config.mk",
    "sdc": [
      "constraints/hdmi_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}