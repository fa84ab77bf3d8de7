// ===========================================================================
// secunda_mst_xcheck_tb.sv
// Four-state check: no unknown control output after reset
// ===========================================================================

`timescale 1ns/1ps

module secunda_mst_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [7:0]  rx_clk   = '0;
  logic        core_rst_n;
  logic        link_rst_n;
  logic        ring_rst_n;
  logic [7:0]  rx_rst_n;
  logic [71:0] dp_data;
  logic [8:0]  ring_out;
  logic        irq;
  logic [7:0]  port_status;
  logic [37:0] scan_out;
  int          errors = 0;

  // Clocks at their periods
  always #0.4705 core_clk = ~core_clk;
  always #1.2345 link_clk = ~link_clk;
  always #5.0    ring_clk = ~ring_clk;
  for (genvar port = 0; port < 8; port++) begin : g_rx_clock
    always #(1.6665 + 0.01 * port) rx_clk[port] = ~rx_clk[port];
  end

  // Control periods on every HDMI input
  localparam logic [59:0] CONTROL_WORD = {6{10'b1101010100}};

  secunda_mst dut (
    .hdmi0_data (CONTROL_WORD), .hdmi1_data (CONTROL_WORD),
    .hdmi2_data (CONTROL_WORD), .hdmi3_data (CONTROL_WORD),
    .hdmi4_data (CONTROL_WORD), .hdmi5_data (CONTROL_WORD),
    .hdmi6_data (CONTROL_WORD), .hdmi7_data (CONTROL_WORD),
    .rx_clk0 (rx_clk[0]), .rx_clk1 (rx_clk[1]), .rx_clk2 (rx_clk[2]), .rx_clk3 (rx_clk[3]),
    .rx_clk4 (rx_clk[4]), .rx_clk5 (rx_clk[5]), .rx_clk6 (rx_clk[6]), .rx_clk7 (rx_clk[7]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]),
    .rx_rst_n3 (rx_rst_n[3]), .rx_rst_n4 (rx_rst_n[4]), .rx_rst_n5 (rx_rst_n[5]),
    .rx_rst_n6 (rx_rst_n[6]), .rx_rst_n7 (rx_rst_n[7]),
    .dp_data    (dp_data),
    .dp_ready   (1'b1),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .ring_in    (9'h000),
    .ring_out   (ring_out),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .irq        (irq),
    .port_status(port_status),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Sampled on every clock after reset
  task automatic check_outputs(input string where);
    // The link is never enabled here, so every word must be the idle word.
    if (dp_data !== 72'h0) begin
      errors++;
      $display("XCHECK FAIL %s dp_data %h at %0t", where, dp_data, $time);
    end
    if ($isunknown({irq, port_status})) begin
      errors++;
      $display("XCHECK FAIL %s irq/port_status %b %b at %0t", where, irq, port_status, $time);
    end
    if ($isunknown(ring_out)) begin
      errors++;
      $display("XCHECK FAIL %s ring_out %h at %0t", where, ring_out, $time);
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n   = '0;
    repeat (40) @(posedge ring_clk);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n   = '1;

    // Settle past the synchronizers and the four-cycle region sequence
    repeat (4) @(posedge ring_clk);
    repeat (2000) begin
      @(posedge link_clk);
      check_outputs("link");
      if (errors > 20) break;
    end
    if (errors == 0) begin
      $display("XCHECK PASS secunda_mst");
    end else begin
      $error("XCHECK FAIL secunda_mst: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
