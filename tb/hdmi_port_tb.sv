// ===========================================================================
// hdmi_port_tb.sv
// Self-checking testbench of the port partition
// ===========================================================================

`timescale 1ns/1ps

module hdmi_port_tb;

  import hdmi_model_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  core_period_ns = 0.941;
  real  rx_period_ns   = 3.333;
  real  ring_period_ns = 10.0;
  bit   rx_running     = 1'b1;

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      core_period_ns = requested;
  end

  always #(core_period_ns / 2.0) core_clk = ~core_clk;
  always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  // A stopped rx_clk finishes its high phase and then stays low
  always begin
    #(rx_period_ns / 2.0);
    if (rx_running || rx_clk)
      rx_clk = ~rx_clk;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rx_rst_n   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic [59:0] hdmi_data  = '0;
  logic        rb_credit  = 1'b0;
  logic        rb_wr_valid;
  logic [63:0] rb_wr_data;
  logic        rate_mark;
  logic        rate_first;
  logic [13:0] rate_symbols;
  logic        status_locked;
  logic        status_irq;
  logic [8:0]  ring_in;
  logic [8:0]  ring_out;
  logic [3:0]  scan_out;

  hdmi_port dut (
    .hdmi_data     (hdmi_data),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rb_wr_valid   (rb_wr_valid),
    .rb_wr_data    (rb_wr_data),
    .rb_credit     (rb_credit),
    .rate_mark     (rate_mark),
    .rate_first    (rate_first),
    .rate_symbols  (rate_symbols),
    .status_locked (status_locked),
    .status_irq    (status_irq),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (4'b0000),
    .scan_out      (scan_out)
  );

  ring_master #(
    .LATENCY        (1),
    .HOPS_DECREMENT (1)
  ) u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string       test_name;
  int          errors;
  HdmiSource   source;
  VideoFormat  format;

  // Raw words replace the source while raw_mode is set
  bit          raw_mode;
  logic [59:0] raw_words [$];

  // Rate-buffer queue of the top
  int          queue_level;
  int          drain_interval = 1;
  int          drain_count;
  bit          credits_held;
  longint      words_written;
  longint      core_cycles;
  bit          core_reset_previous;

  // Word scoreboard
  typedef enum int {WAIT_START, FRAME_VBID, FRAME_BE, IN_LINE, CLOSE_VBID, PADDING} parse_e;
  parse_e      parse_state;
  bit          received_frame;
  logic [23:0] received_pixels [$];
  logic [23:0] partial_pixel;
  int          partial_count;
  bit          loss_allowed;
  int          lines_matched;
  int          lines_cut;
  int          lines_skipped;

  // Rate report checker
  int          rx_quiet;
  bit          rate_previous_mark;
  bit          rate_previous_first;
  logic [13:0] rate_previous_symbols;
  ActiveLine   rate_previous_line;
  int          rate_marks;

  // Register expectations kept by the bench
  int          overflow_min;
  int          overflow_max;
  int          collect_notready;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // ===========================================================================
  // HDMI input
  // ===========================================================================

  always @(posedge rx_clk) begin
    if (raw_mode)
      hdmi_data <= (raw_words.size() > 0) ? raw_words.pop_front() : 60'h0;
    else if (source != null)
      hdmi_data <= source.next_word();
  end

  // ===========================================================================
  // Rate report
  // ===========================================================================

  function automatic int previous_pixels();
    return (rate_previous_line == null) ? 0 : rate_previous_line.pixels.size();
  endfunction

  always @(posedge rx_clk) begin
    if (!rx_rst_n)
      rx_quiet = 0;
    else if (rx_quiet < 1000000)
      rx_quiet++;

    if (rx_quiet == 3 && rate_symbols !== 14'd3)
      fail($sformatf("rate_symbols %0d after rx reset, expected 3", rate_symbols));

    if (rx_quiet > 3 && source != null) begin
      if (rate_mark !== rate_previous_mark) begin
        if (source.rate_lines.size() == 0) begin
          fail($sformatf("rate_mark toggled with no active line sent (rate_symbols %0d)", rate_symbols));
        end else begin
          ActiveLine expected;
          expected = source.rate_lines.pop_front();
          if (rate_first !== expected.frame_start)
            fail($sformatf("rate_first %b for line %0d (row %0d), expected %b",
                           rate_first, expected.number, expected.row, expected.frame_start));
          if (rate_symbols !== HdmiSource::rate_symbols_after(previous_pixels()))
            fail($sformatf("rate_symbols %0d for line %0d, expected %0d",
                           rate_symbols, expected.number, HdmiSource::rate_symbols_after(previous_pixels())));
          rate_previous_line = expected;
          rate_marks++;
        end
      end else if (rate_first !== rate_previous_first || rate_symbols !== rate_previous_symbols) begin
        fail($sformatf("rate_first/rate_symbols changed to %b/%0d without a rate_mark toggle",
                       rate_first, rate_symbols));
      end
    end
    rate_previous_mark    = rate_mark;
    rate_previous_first   = rate_first;
    rate_previous_symbols = rate_symbols;
  end

  // ===========================================================================
  // Word scoreboard
  // ===========================================================================

  function automatic string line_difference(ActiveLine expected, int count);
    if (received_frame != expected.frame_start)
      return $sformatf("frame flag %b, expected %b", received_frame, expected.frame_start);
    for (int i = 0; i < count; i++)
      if (received_pixels[i] !== expected.pixels[i])
        return $sformatf("pixel %0d is %06h, expected %06h", i, received_pixels[i], expected.pixels[i]);
    return "";
  endfunction

  function automatic void finish_line();
    int    count = received_pixels.size();
    string difference;

    forever begin
      ActiveLine expected;
      bit        whole;
      bit        prefix;
      if (source.lines.size() == 0) begin
        fail($sformatf("line of %0d pixels received with no line expected", count));
        return;
      end
      expected = source.lines[0];
      whole    = expected.complete && count == expected.pixels.size();
      prefix   = count > 0 && count < expected.pixels.size() && (loss_allowed || expected.may_be_cut);
      if (whole || prefix)
        difference = line_difference(expected, count);
      else
        difference = $sformatf("%0d pixels, expected %0d", count, expected.pixels.size());
      if (difference == "") begin
        void'(source.lines.pop_front());
        if (prefix)
          lines_cut++;
        else
          lines_matched++;
        return;
      end
      if (!(loss_allowed || expected.optional)) begin
        fail($sformatf("line %0d (frame %0d row %0d): %s", expected.number, expected.frame, expected.row, difference));
        void'(source.lines.pop_front());
        return;
      end
      void'(source.lines.pop_front());
      lines_skipped++;
    end
  endfunction

  function automatic void parse_symbol(logic [8:0] symbol, int index);
    case (parse_state)
      WAIT_START: begin
        received_pixels.delete();
        partial_count = 0;
        if (index != 0)
          fail($sformatf("line starts at symbol %0d of a word", index));
        if (symbol == SYMBOL_BS) begin
          received_frame = 1'b1;
          parse_state    = FRAME_VBID;
        end else if (symbol == SYMBOL_BE) begin
          received_frame = 1'b0;
          parse_state    = IN_LINE;
        end else begin
          fail($sformatf("symbol %03h where a line should start", symbol));
          parse_state = PADDING;
        end
      end
      FRAME_VBID: begin
        if (symbol != SYMBOL_VBID_FRAME)
          fail($sformatf("VB-ID %03h after a frame BS", symbol));
        parse_state = FRAME_BE;
      end
      FRAME_BE: begin
        if (symbol != SYMBOL_BE)
          fail($sformatf("symbol %03h after the frame VB-ID, expected BE", symbol));
        parse_state = IN_LINE;
      end
      IN_LINE: begin
        if (symbol[8] == 1'b0) begin
          partial_pixel[8*partial_count +: 8] = symbol[7:0];
          partial_count++;
          if (partial_count == 3) begin
            received_pixels.push_back(partial_pixel);
            partial_count = 0;
          end
        end else if (symbol == SYMBOL_BS) begin
          if (partial_count != 0)
            fail($sformatf("BS after %0d symbols of a pixel", partial_count));
          parse_state = CLOSE_VBID;
        end else begin
          fail($sformatf("control symbol %03h inside a line", symbol));
          parse_state = PADDING;
        end
      end
      CLOSE_VBID: begin
        if (symbol != SYMBOL_VBID_LINE)
          fail($sformatf("VB-ID %03h closing a line", symbol));
        finish_line();
        parse_state = PADDING;
      end
      default: begin
        if (symbol != SYMBOL_SF)
          fail($sformatf("symbol %03h in the padding after a line, expected SF", symbol));
      end
    endcase
  endfunction

  function automatic void check_word(logic [63:0] word);
    if (^word !== 1'b0)
      fail($sformatf("word %016h has odd parity", word));
    for (int k = 0; k < WORD_SYMBOLS; k++)
      parse_symbol(word_symbol(word, k), k);
    if (parse_state == PADDING)
      parse_state = WAIT_START;
  endfunction

  // ===========================================================================
  // Ring-side outputs
  // ===========================================================================

  always @(posedge ring_clk) begin
    if (u_ring.edges_after_reset() > 3 && ($isunknown(status_locked) || $isunknown(status_irq)))
      fail($sformatf("status_locked %b status_irq %b after ring reset", status_locked, status_irq));
  end

  // status_locked held low while a test sets unlocked_required
  bit unlocked_required = 1'b0;

  always @(posedge ring_clk) begin
    if (unlocked_required && status_locked !== 1'b0) begin
      fail($sformatf("status_locked %b %0d ring cycles after ring reset, with the port not locked since its rx reset",
                     status_locked, u_ring.edges_after_reset()));
      unlocked_required = 1'b0;
    end
  end

  // ===========================================================================
  // Write port and credit queue
  // ===========================================================================

  always @(posedge core_clk) begin
    core_cycles++;
    rb_credit <= 1'b0;

    // The reset needs two edges to reach the write port, so the first edges are not judged
    if (core_cycles > 2 && !core_reset_previous && rb_wr_valid !== 1'b0)
      fail("rb_wr_valid high during core reset");
    if (core_cycles > 2 && $isunknown(rb_wr_valid))
      fail("rb_wr_valid unknown");

    if (!core_rst_n) begin
      queue_level = 0;
      drain_count = 0;
    end else begin
      if (rb_wr_valid === 1'b1 && core_reset_previous) begin
        if (queue_level >= 4)
          fail("word written with no credit left");
        queue_level++;
        words_written++;
        if (source != null)
          check_word(rb_wr_data);
      end
      if (!credits_held && queue_level > 0) begin
        drain_count++;
        if (drain_count >= drain_interval) begin
          drain_count = 0;
          queue_level--;
          rb_credit <= 1'b1;
        end
      end
    end
    core_reset_previous = core_rst_n;
  end

  // ===========================================================================
  // Test sequences
  // ===========================================================================

  // Methods of a class are compiled once, where module tasks would be copied into every caller
  class PortBench;

    // ===========================================================================
    // Helpers
    // ===========================================================================

    task rx_cycles(int count);
      repeat (count)
        @(posedge rx_clk);
    endtask

    task ring_cycles(int count);
      repeat (count)
        @(posedge ring_clk);
    endtask

    task wait_position(int line, int column);
      while (!(source.line == line && source.column >= column))
        @(posedge rx_clk);
    endtask

    task wait_frames(int count);
      repeat (count) begin
        wait_position(1, 0);
        wait_position(0, 0);
      end
    endtask

    task start_source(VideoFormat new_format, int unsigned seed);
      string problem = new_format.problem();
      if (problem != "")
        fail($sformatf("format rejected: %s", problem));
      format = new_format;
      source = new(format, seed);
      source.default_type = 8'h00;
      rate_previous_line  = null;
    endtask

    // Let the source finish its line, send blanking and wait for every line to leave
    task drain_stream();
      int limit = 0;
      source.stop_video();
      while (!source.idle)
        @(posedge rx_clk);
      while (source.pending_lines() > 0 && limit < 40000) begin
        @(posedge core_clk);
        limit++;
      end
      repeat (200)
        @(posedge core_clk);
      if (source.pending_lines() > 0)
        fail($sformatf("%0d lines never left the partition", source.pending_lines()));
      if (parse_state != WAIT_START)
        fail($sformatf("stream stopped inside a line (state %s)", parse_state.name()));
    endtask

    task resume_stream();
      source.resume_video();
    endtask

    // ===========================================================================
    // Register access
    // ===========================================================================

    // A posted write may still hold the bridge, so a refused READ is repeated
    task read_port(logic [7:0] address, output logic [3:0] answer, output logic [31:0] data);
      int tries = 0;
      data = 32'h0;
      do begin
        u_ring.post_read(4'h0, address, answer);
        tries++;
      end while (answer == RING_BUSY && tries < 200);
      if (answer != RING_ACK)
        return;
      for (int poll = 0; poll < 400; poll++) begin
        u_ring.collect(4'h0, answer, data);
        if (answer != RING_NOTREADY)
          return;
        collect_notready++;
      end
    endtask

    task expect_port(logic [7:0] address, logic [31:0] value, string what = "");
      logic [3:0]  answer;
      logic [31:0] data;
      read_port(address, answer, data);
      if (answer != RING_DATA)
        fail($sformatf("read of %02h %s answered %0h", address, what, answer));
      else if (data !== value)
        fail($sformatf("register %02h %s is %08h, expected %08h", address, what, data, value));
    endtask

    task expect_answer(logic [3:0] code, logic [7:0] address, logic [31:0] data, logic [3:0] expected,
                       string what);
      logic [3:0]  answer;
      logic [31:0] unused;
      u_ring.command(4'h0, code, address, data, answer, unused);
      if (answer != expected)
        fail($sformatf("%s answered %0h, expected %0h", what, answer, expected));
    endtask

    task write_port(logic [7:0] address, logic [31:0] data);
      logic [3:0] answer;
      int         tries = 0;
      do begin
        u_ring.write_register(4'h0, address, data, answer);
        tries++;
      end while (answer == RING_BUSY && tries < 200);
      if (answer != RING_ACK)
        fail($sformatf("write of %02h answered %0h", address, answer));
    endtask

    // RX_CTRL is written through here, so that the model follows the receiver
    task write_rx_ctrl(logic [7:0] packet_type, bit scramble);
      write_port(RX_CTRL, {16'h0, packet_type, 7'h0, scramble});
      source.packet_type          = packet_type;
      source.receiver_descrambles = scramble;
    endtask

    // Safe when no update of the register is due while the rx side samples it
    function bit read_is_safe(logic [7:0] address);
      int line   = source.line;
      int column = source.column;
      if (address == H_ACTIVE)
        return column >= 30 && column <= format.video_start() - 30;
      if (address inside {H_TOTAL, V_TOTAL, V_ACTIVE}) begin
        if (column < 30 || column > format.h_total - 60)
          return 1'b0;
        if (address == H_TOTAL)
          return 1'b1;
        return line >= 1 && line < format.v_total - 1;
      end
      if (address inside {PKT_COUNT, BCH_CORRECTED, BCH_FAILED} || address >= PKT_STORE) begin
        if (source.idle || format.island_mode == ISLAND_NONE)
          return 1'b1;
        if (format.island_mode == ISLAND_PER_FRAME)
          return line != format.island_line && line != (format.island_line + 1) % format.v_total &&
                 line != (format.island_line + format.v_total - 1) % format.v_total;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    task expect_model_register(logic [7:0] address);
      expected_value_t expected;
      int              limit = 0;
      while (!read_is_safe(address) && limit < 100000) begin
        @(posedge rx_clk);
        limit++;
      end
      expected = source.rx_register(address);
      if (!expected.known) begin
        fail($sformatf("register %02h has no known value at this point of the test", address));
        return;
      end
      expect_port(address, expected.value, "(model)");
    endtask

    // For registers that the bench keeps still while it reads them
    task expect_model_now(logic [7:0] address);
      expected_value_t expected = source.rx_register(address);
      if (!expected.known)
        fail($sformatf("register %02h has no known value at this point of the test", address));
      else
        expect_port(address, expected.value, "(model)");
    endtask

    task check_overflows();
      logic [3:0]  answer;
      logic [31:0] data;
      read_port(OVERFLOWS, answer, data);
      if (answer != RING_DATA || int'(data) < overflow_min || int'(data) > overflow_max)
        fail($sformatf("OVERFLOWS answered %0h %0d, expected %0d to %0d", answer, data, overflow_min, overflow_max));
    endtask

    task check_rx_registers();
      expect_model_register(RX_CTRL);
      expect_port(RX_STATUS, 32'hF, "RX_STATUS");
      expect_model_register(H_TOTAL);
      expect_model_register(H_ACTIVE);
      expect_model_register(V_TOTAL);
      expect_model_register(V_ACTIVE);
      check_overflows();
      expect_model_register(PKT_COUNT);
      expect_model_register(BCH_CORRECTED);
      expect_model_register(BCH_FAILED);
      for (int word = 0; word < 8; word++)
        expect_model_register(PKT_STORE + 8'(word));
    endtask

    task check_port_node(logic [31:0] status, logic [31:0] irq_status, logic [31:0] irq_enable);
      expect_port(PORT_ID, PORT_ID_VALUE, "ID");
      expect_port(PORT_STATUS, status, "STATUS");
      expect_port(PORT_IRQ_STATUS, irq_status, "IRQ_STATUS");
      expect_port(PORT_IRQ_ENABLE, irq_enable, "IRQ_ENABLE");
      if (status_irq !== |(irq_status & irq_enable))
        fail($sformatf("status_irq %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", status_irq, irq_status, irq_enable));
      if (status_locked !== status[2])
        fail($sformatf("status_locked %b, STATUS %02h", status_locked, status));
    endtask

    // Read IRQ_STATUS, check the bits that must be set or clear, then clear them all
    task take_irq(logic [4:0] must_set, logic [4:0] must_clear);
      logic [3:0]  answer;
      logic [31:0] data;
      read_port(PORT_IRQ_STATUS, answer, data);
      if (answer != RING_DATA)
        fail($sformatf("IRQ_STATUS read answered %0h", answer));
      else if ((data & 32'(must_set)) != 32'(must_set) || (data & 32'(must_clear)) != 0 || data[31:5] != 0)
        fail($sformatf("IRQ_STATUS %02h, bits %02h must be set and %02h clear", data, must_set, must_clear));
      write_port(PORT_IRQ_STATUS, data);
      expect_port(PORT_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    endtask

    task wait_locked(int ring_limit = 400);
      int count = 0;
      while (status_locked !== 1'b1 && count < ring_limit) begin
        @(posedge ring_clk);
        count++;
      end
      if (status_locked !== 1'b1)
        fail($sformatf("status_locked still %b after %0d ring cycles", status_locked, ring_limit));
    endtask

    // ===========================================================================
    // Resets
    // ===========================================================================

    // The ring node comes out of reset last, so that it never samples an rx side still in reset
    task initial_reset();
      rx_rst_n   = 1'b0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_cycles(4);
      rx_cycles(3);
      @(negedge rx_clk);
      rx_rst_n = 1'b1;
      source.rx_reset_end();
      @(negedge core_clk);
      core_rst_n = 1'b1;
      rx_cycles(2);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    endtask

    task assert_rx_reset();
      rx_rst_n = 1'b0;
      rx_quiet = 0;
      source.rx_reset_begin();
      source.rate_lines.delete();
      rate_previous_line = null;
    endtask

    task release_rx_reset();
      rx_rst_n = 1'b1;
      source.rx_reset_end();
    endtask

    // ===========================================================================
    // Tests
    // ===========================================================================

    // Full-rate video with a data island on every line
    task test_workload();
      VideoFormat workload = new(360, 200, 16, 40, 10, 6, 2, 2);
      longint     start_cycles;
      longint     start_words;
      workload.island_mode    = ISLAND_PER_LINE;
      workload.island_packets = 2;
      start_source(workload, 11);
      initial_reset();
      wait_locked();
      take_irq(5'b00010, 5'b11101);
      start_cycles = core_cycles;
      start_words  = words_written;
      wait_frames(12);
      $display("FIGURE cycles %0d", core_cycles - start_cycles);
      $display("workload: %0d words, %0d lines", words_written - start_words, lines_matched);
      drain_stream();
      check_rx_registers();
      check_port_node(32'h7, 32'h0, 32'h0);
    endtask

    // Lock threshold, several offsets and skews, a bit slip and loss of lock
    task lock_burst(int offset, int cycles);
      int offsets [3] = '{offset, offset, offset};
      lock_burst_channels(offsets, cycles);
    endtask

    task lock_burst_channels(int offsets [3], int cycles);
      logic [119:0] bits [3];
      int           last = 0;
      foreach (bits[c]) begin
        bits[c] = '0;
        for (int k = 0; k < 2 * cycles; k++)
          bits[c][offsets[c] + 10*k +: 10] = CONTROL_TOKEN[0];
        if (offsets[c] > last)
          last = offsets[c];
      end
      for (int w = 0; w < (20 * cycles + last + 19) / 20; w++)
        raw_words.push_back({bits[2][20*w +: 20], bits[1][20*w +: 20], bits[0][20*w +: 20]});
      repeat (40)
        raw_words.push_back(60'h0);
    endtask

    // Raw line of control tokens with HSYNC on channel 0 over the first columns. From column
    // start on, each channel carries the guard-band character where its mask bit is set.
    function logic [9:0] raw_character(int channel, int column, int start, logic [15:0] mask);
      if (column >= start && column < start + 16 && mask[column - start])
        return VIDEO_GUARD_OUTER;
      if (channel == 0 && column < 40)
        return CONTROL_TOKEN[1];
      return CONTROL_TOKEN[0];
    endfunction

    task raw_line(int length, int start, logic [15:0] masks [3]);
      for (int pair = 0; pair < length / 2; pair++) begin
        logic [59:0] word;
        for (int c = 0; c < 3; c++) begin
          word[20*c +: 10]      = raw_character(c, 2 * pair, start, masks[c]);
          word[20*c + 10 +: 10] = raw_character(c, 2 * pair + 1, start, masks[c]);
        end
        raw_words.push_back(word);
      end
    endtask

    task expect_h_total_after(int words_left, logic [31:0] low, logic [31:0] high, string what);
      logic [3:0]  answer;
      logic [31:0] data;
      while (raw_words.size() > words_left)
        @(posedge rx_clk);
      read_port(H_TOTAL, answer, data);
      if (answer != RING_DATA || (data !== low && data !== high))
        fail($sformatf("H_TOTAL %s answered %0h %0d, expected %0d or %0d", what, answer, data, low, high));
    endtask

    task test_lock();
      VideoFormat lock_format = new();
      int         offsets [4][3] = '{'{3, 7, 0}, '{9, 1, 5}, '{0, 0, 0}, '{6, 2, 8}};
      int         skews [4][3]   = '{'{1, 0, 2}, '{0, 2, 1}, '{2, 0, 0}, '{0, 1, 2}};
      longint     pause_start;
      int         fall_after;

      // Three hit cycles must not lock, four must
      start_source(lock_format, 21);
      raw_mode = 1'b1;
      initial_reset();
      rx_cycles(20);
      lock_burst(4, 3);
      rx_cycles(60);
      expect_port(RX_STATUS, 32'h0, "after three hit cycles");
      lock_burst(4, 4);
      rx_cycles(60);
      expect_port(RX_STATUS, 32'hF, "after four hit cycles");

      // Every offset on every channel, from rx reset
      for (int round = 0; round < 10; round++) begin
        int    sweep [3];
        string where;
        foreach (sweep[c])
          sweep[c] = (round + 3 * c) % 10;
        where = $sformatf("at offsets %0d %0d %0d", sweep[0], sweep[1], sweep[2]);
        assert_rx_reset();
        rx_cycles(4);
        release_rx_reset();
        rx_cycles(10);
        lock_burst_channels(sweep, 3);
        rx_cycles(60);
        expect_port(RX_STATUS, 32'h0, {"after three hit cycles ", where});
        lock_burst_channels(sweep, 4);
        rx_cycles(60);
        expect_port(RX_STATUS, 32'hF, {"after four hit cycles ", where});
      end

      // Deskew on channel 0, seen through the HSYNC edges that H_TOTAL measures
      // Every line ends a long control period on all channels together at column 200. In the
      // first lines one channel then carries a 7-character control period, starting at an odd or
      // an even character, which must not move the deskew. In the last lines channel 0 leaves the
      // long period one character early, which must, so line lengths alternate around 600.
      begin
        logic [15:0] together [3] = '{16'h0003, 16'h0003, 16'h0003};
        logic [15:0] ragged [3]   = '{16'h0007, 16'h0006, 16'h0006};
        assert_rx_reset();
        rx_cycles(4);
        release_rx_reset();
        raw_line(600, 200, together);
        raw_line(600, 200, together);
        for (int variant = 0; variant < 6; variant++) begin
          logic [15:0] masks [3];
          int          channel = variant % 3;
          bit          odd     = variant < 3;
          foreach (masks[c])
            if (c == channel)
              masks[c] = odd ? 16'h0C07 : 16'h0E03;
            else if (channel == 0)
              masks[c] = odd ? 16'h1800 : 16'h0C00;
            else
              masks[c] = odd ? 16'h0600 : 16'h0300;
          raw_line(600, 200, masks);
          raw_line(600, 200, together);
        end
        for (int pair = 0; pair < 4; pair++) begin
          raw_line(600, 199, ragged);
          raw_line(600, 200, together);
        end
        for (int line = 3; line < 14; line++)
          expect_h_total_after(6500 - 300 * line, 32'd600, 32'd600, "after short control periods");
        for (int check = 0; check < 3; check++)
          expect_h_total_after(1950 - 450 * check, 32'd599, 32'd601, "after ragged long control periods");
        while (raw_words.size() > 0)
          @(posedge rx_clk);
      end

      // Each alignment from an rx reset, with a full frame checked
      for (int setting = 0; setting < 4; setting++) begin
        assert_rx_reset();
        rx_cycles(4);
        raw_mode = 1'b0;
        start_source(lock_format, 30 + setting);
        source.rx_reset_begin();
        source.set_alignment(offsets[setting][0], offsets[setting][1], offsets[setting][2],
                             skews[setting][0], skews[setting][1], skews[setting][2]);
        release_rx_reset();
        wait_frames(2);
        expect_port(RX_STATUS, 32'hF, $sformatf("alignment %0d", setting));
        expect_model_register(H_TOTAL);
        expect_model_register(V_TOTAL);
        if (setting < 3)
          drain_stream();
      end

      // Bit slip in vertical blanking: the aligner must move and the stream carry on
      wait_position(format.first_active_line() + format.v_active, 2);
      source.slip(1, 3);
      wait_frames(2);
      wait_position(format.first_active_line() + format.v_active, 2);
      source.slip(2, 7);
      wait_frames(2);
      expect_port(RX_STATUS, 32'hF, "after slips");
      take_irq(5'b00000, 5'b11100);

      // 4,096 cycles without a hit lose lock
      wait_position(format.first_active_line() + format.v_active, 2);
      pause_start = source.cycles;
      source.pause(4300);
      while (status_locked === 1'b1 && source.cycles < pause_start + 4400)
        @(posedge ring_clk);
      fall_after = int'(source.cycles - pause_start);
      if (fall_after < 4096 || fall_after > 4140)
        fail($sformatf("status_locked fell %0d rx cycles into the pause, expected 4096 to 4140", fall_after));
      expect_port(RX_STATUS, 32'h0, "during the pause");
      expect_port(PORT_STATUS, 32'h2, "STATUS during the pause");
      wait_locked(2000);
      wait_frames(2);
      take_irq(5'b00011, 5'b11100);
      drain_stream();
      check_rx_registers();
    endtask

    // VSYNC already high at lock starts a frame, from the first reset and
    // from an rx reset inside a later pulse
    task test_vsync_lock();
      VideoFormat tall_sync = new(140, 33, 8, 24, 8, 3, 3, 1);
      start_source(tall_sync, 91);
      source.line   = 0;
      source.column = 20;
      source.rx_reset_begin();
      initial_reset();
      wait_locked();
      wait_frames(2);
      expect_port(RX_STATUS, 32'hF, "after lock inside VSYNC");
      if (lines_matched == 0)
        fail("no line received after lock inside VSYNC");

      wait_position(1, 20);
      assert_rx_reset();
      rx_cycles(4);
      release_rx_reset();
      wait_locked();
      wait_frames(2);
      drain_stream();
      check_rx_registers();
    endtask

    // A bit slip inside VSYNC: the lock comes back with VSYNC still high, so
    // the next active line opens a frame
    task test_vsync_relock();
      VideoFormat tall_sync = new(140, 33, 8, 24, 8, 3, 3, 1);
      start_source(tall_sync, 92);
      initial_reset();
      wait_locked();
      wait_frames(1);
      wait_position(1, 20);
      source.slip(1, 3);
      wait_frames(2);
      drain_stream();
      check_rx_registers();
    endtask

    // Packets with single and double bit errors, type filter and the store
    task queue_test_packet(logic [7:0] type_byte, int header_flips, int body_flips [4]);
      DataPacket packet = source.new_packet(type_byte);
      int        position;
      for (int f = 0; f < header_flips; f++) begin
        position = (5 + 13 * f) % 32;
        packet.header_error[position] = 1'b1;
      end
      for (int n = 0; n < 4; n++)
        for (int f = 0; f < body_flips[n]; f++) begin
          position = (7 * n + 29 * f + 60 * (f % 2)) % 64;
          packet.body_error[n][position] = 1'b1;
        end
      source.queue_packet(packet);
    endtask

    task wait_packets_sent();
      while (source.packets.size() > 0)
        @(posedge rx_clk);
      wait_position(format.island_line + 2, 0);
    endtask

    task island_step(logic [7:0] type_byte, int header_flips, int body_flips [4]);
      queue_test_packet(type_byte, header_flips, body_flips);
      wait_packets_sent();
      for (int word = 0; word < 8; word++)
        expect_model_register(PKT_STORE + 8'(word));
      expect_model_register(PKT_COUNT);
      expect_model_register(BCH_CORRECTED);
      expect_model_register(BCH_FAILED);
    endtask

    task test_islands();
      VideoFormat islands = new(200, 40, 8, 24, 8, 4, 2, 1);
      islands.island_mode    = ISLAND_PER_FRAME;
      islands.island_packets = 2;
      islands.island_line    = 4;
      start_source(islands, 41);
      initial_reset();
      wait_locked();
      wait_frames(1);

      island_step(8'h82, 0, '{0, 0, 0, 0});
      island_step(8'h82, 1, '{0, 0, 0, 0});
      island_step(8'h82, 0, '{1, 1, 1, 1});
      island_step(8'h82, 0, '{0, 0, 2, 0});
      island_step(8'h11, 0, '{0, 0, 0, 0});
      island_step(8'h82, 2, '{0, 0, 0, 0});
      island_step(8'h82, 1, '{0, 1, 0, 2});

      // Parity bits of the header and of a subpacket
      begin
        DataPacket packet = source.new_packet(8'h82);
        packet.header_error[30]   = 1'b1;
        packet.body_error[3][63]  = 1'b1;
        source.queue_packet(packet);
        wait_packets_sent();
        expect_model_register(BCH_CORRECTED);
        expect_model_register(PKT_STORE + 8'd7);
      end

      // One error at every bit of the header and of each subpacket, an island on every line
      // Only the packets under test carry PKT_TYPE, so the store and the counters hold still
      // while they are read and the default packets of the following islands pass.
      while (source.column < format.island_end() + 20)
        @(posedge rx_clk);
      format.island_mode = ISLAND_PER_LINE;
      for (int position = 0; position < 64; position++) begin
        DataPacket packet = source.new_packet(8'h82);
        packet.header_error[position % 32] = 1'b1;
        for (int n = 0; n < 4; n++)
          packet.body_error[n][(position + 16 * n) % 64] = 1'b1;
        source.queue_packet(packet);
        while (source.packets.size() > 0)
          @(posedge rx_clk);
        while (source.column < format.island_end() + 80)
          @(posedge rx_clk);
        for (int word = 0; word < 8; word++)
          expect_model_now(PKT_STORE + 8'(word));
        if (position % 16 == 15) begin
          expect_model_now(BCH_CORRECTED);
          expect_model_now(BCH_FAILED);
        end
      end
      while (source.column < format.island_end() + 20)
        @(posedge rx_clk);
      format.island_mode = ISLAND_PER_FRAME;

      // Another packet type once PKT_TYPE is changed
      wait_position(format.island_line + 2, 0);
      write_rx_ctrl(8'h11, 1'b0);
      island_step(8'h11, 0, '{1, 0, 0, 0});
      island_step(8'h82, 0, '{0, 0, 0, 0});
      drain_stream();
      check_rx_registers();
    endtask

    // Scrambled video and islands
    task test_scramble();
      VideoFormat scrambled = new(180, 61, 8, 24, 8, 4, 2, 1);
      scrambled.island_mode = ISLAND_PER_LINE;
      scrambled.scramble    = 1'b1;
      start_source(scrambled, 51);
      source.stop_video();
      initial_reset();
      wait_locked();
      write_rx_ctrl(8'h82, 1'b1);
      expect_model_register(RX_CTRL);
      wait_position(0, 0);
      resume_stream();
      wait_frames(4);
      drain_stream();
      check_rx_registers();
    endtask

    // Credits withheld and a slow drain overflow the crossing FIFO
    task test_overflow();
      VideoFormat wide = new(300, 150, 8, 40, 8, 5, 2, 1);
      start_source(wide, 61);
      initial_reset();
      wait_locked();
      wait_frames(1);
      expect_model_register(H_ACTIVE);

      // Credits withheld in the middle of a line
      loss_allowed = 1'b1;
      wait_position(format.first_active_line() + 1, format.video_start() + 20);
      credits_held = 1'b1;
      rx_cycles(40);
      credits_held = 1'b0;
      wait_frames(1);

      // Drain slower than the line rate
      drain_interval = 9;
      wait_frames(2);
      drain_interval = 1;
      wait_frames(1);
      drain_stream();
      loss_allowed = 1'b0;
      $display("overflow: %0d lines whole, %0d cut, %0d lost", lines_matched, lines_cut, lines_skipped);
      if (lines_cut + lines_skipped == 0)
        fail("no line was lost, the test did not overflow the crossing FIFO");
      overflow_min = lines_cut + lines_skipped;
      overflow_max = lines_cut + lines_skipped;
      check_rx_registers();
      resume_stream();
      wait_frames(1);
      drain_stream();
    endtask

    // rx reset in the middle of a line, with accesses posted during the reset
    task test_reset_rx();
      VideoFormat video = new(240, 80, 8, 60, 8, 4, 2, 1);
      logic [3:0]  answer;
      logic [31:0] data;
      video.island_mode = ISLAND_PER_FRAME;
      video.island_line = 1;
      start_source(video, 71);
      initial_reset();
      wait_locked();
      write_rx_ctrl(8'h84, 1'b0);
      wait_frames(2);
      check_rx_registers();

      wait_position(format.first_active_line() + 1, format.video_start() + 40);
      assert_rx_reset();
      u_ring.write_register(4'h0, RX_CTRL, 32'h0000_8600, answer);
      if (answer != RING_ACK)
        fail($sformatf("write posted during rx reset answered %0h", answer));
      rx_cycles(6);
      if (status_locked !== 1'b0)
        fail("status_locked high during rx reset");
      release_rx_reset();
      source.packet_type = 8'h86;

      // The write waits out the reset and is carried out when it ends
      read_port(RX_CTRL, answer, data);
      if (answer != RING_DATA || data !== 32'h0000_8600)
        fail($sformatf("RX_CTRL after rx reset answered %0h %08h, expected 00008600", answer, data));
      expect_model_register(H_TOTAL);
      expect_model_register(PKT_COUNT);
      wait_locked();
      wait_frames(2);
      check_rx_registers();
      drain_stream();

      // rx reset empties a full crossing FIFO while the core side waits for credits
      // A line of 20 pixels fits into the emptied FIFO, so it must not count an overflow.
      begin
        VideoFormat narrow = new(120, 20, 8, 24, 10, 4, 2, 1);
        assert_rx_reset();
        rx_cycles(4);
        start_source(narrow, 72);
        source.rx_reset_begin();
        release_rx_reset();
        wait_locked();
        wait_frames(1);

        loss_allowed = 1'b1;
        credits_held = 1'b1;
        wait_frames(1);
        source.stop_video();
        while (!source.idle)
          @(posedge rx_clk);
        overflow_min = 1;
        overflow_max = 32'h7FFF_FFFF;
        check_overflows();

        // The receiver would take VSYNC high at the end of the reset as a frame start
        wait_position(format.v_sync + 1, 0);
        assert_rx_reset();
        rx_cycles(6);
        release_rx_reset();
        wait_locked();
        wait_position(format.first_active_line(), 0);
        resume_stream();
        wait_position(format.first_active_line(), format.video_start() + 2);
        source.stop_video();
        wait_position(format.first_active_line() + 2, 0);
        overflow_min = 0;
        overflow_max = 0;
        check_overflows();

        credits_held = 1'b0;
        rx_cycles(200);
        resume_stream();
        wait_frames(2);
        drain_stream();
        loss_allowed = 1'b0;
        check_rx_registers();
      end
    endtask

    // core reset in the middle of a line, then exactly four credits
    task test_reset_core();
      VideoFormat video = new(200, 80, 8, 24, 8, 4, 2, 1);
      longint     words_before;
      start_source(video, 81);
      initial_reset();
      wait_locked();
      wait_frames(1);

      wait_position(format.first_active_line() + 1, format.video_start() + 40);
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      loss_allowed = 1'b1;
      repeat (6)
        @(posedge core_clk);
      parse_state  = WAIT_START;
      credits_held = 1'b1;
      core_rst_n  <= 1'b1;
      words_before = words_written;

      // Four credits only until the queue drains
      wait_position(format.first_active_line() + 3, format.video_start() + 30);
      if (words_written - words_before != 4)
        fail($sformatf("%0d words written after core reset with no credit returned", words_written - words_before));
      credits_held = 1'b0;
      wait_frames(2);
      drain_stream();
      loss_allowed = 1'b0;
      overflow_max = 4;
      check_rx_registers();
      resume_stream();
      wait_frames(1);
      drain_stream();
    endtask

    // Pulse ring_rst_n for three cycles and check that the node let go of status_locked
    task pulse_ring_reset();
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_cycles(3);
      @(negedge ring_clk);
      if (status_locked !== 1'b0)
        fail($sformatf("status_locked %b at the end of ring reset", status_locked));
      ring_rst_n = 1'b1;
    endtask

    // ring reset with the stream running, and a frame in the first cycle after it
    task test_reset_ring();
      VideoFormat  video = new();
      int          frame;
      logic [3:0]  answer;
      logic [31:0] data;
      int          fall_cycles;
      start_source(video, 91);
      initial_reset();
      wait_locked();
      take_irq(5'b00010, 5'b11101);
      write_port(PORT_SCRATCH, 32'hC0DE_F00D);
      write_port(PORT_IRQ_ENABLE, 32'h1F);
      expect_port(PORT_SCRATCH, 32'hC0DE_F00D, "SCRATCH");
      wait_position(format.first_active_line() + 1, format.video_start() + 5);
      pulse_ring_reset();

      // Symbol 0 leaves on the falling edge after the second rising edge
      while (u_ring.edges_after_reset() < 2)
        @(posedge ring_clk);
      u_ring.send_frame(4'h0, RING_READ, PORT_SCRATCH, 32'h0, frame);
      u_ring.wait_answer(frame, answer, data);
      if (answer != RING_ACK)
        fail($sformatf("read in the first cycle after ring reset answered %0h", answer));
      u_ring.collect(4'h0, answer, data);
      if (answer != RING_DATA || data !== 32'h0)
        fail($sformatf("SCRATCH after ring reset answered %0h %08h", answer, data));
      expect_port(PORT_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ring reset");

      // status_locked restarts from 0, so its rise is flagged, but not the clock
      take_irq(5'b00010, 5'b11101);
      wait_frames(1);
      check_port_node(32'h7, 32'h0, 32'h0);

      // Reset with rx_clk stopped: the clock counts as running until the monitor times out again
      stop_rx_clock(fall_cycles);
      ring_cycles(10);
      take_irq(5'b00101, 5'b11010);
      pulse_ring_reset();
      ring_cycles(20);
      take_irq(5'b00010, 5'b11101);
      while (status_locked === 1'b1 && u_ring.edges_after_reset() < 400)
        @(posedge ring_clk);
      fall_cycles = u_ring.edges_after_reset();
      if (fall_cycles < 256 || fall_cycles > 280)
        fail($sformatf("status_locked fell %0d ring cycles after ring reset with rx_clk stopped, expected 256 to 280",
                       fall_cycles));
      ring_cycles(10);
      check_port_node(32'h1, 32'h5, 32'h0);
      take_irq(5'b00101, 5'b11010);
      rx_running = 1'b1;
      wait_locked();
      ring_cycles(10);
      take_irq(5'b01010, 5'b10101);

      check_rx_registers();
      drain_stream();
    endtask

    // Split reads of rx registers at the slowest rx_clk
    task test_ring_slow();
      VideoFormat  video = new();
      logic [3:0]  answer;
      logic [31:0] data;
      rx_period_ns = 80.0;
      start_source(video, 101);
      initial_reset();
      wait_locked(2000);
      take_irq(5'b00010, 5'b11101);
      wait_frames(1);
      collect_notready = 0;
      check_rx_registers();
      if (collect_notready == 0)
        fail("no COLLECT answered NOTREADY at the slowest rx_clk");

      // Open read: COLLECT waits, a WRITE or a second READ is refused
      // Only an open bridge refuses a WRITE, so the WRITE goes right behind the READ. At 80 ns the request
      // needs two rx edges (16 ring cycles) to reach the rx side.
      wait_position(3, 0);
      expect_answer(RING_READ, H_TOTAL, 32'h0, RING_ACK, "READ");
      expect_answer(RING_WRITE, RX_CTRL, 32'h0000_1100, RING_BUSY, "WRITE while a read is open");
      expect_answer(RING_COLLECT, 8'h00, 32'h0, RING_NOTREADY, "COLLECT of an open read");
      expect_answer(RING_READ, H_ACTIVE, 32'h0, RING_BUSY, "READ while a read is open");

      // Result waiting: READ is refused, WRITE is taken
      // 200 ring cycles are 25 rx cycles, ample for the handshake and still short of the time-out
      ring_cycles(200);
      expect_answer(RING_READ, H_ACTIVE, 32'h0, RING_BUSY, "READ while a result waits");
      expect_answer(RING_WRITE, RX_CTRL, 32'h0000_9100, RING_ACK, "WRITE while a result waits");
      u_ring.collect(4'h0, answer, data);
      if (answer != RING_DATA || data !== 32'(format.h_total))
        fail($sformatf("collected H_TOTAL answered %0h %08h", answer, data));
      expect_answer(RING_COLLECT, 8'h00, 32'h0, RING_ERROR, "second COLLECT");

      // A read posted after the write returns the written value
      do
        u_ring.post_read(4'h0, RX_CTRL, answer);
      while (answer == RING_BUSY);
      if (answer != RING_ACK)
        fail($sformatf("READ after a write answered %0h", answer));
      u_ring.collect(4'h0, answer, data);
      while (answer == RING_NOTREADY)
        u_ring.collect(4'h0, answer, data);
      if (answer != RING_DATA || data !== 32'h0000_9100)
        fail($sformatf("RX_CTRL after the write answered %0h %08h", answer, data));
      source.packet_type = 8'h91;
      check_port_node(32'h7, 32'h0, 32'h0);
      drain_stream();
    endtask

    // rx_clk stopped: flags, time-out, recovery and a reset taken while stopped
    task stop_rx_clock(output int fall_cycles);
      wait_position(format.first_active_line() + format.v_active, 2);
      rx_running = 1'b0;
      @(negedge rx_clk);
      fall_cycles = 0;
      while (status_locked === 1'b1 && fall_cycles < 400) begin
        @(posedge ring_clk);
        fall_cycles++;
      end
    endtask

    task test_clock_stop();
      VideoFormat  video = new();
      logic [3:0]  answer;
      logic [31:0] data;
      int          fall_cycles;
      int          count;
      start_source(video, 111);
      initial_reset();
      wait_locked();
      take_irq(5'b00010, 5'b11101);
      write_port(PORT_IRQ_ENABLE, 32'h1F);
      write_rx_ctrl(8'h84, 1'b0);
      wait_frames(1);

      // Stop in the front porch, so that no line is open
      stop_rx_clock(fall_cycles);
      if (fall_cycles < 250 || fall_cycles > 275)
        fail($sformatf("status_locked fell %0d ring cycles after rx_clk stopped, expected 256 to 275", fall_cycles));
      ring_cycles(10);
      check_port_node(32'h1, 32'h5, 32'h1F);
      take_irq(5'b00101, 5'b11010);
      if (status_irq !== 1'b0)
        fail("status_irq high after clearing IRQ_STATUS");

      // A read times out and the bridge drains
      expect_answer(RING_READ, RX_CTRL, 32'h0, RING_ACK, "READ with rx_clk stopped");
      count = 0;
      do begin
        u_ring.collect(4'h0, answer, data);
        count++;
      end while (answer == RING_NOTREADY && count < 100);
      if (answer != RING_TIMEOUT)
        fail($sformatf("read with rx_clk stopped answered %0h", answer));
      expect_answer(RING_COLLECT, 8'h00, 32'h0, RING_ERROR, "COLLECT after TIMEOUT");

      // Draining: a READ is taken and ends in ERROR, a WRITE is taken and dropped with the time-out flag
      expect_answer(RING_READ, H_TOTAL, 32'h0, RING_ACK, "READ while the bridge drains");
      expect_answer(RING_READ, H_ACTIVE, 32'h0, RING_BUSY, "READ while an ERROR result waits");
      expect_answer(RING_WRITE, RX_CTRL, 32'h0, RING_ACK, "WRITE while the bridge drains");
      expect_answer(RING_COLLECT, 8'h00, 32'h0, RING_ERROR, "COLLECT of a READ taken while draining");
      expect_answer(RING_COLLECT, 8'h00, 32'h0, RING_ERROR, "second COLLECT while draining");
      check_port_node(32'h1, 32'h10, 32'h1F);

      // Clock back: the read is finished, the bridge is free again and RX_CTRL kept its value
      // A READ that still met the drain would end in ERROR, so the register is read only 20 ring
      // cycles after lock, well after the handshake has closed.
      rx_running = 1'b1;
      wait_locked();
      ring_cycles(20);
      expect_model_register(RX_CTRL);
      take_irq(5'b11010, 5'b00101);

      // Second stop: a posted write times out
      wait_frames(1);
      stop_rx_clock(fall_cycles);
      ring_cycles(10);
      take_irq(5'b00101, 5'b11010);
      expect_answer(RING_WRITE, RX_CTRL, 32'h0000_8700, RING_ACK, "WRITE with rx_clk stopped");
      count = 0;
      while (status_irq !== 1'b1 && count < 400) begin
        @(posedge ring_clk);
        count++;
      end
      if (count < 250 || count > 275)
        fail($sformatf("write time-out flagged %0d ring cycles after the write, expected 256 to 275", count));

      // A reset pulse while stopped acts when the clock returns, then the write is carried out
      assert_rx_reset();
      ring_cycles(5);
      release_rx_reset();
      ring_cycles(20);
      rx_running = 1'b1;
      source.packet_type = 8'h87;
      ring_cycles(20);
      expect_model_register(RX_CTRL);
      expect_model_register(H_TOTAL);
      expect_model_register(PKT_COUNT);
      wait_locked();
      wait_frames(2);
      take_irq(5'b11010, 5'b00101);
      check_rx_registers();
      drain_stream();
    endtask

    // Every reset taken while rx_clk is stopped, then the clock back
    task test_reset_stopped_clock();
      VideoFormat  video = new();
      logic [3:0]  answer;
      logic [31:0] data;
      int          fall_cycles;
      start_source(video, 121);
      initial_reset();
      wait_locked();
      take_irq(5'b00010, 5'b11101);
      wait_frames(1);

      // Unplugged in the front porch
      stop_rx_clock(fall_cycles);
      ring_cycles(10);
      check_port_node(32'h1, 32'h5, 32'h0);
      take_irq(5'b00101, 5'b11010);

      // rx, core and ring reset together for 40 ring cycles, rx_clk still stopped
      @(negedge ring_clk);
      assert_rx_reset();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      ring_cycles(40);
      @(negedge ring_clk);
      release_rx_reset();
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;

      // No lock while the rx side is still in reset
      unlocked_required = 1'b1;
      ring_cycles(20);
      read_port(PORT_STATUS, answer, data);
      if (answer != RING_DATA || data[0] !== 1'b0 || data[2] !== 1'b0)
        fail($sformatf("STATUS after the resets with rx_clk stopped answered %0h %02h, expected bits 0 and 2 clear",
                       answer, data));

      // The clock monitor times out again and reports the stop alone
      while (u_ring.edges_after_reset() < 300)
        @(posedge ring_clk);
      check_port_node(32'h0, 32'h4, 32'h0);
      take_irq(5'b00100, 5'b11011);

      // The rx side leaves reset two edges after the clock returns and then needs four hit cycles to lock
      rx_running = 1'b1;
      rx_cycles(4);
      unlocked_required = 1'b0;
      wait_locked();
      ring_cycles(10);
      take_irq(5'b01010, 5'b10101);
      check_port_node(32'h7, 32'h0, 32'h0);
      wait_frames(2);
      check_rx_registers();
      drain_stream();
    endtask

    // Shift mode, where every synchronized reset follows its port
    task test_shift_mode();
      VideoFormat  video = new();
      int          frame;
      logic [3:0]  answer;
      logic [31:0] data;
      logic [8:0]  first_answer;
      video.island_mode = ISLAND_PER_FRAME;
      video.island_line = 1;
      test_mode = 1'b1;
      start_source(video, 131);
      initial_reset();
      wait_locked();
      take_irq(5'b00010, 5'b11101);
      wait_frames(1);
      check_rx_registers();
      check_port_node(32'h7, 32'h0, 32'h0);

      // A WRITE sampled at the second ring_clk edge after the release is carried out
      // Outside shift mode the synchronizer still holds the reset at that edge. The first edge
      // is not used because Verilator updates the direct reset path only at a clock edge.
      write_port(PORT_SCRATCH, 32'h1234_5678);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_cycles(3);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(posedge ring_clk);
      u_ring.send_frame(4'h0, RING_WRITE, PORT_SCRATCH, 32'h5A0F_C3E1, frame);
      first_answer = 9'h000;
      repeat (4) begin
        @(posedge ring_clk);
        if (ring_out[8] && first_answer == 9'h000)
          first_answer = ring_out;
      end
      if (first_answer !== {1'b1, 4'hF, RING_ACK})
        fail($sformatf("WRITE at the second edge after ring reset left as %03h, expected %03h",
                       first_answer, {1'b1, 4'hF, RING_ACK}));
      ring_cycles(10);
      expect_port(PORT_SCRATCH, 32'h5A0F_C3E1, "after a WRITE at the end of ring reset");
      take_irq(5'b00010, 5'b11101);

      // rx and core resets in the middle of lines
      wait_position(format.first_active_line() + 1, format.video_start() + 10);
      assert_rx_reset();
      rx_cycles(3);
      release_rx_reset();
      wait_locked();
      wait_frames(1);
      check_rx_registers();

      wait_position(format.first_active_line() + 1, format.video_start() + 10);
      @(posedge core_clk);
      core_rst_n  <= 1'b0;
      loss_allowed = 1'b1;
      repeat (3)
        @(posedge core_clk);
      parse_state = WAIT_START;
      core_rst_n <= 1'b1;
      wait_frames(2);
      drain_stream();
      loss_allowed = 1'b0;
      overflow_max = 4;
      resume_stream();
      wait_frames(1);
      drain_stream();
      check_rx_registers();
      check_port_node(32'h7, 32'h3, 32'h0);
    endtask

    // Register map of the node and every answer code
    task test_ring_protocol();
      VideoFormat  video = new();
      logic [8:0]  symbols [$];
      int          frame;
      logic [3:0]  answer;
      logic [31:0] data;
      logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001};
      logic [7:0]  unmapped [6] = '{8'h05, 8'h3F, 8'h4A, 8'h4F, 8'h58, 8'hFF};
      logic [3:0]  codes [9]    = '{4'h0, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hF};
      logic [31:0] scratch      = 32'h3C96_0FE1;
      start_source(video, 121);
      initial_reset();
      wait_locked();
      u_ring.idle_noise = 1'b1;

      // Node registers
      take_irq(5'b00010, 5'b11101);
      check_port_node(32'h7, 32'h0, 32'h0);
      write_port(PORT_ID, 32'h1234_5678);
      expect_port(PORT_ID, PORT_ID_VALUE, "ID after a write");
      foreach (patterns[i]) begin
        write_port(PORT_SCRATCH, patterns[i]);
        expect_port(PORT_SCRATCH, patterns[i], "SCRATCH");
      end
      write_port(PORT_STATUS, 32'h0);
      expect_port(PORT_STATUS, 32'h7, "STATUS after a write");
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        write_port(PORT_IRQ_ENABLE, 32'h1 << bit_index);
        expect_port(PORT_IRQ_ENABLE, 32'h1 << bit_index, "IRQ_ENABLE");
      end
      write_port(PORT_IRQ_ENABLE, 32'h0);

      // Local reads complete at once, but the result still has to be collected
      expect_answer(RING_READ, PORT_ID, 32'h0, RING_ACK, "READ of ID");
      expect_answer(RING_READ, PORT_SCRATCH, 32'h0, RING_BUSY, "READ with a result waiting");
      expect_answer(RING_WRITE, PORT_SCRATCH, scratch, RING_ACK, "WRITE with a result waiting");
      u_ring.collect(4'h0, answer, data);
      if (answer != RING_DATA || data !== PORT_ID_VALUE)
        fail($sformatf("COLLECT of ID answered %0h %08h", answer, data));
      expect_port(PORT_SCRATCH, scratch, "SCRATCH after a write with a result waiting");
      expect_answer(RING_COLLECT, 8'h00, 32'h0, RING_ERROR, "COLLECT with nothing posted");

      // Unmapped addresses read ERROR, writes to them are accepted and ignored
      foreach (unmapped[i]) begin
        write_port(unmapped[i], 32'hFFFF_FFFF);
        read_port(unmapped[i], answer, data);
        if (answer != RING_ERROR)
          fail($sformatf("read of unmapped %02h answered %0h", unmapped[i], answer));
      end
      write_port(H_TOTAL, 32'h0);
      write_port(RX_STATUS, 32'h0);
      write_port(PKT_STORE, 32'hFFFF_FFFF);
      wait_frames(1);
      check_rx_registers();

      // Frames for other nodes and codes that are not commands pass unchanged
      for (int hops = 1; hops < 16; hops++) begin
        u_ring.command(4'(hops), RING_WRITE, PORT_SCRATCH, 32'hDEAD_0000 + hops, answer, data);
        if (answer != RING_WRITE)
          fail($sformatf("frame with hops %0d changed its code to %0h", hops, answer));
      end
      foreach (codes[i]) begin
        u_ring.command(4'h0, codes[i], PORT_SCRATCH, 32'h1111_2222, answer, data);
        if (answer != codes[i])
          fail($sformatf("code %0h at hops 0 answered %0h", codes[i], answer));
      end
      expect_port(PORT_SCRATCH, scratch, "SCRATCH after passing frames");

      // A frame cut by a new one is not executed
      symbols.push_back({1'b1, 4'h0, RING_WRITE});
      symbols.push_back({1'b0, PORT_SCRATCH});
      symbols.push_back(9'h033);
      symbols.push_back(9'h044);
      u_ring.send_symbols(symbols, frame);
      u_ring.send_frame(4'h0, RING_READ, PORT_SCRATCH, 32'h0, frame);
      u_ring.wait_answer(frame, answer, data);
      if (answer != RING_ACK)
        fail($sformatf("READ after a cut frame answered %0h", answer));
      u_ring.collect(4'h0, answer, data);
      if (answer != RING_DATA || data !== scratch)
        fail($sformatf("SCRATCH after a cut write answered %0h %08h", answer, data));

      // Back-to-back frames
      u_ring.send_frame(4'h0, RING_WRITE, PORT_SCRATCH, 32'h0BAD_CAFE, frame);
      u_ring.send_frame(4'h0, RING_READ, PORT_SCRATCH, 32'h0, frame);
      u_ring.wait_answer(frame, answer, data);
      u_ring.collect(4'h0, answer, data);
      if (answer != RING_DATA || data !== 32'h0BAD_CAFE)
        fail($sformatf("back-to-back write and read answered %0h %08h", answer, data));

      // Interrupt output follows IRQ_STATUS and IRQ_ENABLE
      wait_position(format.first_active_line() + format.v_active, 2);
      source.pause(4200);
      rx_cycles(4400);
      wait_locked(2000);
      check_port_node(32'h7, 32'h3, 32'h0);
      write_port(PORT_IRQ_ENABLE, 32'h2);
      check_port_node(32'h7, 32'h3, 32'h2);
      write_port(PORT_IRQ_STATUS, 32'h2);
      check_port_node(32'h7, 32'h1, 32'h2);
      write_port(PORT_IRQ_ENABLE, 32'h1);
      check_port_node(32'h7, 32'h1, 32'h1);
      write_port(PORT_IRQ_STATUS, 32'h1);
      check_port_node(32'h7, 32'h0, 32'h1);
      u_ring.idle_noise = 1'b0;
      drain_stream();
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    PortBench bench;
    bench                 = new();
    errors                = 0;
    raw_mode              = 1'b0;
    queue_level           = 0;
    drain_count           = 0;
    credits_held          = 1'b0;
    words_written         = 0;
    core_cycles           = 0;
    core_reset_previous   = 1'b0;
    parse_state           = WAIT_START;
    partial_count         = 0;
    loss_allowed          = 1'b0;
    lines_matched         = 0;
    lines_cut             = 0;
    lines_skipped         = 0;
    rx_quiet              = 0;
    rate_marks            = 0;
    rate_previous_line    = null;
    overflow_min          = 0;
    overflow_max          = 0;
    collect_notready      = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("drain=%d", drain_interval))
      $display("queue drains one word every %0d cycles", drain_interval);
    $display("test %s", test_name);

    case (test_name)
      "workload":      bench.test_workload();
      "lock": begin
        bench.test_lock();
        bench.test_vsync_lock();
        bench.test_vsync_relock();
      end
      "vsync_lock":    bench.test_vsync_lock();
      "vsync_relock":  bench.test_vsync_relock();
      "islands":       bench.test_islands();
      "scramble":      bench.test_scramble();
      "overflow":      bench.test_overflow();
      "reset_rx":      bench.test_reset_rx();
      "reset_core":    bench.test_reset_core();
      "reset_ring":    bench.test_reset_ring();
      "ring_slow":     bench.test_ring_slow();
      "clock_stop":    bench.test_clock_stop();
      "reset_stopped_clock": bench.test_reset_stopped_clock();
      "ring_protocol": bench.test_ring_protocol();
      "test_mode":     bench.test_shift_mode();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (source != null && source.ambiguous_periods > 0)
      fail($sformatf("%0d periods fell inside a relock window", source.ambiguous_periods));
    if (source != null && source.ambiguous_frames > 0)
      fail($sformatf("VSYNC changed inside a relock window %0d times", source.ambiguous_frames));
    $display("%0d lines matched, %0d cut, %0d lost, %0d rate marks, %0d words",
             lines_matched, lines_cut, lines_skipped, rate_marks, words_written);
    if (errors + u_ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
