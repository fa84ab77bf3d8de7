rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/clk_gate.sv
rtl/common/region_gate.sv
rtl/common/cdc_fifo.sv
rtl/common/ring_node.sv
rtl/common/ring_bridge_dst.sv
rtl/port/tmds_decode.sv
rtl/port/bch_check.sv
rtl/port/hdmi_char_align.sv
rtl/port/hdmi_deskew.sv
rtl/port/hdmi_descramble.sv
rtl/port/hdmi_period.sv
rtl/port/hdmi_timing.sv
rtl/port/hdmi_packet.sv
rtl/port/port_rx_entry.sv
rtl/port/port_rx_regs.sv
rtl/port/port_rx.sv
rtl/port/port_formatter.sv
rtl/port/port_write.sv
rtl/port/port_ring_regs.sv
rtl/port/hdmi_port.sv
rtl/top/rate_sync.sv
rtl/top/gate_ctrl.sv
rtl/top/core_regs.sv
rtl/top/top_ring_regs.sv
rtl/top/rb_ram.sv
rtl/top/rb_ctrl.sv
rtl/top/payload_calc.sv
rtl/top/slot_alloc.sv
rtl/top/mtp_stream.sv
rtl/top/mtp_funnel.sv
rtl/top/out_fifo.sv
rtl/top/link_side.sv
rtl/top/mst_packer.sv
rtl/top/secunda_mst.sv
model/fakeram_256x64.sv
tests/xcheck/icg_model.sv
model/hdmi_model_pkg.sv
model/mst_model_pkg.sv
tb/ring_master.sv
tb/secunda_mst_tb.sv
