// ===========================================================================
// hdmi_port_xcheck_tb.sv
// Four-state check of the partition's control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module hdmi_port_xcheck_tb;

  logic        core_clk = 1'b0;
  logic        rx_clk   = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        rx_rst_n;
  logic        ring_rst_n;
  logic        rb_wr_valid;
  logic [63:0] rb_wr_data;
  logic        rate_mark;
  logic        rate_first;
  logic [13:0] rate_symbols;
  logic        status_locked;
  logic        status_irq;
  logic [8:0]  ring_out;
  logic [3:0]  scan_out;
  int          errors = 0;

  always #0.4705 core_clk = ~core_clk;
  always #1.6665 rx_clk   = ~rx_clk;
  always #5.0    ring_clk = ~ring_clk;

  localparam logic [59:0] CONTROL_WORD = {6{10'b1101010100}};

  hdmi_port dut (
    .hdmi_data     (CONTROL_WORD),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rb_wr_valid   (rb_wr_valid),
    .rb_wr_data    (rb_wr_data),
    .rb_credit     (1'b0),
    .rate_mark     (rate_mark),
    .rate_first    (rate_first),
    .rate_symbols  (rate_symbols),
    .status_locked (status_locked),
    .status_irq    (status_irq),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (9'h000),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  task automatic check_outputs();
    if ($isunknown({rb_wr_valid, rate_mark, rate_first, rate_symbols})) begin
      errors++;
      $display("XCHECK FAIL write/rate outputs %b %b %b %h at %0t",
               rb_wr_valid, rate_mark, rate_first, rate_symbols, $time);
    end
    if ($isunknown({status_locked, status_irq, ring_out})) begin
      errors++;
      $display("XCHECK FAIL ring outputs %b %b %h at %0t", status_locked, status_irq, ring_out, $time);
    end
    if (rb_wr_valid && $isunknown(rb_wr_data)) begin
      errors++;
      $display("XCHECK FAIL rb_wr_data %h at %0t", rb_wr_data, $time);
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge ring_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (2000) begin
      @(posedge core_clk);
      check_outputs();
      if (errors > 20) break;
    end
    if (errors == 0) begin
      $display("XCHECK PASS hdmi_port");
    end else begin
      $error("XCHECK FAIL hdmi_port: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
