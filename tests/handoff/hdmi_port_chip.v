// ===========================================================================
// hdmi_port_chip.v
// Chip netlist around one hdmi_port partition
// ===========================================================================

module hdmi_port_chip (
  input  chip_core_clk,
  input  chip_ring_in,
  input  chip_rx_clk,
  input  chip_hdmi_data,
  output chip_rb_wr_valid,
  output chip_ring_out
);

  wire        core_clk;
  wire        rx_clk;
  wire        rb_wr_valid;
  wire [8:0]  ring_in;
  wire [8:0]  ring_out;
  wire [59:0] hdmi_data;

  // North edge
  BUFx4_ASAP7_75t_L u_core_clk    (.A(chip_core_clk), .Y(core_clk));
  BUFx2_ASAP7_75t_L u_rb_wr_valid (.A(rb_wr_valid), .Y(chip_rb_wr_valid));

  // West and east edges
  BUFx2_ASAP7_75t_L u_ring_in  (.A(chip_ring_in), .Y(ring_in[0]));
  BUFx2_ASAP7_75t_L u_ring_out (.A(ring_out[0]), .Y(chip_ring_out));

  // South edge
  BUFx4_ASAP7_75t_L u_rx_clk    (.A(chip_rx_clk), .Y(rx_clk));
  BUFx2_ASAP7_75t_L u_hdmi_data (.A(chip_hdmi_data), .Y(hdmi_data[0]));

  hdmi_port u_block (
    .core_clk    (core_clk),
    .rb_wr_valid (rb_wr_valid),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .rx_clk      (rx_clk),
    .hdmi_data   (hdmi_data)
  );

endmodule
