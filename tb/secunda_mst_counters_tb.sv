// ===========================================================================
// secunda_mst_counters_tb.sv
// Top of range of the 32-bit error counters
// ===========================================================================

`timescale 1ns / 1ps

module secunda_mst_counters_tb;

  import hdmi_model_pkg::HdmiSource;
  import hdmi_model_pkg::VideoFormat;
  import hdmi_model_pkg::RING_WRITE;
  import hdmi_model_pkg::RING_READ;
  import hdmi_model_pkg::RING_COLLECT;
  import hdmi_model_pkg::RING_ACK;
  import hdmi_model_pkg::RING_BUSY;
  import hdmi_model_pkg::RING_DATA;
  import hdmi_model_pkg::RING_NOTREADY;
  import hdmi_model_pkg::RING_ERROR;
  import mst_model_pkg::mismatch;
  import mst_model_pkg::mismatches;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] TOP_ID            = 8'h00;
  localparam logic [7:0] REG_LINK_CTRL     = 8'h40;
  localparam logic [7:0] REG_ALLOC_TRIGGER = 8'h41;
  localparam logic [7:0] REG_IRQ_STATUS    = 8'h42;
  localparam logic [7:0] REG_UNDERFLOWS    = 8'h46;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h47;
  localparam logic [7:0] REG_SHADOW_TABLE  = 8'h48;
  localparam logic [7:0] REG_RATE_OVERRIDE = 8'h50;
  localparam logic [7:0] REG_RB_STATUS     = 8'h60;

  localparam logic [31:0] TOP_ID_VALUE = 32'h5EC0_0003;
  localparam logic [31:0] ALL_ONES     = 32'hFFFF_FFFF;

  localparam int IRQ_UNDERFLOW = 9;
  localparam int IRQ_PARITY    = 10;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam realtime CORE_HIGH = 0.470;
  localparam realtime CORE_LOW  = 0.471;
  localparam realtime LINK_HIGH = 1.234;
  localparam realtime LINK_LOW  = 1.235;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RX_HIGH   = 1.666;
  localparam realtime RX_LOW    = 1.667;
  localparam realtime RX_PERIOD = RX_HIGH + RX_LOW;

  logic       core_clk = 1'b0;
  logic       link_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] rx_clk   = '0;

  initial forever begin
    #(CORE_LOW)  core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  initial forever begin
    #(LINK_LOW)  link_clk = 1'b1;
    #(LINK_HIGH) link_clk = 1'b0;
  end

  initial forever begin
    #(RING_HALF) ring_clk = 1'b1;
    #(RING_HALF) ring_clk = 1'b0;
  end

  for (genvar n = 0; n < 8; n++) begin : rx_clock
    initial begin
      #(0.29 * n + 0.13);
      forever begin
        #(RX_LOW)  rx_clk[n] = 1'b1;
        #(RX_HIGH) rx_clk[n] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        core_rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  rx_rst_n   = '0;
  logic [59:0] hdmi_data [8] = '{default: '0};
  logic [71:0] dp_data;
  logic [8:0]  ring_in;
  logic [8:0]  ring_out;
  logic        irq;
  logic [7:0]  port_status;
  logic [37:0] scan_out;

  secunda_mst dut (
    .hdmi0_data  (hdmi_data[0]),
    .hdmi1_data  (hdmi_data[1]),
    .hdmi2_data  (hdmi_data[2]),
    .hdmi3_data  (hdmi_data[3]),
    .hdmi4_data  (hdmi_data[4]),
    .hdmi5_data  (hdmi_data[5]),
    .hdmi6_data  (hdmi_data[6]),
    .hdmi7_data  (hdmi_data[7]),
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_clk4     (rx_clk[4]),
    .rx_clk5     (rx_clk[5]),
    .rx_clk6     (rx_clk[6]),
    .rx_clk7     (rx_clk[7]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_rst_n4   (rx_rst_n[4]),
    .rx_rst_n5   (rx_rst_n[5]),
    .rx_rst_n6   (rx_rst_n[6]),
    .rx_rst_n7   (rx_rst_n[7]),
    .dp_data     (dp_data),
    .dp_ready    (1'b1),
    .link_clk    (link_clk),
    .link_rst_n  (link_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .irq         (irq),
    .port_status (port_status),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (38'h0),
    .scan_out    (scan_out)
  );

  ring_master #(
    .LATENCY        (10),
    .HOPS_DECREMENT (9)
  ) ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // ===========================================================================
  // HDMI sources
  // ===========================================================================

  HdmiSource source [8];

  for (genvar n = 0; n < 8; n++) begin : hdmi_drive
    always @(negedge rx_clk[n]) begin
      if (source[n] != null) begin
        hdmi_data[n] <= source[n].next_word();
        source[n].lines.delete();
        source[n].rate_lines.delete();
      end
    end
  end

  // Lines of 200 ns, the first active pixel after the given time
  task automatic start_source(int n, int h_active, realtime video_in);
    VideoFormat format = new(120, h_active, 8, 24, 300, 280, 2, 2);
    longint     characters = longint'(2.0 * video_in / RX_PERIOD);
    longint     frame = longint'(format.v_total) * format.h_total;
    longint     target = longint'(format.first_active_line()) * format.h_total + format.video_start() - characters;

    target = ((target % frame) + frame) % frame;
    source[n] = new(format, 32'h1000_0001 + 32'h3C6E_F372 * n);
    source[n].line   = int'(target / format.h_total);
    source[n].column = int'(target % format.h_total);
  endtask

  // ===========================================================================
  // Counters near the top
  // ===========================================================================

  // 2^32 real errors cannot be simulated, so the bench moves each counter
  // close to the top by hierarchical reference and lets real errors carry it
  // over. The sign-off bench never reaches inside the design.

  logic [31:0] underflow_start;

  task automatic deposit_underflows(logic [31:0] value);
    underflow_start = value;
    @(negedge core_clk);
    force dut.u_core_regs.underflow_count = underflow_start;
    release dut.u_core_regs.underflow_count;
  endtask

  // Bit 0 of a word is inverted in the SRAM, so that the packer reads it with
  // bad parity: every stored word on request, and while corrupting is set,
  // each word in the cycle after it is written
  bit         corrupting = 1'b0;
  bit   [7:0] corrupt_stored = '0;
  bit   [7:0] written = '0;
  logic [7:0] written_address [8];

`define CORRUPT_WORDS(N) \
  always @(negedge core_clk) begin \
    if (corrupt_stored[N]) begin \
      for (int a = 0; a < 256; a++) \
        dut.u_rb``N``.u_sram.memory[a][0] = ~dut.u_rb``N``.u_sram.memory[a][0]; \
      corrupt_stored[N] = 1'b0; \
    end \
    if (written[N]) \
      dut.u_rb``N``.u_sram.memory[written_address[N]][0] = ~dut.u_rb``N``.u_sram.memory[written_address[N]][0]; \
    written[N] = corrupting && dut.u_rb``N``.u_sram.ce_in === 1'b1 && dut.u_rb``N``.u_sram.we_in === 1'b1; \
    written_address[N] = dut.u_rb``N``.u_sram.addr_in; \
  end

  `CORRUPT_WORDS(0)
  `CORRUPT_WORDS(1)
  `CORRUPT_WORDS(2)
  `CORRUPT_WORDS(3)
  `CORRUPT_WORDS(4)
  `CORRUPT_WORDS(5)
  `CORRUPT_WORDS(6)
  `CORRUPT_WORDS(7)

`undef CORRUPT_WORDS

  // The packer's count of bad words for the coming edge is read at the
  // falling edge. At the first count of two or more, the counter is set so
  // that this sum passes the top by one, which a single error cannot do.
  bit          parity_armed = 1'b0;
  int          parity_sum = 0;
  logic [31:0] parity_start;
  int          parity_histogram [9] = '{default: 0};

  always @(negedge core_clk) begin
    int count;
    count = int'(dut.u_packer.parity_error_count);
    if (corrupting && count <= 8)
      parity_histogram[count]++;
    if (parity_armed && count >= 2) begin
      parity_armed = 1'b0;
      parity_sum   = count;
      parity_start = ALL_ONES - 32'(count) + 32'd1;
      force dut.u_packer.parity_errors = parity_start;
      release dut.u_packer.parity_errors;
    end
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [3:0]  answer;
    logic [31:0] unused;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring.command(4'd0, RING_WRITE, address, data, answer, unused);
      if (answer != RING_BUSY)
        break;
    end
    if (answer != RING_ACK)
      mismatch($sformatf("write of %02h answered %0h", address, answer));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [3:0] answer, output logic [31:0] data);
    data = 32'h0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring.command(4'd0, RING_READ, address, 32'h0, answer, data);
      if (answer != RING_BUSY)
        break;
    end
    if (answer != RING_ACK)
      return;
    for (int poll = 0; poll < 400; poll++) begin
      ring.command(4'd0, RING_COLLECT, 8'h00, 32'h0, answer, data);
      if (answer != RING_NOTREADY)
        break;
    end
  endtask

  task automatic reg_value(logic [7:0] address, output logic [31:0] data);
    logic [3:0] answer;
    reg_read(address, answer, data);
    if (answer != RING_DATA)
      mismatch($sformatf("read of %02h answered %0h", address, answer));
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] value, logic [31:0] mask = ALL_ONES);
    logic [31:0] data;
    reg_value(address, data);
    if ((data & mask) !== (value & mask))
      mismatch($sformatf("register %02h is %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic expect_answer(logic [7:0] address, logic [3:0] expected);
    logic [3:0]  answer;
    logic [31:0] data;
    reg_read(address, answer, data);
    if (answer != expected)
      mismatch($sformatf("read of %02h answered %0h, expected %0h", address, answer, expected));
  endtask

  task automatic settle(realtime time_ns);
    if (time_ns > 0.0)
      #(time_ns);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_up();
    repeat (4) @(negedge ring_clk);
    rx_rst_n = '1;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Eight full buffers with every stored word corrupted. When the packer
  // region opens, the first reads of all eight streams fall in one cycle.
  task automatic check_parity_errors();
    logic [31:0] entries;

    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        int slot = 8 * i + j;
        entries[4*j +: 4] = (slot >= 1 && slot <= 56) ? {1'b1, 3'((slot - 1) % 8)} : 4'h0;
      end
      reg_write(REG_SHADOW_TABLE + 8'(i), entries);
    end
    for (int n = 0; n < 8; n++)
      reg_write(REG_RATE_OVERRIDE + 8'(n), 32'h8000_7000);
    reg_write(REG_LINK_CTRL, 32'h0000_FF00);
    reg_write(REG_ALLOC_TRIGGER, 32'h1);
    settle(9000.0 - $realtime);
    for (int n = 0; n < 8; n++)
      expect_reg(REG_RB_STATUS + 8'(n), 32'h0000_0100, 32'h0000_FFFF);
    expect_answer(REG_PARITY_ERRORS, RING_ERROR);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_PARITY);

    // Over the top by a multi-word sum, then held
    corrupt_stored = '1;
    @(negedge core_clk);
    @(negedge core_clk);
    corrupting   = 1'b1;
    parity_armed = 1'b1;
    reg_write(REG_LINK_CTRL, 32'h0000_FF01);
    settle(1000.0);
    if (parity_armed)
      mismatch("no cycle counted two or more bad words");
    else
      $display("PARITY_ERRORS set to %08h before a cycle of %0d bad words", parity_start, parity_sum);
    expect_reg(REG_PARITY_ERRORS, ALL_ONES);
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY, 32'h1 << IRQ_PARITY);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY);
    settle(1000.0);
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY, 32'h1 << IRQ_PARITY);
    expect_reg(REG_PARITY_ERRORS, ALL_ONES);
    $display("bad words per cycle, 0 to 8: %p", parity_histogram);

    // Cleared with the packer region; the ports close too, so no bad word is left
    reg_write(REG_LINK_CTRL, 32'h0);
    corrupting = 1'b0;
    foreach (source[n])
      source[n].stop_video();
    settle(300.0);
    expect_answer(REG_PARITY_ERRORS, RING_ERROR);
    reg_write(REG_LINK_CTRL, 32'h0000_0001);
    settle(300.0);
    expect_reg(REG_PARITY_ERRORS, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PARITY);
    settle(1000.0);
    expect_reg(REG_PARITY_ERRORS, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_PARITY);
  endtask

  // Underflows while the packer is closed and the link takes a word every
  // 2.469 ns, counted one at a time from 1,024 below the top
  task automatic check_underflows();
    logic [31:0] count;

    deposit_underflows(32'hFFFF_FC00);
    expect_reg(REG_UNDERFLOWS, 32'hFFFF_FC00);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    reg_write(REG_LINK_CTRL, 32'h0);
    settle(100.0);
    reg_value(REG_UNDERFLOWS, count);
    if (count <= 32'hFFFF_FC00 || count == ALL_ONES)
      mismatch($sformatf("UNDERFLOWS is %08h, expected between FFFFFC00 and FFFFFFFF", count));
    settle(3000.0);
    expect_reg(REG_UNDERFLOWS, ALL_ONES);
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, 32'h1 << IRQ_UNDERFLOW);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    settle(1000.0);
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW, 32'h1 << IRQ_UNDERFLOW);
    expect_reg(REG_UNDERFLOWS, ALL_ONES);

    // Link reset stops the underflows, then core reset clears the count
    @(negedge link_clk);
    link_rst_n = 1'b0;
    repeat (5) @(negedge link_clk);
    link_rst_n = 1'b1;
    settle(200.0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    settle(300.0);
    expect_reg(REG_UNDERFLOWS, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h0);
    settle(1000.0);
    expect_reg(REG_UNDERFLOWS, 32'h0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    for (int n = 0; n < 8; n++)
      start_source(n, 36 + n, 3000.0 + 40.0 * n);
    power_up();
    expect_reg(TOP_ID, TOP_ID_VALUE);

    check_parity_errors();
    check_underflows();

    if (ring.errors != 0)
      mismatch($sformatf("%0d ring errors", ring.errors));
    if (mismatches == 0) begin
      $display("COUNTERS PASS");
    end else begin
      $error("%0d mismatches", mismatches);
      $display("COUNTERS FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $error("watchdog");
    $display("COUNTERS FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
