rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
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
model/hdmi_model_pkg.sv
tb/ring_master.sv
tb/hdmi_port_tb.sv
