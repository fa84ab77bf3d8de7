// ===========================================================================
// secunda_mst_chip.v
// Chip netlist around one secunda_mst block
// ===========================================================================

module secunda_mst_chip (
  input  chip_core_clk,
  input  chip_ring_in,
  input  chip_rx_clk0,
  input  chip_hdmi0_data,
  input  chip_link_clk,
  input  chip_dp_ready,
  output chip_irq,
  output chip_ring_out,
  output chip_dp_data
);

  wire        core_clk;
  wire        rx_clk0;
  wire        link_clk;
  wire        dp_ready;
  wire        irq;
  wire [8:0]  ring_in;
  wire [8:0]  ring_out;
  wire [59:0] hdmi0_data;
  wire [71:0] dp_data;

  // West edge
  BUFx4_ASAP7_75t_L u_core_clk (.A(chip_core_clk), .Y(core_clk));
  BUFx2_ASAP7_75t_L u_ring_in  (.A(chip_ring_in), .Y(ring_in[0]));
  BUFx2_ASAP7_75t_L u_irq      (.A(irq), .Y(chip_irq));
  BUFx2_ASAP7_75t_L u_ring_out (.A(ring_out[0]), .Y(chip_ring_out));

  // South edge, under u_port0
  BUFx4_ASAP7_75t_L u_rx_clk0    (.A(chip_rx_clk0), .Y(rx_clk0));
  BUFx2_ASAP7_75t_L u_hdmi0_data (.A(chip_hdmi0_data), .Y(hdmi0_data[0]));

  // Notch
  BUFx4_ASAP7_75t_L u_link_clk (.A(chip_link_clk), .Y(link_clk));
  BUFx2_ASAP7_75t_L u_dp_ready (.A(chip_dp_ready), .Y(dp_ready));
  BUFx2_ASAP7_75t_L u_dp_data  (.A(dp_data[0]), .Y(chip_dp_data));

  secunda_mst u_block (
    .core_clk   (core_clk),
    .ring_in    (ring_in),
    .irq        (irq),
    .ring_out   (ring_out),
    .rx_clk0    (rx_clk0),
    .hdmi0_data (hdmi0_data),
    .link_clk   (link_clk),
    .dp_ready   (dp_ready),
    .dp_data    (dp_data)
  );

endmodule
