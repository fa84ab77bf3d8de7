// ===========================================================================
// hdmi_port.sv
// Port partition from HDMI PHY to rate-buffer write bus
// ===========================================================================

module hdmi_port #(
  parameter int CDC_FIFO_DEPTH = 24
) (
  input  logic [59:0] hdmi_data,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        rb_wr_valid,
  output logic [63:0] rb_wr_data,
  input  logic        rb_credit,
  output logic        rate_mark,
  output logic        rate_first,
  output logic [13:0] rate_symbols,
  output logic        status_locked,
  output logic        status_irq,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rx_rst;
  logic core_rst;
  logic ring_rst;

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst       (rx_rst)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // ---------------------------------------------------------------------------
  // Receive path, rx_clk
  // ---------------------------------------------------------------------------

  logic        fifo_wr;
  logic [53:0] fifo_wdata;
  logic        fifo_full;
  logic        rx_locked;
  logic        rx_heartbeat;
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;

  port_rx u_rx (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .hdmi_data    (hdmi_data),
    .fifo_wr      (fifo_wr),
    .fifo_wdata   (fifo_wdata),
    .fifo_full    (fifo_full),
    .rate_mark    (rate_mark),
    .rate_first   (rate_first),
    .rate_symbols (rate_symbols),
    .locked       (rx_locked),
    .heartbeat    (rx_heartbeat),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err)
  );

  // ---------------------------------------------------------------------------
  // Crossing FIFO
  // ---------------------------------------------------------------------------

  logic [53:0] entry;
  logic        entry_empty;
  logic        entry_pop;

  cdc_fifo #(
    .DEPTH (CDC_FIFO_DEPTH),
    .WIDTH (54)
  ) u_fifo (
    .wclk     (rx_clk),
    .wrst     (rx_rst),
    .wr_en    (fifo_wr),
    .wr_data  (fifo_wdata),
    .wr_full  (fifo_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_used  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rclk     (core_clk),
    .rrst     (core_rst),
    .rd_en    (entry_pop),
    .rd_data  (entry),
    .rd_empty (entry_empty)
  );

  // ---------------------------------------------------------------------------
  // Formatter and write port, core_clk
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [62:0] word;
  logic        word_ready;

  port_formatter u_formatter (
    .clk         (core_clk),
    .rst         (core_rst),
    .entry       (entry),
    .entry_empty (entry_empty),
    .entry_pop   (entry_pop),
    .word_valid  (word_valid),
    .word        (word),
    .word_ready  (word_ready)
  );

  port_write u_write (
    .clk         (core_clk),
    .rst         (core_rst),
    .word_valid  (word_valid),
    .word        (word),
    .word_ready  (word_ready),
    .rb_wr_valid (rb_wr_valid),
    .rb_wr_data  (rb_wr_data),
    .rb_credit   (rb_credit)
  );

  // ---------------------------------------------------------------------------
  // Ring node and registers, ring_clk
  // ---------------------------------------------------------------------------

  logic        loc_wr;
  logic [7:0]  loc_addr;
  logic [31:0] loc_wdata;
  logic [31:0] loc_rdata;
  logic        loc_err;
  logic        br_req;
  logic        br_write;
  logic [7:0]  br_addr;
  logic [31:0] br_wdata;
  logic        br_ack;
  logic [31:0] br_rdata;
  logic        br_err;
  logic        wr_timeout;

  ring_node u_node (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .loc_wr     (loc_wr),
    /* verilator lint_off PINCONNECTEMPTY */
    .loc_rd     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .loc_addr   (loc_addr),
    .loc_wdata  (loc_wdata),
    .loc_rdata  (loc_rdata),
    .loc_err    (loc_err),
    .br_req     (br_req),
    .br_write   (br_write),
    .br_addr    (br_addr),
    .br_wdata   (br_wdata),
    .br_ack     (br_ack),
    .br_rdata   (br_rdata),
    .br_err     (br_err),
    .wr_timeout (wr_timeout)
  );

  port_ring_regs u_regs (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .loc_wr        (loc_wr),
    .loc_addr      (loc_addr),
    .loc_wdata     (loc_wdata),
    .loc_rdata     (loc_rdata),
    .loc_err       (loc_err),
    .wr_timeout    (wr_timeout),
    .rx_reset      (rx_rst),
    .rx_locked     (rx_locked),
    .rx_heartbeat  (rx_heartbeat),
    .status_locked (status_locked),
    .status_irq    (status_irq)
  );

  // Bridge into the rx registers
  ring_bridge_dst u_bridge (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .br_req    (br_req),
    .br_write  (br_write),
    .br_addr   (br_addr),
    .br_wdata  (br_wdata),
    .br_ack    (br_ack),
    .br_rdata  (br_rdata),
    .br_err    (br_err),
    .reg_wr    (reg_wr),
    .reg_rd    (reg_rd),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout, so scan_in and scan_en stay open here.
  assign scan_out = 4'd0;

endmodule
