// ===========================================================================
// secunda_mst.sv
// Top level of the HDMI to DisplayPort MST converter
// ===========================================================================

module secunda_mst (
  input  logic [59:0] hdmi0_data,
  input  logic [59:0] hdmi1_data,
  input  logic [59:0] hdmi2_data,
  input  logic [59:0] hdmi3_data,
  input  logic [59:0] hdmi4_data,
  input  logic [59:0] hdmi5_data,
  input  logic [59:0] hdmi6_data,
  input  logic [59:0] hdmi7_data,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_clk4,
  input  logic        rx_clk5,
  input  logic        rx_clk6,
  input  logic        rx_clk7,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic        rx_rst_n4,
  input  logic        rx_rst_n5,
  input  logic        rx_rst_n6,
  input  logic        rx_rst_n7,
  output logic [71:0] dp_data,
  input  logic        dp_ready,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        irq,
  output logic [7:0]  port_status,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic link_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // The register block and its bridge take a registered copy of the core
  // reset, placed beside them, because the synchronizer sits at the pin and
  // its tree to the far registers misses the cycle. Shift mode bypasses the
  // copy like the synchronizer.
  logic regs_rst_copy;
  logic regs_rst;

  always_ff @(posedge core_clk) begin
    regs_rst_copy <= core_rst;
  end

  assign regs_rst = test_mode ? core_rst : regs_rst_copy;

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst       (link_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // ---------------------------------------------------------------------------
  // Regional gates
  // ---------------------------------------------------------------------------

  // Regions 0 to 7 are the ports, 8 to 11 the rate-buffer pairs, 12 the packer.
  logic        link_en;
  logic [7:0]  port_en;
  logic [12:0] en_next;
  logic [12:0] region_run;
  logic [7:0]  port_rst;
  logic        packer_rst;
  logic [7:0]  port_clk;
  logic [3:0]  pair_clk;
  logic        packer_clk;

  assign port_rst   = ~region_run[7:0];
  assign packer_rst = ~region_run[12];

  gate_ctrl u_gate_ctrl (
    .clk        (core_clk),
    .rst        (core_rst),
    .link_en    (link_en),
    .port_en    (port_en),
    .en_next    (en_next),
    .region_run (region_run)
  );

  region_gate u_gate_port0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[0]),
    .test_mode (test_mode),
    .gclk      (port_clk[0]),
    .en_q      ()
  );

  region_gate u_gate_port1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[1]),
    .test_mode (test_mode),
    .gclk      (port_clk[1]),
    .en_q      ()
  );

  region_gate u_gate_port2 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[2]),
    .test_mode (test_mode),
    .gclk      (port_clk[2]),
    .en_q      ()
  );

  region_gate u_gate_port3 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[3]),
    .test_mode (test_mode),
    .gclk      (port_clk[3]),
    .en_q      ()
  );

  region_gate u_gate_port4 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[4]),
    .test_mode (test_mode),
    .gclk      (port_clk[4]),
    .en_q      ()
  );

  region_gate u_gate_port5 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[5]),
    .test_mode (test_mode),
    .gclk      (port_clk[5]),
    .en_q      ()
  );

  region_gate u_gate_port6 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[6]),
    .test_mode (test_mode),
    .gclk      (port_clk[6]),
    .en_q      ()
  );

  region_gate u_gate_port7 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[7]),
    .test_mode (test_mode),
    .gclk      (port_clk[7]),
    .en_q      ()
  );

  region_gate u_gate_rb01 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[8]),
    .test_mode (test_mode),
    .gclk      (pair_clk[0]),
    .en_q      ()
  );

  region_gate u_gate_rb23 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[9]),
    .test_mode (test_mode),
    .gclk      (pair_clk[1]),
    .en_q      ()
  );

  region_gate u_gate_rb45 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[10]),
    .test_mode (test_mode),
    .gclk      (pair_clk[2]),
    .en_q      ()
  );

  region_gate u_gate_rb67 (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[11]),
    .test_mode (test_mode),
    .gclk      (pair_clk[3]),
    .en_q      ()
  );

  region_gate u_gate_pack (
    .clk       (core_clk),
    .rst       (core_rst),
    .en_next   (en_next[12]),
    .test_mode (test_mode),
    .gclk      (packer_clk),
    .en_q      ()
  );

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  logic [7:0]       rb_wr_valid;
  logic [7:0][63:0] rb_wr_data;
  logic [7:0]       rb_credit;
  logic [7:0]       rate_mark;
  logic [7:0]       rate_first;
  logic [7:0][13:0] rate_symbols;
  logic [7:0]       status_locked;
  logic [7:0]       status_irq;

  // ring[0] leaves the top node, ring[n+1] leaves port n
  logic [8:0][8:0]  ring;

  hdmi_port u_port0 (
    .hdmi_data     (hdmi0_data),
    .rx_clk        (rx_clk0),
    .rx_rst_n      (rx_rst_n0),
    .core_clk      (port_clk[0]),
    .core_rst_n    (region_run[0]),
    .rb_wr_valid   (rb_wr_valid[0]),
    .rb_wr_data    (rb_wr_data[0]),
    .rb_credit     (rb_credit[0]),
    .rate_mark     (rate_mark[0]),
    .rate_first    (rate_first[0]),
    .rate_symbols  (rate_symbols[0]),
    .status_locked (status_locked[0]),
    .status_irq    (status_irq[0]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[0]),
    .ring_out      (ring[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  hdmi_port u_port1 (
    .hdmi_data     (hdmi1_data),
    .rx_clk        (rx_clk1),
    .rx_rst_n      (rx_rst_n1),
    .core_clk      (port_clk[1]),
    .core_rst_n    (region_run[1]),
    .rb_wr_valid   (rb_wr_valid[1]),
    .rb_wr_data    (rb_wr_data[1]),
    .rb_credit     (rb_credit[1]),
    .rate_mark     (rate_mark[1]),
    .rate_first    (rate_first[1]),
    .rate_symbols  (rate_symbols[1]),
    .status_locked (status_locked[1]),
    .status_irq    (status_irq[1]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[1]),
    .ring_out      (ring[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  hdmi_port u_port2 (
    .hdmi_data     (hdmi2_data),
    .rx_clk        (rx_clk2),
    .rx_rst_n      (rx_rst_n2),
    .core_clk      (port_clk[2]),
    .core_rst_n    (region_run[2]),
    .rb_wr_valid   (rb_wr_valid[2]),
    .rb_wr_data    (rb_wr_data[2]),
    .rb_credit     (rb_credit[2]),
    .rate_mark     (rate_mark[2]),
    .rate_first    (rate_first[2]),
    .rate_symbols  (rate_symbols[2]),
    .status_locked (status_locked[2]),
    .status_irq    (status_irq[2]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[2]),
    .ring_out      (ring[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  hdmi_port u_port3 (
    .hdmi_data     (hdmi3_data),
    .rx_clk        (rx_clk3),
    .rx_rst_n      (rx_rst_n3),
    .core_clk      (port_clk[3]),
    .core_rst_n    (region_run[3]),
    .rb_wr_valid   (rb_wr_valid[3]),
    .rb_wr_data    (rb_wr_data[3]),
    .rb_credit     (rb_credit[3]),
    .rate_mark     (rate_mark[3]),
    .rate_first    (rate_first[3]),
    .rate_symbols  (rate_symbols[3]),
    .status_locked (status_locked[3]),
    .status_irq    (status_irq[3]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[3]),
    .ring_out      (ring[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  hdmi_port u_port4 (
    .hdmi_data     (hdmi4_data),
    .rx_clk        (rx_clk4),
    .rx_rst_n      (rx_rst_n4),
    .core_clk      (port_clk[4]),
    .core_rst_n    (region_run[4]),
    .rb_wr_valid   (rb_wr_valid[4]),
    .rb_wr_data    (rb_wr_data[4]),
    .rb_credit     (rb_credit[4]),
    .rate_mark     (rate_mark[4]),
    .rate_first    (rate_first[4]),
    .rate_symbols  (rate_symbols[4]),
    .status_locked (status_locked[4]),
    .status_irq    (status_irq[4]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[4]),
    .ring_out      (ring[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  hdmi_port u_port5 (
    .hdmi_data     (hdmi5_data),
    .rx_clk        (rx_clk5),
    .rx_rst_n      (rx_rst_n5),
    .core_clk      (port_clk[5]),
    .core_rst_n    (region_run[5]),
    .rb_wr_valid   (rb_wr_valid[5]),
    .rb_wr_data    (rb_wr_data[5]),
    .rb_credit     (rb_credit[5]),
    .rate_mark     (rate_mark[5]),
    .rate_first    (rate_first[5]),
    .rate_symbols  (rate_symbols[5]),
    .status_locked (status_locked[5]),
    .status_irq    (status_irq[5]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[5]),
    .ring_out      (ring[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  hdmi_port u_port6 (
    .hdmi_data     (hdmi6_data),
    .rx_clk        (rx_clk6),
    .rx_rst_n      (rx_rst_n6),
    .core_clk      (port_clk[6]),
    .core_rst_n    (region_run[6]),
    .rb_wr_valid   (rb_wr_valid[6]),
    .rb_wr_data    (rb_wr_data[6]),
    .rb_credit     (rb_credit[6]),
    .rate_mark     (rate_mark[6]),
    .rate_first    (rate_first[6]),
    .rate_symbols  (rate_symbols[6]),
    .status_locked (status_locked[6]),
    .status_irq    (status_irq[6]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[6]),
    .ring_out      (ring[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  hdmi_port u_port7 (
    .hdmi_data     (hdmi7_data),
    .rx_clk        (rx_clk7),
    .rx_rst_n      (rx_rst_n7),
    .core_clk      (port_clk[7]),
    .core_rst_n    (region_run[7]),
    .rb_wr_valid   (rb_wr_valid[7]),
    .rb_wr_data    (rb_wr_data[7]),
    .rb_credit     (rb_credit[7]),
    .rate_mark     (rate_mark[7]),
    .rate_first    (rate_first[7]),
    .rate_symbols  (rate_symbols[7]),
    .status_locked (status_locked[7]),
    .status_irq    (status_irq[7]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring[7]),
    .ring_out      (ring[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Top chains, tied low until stitched
  assign scan_out[37:32] = 6'd0;

  // ---------------------------------------------------------------------------
  // Rate buffers
  // ---------------------------------------------------------------------------

  logic [7:0]       rb_rd_req;
  logic [7:0]       rb_rd_valid;
  logic [7:0][63:0] rb_rd_data;
  logic [7:0][8:0]  rb_level;
  logic [7:0][15:0] rb_dropped;
  logic [7:0]       rb_overflow;
  logic [7:0]       ram_ce;
  logic [7:0]       ram_we;
  logic [7:0][7:0]  ram_addr;
  logic [7:0][63:0] ram_wdata;

  // Each controller runs on its pair clock and is reset with its own port.
  rb_ctrl u_rbc0 (
    .clk       (pair_clk[0]),
    .rst       (port_rst[0]),
    .wr_valid  (rb_wr_valid[0]),
    .wr_data   (rb_wr_data[0]),
    .credit    (rb_credit[0]),
    .rd_req    (rb_rd_req[0]),
    .rd_valid  (rb_rd_valid[0]),
    .level     (rb_level[0]),
    .dropped   (rb_dropped[0]),
    .overflow  (rb_overflow[0]),
    .ram_ce    (ram_ce[0]),
    .ram_we    (ram_we[0]),
    .ram_addr  (ram_addr[0]),
    .ram_wdata (ram_wdata[0])
  );

  rb_ctrl u_rbc1 (
    .clk       (pair_clk[0]),
    .rst       (port_rst[1]),
    .wr_valid  (rb_wr_valid[1]),
    .wr_data   (rb_wr_data[1]),
    .credit    (rb_credit[1]),
    .rd_req    (rb_rd_req[1]),
    .rd_valid  (rb_rd_valid[1]),
    .level     (rb_level[1]),
    .dropped   (rb_dropped[1]),
    .overflow  (rb_overflow[1]),
    .ram_ce    (ram_ce[1]),
    .ram_we    (ram_we[1]),
    .ram_addr  (ram_addr[1]),
    .ram_wdata (ram_wdata[1])
  );

  rb_ctrl u_rbc2 (
    .clk       (pair_clk[1]),
    .rst       (port_rst[2]),
    .wr_valid  (rb_wr_valid[2]),
    .wr_data   (rb_wr_data[2]),
    .credit    (rb_credit[2]),
    .rd_req    (rb_rd_req[2]),
    .rd_valid  (rb_rd_valid[2]),
    .level     (rb_level[2]),
    .dropped   (rb_dropped[2]),
    .overflow  (rb_overflow[2]),
    .ram_ce    (ram_ce[2]),
    .ram_we    (ram_we[2]),
    .ram_addr  (ram_addr[2]),
    .ram_wdata (ram_wdata[2])
  );

  rb_ctrl u_rbc3 (
    .clk       (pair_clk[1]),
    .rst       (port_rst[3]),
    .wr_valid  (rb_wr_valid[3]),
    .wr_data   (rb_wr_data[3]),
    .credit    (rb_credit[3]),
    .rd_req    (rb_rd_req[3]),
    .rd_valid  (rb_rd_valid[3]),
    .level     (rb_level[3]),
    .dropped   (rb_dropped[3]),
    .overflow  (rb_overflow[3]),
    .ram_ce    (ram_ce[3]),
    .ram_we    (ram_we[3]),
    .ram_addr  (ram_addr[3]),
    .ram_wdata (ram_wdata[3])
  );

  rb_ctrl u_rbc4 (
    .clk       (pair_clk[2]),
    .rst       (port_rst[4]),
    .wr_valid  (rb_wr_valid[4]),
    .wr_data   (rb_wr_data[4]),
    .credit    (rb_credit[4]),
    .rd_req    (rb_rd_req[4]),
    .rd_valid  (rb_rd_valid[4]),
    .level     (rb_level[4]),
    .dropped   (rb_dropped[4]),
    .overflow  (rb_overflow[4]),
    .ram_ce    (ram_ce[4]),
    .ram_we    (ram_we[4]),
    .ram_addr  (ram_addr[4]),
    .ram_wdata (ram_wdata[4])
  );

  rb_ctrl u_rbc5 (
    .clk       (pair_clk[2]),
    .rst       (port_rst[5]),
    .wr_valid  (rb_wr_valid[5]),
    .wr_data   (rb_wr_data[5]),
    .credit    (rb_credit[5]),
    .rd_req    (rb_rd_req[5]),
    .rd_valid  (rb_rd_valid[5]),
    .level     (rb_level[5]),
    .dropped   (rb_dropped[5]),
    .overflow  (rb_overflow[5]),
    .ram_ce    (ram_ce[5]),
    .ram_we    (ram_we[5]),
    .ram_addr  (ram_addr[5]),
    .ram_wdata (ram_wdata[5])
  );

  rb_ctrl u_rbc6 (
    .clk       (pair_clk[3]),
    .rst       (port_rst[6]),
    .wr_valid  (rb_wr_valid[6]),
    .wr_data   (rb_wr_data[6]),
    .credit    (rb_credit[6]),
    .rd_req    (rb_rd_req[6]),
    .rd_valid  (rb_rd_valid[6]),
    .level     (rb_level[6]),
    .dropped   (rb_dropped[6]),
    .overflow  (rb_overflow[6]),
    .ram_ce    (ram_ce[6]),
    .ram_we    (ram_we[6]),
    .ram_addr  (ram_addr[6]),
    .ram_wdata (ram_wdata[6])
  );

  rb_ctrl u_rbc7 (
    .clk       (pair_clk[3]),
    .rst       (port_rst[7]),
    .wr_valid  (rb_wr_valid[7]),
    .wr_data   (rb_wr_data[7]),
    .credit    (rb_credit[7]),
    .rd_req    (rb_rd_req[7]),
    .rd_valid  (rb_rd_valid[7]),
    .level     (rb_level[7]),
    .dropped   (rb_dropped[7]),
    .overflow  (rb_overflow[7]),
    .ram_ce    (ram_ce[7]),
    .ram_we    (ram_we[7]),
    .ram_addr  (ram_addr[7]),
    .ram_wdata (ram_wdata[7])
  );

  rb_ram u_rb0 (
    .clk   (pair_clk[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (rb_rd_data[0])
  );

  rb_ram u_rb1 (
    .clk   (pair_clk[0]),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (rb_rd_data[1])
  );

  rb_ram u_rb2 (
    .clk   (pair_clk[1]),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (rb_rd_data[2])
  );

  rb_ram u_rb3 (
    .clk   (pair_clk[1]),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (rb_rd_data[3])
  );

  rb_ram u_rb4 (
    .clk   (pair_clk[2]),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (ram_wdata[4]),
    .rdata (rb_rd_data[4])
  );

  rb_ram u_rb5 (
    .clk   (pair_clk[2]),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (ram_wdata[5]),
    .rdata (rb_rd_data[5])
  );

  rb_ram u_rb6 (
    .clk   (pair_clk[3]),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (ram_wdata[6]),
    .rdata (rb_rd_data[6])
  );

  rb_ram u_rb7 (
    .clk   (pair_clk[3]),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (ram_wdata[7]),
    .rdata (rb_rd_data[7])
  );

  // ---------------------------------------------------------------------------
  // Rate reports
  // ---------------------------------------------------------------------------

  logic [7:0]       rate_line;
  logic [7:0]       rate_line_first;
  logic [7:0][13:0] rate_line_symbols;

  for (genvar port = 0; port < 8; port++) begin : g_rate
    rate_sync u_rate_sync (
      .clk          (packer_clk),
      .rst          (packer_rst),
      .mark         (rate_mark[port]),
      .first        (rate_first[port]),
      .symbols      (rate_symbols[port]),
      .line         (rate_line[port]),
      .line_first   (rate_line_first[port]),
      .line_symbols (rate_line_symbols[port])
    );
  end

  // ---------------------------------------------------------------------------
  // Packer
  // ---------------------------------------------------------------------------

  logic [255:0]     shadow_table;
  logic             trigger_pending;
  logic             trigger_done;
  logic             table_loaded;
  logic [7:0][31:0] rate_override;
  logic [7:0][17:0] rate_measured;
  logic [7:0]       rate_valid;
  logic [31:0]      mtp_count;
  logic [31:0]      adv_cycles;
  logic [31:0]      parity_errors;
  logic             parity_error;
  logic             underflow_toggle;

  mst_packer u_packer (
    .clk              (packer_clk),
    .rst              (packer_rst),
    .link_clk         (link_clk),
    .link_rst         (link_rst),
    .port_run         (region_run[7:0]),
    .rate_line        (rate_line),
    .rate_first       (rate_line_first),
    .rate_symbols     (rate_line_symbols),
    .rb_rd_req        (rb_rd_req),
    .rb_rd_valid      (rb_rd_valid),
    .rb_rd_data       (rb_rd_data),
    .rb_level         (rb_level),
    .shadow_table     (shadow_table),
    .trigger_pending  (trigger_pending),
    .trigger_done     (trigger_done),
    .table_loaded     (table_loaded),
    .rate_override    (rate_override),
    .rate_measured    (rate_measured),
    .rate_valid       (rate_valid),
    .mtp_count        (mtp_count),
    .adv_cycles       (adv_cycles),
    .parity_errors    (parity_errors),
    .parity_error     (parity_error),
    .dp_ready         (dp_ready),
    .dp_data          (dp_data),
    .underflow_toggle (underflow_toggle)
  );

  // ---------------------------------------------------------------------------
  // Register ring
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
  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic [8:0]  ring_return;

  ring_node u_ring_node (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .ring_in    (ring_in),
    .ring_out   (ring[0]),
    .loc_wr     (loc_wr),
    .loc_rd     (),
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

  top_ring_regs u_top_regs (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .loc_wr        (loc_wr),
    .loc_addr      (loc_addr),
    .loc_wdata     (loc_wdata),
    .loc_rdata     (loc_rdata),
    .loc_err       (loc_err),
    .status_locked (status_locked),
    .wr_timeout    (wr_timeout)
  );

  // Ring return from the last port
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_return <= 9'd0;
    end else begin
      ring_return <= ring[8];
    end
  end

  assign ring_out = ring_return;

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------

  ring_bridge_dst u_core_bridge (
    .clk       (core_clk),
    .rst       (regs_rst),
    .br_req    (br_req),
    .br_write  (br_write),
    .br_addr   (br_addr),
    .br_wdata  (br_wdata),
    .br_ack    (br_ack),
    .br_rdata  (br_rdata),
    .br_err    (br_err),
    .reg_wr    (reg_wr),
    .reg_rd    (),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err)
  );

  core_regs u_core_regs (
    .clk              (core_clk),
    .rst              (regs_rst),
    .reg_wr           (reg_wr),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .region_run       (region_run),
    .link_en          (link_en),
    .port_en          (port_en),
    .shadow_table     (shadow_table),
    .trigger_pending  (trigger_pending),
    .trigger_done     (trigger_done),
    .table_loaded     (table_loaded),
    .rate_override    (rate_override),
    .rate_measured    (rate_measured),
    .rate_valid       (rate_valid),
    .mtp_count        (mtp_count),
    .adv_cycles       (adv_cycles),
    .parity_errors    (parity_errors),
    .parity_error     (parity_error),
    .rb_level         (rb_level),
    .rb_dropped       (rb_dropped),
    .rb_overflow      (rb_overflow),
    .underflow_toggle (underflow_toggle),
    .status_locked    (status_locked),
    .status_irq       (status_irq),
    .irq              (irq),
    .port_status      (port_status)
  );

endmodule
