// ===========================================================================
// secunda_mst_tb.sv
// Self-checking testbench of the secunda_mst top
// ===========================================================================

`timescale 1ns / 1ps

module secunda_mst_tb;

  import hdmi_model_pkg::HdmiSource;
  import hdmi_model_pkg::VideoFormat;
  import hdmi_model_pkg::ActiveLine;
  import hdmi_model_pkg::RING_WRITE;
  import hdmi_model_pkg::RING_READ;
  import hdmi_model_pkg::RING_COLLECT;
  import hdmi_model_pkg::RING_ACK;
  import hdmi_model_pkg::RING_BUSY;
  import hdmi_model_pkg::RING_DATA;
  import hdmi_model_pkg::RING_NOTREADY;
  import hdmi_model_pkg::RING_TIMEOUT;
  import hdmi_model_pkg::RING_ERROR;
  import mst_model_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] TOP_ID          = 8'h00;
  localparam logic [7:0] TOP_SCRATCH     = 8'h01;
  localparam logic [7:0] TOP_PORT_LOCKED = 8'h02;
  localparam logic [7:0] TOP_NODE_STATUS = 8'h03;

  localparam logic [7:0] REG_LINK_CTRL     = 8'h40;
  localparam logic [7:0] REG_ALLOC_TRIGGER = 8'h41;
  localparam logic [7:0] REG_IRQ_STATUS    = 8'h42;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h43;
  localparam logic [7:0] REG_MTP_COUNT     = 8'h44;
  localparam logic [7:0] REG_ADV_CYCLES    = 8'h45;
  localparam logic [7:0] REG_UNDERFLOWS    = 8'h46;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h47;
  localparam logic [7:0] REG_SHADOW_TABLE  = 8'h48;
  localparam logic [7:0] REG_RATE_OVERRIDE = 8'h50;
  localparam logic [7:0] REG_RATE          = 8'h58;
  localparam logic [7:0] REG_RB_STATUS     = 8'h60;
  localparam logic [7:0] REG_GATE_STATUS   = 8'h68;

  localparam logic [7:0] PORT_NODE_ID         = 8'h00;
  localparam logic [7:0] PORT_NODE_SCRATCH    = 8'h01;
  localparam logic [7:0] PORT_NODE_IRQ_STATUS = 8'h03;
  localparam logic [7:0] PORT_NODE_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] PORT_RX_CTRL         = 8'h40;

  localparam logic [31:0] TOP_ID_VALUE  = 32'h5EC0_0003;
  localparam logic [31:0] PORT_ID_VALUE = 32'h5EC1_0001;

  localparam int IRQ_OVERFLOW  = 8;
  localparam int IRQ_UNDERFLOW = 9;
  localparam int IRQ_TABLE     = 11;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Periods are split into whole picoseconds so that each is exact
  localparam realtime CORE_HIGH = 0.470;
  localparam realtime CORE_LOW  = 0.471;
  localparam realtime LINK_HIGH = 1.234;
  localparam realtime LINK_LOW  = 1.235;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RX_HIGH   = 1.666;
  localparam realtime RX_LOW    = 1.667;
  localparam realtime RX_PERIOD = RX_HIGH + RX_LOW;
  localparam realtime MTP_NS    = 32.0 * (LINK_HIGH + LINK_LOW);

  logic       core_clk = 1'b0;
  logic       link_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] rx_clk   = '0;
  bit   [7:0] rx_running = '0;

  initial forever begin
    #(CORE_LOW)  core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  // The throughput window shortens both halves of link_clk
  realtime link_low  = LINK_LOW;
  realtime link_high = LINK_HIGH;

  initial forever begin
    #(link_low)  link_clk = 1'b1;
    #(link_high) link_clk = 1'b0;
  end

  initial forever begin
    #(RING_HALF) ring_clk = 1'b1;
    #(RING_HALF) ring_clk = 1'b0;
  end

  for (genvar n = 0; n < 8; n++) begin : rx_clock
    initial begin
      #(0.29 * n + 0.13);
      forever begin
        wait (rx_running[n]);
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
  logic        dp_ready = 1'b1;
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
    .dp_ready    (dp_ready),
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
  // Models
  // ===========================================================================

  int unsigned seed = 1;
  LinkModel    link;
  HdmiSource   source [8];
  RateWindows  rates [8];
  ActiveLine   open_line [8];
  int          lines_started [8] = '{default: 0};
  ActiveLine   previous_line [8];
  int          copied [8];

  initial begin
    link = new();
    foreach (rates[n])
      rates[n] = new();
  end

  // ===========================================================================
  // HDMI sources
  // ===========================================================================

  // Copy what the source generated into the expected stream of its port
  function automatic void track_lines(int n);
    StreamCheck stream = link.streams[n];

    if (open_line[n] != null)
      copy_pixels(n);
    while (source[n].lines.size() > 0) begin
      ActiveLine line = source[n].lines.pop_front();
      int        symbols = (previous_line[n] == null) ? 3 : 3 * previous_line[n].pixels.size() + 3;
      stream.open_line(line.number, line.frame_start, line.optional, line.may_be_cut, $realtime);
      rates[n].line_start($realtime, symbols, line.frame_start);
      lines_started[n]++;
      previous_line[n] = line;
      open_line[n]     = line;
      copied[n]        = 0;
      copy_pixels(n);
    end
    source[n].rate_lines.delete();
  endfunction

  function automatic void copy_pixels(int n);
    ActiveLine  line = open_line[n];
    StreamCheck stream = link.streams[n];

    while (copied[n] < line.pixels.size()) begin
      stream.add_pixel(line.pixels[copied[n]]);
      copied[n]++;
    end
    stream.mark_newest(line.optional, line.may_be_cut);
    if (line.complete) begin
      stream.close_line($realtime);
      open_line[n] = null;
    end
  endfunction

  for (genvar n = 0; n < 8; n++) begin : hdmi_drive
    always @(negedge rx_clk[n]) begin
      if (source[n] != null) begin
        hdmi_data[n] <= source[n].next_word();
        vary_line(n);
        track_lines(n);
      end
    end
  end

  // Active pixels drawn anew for each line, in HSYNC, so that no two windows
  // of a different length or start carry the same symbols
  bit          vary_lines [8] = '{default: 1'b0};
  int          varied_row [8] = '{default: -1};
  int unsigned vary_state [8];

  function automatic void vary_line(int n);
    VideoFormat format = source[n].format;
    if (!vary_lines[n] || source[n].column >= format.h_sync || source[n].line == varied_row[n])
      return;
    varied_row[n] = source[n].line;
    vary_state[n] ^= vary_state[n] << 13;
    vary_state[n] ^= vary_state[n] >> 17;
    vary_state[n] ^= vary_state[n] << 5;
    format.h_active = 4 + int'(vary_state[n] % 57);
  endfunction

  function automatic VideoFormat make_format(int h_total, int h_active, int h_sync, int h_front,
                                             int v_total, int v_active, int v_sync, int v_front);
    VideoFormat format = new(h_total, h_active, h_sync, h_front, v_total, v_active, v_sync, v_front);
    string problem = format.problem();
    if (problem != "")
      $fatal(1, "video format %0dx%0d: %s", h_total, v_total, problem);
    return format;
  endfunction

  // Short synthetic lines: 200 ns each at 3.333 ns per two characters
  function automatic VideoFormat short_format(int h_active, int v_total, int v_active);
    return make_format(120, h_active, 8, 24, v_total, v_active, 2, 2);
  endfunction

  // Start a source so that its first active pixel comes after the given time.
  // No source starts inside VSYNC, so that no VSYNC edge falls near the lock.
  // The partition's bench covers a lock inside VSYNC.
  task automatic start_source(int n, VideoFormat format, realtime video_in);
    longint characters = longint'(2.0 * video_in / RX_PERIOD);
    longint frame = longint'(format.v_total) * format.h_total;
    longint target = longint'(format.first_active_line()) * format.h_total + format.video_start() - characters;

    target = ((target % frame) + frame) % frame;
    source[n] = new(format, 32'h1000_0001 + 32'h3C6E_F372 * n + seed);
    source[n].line   = int'(target / format.h_total);
    source[n].column = int'(target % format.h_total);
    open_line[n]     = null;
    previous_line[n] = null;
    rx_running[n]    = 1'b1;
    status_event(n, 3000.0);
  endtask

  // Line-average rate in slots per MTP, 6.12 fixed point
  function automatic int line_rate(VideoFormat format);
    real symbols = real'(padded_length(3 * format.h_active + 3));
    real line_ns = format.h_total / 2.0 * RX_PERIOD;
    return int'(symbols * MTP_NS / line_ns / 4.0 * 4096.0);
  endfunction

  function automatic int slots_for(VideoFormat format, int margin);
    return (line_rate(format) + 4095) / 4096 + margin;
  endfunction

  // ===========================================================================
  // Link monitor
  // ===========================================================================

  bit          link_taking    = 1'b0;
  bit          link_zero      = 1'b0;
  bit          link_hold      = 1'b0;
  int          stall_percent  = 0;
  bit          stall_all      = 1'b0;
  logic [71:0] previous_word;
  bit          previous_taken = 1'b1;
  int unsigned stall_state    = 32'h7F4A_7C15;

  function automatic bit next_ready();
    if (stall_all)
      return 1'b0;
    if (stall_percent == 0)
      return 1'b1;
    stall_state ^= stall_state << 13;
    stall_state ^= stall_state >> 17;
    stall_state ^= stall_state << 5;
    return (stall_state % 100) >= stall_percent;
  endfunction

  // A word on dp_data is taken at the next rising edge when dp_ready is 1
  always @(negedge link_clk) begin
    logic [71:0] word;
    bit          ready;

    word = dp_data;
    if (link_zero && word !== '0)
      mismatch($sformatf("dp_data %018h during link reset", word));
    if (link_hold && !previous_taken && word !== previous_word)
      mismatch($sformatf("dp_data changed from %018h to %018h without being taken", previous_word, word));
    ready = next_ready();
    dp_ready <= ready;
    if (ready && link_taking)
      link.take(word, $realtime);
    previous_word  = word;
    previous_taken = ready;
  end

  // ===========================================================================
  // Interrupt and port status monitor
  // ===========================================================================

  bit         pins_checked = 1'b0;
  logic       irq_expected = 1'b0;
  realtime    irq_from     = 0.0;
  logic [7:0] status_expected = '0;
  realtime    status_from [8];
  bit   [7:0] port_enabled = '0;
  bit         link_enabled = 1'b0;
  bit   [7:0] rx_in_reset  = '0;
  longint     mtp_base     = 0;

  initial
    foreach (status_from[n])
      status_from[n] = 0.0;

  always @(negedge core_clk) begin
    if (pins_checked) begin
      if ($realtime >= irq_from && irq !== irq_expected)
        mismatch($sformatf("irq is %b, expected %b", irq, irq_expected));
      for (int n = 0; n < 8; n++)
        if ($realtime >= status_from[n] && port_status[n] !== status_expected[n])
          mismatch($sformatf("port_status[%0d] is %b, expected %b", n, port_status[n], status_expected[n]));
    end
  end

  // A port's lock is taken as settled a few microseconds after its source or
  // rx reset changed, which no specification limit bounds
  function automatic void status_event(int n, realtime settle);
    bit locked = source[n] != null && rx_running[n] && !rx_in_reset[n];
    status_expected[n] = locked && port_enabled[n];
    if (status_from[n] < $realtime + settle)
      status_from[n] = $realtime + settle;
  endfunction

  function automatic void irq_event(logic value, realtime settle);
    irq_expected = value;
    irq_from     = $realtime + settle;
  endfunction

  // Before a write that moves irq, until irq_event gives the new level
  function automatic void irq_open();
    irq_from = 1.0e12;
  endfunction

  // Core cycle of the latest rise and fall of each port_status bit
  longint     core_cycles = 0;
  longint     status_rose [8] = '{default: -1};
  longint     status_fell [8] = '{default: -1};
  logic [7:0] status_last = '0;

  always @(posedge core_clk)
    core_cycles++;

  always @(negedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (port_status[n] === 1'b1 && status_last[n] !== 1'b1)
        status_rose[n] = core_cycles;
      if (port_status[n] === 1'b0 && status_last[n] === 1'b1)
        status_fell[n] = core_cycles;
    end
    status_last = port_status;
  end

  // Link words taken up to the fourth ACT header of the newest sequence, and
  // up to the first rise of irq after irq_words is set to -1
  longint act_sequences_seen = 0;
  longint act_words          = 0;
  longint irq_words          = -1;
  logic   irq_last           = 1'b0;

  always @(posedge link_clk)
    if (link.act_sequences != act_sequences_seen) begin
      act_sequences_seen = link.act_sequences;
      act_words          = link.words;
    end

  always @(negedge core_clk) begin
    if (irq === 1'b1 && irq_last !== 1'b1 && irq_words < 0)
      irq_words = link.words;
    irq_last = irq;
  end

  // IRQ_STATUS[11] as the link shows it: a table load since the last clear
  longint table_loads_cleared = 0;

  function automatic logic [31:0] table_irq();
    return (link.table_loads > table_loads_cleared) ? 32'h1 << IRQ_TABLE : 32'h0;
  endfunction

  function automatic void clear_table_irq();
    table_loads_cleared = link.table_loads;
  endfunction

  // ===========================================================================
  // Register access
  // ===========================================================================

  realtime     read_issued;
  realtime     read_answered;

  function automatic string answer_name(logic [3:0] code);
    case (code)
      RING_ACK:      return "ACK";
      RING_BUSY:     return "BUSY";
      RING_DATA:     return "DATA";
      RING_NOTREADY: return "NOTREADY";
      RING_TIMEOUT:  return "TIMEOUT";
      RING_ERROR:    return "ERROR";
      default:       return $sformatf("code %0h", code);
    endcase
  endfunction

  // Every ring access runs in this one process, because inlining whole
  // accesses into each caller made the bench very slow to build
  typedef enum int {OP_COMMAND, OP_WRITE, OP_READ} ring_op_e;

  ring_op_e    op_kind;
  int          op_node;
  logic [3:0]  op_code;
  logic [7:0]  op_address;
  logic [31:0] op_data;
  logic [3:0]  op_answer;
  logic [31:0] op_result;
  bit          op_start   = 1'b0;
  bit          op_done    = 1'b0;
  bit          op_claimed = 1'b0;
  bit          verbose    = 1'b0;

  initial forever begin
    wait (op_start);
    op_start = 1'b0;
    case (op_kind)
      OP_COMMAND: ring.command(4'(op_node), op_code, op_address, op_data, op_answer, op_result);
      OP_WRITE: begin
        for (int attempt = 0; attempt < 200; attempt++) begin
          ring.command(4'(op_node), RING_WRITE, op_address, op_data, op_answer, op_result);
          if (op_answer != RING_BUSY)
            break;
        end
        if (op_answer != RING_ACK)
          mismatch($sformatf("write of node %0d address %02h answered %s", op_node, op_address,
                             answer_name(op_answer)));
      end
      default: begin
        read_issued = $realtime;
        for (int attempt = 0; attempt < 200; attempt++) begin
          ring.command(4'(op_node), RING_READ, op_address, 32'h0, op_answer, op_result);
          if (op_answer != RING_BUSY)
            break;
        end
        if (op_answer != RING_ACK) begin
          mismatch($sformatf("read of node %0d address %02h answered %s", op_node, op_address,
                             answer_name(op_answer)));
        end else begin
          for (int poll = 0; poll < 400; poll++) begin
            ring.command(4'(op_node), RING_COLLECT, 8'h00, 32'h0, op_answer, op_result);
            if (op_answer != RING_NOTREADY)
              break;
          end
        end
        read_answered = $realtime;
      end
    endcase
    if (verbose)
      $display("%0.3f ns ring %s node %0d address %02h data %08h: %s %08h", $realtime, op_kind.name(), op_node,
               op_address, op_data, answer_name(op_answer), op_result);
    op_done = 1'b1;
  end

  task automatic ring_op(ring_op_e kind, int node, logic [3:0] code, logic [7:0] address, logic [31:0] data);
    while (op_claimed)
      @(posedge ring_clk);
    op_claimed = 1'b1;
    op_kind    = kind;
    op_node    = node;
    op_code    = code;
    op_address = address;
    op_data    = data;
    op_done    = 1'b0;
    op_start   = 1'b1;
    wait (op_done);
    op_claimed = 1'b0;
  endtask

  // Node 0 is the top, node N+1 is port N
  task automatic reg_write(int node, logic [7:0] address, logic [31:0] data);
    ring_op(OP_WRITE, node, RING_WRITE, address, data);
  endtask

  task automatic reg_read(int node, logic [7:0] address, output logic [3:0] answer, output logic [31:0] data);
    ring_op(OP_READ, node, RING_READ, address, 32'h0);
    answer = op_answer;
    data   = op_result;
  endtask

  task automatic raw_command(int node, logic [3:0] code, logic [7:0] address, logic [31:0] data,
                             output logic [3:0] answer, output logic [31:0] result);
    ring_op(OP_COMMAND, node, code, address, data);
    answer = op_answer;
    result = op_result;
  endtask

  task automatic reg_value(int node, logic [7:0] address, output logic [31:0] data);
    logic [3:0] answer;
    reg_read(node, address, answer, data);
    if (answer != RING_DATA)
      mismatch($sformatf("read of node %0d address %02h answered %s", node, address, answer_name(answer)));
  endtask

  task automatic expect_reg(int node, logic [7:0] address, logic [31:0] value,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_value(node, address, data);
    if ((data & mask) !== (value & mask))
      mismatch($sformatf("node %0d register %02h is %08h, expected %08h (mask %08h)",
                         node, address, data, value, mask));
  endtask

  task automatic expect_answer(int node, logic [7:0] address, logic [3:0] expected);
    logic [3:0]  answer;
    logic [31:0] data;
    reg_read(node, address, answer, data);
    if (answer != expected)
      mismatch($sformatf("read of node %0d address %02h answered %s, expected %s", node, address,
                         answer_name(answer), answer_name(expected)));
  endtask

  // ===========================================================================
  // Configuration
  // ===========================================================================

  logic [3:0] table_entries [64];

  task automatic settle(realtime time_ns);
    if (time_ns > 0.0)
      #(time_ns);
  endtask

  task automatic write_table();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      for (int j = 0; j < 8; j++)
        value[4*j +: 4] = table_entries[8*i + j];
      reg_write(0, REG_SHADOW_TABLE + 8'(i), value);
      link.shadow_write(i, value);
    end
  endtask

  // Interleave the streams over slots 1 to 63
  function automatic void build_table(int counts [8]);
    int left [8] = counts;
    int slot = 1;
    int total = 0;

    foreach (counts[s])
      total += counts[s];
    if (total > 63)
      $fatal(1, "table needs %0d slots", total);
    foreach (table_entries[k])
      table_entries[k] = 4'h0;
    while (slot < 64) begin
      bit placed = 1'b0;
      for (int s = 0; s < 8 && slot < 64; s++)
        if (left[s] > 0) begin
          table_entries[slot] = {1'b1, 3'(s)};
          left[s]--;
          slot++;
          placed = 1'b1;
        end
      if (!placed)
        break;
    end
  endfunction

  // Trigger, and allow two normal headers once the trigger is seen pending
  task automatic trigger_table(bit first_header_is_act = 1'b0);
    logic [31:0] pending;
    link.trigger(first_header_is_act ? 0 : -1);
    reg_write(0, REG_ALLOC_TRIGGER, 32'h1);
    reg_value(0, REG_ALLOC_TRIGGER, pending);
    if (pending[31:1] != 0)
      mismatch($sformatf("ALLOC_TRIGGER reads %08h", pending));
    if (link_enabled && !first_header_is_act)
      link.set_deadline(2);
  endtask

  task automatic wait_table_loaded(longint loads_before);
    realtime limit = $realtime + 20.0 * MTP_NS;
    while (link.table_loads == loads_before && $realtime < limit)
      #(MTP_NS);
    if (link.table_loads == loads_before)
      mismatch("no ACT sequence and table switch on the link");
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);
  endtask

  task automatic set_override(int n, int value);
    reg_write(0, REG_RATE_OVERRIDE + 8'(n), 32'h8000_0000 | (value & 32'h3FFFF));
    link.set_rate(n, 1'b1, value);
  endtask

  // A measured rate changes at an MTP that the bench cannot see, so the fill
  // rule is then not checked
  task automatic clear_override(int n, bit measured);
    reg_write(0, REG_RATE_OVERRIDE + 8'(n), 32'h0);
    link.set_rate(n, !measured, 0);
  endtask

  task automatic set_enables(logic [7:0] ports, bit link_on);
    realtime  issued = $realtime;
    bit       closing = link_enabled && !link_on;
    bit       opening = !link_enabled && link_on;
    bit [7:0] enabled_before = port_enabled;

    for (int n = 0; n < 8; n++)
      if (port_enabled[n] != ports[n]) begin
        link.port_enable(n, ports[n], issued);
        status_from[n] = 1.0e12;
      end
    if (closing)
      link.link_disable();
    if (opening) begin
      link.link_enable();
      mtp_base = link.mtps;
    end
    port_enabled = ports;
    link_enabled = link_on;
    reg_write(0, REG_LINK_CTRL, {16'h0, ports, 7'h0, link_on});
    for (int n = 0; n < 8; n++) begin
      // The hold from before the write ends here, and the new level is
      // checked once it has settled
      if (enabled_before[n] != ports[n])
        status_from[n] = $realtime;
      status_event(n, 300.0);
      if (ports[n] && link_on && (opening || !enabled_before[n]))
        rates[n].restart(issued, $realtime + 100.0);
    end
  endtask

  task automatic expect_gates();
    logic [12:0] expected;
    expected[7:0]  = port_enabled;
    for (int p = 0; p < 4; p++)
      expected[8 + p] = port_enabled[2*p] | port_enabled[2*p + 1];
    expected[12] = link_enabled;
    expect_reg(0, REG_GATE_STATUS, {19'h0, expected});
  endtask

  // After LINK_EN falls: wait for the packer region to close and its words to drain
  task automatic wait_link_closed();
    settle(300.0);
    expect_gates();
    settle(200.0);
    link.link_closed();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Every rx clock runs through reset, so that no rx domain stays unknown in
  // four-state simulation, and stops again afterwards where no source is
  task automatic power_up();
    bit [7:0] sourced = rx_running;

    rx_running = '1;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n   = '0;
    rx_in_reset = '1;
    repeat (3) @(negedge link_clk);
    link_taking = 1'b1;
    link_zero   = 1'b1;
    link_hold   = 1'b1;
    repeat (4) @(negedge ring_clk);
    pins_checked = 1'b1;
    irq_event(1'b0, 0.0);
    rx_rst_n    = '1;
    rx_in_reset = '0;
    @(negedge link_clk);
    link_rst_n = 1'b1;
    link_zero  = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    clear_table_irq();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int n = 0; n < 8; n++)
      if (source[n] != null)
        status_event(n, 3000.0);
    repeat (4) @(negedge ring_clk);
    rx_running = sourced;
  endtask

  // ===========================================================================
  // Checks shared by the runs
  // ===========================================================================

  task automatic expect_quiet_registers(logic [7:0] streaming);
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
    expect_reg(0, REG_PARITY_ERRORS, 32'h0);
    expect_reg(0, REG_IRQ_STATUS, table_irq());
    for (int n = 0; n < 8; n++)
      if (streaming[n])
        expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0, 32'hFFFF_0000);
  endtask

  task automatic expect_mtp_count();
    logic [31:0] count;
    longint      low = link.mtps - mtp_base;
    reg_value(0, REG_MTP_COUNT, count);
    if (count < low || count > link.mtps - mtp_base + 2)
      mismatch($sformatf("MTP_COUNT is %0d, expected %0d to %0d from the link", count, low,
                         link.mtps - mtp_base + 2));
  endtask

  task automatic check_rate(int n);
    logic [31:0] value;
    reg_value(0, REG_RATE + 8'(n), value);
    rates[n].check(n, value, read_issued, read_answered, link);
  endtask

  // Stop every source, let the streams drain, then check what is left
  task automatic drain_and_check(logic [7:0] drained, logic [7:0] high_water, realtime wait_ns);
    for (int n = 0; n < 8; n++)
      if (source[n] != null)
        source[n].stop_video();
    settle(wait_ns);
    for (int n = 0; n < 8; n++) begin
      if (drained[n]) begin
        link.streams[n].check_drained("after the sources stopped");
        expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0);
      end
      if (high_water[n]) begin
        link.streams[n].check_high_water("after the sources stopped");
        expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0, 32'hFFFF_0000);
      end
    end
  endtask

  // A full buffer drops every word that arrives, and returns its credit, so
  // the drop count follows the words the source sends. The margin covers
  // words in flight between the source and the buffer.
  task automatic check_drop_rate(int n);
    logic [31:0] first;
    logic [31:0] second;
    longint      start [2];
    longint      finish [2];
    longint      low;
    longint      high;

    start[0] = link.streams[n].produced();
    reg_value(0, REG_RB_STATUS + 8'(n), first);
    finish[0] = link.streams[n].produced();
    settle(2000.0);
    start[1] = link.streams[n].produced();
    reg_value(0, REG_RB_STATUS + 8'(n), second);
    finish[1] = link.streams[n].produced();
    low  = (start[1] - finish[0]) / 7 - 24;
    high = (finish[1] - start[0]) / 7 + 24;
    if (first[31:16] == 0 || second[31:16] - first[31:16] < low || second[31:16] - first[31:16] > high)
      mismatch($sformatf("RB_STATUS %0d went from %08h to %08h, expected %0d to %0d more drops", n, first,
                         second, low, high));
  endtask

  // Wait until a source is in the middle of an active line
  task automatic wait_mid_line(int n);
    int middle = source[n].format.video_start() + source[n].format.h_active / 2;
    do
      @(negedge rx_clk[n]);
    while (!(source[n].format.is_active_line(source[n].line) && source[n].column >= middle - 2
             && source[n].column <= middle + 2));
  endtask

  // ===========================================================================
  // Throughput
  // ===========================================================================

  // Core cycle of each MTP header taken in the window, and the link words
  // taken up to it
  bit     throughput_open = 1'b0;
  longint throughput_words = 0;
  longint header_cycles [$];
  longint header_words [$];

  always @(negedge link_clk)
    if (throughput_open) begin
      throughput_words++;
      if (word_slot(dp_data, 0) == same_symbol(SYMBOL_HEADER)) begin
        header_cycles.push_back(core_cycles);
        header_words.push_back(throughput_words);
      end
    end

  // The link runs at twice its rate and takes words faster than the packer
  // can write them, so the output FIFO has room in every core cycle of the
  // window and each header leaves a few cycles after its slot is counted. A
  // packer that waits while it has room spaces the headers by more than 64
  // core cycles. Each MTP must hold an idle word, or the link was not the
  // faster side. The window ends before the workload's video starts.
  task automatic measure_throughput();
    localparam int SKIPPED = 2;
    localparam int MTPS    = 16;
    realtime limit = $realtime + 500.0 + 4.0 * (SKIPPED + MTPS) * MTP_NS;
    int      last;
    longint  cycles;
    int      busy;

    link_taking = 1'b0;
    link_low    = LINK_LOW / 2.0;
    link_high   = LINK_HIGH / 2.0;
    header_cycles.delete();
    header_words.delete();
    throughput_words = 0;
    throughput_open  = 1'b1;
    set_enables(8'h00, 1'b1);
    while (header_cycles.size() <= SKIPPED + MTPS && $realtime < limit)
      @(negedge link_clk);
    throughput_open = 1'b0;

    last = header_cycles.size() - 1;
    if (last < SKIPPED + MTPS)
      mismatch($sformatf("%0d MTP headers in the throughput window, expected %0d", last + 1,
                         SKIPPED + MTPS + 1));
    if (last > SKIPPED) begin
      cycles = header_cycles[last] - header_cycles[SKIPPED];
      // Rounded up, so that a single lost cycle shows
      $display("FIGURE mtp_cycles %0d", (cycles + (last - SKIPPED) - 1) / (last - SKIPPED));
      $display("throughput: %0d core cycles and %0d link words over %0d MTPs", cycles,
               header_words[last] - header_words[SKIPPED], last - SKIPPED);
      busy = 0;
      for (int k = SKIPPED; k < last; k++)
        if (header_words[k + 1] - header_words[k] <= WORDS_PER_MTP)
          busy++;
      if (busy > 0)
        mismatch($sformatf("%0d of %0d MTPs in the throughput window without an idle link word", busy,
                           last - SKIPPED));
    end

    // The core reset of the next power-up clears the underflows
    link_enabled = 1'b0;
    link.core_reset();
    link_low  = LINK_LOW;
    link_high = LINK_HIGH;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Sustained traffic on six ports, all clocks at their exact periods after
  // the throughput window
  task automatic run_workload();
    int          counts [8] = '{default: 0};
    int          h_active [6] = '{32, 20, 26, 24, 30, 16};
    logic [31:0] mtp_before;
    logic [31:0] mtp_after;
    logic [31:0] cycles_before;
    logic [31:0] cycles_after;
    longint      mtp_delta;
    longint      cycle_delta;

    for (int n = 0; n < 6; n++) begin
      start_source(n, short_format(h_active[n], 150, 110), 6000.0);
      counts[n] = slots_for(source[n].format, 1);
    end
    for (int n = 6; n < 8; n++) begin
      start_source(n, short_format(20, 150, 110), 6000.0);
      source[n].stop_video();
    end
    power_up();
    measure_throughput();
    power_up();

    build_table(counts);
    write_table();
    for (int n = 0; n < 3; n++)
      clear_override(n, 1'b1);
    for (int n = 3; n < 6; n++)
      set_override(n, line_rate(source[n].format) + 40);
    set_enables(8'hFF, 1'b1);
    trigger_table();
    wait_table_loaded(0);
    expect_gates();
    expect_reg(0, TOP_PORT_LOCKED, 32'h0000_00FF);

    // Rates settle after one window of 64 lines
    settle(6000.0 + 66 * 200.0 - $realtime + 1000.0);
    for (int n = 0; n < 6; n++)
      check_rate(n);

    // Counter window
    reg_value(0, REG_MTP_COUNT, mtp_before);
    reg_value(0, REG_ADV_CYCLES, cycles_before);
    settle(130 * MTP_NS);
    reg_value(0, REG_MTP_COUNT, mtp_after);
    reg_value(0, REG_ADV_CYCLES, cycles_after);
    mtp_delta   = mtp_after - mtp_before;
    cycle_delta = cycles_after - cycles_before;
    if (mtp_delta < 100)
      mismatch($sformatf("only %0d MTPs in the counter window", mtp_delta));
    else begin
      $display("counters: %0d advance cycles over %0d MTPs", cycle_delta, mtp_delta);
      if (cycle_delta < 31 * mtp_delta || cycle_delta > 65 * mtp_delta)
        mismatch($sformatf("%0d advance cycles for %0d MTPs", cycle_delta, mtp_delta));
    end
    expect_mtp_count();
    for (int n = 0; n < 6; n++)
      check_rate(n);
    expect_quiet_registers(8'h3F);

    drain_and_check(8'h3F, 8'h00, 3000.0);
    expect_quiet_registers(8'h3F);
  endtask

  // Full-length 3840-pixel lines at 5,280 and 5,500 totals
  task automatic run_long_lines();
    int          counts [8] = '{default: 0};
    logic [31:0] status;

    start_source(3, make_format(5280, 3840, 88, 1056, 5, 2, 1, 1), 4000.0);
    start_source(6, make_format(5500, 3840, 88, 1276, 5, 2, 1, 1), 4200.0);
    power_up();

    counts[3] = 31;
    counts[6] = 31;
    build_table(counts);
    write_table();
    set_override(3, line_rate(source[3].format));
    set_override(6, line_rate(source[6].format));
    set_enables(8'h48, 1'b1);
    trigger_table();
    wait_table_loaded(0);

    // Near the end of the first active line the buffers are at their fullest
    settle(4000.0 + 3840 / 2 * RX_PERIOD - $realtime);
    for (int n = 3; n <= 6; n += 3) begin
      reg_value(0, REG_RB_STATUS + 8'(n), status);
      $display("port %0d rate buffer at the end of the active line: %0d words", n, status[8:0]);
      if (status[31:16] != 0 || status[8:0] > 256 || status[15:9] != 0)
        mismatch($sformatf("RB_STATUS %0d is %08h", n, status));
    end

    settle(4200.0 + 2 * 5500 / 2 * RX_PERIOD - $realtime + 500.0);
    expect_quiet_registers(8'h48);
    drain_and_check(8'h48, 8'h00, 3000.0);
  endtask

  // 4K60 lines across a frame boundary, and a measured rate held over blanking
  task automatic run_frame_4k60();
    int          counts [8] = '{default: 0};
    logic [31:0] held;
    realtime     video = 4000.0;
    realtime     line_4k = 4400 / 2 * RX_PERIOD;
    int          blank = 3;

    // One active line per frame, and a vertical blank of 3 lines instead of 90
    // to keep the run short
    start_source(0, make_format(4400, 3840, 88, 176, blank + 1, 1, 1, 1), video);
    start_source(5, short_format(30, 95, 70), video);
    power_up();

    counts[0] = 31;
    counts[5] = slots_for(source[5].format, 2);
    build_table(counts);
    write_table();
    clear_override(0, 1'b0);
    clear_override(5, 1'b1);
    set_enables(8'h21, 1'b1);
    trigger_table();
    wait_table_loaded(0);

    // First window of port 5 ends at its line 64
    settle(video + 66 * 200.0 - $realtime);
    check_rate(5);
    reg_value(0, REG_RATE + 8'd5, held);
    if (!held[31])
      mismatch($sformatf("RATE 5 is %08h before the vertical blank", held));
    expect_reg(0, REG_RATE, 32'h0);

    // Vertical blank of port 5, then the window that spans it is discarded
    settle(video + 80 * 200.0 - $realtime);
    expect_reg(0, REG_RATE + 8'd5, held);
    settle(video + (95 + 62) * 200.0 - $realtime);
    expect_reg(0, REG_RATE + 8'd5, held);
    check_rate(5);
    expect_reg(0, REG_RATE, 32'h0);

    // Port 0 has sent its second frame's line by now
    settle(video + (blank + 1) * line_4k + 3840 / 2 * RX_PERIOD - $realtime + 500.0);
    expect_quiet_registers(8'h21);
    drain_and_check(8'h20, 8'h01, 2500.0);
  endtask

  // Two 4K50 streams in 62 slots, drained by the high-water mark alone
  task automatic run_two_4k50();
    int counts [8] = '{default: 0};

    start_source(0, make_format(5280, 3840, 88, 1056, 5, 2, 1, 1), 4000.0);
    start_source(1, make_format(5280, 3840, 88, 1056, 5, 2, 1, 1), 4500.0);
    power_up();

    counts[0] = 31;
    counts[1] = 31;
    build_table(counts);
    write_table();
    clear_override(0, 1'b0);
    clear_override(1, 1'b0);
    set_enables(8'h03, 1'b1);
    trigger_table();
    wait_table_loaded(0);

    settle(4500.0 + 2 * 5280 / 2 * RX_PERIOD - $realtime + 500.0);
    expect_quiet_registers(8'h03);
    drain_and_check(8'h00, 8'h03, 2500.0);
  endtask

  // Port disabled and enabled mid-line beside its streaming partners, then
  // the packer gate closed with reads in flight and opened again
  task automatic run_port_restart();
    int          counts [8] = '{default: 0};
    logic [31:0] underflows;
    logic [31:0] later;
    longint      taken;

    start_source(0, short_format(30, 400, 380), 4000.0);
    start_source(1, short_format(26, 400, 380), 4000.0);
    start_source(2, short_format(24, 400, 380), 4000.0);
    stall_percent = 20;
    power_up();

    counts[0] = slots_for(source[0].format, 3);
    counts[1] = slots_for(source[1].format, 3);
    counts[2] = slots_for(source[2].format, 3);
    build_table(counts);
    write_table();
    set_override(0, line_rate(source[0].format) + 100);
    set_override(1, line_rate(source[1].format) + 100);
    set_override(2, line_rate(source[2].format) + 100);
    set_enables(8'h07, 1'b1);
    trigger_table();
    wait_table_loaded(0);
    settle(4000.0 + 10 * 200.0 - $realtime);

    // Port 0 off mid-line
    wait_mid_line(0);
    set_enables(8'h06, 1'b1);
    settle(500.0);
    expect_gates();
    expect_reg(0, REG_RB_STATUS, 32'h0);
    expect_reg(0, REG_RATE, 32'h0);
    expect_reg(0, REG_RB_STATUS + 8'd1, 32'h0, 32'hFFFF_0000);
    settle(1000.0);

    // Port 0 on again mid-line
    wait_mid_line(0);
    set_enables(8'h07, 1'b1);
    settle(500.0);
    expect_gates();
    settle(3000.0);

    // Packer gate closed while the streams are being read
    wait_mid_line(1);
    set_enables(8'h07, 1'b0);
    source[0].stop_video();
    source[1].stop_video();
    source[2].stop_video();
    wait_link_closed();
    expect_answer(0, REG_MTP_COUNT, RING_ERROR);
    expect_answer(0, REG_ADV_CYCLES, RING_ERROR);
    expect_answer(0, REG_PARITY_ERRORS, RING_ERROR);
    expect_answer(0, REG_RATE + 8'd1, RING_ERROR);
    reg_value(0, REG_UNDERFLOWS, underflows);
    reg_value(0, REG_UNDERFLOWS, later);
    if (underflows == 0 || later <= underflows)
      mismatch($sformatf("UNDERFLOWS %0d then %0d while the packer is closed", underflows, later));
    expect_reg(0, REG_IRQ_STATUS, (32'h1 << IRQ_UNDERFLOW) | table_irq());
    expect_reg(0, REG_RB_STATUS + 8'd1, 32'h0, 32'hFFFF_0000);
    expect_reg(0, REG_RB_STATUS + 8'd2, 32'h0, 32'hFFFF_0000);

    // At most one underflow for each word taken, with a few for the synchronizer
    taken = link.words;
    reg_value(0, REG_UNDERFLOWS, underflows);
    settle(3000.0);
    reg_value(0, REG_UNDERFLOWS, later);
    if (later - underflows > link.words - taken + 4)
      mismatch($sformatf("UNDERFLOWS rose by %0d while %0d words were taken", later - underflows,
                         link.words - taken));
    settle(500.0);

    // Open again: empty table until a new trigger
    set_enables(8'h07, 1'b1);
    settle(20 * MTP_NS);
    trigger_table();
    wait_table_loaded(1);
    source[0].resume_video();
    source[1].resume_video();
    source[2].resume_video();
    settle(2000.0);
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    expect_reg(0, REG_IRQ_STATUS, table_irq());
    reg_value(0, REG_UNDERFLOWS, underflows);
    settle(1000.0);
    expect_reg(0, REG_UNDERFLOWS, underflows);
    expect_mtp_count();

    drain_and_check(8'h07, 8'h00, 3000.0);
    expect_reg(0, REG_RB_STATUS + 8'd1, 32'h0);
  endtask

  // Tables and trigger written with the link disabled, then the link enabled
  task automatic run_config_closed();
    int          counts [8] = '{default: 0};
    logic [3:0]  answer;
    logic [31:0] data;

    start_source(2, short_format(28, 300, 280), 9000.0);
    start_source(3, short_format(22, 300, 280), 9000.0);
    start_source(4, short_format(40, 600, 580), 2000.0);
    power_up();

    // Idle after reset
    settle(2000.0);
    expect_reg(0, TOP_ID, TOP_ID_VALUE);
    expect_reg(0, TOP_SCRATCH, 32'h0);
    expect_reg(0, TOP_NODE_STATUS, 32'h0);
    reg_write(0, TOP_ID, 32'h1234_5678);
    expect_reg(0, TOP_ID, TOP_ID_VALUE);
    reg_write(0, TOP_SCRATCH, 32'hC3A5_0F96);
    expect_reg(0, TOP_SCRATCH, 32'hC3A5_0F96);
    expect_answer(0, 8'h3F, RING_ERROR);
    for (int n = 0; n < 8; n++) begin
      expect_reg(n + 1, PORT_NODE_ID, PORT_ID_VALUE);
      expect_reg(n + 1, PORT_NODE_SCRATCH, 32'h0);
    end
    reg_write(5, PORT_NODE_SCRATCH, 32'h0BAD_F00D);
    expect_reg(5, PORT_NODE_SCRATCH, 32'h0BAD_F00D);
    expect_reg(0, TOP_PORT_LOCKED, 32'h0000_001C);

    // Core registers at reset, with every region closed
    for (int a = 8'h40; a <= 8'h43; a++)
      expect_reg(0, 8'(a), 32'h0);
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
    for (int i = 0; i < 8; i++) begin
      expect_reg(0, REG_SHADOW_TABLE + 8'(i), 32'h0);
      expect_reg(0, REG_RATE_OVERRIDE + 8'(i), 32'h0);
      expect_answer(0, REG_RATE + 8'(i), RING_ERROR);
      expect_answer(0, REG_RB_STATUS + 8'(i), RING_ERROR);
    end
    expect_answer(0, REG_MTP_COUNT, RING_ERROR);
    expect_answer(0, REG_ADV_CYCLES, RING_ERROR);
    expect_answer(0, REG_PARITY_ERRORS, RING_ERROR);
    expect_reg(0, REG_GATE_STATUS, 32'h0);
    expect_answer(0, 8'h69, RING_ERROR);
    expect_answer(0, 8'hFF, RING_ERROR);
    reg_write(0, 8'h70, 32'hFFFF_FFFF);
    reg_write(0, REG_GATE_STATUS, 32'hFFFF_FFFF);
    expect_reg(0, REG_GATE_STATUS, 32'h0);

    // Split-read rules: an uncollected result refuses reads, not writes
    raw_command(0, RING_READ, REG_LINK_CTRL, 32'h0, answer, data);
    if (answer != RING_ACK)
      mismatch($sformatf("READ answered %s", answer_name(answer)));
    settle(200.0);
    raw_command(0, RING_READ, REG_IRQ_ENABLE, 32'h0, answer, data);
    if (answer != RING_BUSY)
      mismatch($sformatf("second READ answered %s, expected BUSY", answer_name(answer)));
    raw_command(0, RING_READ, TOP_SCRATCH, 32'h0, answer, data);
    if (answer != RING_BUSY)
      mismatch($sformatf("local READ with a result pending answered %s, expected BUSY", answer_name(answer)));
    raw_command(0, RING_WRITE, REG_IRQ_ENABLE, 32'h0000_0500, answer, data);
    if (answer != RING_ACK)
      mismatch($sformatf("WRITE with a result pending answered %s, expected ACK", answer_name(answer)));
    raw_command(0, RING_COLLECT, 8'h00, 32'h0, answer, data);
    if (answer != RING_DATA || data != 32'h0)
      mismatch($sformatf("COLLECT answered %s %08h", answer_name(answer), data));
    raw_command(0, RING_COLLECT, 8'h00, 32'h0, answer, data);
    if (answer != RING_ERROR)
      mismatch($sformatf("second COLLECT answered %s, expected ERROR", answer_name(answer)));
    expect_reg(0, REG_IRQ_ENABLE, 32'h0000_0500);
    reg_write(0, REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(0, REG_IRQ_ENABLE, 32'h0000_0FFF);

    // A core_rst_n pulse between two core_clk edges is kept by the
    // synchronizer and clears the core registers
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    #0.2;
    core_rst_n = 1'b1;
    link.core_reset();
    clear_table_irq();
    settle(100.0);
    expect_reg(0, REG_IRQ_ENABLE, 32'h0);

    // Port 4 streams into its rate buffer with no slot and no packer
    set_enables(8'h10, 1'b0);
    settle(300.0);
    expect_gates();
    settle(4500.0);
    expect_reg(0, REG_RB_STATUS + 8'd4, 32'h0000_0100, 32'h0000_FFFF);
    check_drop_rate(4);
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
    irq_open();
    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_OVERFLOW);
    irq_event(1'b1, 100.0);
    settle(300.0);
    set_enables(8'h00, 1'b0);
    settle(300.0);
    expect_answer(0, REG_RB_STATUS + 8'd4, RING_ERROR);
    irq_open();
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
    irq_event(1'b0, 100.0);
    expect_reg(0, REG_IRQ_STATUS, 32'h0);
    reg_write(0, REG_IRQ_ENABLE, 32'h0);
    source[4].stop_video();

    // Table, trigger, second trigger and a late table write, link still off
    counts[2] = slots_for(source[2].format, 2);
    counts[3] = slots_for(source[3].format, 2);
    build_table(counts);
    for (int k = 50; k < 64; k++)
      table_entries[k] = 4'h0;
    table_entries[0] = 4'hA;
    write_table();
    set_override(2, line_rate(source[2].format) + 60);
    set_override(3, line_rate(source[3].format) + 60);
    trigger_table(1'b1);
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
    reg_write(0, REG_ALLOC_TRIGGER, 32'h1);
    build_table(counts);
    reg_write(0, REG_SHADOW_TABLE + 8'd6, {table_entries[55], table_entries[54], table_entries[53],
                                           table_entries[52], table_entries[51], table_entries[50],
                                           table_entries[49], table_entries[48]});
    link.shadow_write(6, {table_entries[55], table_entries[54], table_entries[53], table_entries[52],
                          table_entries[51], table_entries[50], table_entries[49], table_entries[48]});
    reg_write(0, REG_SHADOW_TABLE + 8'd7, {table_entries[63], table_entries[62], table_entries[61],
                                           table_entries[60], table_entries[59], table_entries[58],
                                           table_entries[57], table_entries[56]});
    link.shadow_write(7, {table_entries[63], table_entries[62], table_entries[61], table_entries[60],
                          table_entries[59], table_entries[58], table_entries[57], table_entries[56]});
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);

    // Port interrupt through the top: lock gained on port 2
    reg_write(3, PORT_NODE_IRQ_ENABLE, 32'h2);
    expect_reg(0, REG_IRQ_STATUS, 32'h4);
    irq_open();
    reg_write(0, REG_IRQ_ENABLE, 32'h4);
    irq_event(1'b1, 100.0);
    settle(300.0);
    irq_open();
    reg_write(3, PORT_NODE_IRQ_STATUS, 32'h2);
    irq_event(1'b0, 200.0);
    settle(300.0);
    expect_reg(0, REG_IRQ_STATUS, 32'h0);
    reg_write(0, REG_IRQ_ENABLE, 32'h0);
    reg_write(3, PORT_NODE_IRQ_ENABLE, 32'h0);

    // Enable: the first MTP header starts the ACT sequence
    set_enables(8'h0C, 1'b1);
    wait_table_loaded(0);
    expect_gates();
    settle(3000.0);
    expect_mtp_count();
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);
    expect_quiet_registers(8'h0C);
    drain_and_check(8'h0C, 8'h00, 3000.0);

    // With the link held off no MTP starts, so a window of port 4 saturates
    stall_all = 1'b1;
    settle(100.0);
    source[4].resume_video();
    set_enables(8'h1C, 1'b1);
    reg_value(0, REG_MTP_COUNT, data);
    settle(68 * 200.0);
    expect_reg(0, REG_RATE + 8'd4, 32'h8003_FFFF);
    expect_reg(0, REG_MTP_COUNT, data);
    stall_all = 1'b0;
    settle(500.0);
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
  endtask

  // Stop taking link words once the link has shown the given header of the
  // ACT sequence, 1 to 4
  task automatic hold_link_after_act(int header);
    realtime limit = $realtime + 20.0 * MTP_NS;
    longint  sequences = link.act_sequences;

    do
      @(posedge link_clk);
    while (!(header == 4 ? link.act_sequences > sequences : link.act_step >= header) && $realtime < limit);
    stall_all = 1'b1;
    if (header == 4 ? link.act_sequences == sequences : link.act_step < header)
      mismatch($sformatf("ACT header %0d not seen on the link", header));
  endtask

  // The packer counts the header after the fourth ACT MTP only once the
  // 16-entry output FIFO has room, so the link has taken about 16 words since
  // the fourth ACT header when the table loads, and the new table's header
  // comes 32 words on. The bounds leave four words early and eight late for
  // the pipeline and the synchronizers.
  task automatic expect_load_irq();
    longint taken = irq_words - act_words;

    if (irq_words < 0)
      mismatch("irq did not rise with the table load");
    else if (taken < 12 || taken > 24)
      mismatch($sformatf("irq rose %0d link words after the fourth ACT header, expected 12 to 24", taken));
    else
      $display("irq rose %0d link words after the fourth ACT header", taken);
  endtask

  // Every domain reset, no port clocked and the link model closed, so that
  // a second test can follow in the same run
  task automatic close_run();
    rx_running    = '0;
    port_enabled  = '0;
    link_enabled  = 1'b0;
    stall_percent = 0;
    for (int n = 0; n < 8; n++)
      status_event(n, 300.0);
    link.core_reset();
  endtask

  // IRQ_STATUS[11] and its enable, with irq showing when the bit rises
  task automatic run_table_irq();
    int          counts [8] = '{default: 0};
    logic [3:0]  answer;
    logic [31:0] data;
    longint      loads;
    longint      sequences;

    close_run();
    power_up();
    expect_reg(0, TOP_ID, TOP_ID_VALUE);

    // Enable bit alone, with nothing to raise irq
    expect_reg(0, REG_IRQ_ENABLE, 32'h0);
    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
    expect_reg(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
    expect_reg(0, REG_IRQ_STATUS, 32'h0);

    // Two triggers with the link disabled
    counts[5] = 6;
    counts[7] = 3;
    build_table(counts);
    write_table();
    trigger_table(1'b1);
    reg_write(0, REG_ALLOC_TRIGGER, 32'h1);
    settle(20 * MTP_NS);
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
    expect_reg(0, REG_IRQ_STATUS, 32'h0);

    // Link disabled after its first ACT header
    set_enables(8'h00, 1'b1);
    hold_link_after_act(1);
    settle(200.0);
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
    expect_reg(0, REG_IRQ_STATUS, 32'h0);
    set_enables(8'h00, 1'b0);
    stall_all = 1'b0;
    wait_link_closed();
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);

    // Enabled again: held after the fourth ACT header, a second trigger
    loads = link.table_loads;
    sequences = link.act_sequences;
    set_enables(8'h00, 1'b1);
    hold_link_after_act(4);
    settle(200.0);
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h1);
    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);
    reg_write(0, REG_ALLOC_TRIGGER, 32'h1);
    settle(200.0);
    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);

    // Table switch once the link moves on
    irq_words = -1;
    irq_open();
    stall_all = 1'b0;
    wait_table_loaded(loads);
    irq_event(1'b1, 0.0);
    expect_load_irq();
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
    settle(10 * MTP_NS);
    if (link.act_sequences != sequences + 1 || link.table_loads != loads + 1)
      mismatch($sformatf("%0d ACT sequences and %0d table loads after one trigger taking effect",
                         link.act_sequences - sequences, link.table_loads - loads));
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);

    // Cleared by a write of 1 to bit 11 alone
    reg_write(0, REG_IRQ_STATUS, 32'h0);
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
    reg_write(0, REG_IRQ_STATUS, ~(32'h1 << IRQ_TABLE));
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);

    // On irq only with its own enable
    irq_open();
    reg_write(0, REG_IRQ_ENABLE, 32'h0000_07FF);
    irq_event(1'b0, 100.0);
    expect_reg(0, REG_IRQ_ENABLE, 32'h0000_07FF);
    irq_open();
    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
    irq_event(1'b1, 100.0);
    expect_reg(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
    irq_open();
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);
    irq_event(1'b0, 100.0);
    clear_table_irq();
    expect_reg(0, REG_IRQ_STATUS, 32'h0);
    settle(10 * MTP_NS);
    expect_reg(0, REG_IRQ_STATUS, 32'h0);

    // A new table with the link running
    counts[5] = 0;
    counts[6] = 8;
    build_table(counts);
    write_table();
    loads = link.table_loads;
    irq_words = -1;
    irq_open();
    trigger_table();
    wait_table_loaded(loads);
    irq_event(1'b1, 0.0);
    expect_load_irq();
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_TABLE);

    // Core reset with a read of IRQ_STATUS posted, which is carried out as
    // the reset ends. The link is held meanwhile, so that no underflow sets
    // bit 9 in the same cycles.
    stall_all = 1'b1;
    settle(20.0);
    irq_open();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    link.core_reset();
    clear_table_irq();
    port_enabled = '0;
    link_enabled = 1'b0;
    irq_event(1'b0, 2.0);
    raw_command(0, RING_READ, REG_IRQ_STATUS, 32'h0, answer, data);
    if (answer != RING_ACK)
      mismatch($sformatf("READ in core reset answered %s", answer_name(answer)));
    settle(200.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int poll = 0; poll < 400; poll++) begin
      raw_command(0, RING_COLLECT, 8'h00, 32'h0, answer, data);
      if (answer != RING_NOTREADY)
        break;
    end
    if (answer != RING_DATA || data != 32'h0)
      mismatch($sformatf("IRQ_STATUS read as core reset ends answered %s %08h, expected DATA 00000000",
                         answer_name(answer), data));
    stall_all = 1'b0;
    settle(300.0);
    link.link_closed();
    expect_reg(0, REG_IRQ_ENABLE, 32'h0);
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);

    // Link enabled after the reset: empty table, no trigger, bit clear
    reg_write(0, REG_IRQ_ENABLE, 32'h1 << IRQ_TABLE);
    set_enables(8'h00, 1'b1);
    settle(10 * MTP_NS);
    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_TABLE);
    if (link.table_loads != loads + 1)
      mismatch("table load on the link without a trigger");
  endtask

  // Each domain's reset alone in mid-traffic
  task automatic run_resets();
    int          counts [8] = '{default: 0};
    logic [3:0]  answer;
    logic [31:0] data;
    int          frame;

    start_source(2, short_format(30, 500, 480), 4000.0);
    start_source(3, short_format(24, 500, 480), 4000.0);
    power_up();

    counts[2] = slots_for(source[2].format, 3);
    counts[3] = slots_for(source[3].format, 3);
    build_table(counts);
    write_table();
    set_override(2, line_rate(source[2].format) + 100);
    set_override(3, line_rate(source[3].format) + 100);
    set_enables(8'h0C, 1'b1);
    trigger_table();
    wait_table_loaded(0);
    settle(4000.0 + 8 * 200.0 - $realtime);

    // rx reset of port 2 mid-line, with a posted rx write waiting for it
    wait_mid_line(2);
    rx_rst_n[2]    = 1'b0;
    rx_in_reset[2] = 1'b1;
    source[2].rx_reset_begin();
    link.streams[2].rx_reset($realtime, 300.0);
    previous_line[2] = null;
    status_event(2, 4000.0);
    repeat (8) @(negedge rx_clk[2]);
    fork
      reg_write(3, PORT_RX_CTRL, 32'h0000_8400);
    join_none
    repeat (150) @(negedge rx_clk[2]);
    rx_rst_n[2]    = 1'b1;
    rx_in_reset[2] = 1'b0;
    source[2].rx_reset_end();
    source[2].packet_type = 8'h84;
    status_event(2, 4000.0);
    settle(400.0);
    expect_reg(3, PORT_RX_CTRL, 32'h0000_8400);
    reg_write(3, PORT_RX_CTRL, 32'h0000_8200);
    source[2].packet_type = 8'h82;
    settle(2000.0);

    // Ring reset, and a frame in the first ring cycle after it ends
    reg_write(0, TOP_SCRATCH, 32'h5A5A_0001);
    reg_write(4, PORT_NODE_SCRATCH, 32'h5A5A_0004);
    ring.wait_idle();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    for (int n = 0; n < 8; n++)
      status_event(n, 5000.0);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring.send_frame(4'd0, RING_READ, TOP_ID, 32'h0, frame);
    ring.wait_answer(frame, answer, data);
    if (answer != RING_ACK)
      mismatch($sformatf("READ in the first ring cycle after reset answered %s", answer_name(answer)));
    raw_command(0, RING_COLLECT, 8'h00, 32'h0, answer, data);
    if (answer != RING_DATA || data != TOP_ID_VALUE)
      mismatch($sformatf("COLLECT after ring reset answered %s %08h", answer_name(answer), data));
    expect_reg(0, TOP_SCRATCH, 32'h0);
    expect_reg(4, PORT_NODE_SCRATCH, 32'h0);
    expect_reg(0, REG_LINK_CTRL, 32'h0000_0C01);
    settle(1000.0);

    // Link reset: words lost, no underflow counted
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
    @(negedge link_clk);
    link_rst_n  = 1'b0;
    link_taking = 1'b0;
    link_hold   = 1'b0;
    link.link_reset_begin();
    @(negedge link_clk);
    link_zero = 1'b1;
    repeat (5) @(negedge link_clk);
    link_rst_n = 1'b1;
    link.link_reset_end();
    link_taking = 1'b1;
    @(negedge link_clk);
    link_zero = 1'b0;
    @(negedge link_clk);
    link_hold = 1'b1;
    settle(2000.0);
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
    expect_reg(0, REG_IRQ_STATUS, table_irq());

    // Link reset pulse between two link_clk edges, while an MTP header is
    // shown. The synchronizer keeps the reset over the next two edges, so
    // dp_data is cleared at both instead of moving on to slots 2 and 3.
    do
      @(negedge link_clk);
    while (!is_header_word(dp_data));
    #0.3;
    link_rst_n = 1'b0;
    link_hold  = 1'b0;
    link.link_reset_begin();
    #0.4;
    link_rst_n = 1'b1;
    link_zero  = 1'b1;
    repeat (2) @(negedge link_clk);
    #0.1;
    link_zero = 1'b0;
    link.link_reset_end();
    @(negedge link_clk);
    link_hold = 1'b1;
    settle(2000.0);
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
    expect_reg(0, REG_IRQ_STATUS, table_irq());

    // Core reset held past the bridge time-out, with a posted write
    @(negedge core_clk);
    core_rst_n = 1'b0;
    link.core_reset();
    clear_table_irq();
    port_enabled = '0;
    link_enabled = 1'b0;
    for (int n = 0; n < 8; n++)
      status_event(n, 200.0);
    settle(100.0);
    raw_command(0, RING_WRITE, REG_SHADOW_TABLE + 8'd7, 32'h0000_00B0, answer, data);
    if (answer != RING_ACK)
      mismatch($sformatf("posted write in core reset answered %s", answer_name(answer)));
    settle(500.0);
    raw_command(0, RING_READ, REG_LINK_CTRL, 32'h0, answer, data);
    if (answer != RING_BUSY)
      mismatch($sformatf("READ while the core bridge is open answered %s, expected BUSY", answer_name(answer)));
    raw_command(0, RING_WRITE, REG_SHADOW_TABLE + 8'd6, 32'h0000_00C0, answer, data);
    if (answer != RING_BUSY)
      mismatch($sformatf("WRITE while the core bridge is open answered %s, expected BUSY", answer_name(answer)));
    raw_command(0, RING_READ, TOP_NODE_STATUS, 32'h0, answer, data);
    if (answer != RING_BUSY)
      mismatch($sformatf("local READ while the core bridge is open answered %s, expected BUSY",
                         answer_name(answer)));

    // After 256 ring cycles the bridge times out and drains
    settle(2400.0);
    expect_reg(0, TOP_NODE_STATUS, 32'h1);
    reg_write(0, TOP_NODE_STATUS, 32'h1);
    expect_reg(0, TOP_NODE_STATUS, 32'h0);
    expect_answer(0, REG_LINK_CTRL, RING_ERROR);
    raw_command(0, RING_WRITE, REG_SHADOW_TABLE + 8'd7, 32'h0000_00D0, answer, data);
    if (answer != RING_ACK)
      mismatch($sformatf("WRITE while the core bridge drains answered %s, expected ACK", answer_name(answer)));
    expect_reg(0, TOP_NODE_STATUS, 32'h1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    settle(300.0);
    link.link_closed();
    expect_reg(0, REG_SHADOW_TABLE + 8'd7, 32'h0000_00B0);
    expect_reg(0, REG_SHADOW_TABLE + 8'd6, 32'h0);
    reg_write(0, TOP_NODE_STATUS, 32'h1);
    expect_reg(0, TOP_NODE_STATUS, 32'h0);
    expect_reg(0, REG_LINK_CTRL, 32'h0);
    expect_reg(0, REG_RATE_OVERRIDE + 8'd2, 32'h0);
    expect_reg(0, REG_GATE_STATUS, 32'h0);
    reg_value(0, REG_UNDERFLOWS, data);
    if (data == 0)
      mismatch("UNDERFLOWS is 0 with the packer reset and the link running");
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    settle(500.0);

    // Restart after core reset
    write_table();
    set_override(2, line_rate(source[2].format) + 100);
    set_override(3, line_rate(source[3].format) + 100);
    set_enables(8'h0C, 1'b1);
    trigger_table();
    wait_table_loaded(1);
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_UNDERFLOW);
    reg_value(0, REG_UNDERFLOWS, data);
    settle(3000.0);
    expect_reg(0, REG_UNDERFLOWS, data);
    expect_reg(0, REG_IRQ_STATUS, table_irq());
    drain_and_check(8'h0C, 8'h00, 3000.0);
  endtask

  // A port stopped with one, two and three SF symbols after its last whole
  // chunk. The port's last slot sends them padded with SF, so nothing is
  // left behind, but that slot looks like a stuff slot on the link.
  task automatic run_leftover();
    int counts [8] = '{default: 0};
    bit seen [4] = '{default: 1'b0};
    int wait_lines [6] = '{1, 2, 3, 5, 6, 7};

    // 3 x 9 + 3 symbols fill five words, so while the chunk grid runs on
    // from the enable the last chunk holds 3 x lines mod 4 symbols
    start_source(4, short_format(9, 600, 580), 4000.0);
    start_source(5, short_format(28, 600, 580), 4000.0);
    stall_percent = 20;
    power_up();

    counts[4] = 6;
    counts[5] = slots_for(source[5].format, 3);
    build_table(counts);
    write_table();
    set_override(4, 4 * 4096);
    set_override(5, line_rate(source[5].format) + 100);
    set_enables(8'h30, 1'b1);
    trigger_table();
    wait_table_loaded(0);
    settle(4000.0 - $realtime);

    for (int cycle = 0; cycle < 6 && !(seen[1] && seen[2] && seen[3]); cycle++) begin
      longint left;
      int     target = lines_started[4] + wait_lines[cycle];
      while (lines_started[4] < target)
        @(negedge rx_clk[4]);
      source[4].stop_video();
      settle(1200.0);
      link.streams[4].check_drained("before the port is disabled");
      left = link.streams[4].residual_high() % LANES;
      $display("port 4 disabled with %0d SF symbols after its last whole chunk", left);
      if (left >= 0 && left < 4)
        seen[left] = 1'b1;
      set_enables(8'h20, 1'b1);
      settle(400.0);
      expect_reg(0, REG_RB_STATUS + 8'd4, 32'h0);
      source[4].resume_video();
      wait_mid_line(4);
      set_enables(8'h30, 1'b1);
    end
    if (!(seen[1] && seen[2] && seen[3]))
      mismatch($sformatf("last slots seen: 1 %0d, 2 %0d, 3 %0d", seen[1], seen[2], seen[3]));
    settle(1500.0);
    drain_and_check(8'h30, 8'h00, 2000.0);
  endtask


  // Every port measured over windows of lines of random length, with no
  // slots, checked after each of three windows
  task automatic run_rate_windows();
    realtime video = 5000.0;

    for (int n = 0; n < 8; n++) begin
      start_source(n, short_format(40, 500, 480), video + 30.0 * n);
      vary_lines[n] = 1'b1;
      vary_state[n] = 32'h9E37_79B9 * (n + 1) + seed;
    end
    power_up();
    for (int n = 0; n < 8; n++)
      clear_override(n, 1'b1);
    set_enables(8'hFF, 1'b1);
    settle(300.0);
    expect_gates();

    for (int window = 1; window <= 3; window++) begin
      settle(video + (64 * window + 4) * 200.0 - $realtime);
      for (int n = 0; n < 8; n++)
        check_rate(n);
    end
    expect_mtp_count();
  endtask

  // Rate buffers filled with no slots, port interrupts at the top, the first
  // MTP of a table under a rate override, and a drop count held at its top
  task automatic run_rate_buffers();
    int          counts [8] = '{default: 0};
    int          override = 32'h1_1800;
    int          expected;
    logic [31:0] pending;
    logic [31:0] status;
    longint      loads;

    // Blanking covers the time before each first line, so no buffer fills early
    start_source(0, short_format(32, 400, 200), 32000.0);
    start_source(1, short_format(32, 400, 200), 32000.0);
    start_source(3, short_format(30, 400, 300), 7000.0);
    start_source(6, short_format(4, 300, 150), 16000.0);
    start_source(7, short_format(24, 400, 300), 7000.0);
    power_up();

    // Ports 0 and 1 send one line only
    fork
      begin
        wait (lines_started[0] > 0);
        source[0].stop_video();
      end
      begin
        wait (lines_started[1] > 0);
        source[1].stop_video();
      end
    join_none

    // Every buffer empty as its region starts
    expect_reg(0, REG_UNDERFLOWS, 32'h0);
    set_enables(8'hFF, 1'b1);
    settle(300.0);
    expect_gates();
    for (int n = 0; n < 8; n++)
      expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0);

    // No window has ended, so no rate is valid
    for (int n = 0; n < 8; n++)
      expect_reg(0, REG_RATE + 8'(n), 32'h0);

    // Each port interrupt in IRQ_STATUS[7:0] and on irq. Every port has a
    // pending node interrupt by now: lock gained, or rx_clk stopped.
    settle(4000.0 - $realtime);
    irq_open();
    reg_write(0, REG_IRQ_ENABLE, 32'hFF);
    irq_event(1'b0, 100.0);
    for (int n = 0; n < 8; n++) begin
      reg_value(n + 1, PORT_NODE_IRQ_STATUS, pending);
      if (pending[3:0] == 0)
        mismatch($sformatf("port %0d node IRQ_STATUS is %08h, expected a lock or clock event", n, pending));
      irq_open();
      reg_write(n + 1, PORT_NODE_IRQ_ENABLE, pending);
      irq_event(1'b1, 200.0);
      settle(300.0);
      expect_reg(0, REG_IRQ_STATUS, 32'h1 << n, 32'hFF);
      irq_open();
      reg_write(n + 1, PORT_NODE_IRQ_ENABLE, 32'h0);
      irq_event(1'b0, 200.0);
      settle(300.0);
      expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'hFF);
    end
    reg_write(0, REG_IRQ_ENABLE, 32'h0);

    // Ports 3 and 7 stop at 256 words and count every later word
    for (int n = 3; n <= 7; n += 4) begin
      reg_value(0, REG_RB_STATUS + 8'(n), status);
      if (status[15:0] != 16'h0100 || status[31:16] == 0)
        mismatch($sformatf("RB_STATUS %0d is %08h, expected level 256 and drops", n, status));
      check_drop_rate(n);
    end
    check_rate(7);
    expect_reg(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW, 32'hFFFF_FF00);

    // Restart of both ports clears level and drop count
    source[3].stop_video();
    source[7].stop_video();
    settle(400.0);
    set_enables(8'h77, 1'b1);
    settle(300.0);
    expect_gates();
    set_enables(8'hFF, 1'b1);
    settle(300.0);
    expect_reg(0, REG_RB_STATUS + 8'd3, 32'h0);
    expect_reg(0, REG_RB_STATUS + 8'd7, 32'h0);
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
    expect_reg(0, REG_IRQ_STATUS, 32'h0, 32'hFFFF_FF00);

    // Port 6 measured over one window
    settle(16000.0 + 66 * 200.0 - $realtime + 500.0);
    check_rate(6);
    source[6].stop_video();

    // Ports 0 and 1 hold one line of 105 symbols each, below the high-water mark
    wait (lines_started[0] > 0 && lines_started[1] > 0);
    settle(600.0);
    counts[0] = 20;
    counts[1] = 20;
    build_table(counts);
    write_table();
    set_override(0, override);
    set_override(1, override);
    loads = link.table_loads;
    trigger_table();
    wait_table_loaded(loads);
    settle(2 * MTP_NS);
    expected = fill_data_slots(counts[0], 0, override);
    for (int n = 0; n < 2; n++)
      if (link.load_data[n] != expected)
        mismatch($sformatf("stream %0d: %0d data slots in the first MTP of the table, expected %0d", n,
                           link.load_data[n], expected));
      else
        $display("stream %0d: %0d data slots in the first MTP of the table", n, expected);

    expect_quiet_registers(8'h00);
    drain_and_check(8'h03, 8'h00, 1500.0);

    check_drop_hold(2);
  endtask

  // One port streams at its highest word rate into a buffer that is never
  // read. Lines of 4,000 pixels in 4,040 characters give one word every
  // 3.9 ns, so 65,535 drops take about 260 us. The link is stalled as well
  // as closed, so that no underflow is counted meanwhile.
  task automatic check_drop_hold(int n);
    logic [31:0] status;
    logic [31:0] previous;
    longint      start;
    longint      finish;
    longint      words;
    longint      low;
    longint      high;

    // The other ports' clocks stop, which keeps the long wait fast
    for (int k = 0; k < 8; k++)
      if (rx_running[k]) begin
        rx_running[k] = 1'b0;
        status_event(k, 4000.0);
      end
    stall_all = 1'b1;
    set_enables(8'h0C, 1'b0);
    start_source(n, make_format(4040, 4000, 8, 12, 100, 90, 2, 2), 1500.0);
    settle(1500.0 + 2000.0);
    check_drop_rate(n);

    // Just below the top the count still follows the words sent
    start = link.streams[n].produced();
    reg_value(0, REG_RB_STATUS + 8'(n), previous);
    finish = link.streams[n].produced();
    words = 32'hFFFF - previous[31:16];
    while ((link.streams[n].produced() - finish) / 7 < words - 600)
      settle(1000.0);
    low  = previous[31:16] + (link.streams[n].produced() - finish) / 7 - 24;
    reg_value(0, REG_RB_STATUS + 8'(n), status);
    high = previous[31:16] + (link.streams[n].produced() - start) / 7 + 24;
    $display("port %0d words dropped %0d, expected %0d to %0d", n, status[31:16], low, high);
    if (status[8:0] != 9'h100 || status[15:9] != 0 || status[31:16] == 16'hFFFF
        || status[31:16] < low || status[31:16] > high)
      mismatch($sformatf("RB_STATUS %0d is %08h, expected level 256 and %0d to %0d drops", n, status, low,
                         high));

    // Past the top it holds, and each new drop still sets the interrupt
    while ((link.streams[n].produced() - finish) / 7 < words + 200)
      settle(200.0);
    expect_reg(0, REG_RB_STATUS + 8'(n), 32'hFFFF_0100);
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
    settle(1000.0);
    expect_reg(0, REG_IRQ_STATUS, (32'h1 << IRQ_OVERFLOW) | table_irq(), 32'hFFFF_FF00);
    expect_reg(0, REG_RB_STATUS + 8'(n), 32'hFFFF_0100);

    // The port's own region reset clears it while its pair still runs
    source[n].stop_video();
    settle(1000.0);
    set_enables(8'h08, 1'b0);
    settle(300.0);
    expect_gates();
    expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0);
    set_enables(8'h0C, 1'b0);
    settle(300.0);
    expect_reg(0, REG_RB_STATUS + 8'(n), 32'h0);
    reg_write(0, REG_IRQ_STATUS, 32'h1 << IRQ_OVERFLOW);
    expect_reg(0, REG_IRQ_STATUS, table_irq(), 32'hFFFF_FF00);
  endtask

  // Four streams at rate 0, each sent one line of 18 to 21 words. A stream
  // above the high-water mark sends one data slot per pair until it holds
  // 128 symbols or fewer, so the level it stops at follows from its length.
  task automatic run_high_water();
    int counts [8] = '{default: 0};
    int h_active [4] = '{39, 42, 44, 46};

    for (int n = 0; n < 4; n++)
      start_source(n, short_format(h_active[n], 400, 200), 8000.0);
    power_up();

    // One line from each port
    fork
      begin
        wait (lines_started[0] > 0);
        source[0].stop_video();
      end
      begin
        wait (lines_started[1] > 0);
        source[1].stop_video();
      end
      begin
        wait (lines_started[2] > 0);
        source[2].stop_video();
      end
      begin
        wait (lines_started[3] > 0);
        source[3].stop_video();
      end
    join_none

    // No two slots of one stream share a pair
    for (int n = 0; n < 4; n++)
      counts[n] = 8;
    build_table(counts);
    write_table();
    for (int n = 0; n < 4; n++)
      set_override(n, 0);
    set_enables(8'h0F, 1'b1);
    trigger_table();
    wait_table_loaded(0);
    for (int n = 0; n < 4; n++)
      if (lines_started[n] != 0)
        mismatch($sformatf("port %0d started a line before its slots were in place", n));

    settle(8000.0 + 200.0 + 3000.0 - $realtime);
    for (int n = 0; n < 4; n++)
      check_mark_level(n);
    expect_quiet_registers(8'h0F);
  endtask

  task automatic check_mark_level(int n);
    StreamCheck stream = link.streams[n];
    longint     sent = stream.produced();
    longint     level = sent;

    if (sent > HIGH_WATER)
      level = sent - LANES * ((sent - HIGH_WATER + LANES - 1) / LANES);
    $display("stream %0d: %0d symbols, %0d data slots, expected to stop at %0d", n, sent,
             stream.data_slots, level);
    if (sent <= HIGH_WATER) begin
      if (stream.data_slots != 0)
        mismatch($sformatf("stream %0d: %0d data slots with %0d symbols held at rate 0", n,
                           stream.data_slots, sent));
      return;
    end
    stream.resolve(1'b1);
    if (stream.state != STREAM_STRICT)
      mismatch($sformatf("stream %0d: never started (%s)", n, stream.state.name()));
    else if (stream.residual_low() != level || stream.residual_high() != level
             || stream.data_slots != (sent - level) / LANES)
      mismatch($sformatf("stream %0d: %0d to %0d symbols left after %0d data slots, expected %0d", n,
                         stream.residual_low(), stream.residual_high(), stream.data_slots, level));
  endtask

  // Ports opened and closed by one LINK_CTRL write go through OPENING and
  // CLOSING together, so each port_status edge falls in one core cycle for
  // all of them. The gap between trials moves the write against core_clk.
  task automatic run_region_timing();
    bit [7:0] group = 8'h53;

    for (int n = 0; n < 8; n++)
      if (group[n]) begin
        start_source(n, short_format(20, 300, 150), 2000.0);
        source[n].stop_video();
      end
    power_up();
    settle(4000.0);
    expect_reg(0, TOP_PORT_LOCKED, {24'h0, group});

    for (int trial = 0; trial < 6; trial++) begin
      longint issued = core_cycles;
      set_enables(group, 1'b0);
      settle(300.0);
      expect_together(group, 1'b1, issued);
      issued = core_cycles;
      set_enables(8'h00, 1'b0);
      settle(300.0);
      expect_together(group, 1'b0, issued);
      settle(10.0 * trial);
    end
  endtask

  task automatic expect_together(bit [7:0] group, bit rising, longint after);
    longint first = -1;
    string  edges = "";

    for (int n = 0; n < 8; n++) begin
      longint cycle = rising ? status_rose[n] : status_fell[n];
      if (!group[n])
        continue;
      edges = {edges, $sformatf(" %0d:%0d", n, cycle - after)};
      if (port_status[n] !== rising)
        mismatch($sformatf("port_status[%0d] is %b, expected %b", n, port_status[n], rising));
      else if (cycle <= after)
        mismatch($sformatf("port_status[%0d] did not %s after the LINK_CTRL write", n, rising ? "rise" : "fall"));
      else if (first < 0)
        first = cycle;
      else if (cycle != first)
        mismatch($sformatf("port_status[%0d] %s at core cycle %0d, the group's first at %0d", n,
                           rising ? "rose" : "fell", cycle, first));
    end
    $display("port_status %s, cycles after the write:%s", rising ? "rose" : "fell", edges);
  endtask

  // ===========================================================================
  // Stream watch
  // ===========================================================================

  // One port's stream is checked slot by slot with the link model's chunk
  // rule, which takes a data slot padded with SF only at a line end. The
  // runs that use this watch stop feeding the link model after power-up,
  // and the ACT sequence and table loads are followed here instead.
  typedef enum int {WATCH_OFF, WATCH_START, WATCH_STRICT, WATCH_LOST} watch_state_e;

  int           watch_port         = -1;
  watch_state_e watch_state        = WATCH_OFF;
  bit           watch_framed       = 1'b0;
  int           watch_index        = 0;
  int           watch_act_step     = 0;
  bit           watch_switch       = 1'b0;
  logic [3:0]   watch_table [64]   = '{default: 4'h0};
  longint       watch_loads        = 0;
  longint       watch_next         = 0;
  bit           watch_stuff        = 1'b0;
  longint       watch_origin       = 0;
  realtime      watch_after        = 0.0;
  bit           watch_restart      = 1'b0;
  longint       watch_starts       = 0;
  longint       watch_data         = 0;
  int           watch_overdue_line = -1;
  logic [71:0]  watch_word;
  bit           watch_word_valid   = 1'b0;

  // The word seen at one falling edge is taken at the rising edge after it
  // when dp_ready was 1 there
  always @(negedge link_clk) begin
    if (watch_word_valid && dp_ready === 1'b1)
      watch_take(watch_word);
    watch_word       = dp_data;
    watch_word_valid = watch_port >= 0;
  end

  function automatic void watch_take(logic [71:0] word);
    if ($isunknown(word)) begin
      mismatch($sformatf("link word %018h has unknown bits", word));
      return;
    end
    if (!watch_framed) begin
      if (!is_header_word(word))
        return;
      watch_framed = 1'b1;
      watch_index  = 0;
    end
    for (int half = 0; half < 2; half++) begin
      int    index = 2 * watch_index + half;
      slot_t slot  = word_slot(word, half);
      if (index == 0)
        watch_header(slot[0]);
      else if (watch_table[index][3] && watch_table[index][2:0] == 3'(watch_port))
        watch_slot(slot);
    end
    watch_index = (watch_index + 1) % WORDS_PER_MTP;
  endfunction

  // The table written by the bench governs the MTP after the fourth ACT header
  function automatic void watch_header(logic [8:0] symbol);
    if (watch_switch) begin
      watch_table  = table_entries;
      watch_switch = 1'b0;
      watch_loads++;
    end
    if (symbol == ACT_SEQUENCE[watch_act_step]) begin
      watch_act_step++;
      if (watch_act_step == 4) begin
        watch_act_step = 0;
        watch_switch   = 1'b1;
      end
    end else begin
      watch_act_step = 0;
    end
  endfunction

  function automatic logic [8:0] watch_expected(longint position);
    StreamCheck stream = link.streams[watch_port];
    return stream.padded[position - stream.base];
  endfunction

  // Lane of the first difference from the expected stream, or LANES, with
  // SF removed on both sides. Only the mismatch report uses it.
  function automatic int watch_follow(slot_t slot, inout longint position);
    StreamCheck stream = link.streams[watch_port];
    for (int l = 0; l < LANES; l++) begin
      if (slot[l] == SYMBOL_SF)
        continue;
      while (position < stream.produced() && watch_expected(position) == SYMBOL_SF)
        position++;
      if (position >= stream.produced() || watch_expected(position) != slot[l])
        return l;
      position++;
    end
    return LANES;
  endfunction

  // A restart puts the first symbol of one of the next lines on lane 0
  function automatic bit watch_line_start(slot_t slot);
    StreamCheck stream = link.streams[watch_port];
    int         tried = 0;
    foreach (stream.lines[i]) begin
      longint position = stream.lines[i].first;
      bit     stuff = 1'b0;
      if (stream.lines[i].begun < watch_after)
        continue;
      if (tried == 3)
        break;
      tried++;
      if (slot[0] == watch_expected(position) && stream.step(position, stuff, slot)) begin
        watch_next    = position;
        watch_stuff   = 1'b0;
        watch_origin  = stream.lines[i].first;
        watch_state   = WATCH_STRICT;
        watch_restart = 1'b0;
        watch_starts++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string watch_place(longint position);
    StreamCheck stream = link.streams[watch_port];
    int         index;
    while (position < stream.produced() && watch_expected(position) == SYMBOL_SF)
      position++;
    if (position >= stream.produced())
      return "nothing produced yet";
    index = stream.line_at(position);
    if (index < 0)
      return $sformatf("%03h", watch_expected(position));
    return $sformatf("%03h (line %0d, symbol %0d)", watch_expected(position), stream.lines[index].number,
                     position - stream.lines[index].first);
  endfunction

  function automatic void watch_slot(slot_t slot);
    StreamCheck stream = link.streams[watch_port];
    longint     position = watch_next;
    bit         stuff = watch_stuff;
    int         lane;

    // An all-SF slot may carry the SF padding of a line
    if (slot == same_symbol(SYMBOL_SF)) begin
      if (watch_state == WATCH_STRICT)
        void'(stream.step(watch_next, watch_stuff, slot));
      return;
    end

    watch_data++;
    case (watch_state)
      WATCH_OFF:
        mismatch($sformatf("stream %0d: data slot %s before the port was enabled", watch_port, slot_text(slot)));
      WATCH_STRICT: begin
        if (stream.step(position, stuff, slot)) begin
          watch_next  = position;
          watch_stuff = stuff;
        end else if (!(watch_restart && watch_line_start(slot))) begin
          position = watch_next;
          lane = watch_follow(slot, position);
          if (lane == LANES)
            mismatch($sformatf("stream %0d: data slot %s pads with SF before the end of a line, expected %s",
                               watch_port, slot_text(slot), watch_place(watch_next)));
          else
            mismatch($sformatf("stream %0d: data slot %s, lane %0d breaks the order, expected %s%s", watch_port,
                               slot_text(slot), lane, watch_place(position),
                               watch_restart ? " or a line start on lane 0" : ""));
          watch_state = WATCH_LOST;
        end
      end
      default: begin
        if (!watch_line_start(slot) && watch_state == WATCH_START) begin
          mismatch($sformatf("stream %0d: first data slot %s after PORT_EN was set is no line start on lane 0",
                             watch_port, slot_text(slot)));
          watch_state = WATCH_LOST;
        end
      end
    endcase
  endfunction

  // Before the write that sets the port's PORT_EN bit
  function automatic void watch_enable();
    watch_after   = $realtime;
    watch_restart = 1'b1;
    if (watch_state == WATCH_OFF)
      watch_state = WATCH_START;
  endfunction

  task automatic watch_wait_loaded(longint loads_before);
    realtime limit = $realtime + 20.0 * MTP_NS;
    while (watch_loads == loads_before && $realtime < limit)
      #(MTP_NS);
    if (watch_loads == loads_before)
      mismatch("no ACT sequence and table switch on the link");
    expect_reg(0, REG_ALLOC_TRIGGER, 32'h0);
  endtask

  task automatic watch_wait_start(longint starts_before, realtime limit_ns);
    realtime limit = $realtime + limit_ns;
    while (watch_starts == starts_before && $realtime < limit)
      @(negedge link_clk);
    if (watch_starts == starts_before)
      mismatch($sformatf("stream %0d: no line start within %0.0f ns of setting PORT_EN", watch_port, limit_ns));
  endtask

  // Every line that ended at the input more than bound_ns ago must have been
  // sent up to its closing BS and VB-ID. Each late line is reported once.
  function automatic void watch_overdue(realtime bound_ns);
    StreamCheck stream = link.streams[watch_port];
    if (watch_state != WATCH_STRICT)
      return;
    foreach (stream.lines[i]) begin
      longint finish = stream.lines[i].first + stream.lines[i].length;
      if (!stream.lines[i].complete || stream.lines[i].ended + bound_ns > $realtime)
        break;
      if (stream.lines[i].first < watch_origin || stream.lines[i].number <= watch_overdue_line)
        continue;
      if (finish > watch_next) begin
        longint unsent = finish - watch_next;
        for (longint p = watch_next; p < finish; p++)
          if (watch_expected(p) == SYMBOL_SF)
            unsent--;
        mismatch($sformatf("stream %0d: line %0d ended at the input at %0.1f ns, and %0.0f ns later its last %0d symbols, up to its closing BS and VB-ID, are still unsent",
                           watch_port, stream.lines[i].number, stream.lines[i].ended, $realtime - stream.lines[i].ended,
                           unsent));
        watch_overdue_line = stream.lines[i].number;
      end
    end
  endfunction

  // ===========================================================================
  // Runs on the stream watch
  // ===========================================================================

  // The port's PORT_EN cleared 40 times while its stream is read, then set
  // again 0 to 400 ns later. The moment moves across the line, whose active
  // part is nine tenths of it, so most closes meet a stream being read.
  task automatic run_close_during_read(int port);
    int      counts [8] = '{default: 0};
    realtime line_ns = 400 / 2 * RX_PERIOD;
    realtime begun = $realtime;
    realtime start_limit;
    longint  starts;

    start_source(port, make_format(400, 364, 8, 12, 120, 110, 2, 2), 6000.0);
    power_up();
    link_taking = 1'b0;
    watch_port  = port;

    counts[port] = 50;
    build_table(counts);
    write_table();
    set_override(port, 50 * 4096);
    watch_enable();
    set_enables(8'h01 << port, 1'b1);
    trigger_table();
    watch_wait_loaded(0);

    // A restart can wait through the vertical blank
    start_limit = (120 - 110 + 2) * line_ns;
    watch_wait_start(0, begun + 6000.0 + 2 * line_ns - $realtime);
    for (int trial = 0; trial < 40; trial++) begin
      settle((trial * 137) % 701);
      set_enables(8'h00, 1'b1);
      settle((trial * 59) % 401);
      starts = watch_starts;
      watch_enable();
      set_enables(8'h01 << port, 1'b1);
      watch_wait_start(starts, start_limit);
    end

    // The last line leaves up to its closing VB-ID, and only SF stays behind
    settle(2 * line_ns);
    source[port].stop_video();
    settle(3000.0);
    if (watch_state == WATCH_STRICT) begin
      longint unsent = 0;
      for (longint p = watch_next; p < link.streams[port].produced(); p++)
        if (watch_expected(p) != SYMBOL_SF)
          unsent++;
      if (unsent > 0)
        mismatch($sformatf("stream %0d: %0d symbols never sent after the source stopped", port, unsent));
    end
    $display("stream %0d: %0d data slots, %0d line starts", port, watch_data, watch_starts);
  endtask

  // Lines of 27 pixels fill 12 words each, so the first line's frame BS and
  // VB-ID leave every frame with 3 symbols over a multiple of four. The port
  // drains far faster than it fills, so each line's closing BS and VB-ID
  // must leave soon after the line ends. The 2 us bound is 25 MTPs (79 ns
  // each) for a stream that gets 10 data slots in every MTP, which leaves
  // ample room for the port's pipeline and the 16-word output FIFO.
  task automatic run_frame_end_delay(int port);
    int      counts [8] = '{default: 0};
    realtime video = $realtime + 5000.0;
    realtime frame_ns = 33 * 120 / 2 * RX_PERIOD;

    start_source(port, short_format(27, 33, 3), video - $realtime);
    power_up();
    link_taking = 1'b0;
    watch_port  = port;

    counts[port] = 10;
    build_table(counts);
    write_table();
    set_override(port, 10 * 4096);
    watch_enable();
    set_enables(8'h01 << port, 1'b1);
    trigger_table();
    watch_wait_loaded(0);

    // Most frames end with one to three symbols over a whole slot
    while ($realtime < video + 5 * frame_ns) begin
      settle(100.0);
      watch_overdue(2000.0);
    end
    source[port].stop_video();
    settle(2500.0);
    watch_overdue(2000.0);
    if (watch_starts != 1)
      mismatch($sformatf("stream %0d: %0d line starts after the enable, expected 1", port, watch_starts));
    $display("stream %0d: %0d data slots", port, watch_data);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  string   test_name;
  realtime watchdog_ns = 150000.0;
  bit      watchdog_set = 1'b0;
  real     period_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_stream=%d", link.trace_stream));
    // The first clock's period comes with every run; each clock keeps its own
    void'($value$plusargs("period_ns=%f", period_ns));
    // The drop count of rate_buffers needs about 300 us
    if (test_name == "rate_buffers")
      watchdog_ns = 400000.0;
    watchdog_set = 1'b1;
    #0;

    case (test_name)
      "workload":      run_workload();
      "long_lines":    run_long_lines();
      "frame_4k60":    run_frame_4k60();
      "two_4k50":      run_two_4k50();
      // The design's bench may have twelve runs at most, so the table
      // interrupt test and the two stream watch runs share runs of others.
      // There the watch follows port 5, a stream that the standalone runs
      // leave out.
      "port_restart": begin
        run_port_restart();
        close_run();
        run_close_during_read(5);
      end
      "config_closed": begin
        run_config_closed();
        run_table_irq();
      end
      "table_irq":     run_table_irq();
      "resets":        run_resets();
      "leftover": begin
        run_leftover();
        close_run();
        run_frame_end_delay(5);
      end
      "rate_buffers":  run_rate_buffers();
      "rate_windows":  run_rate_windows();
      "high_water":    run_high_water();
      "region_timing": run_region_timing();
      "close_during_read": run_close_during_read(0);
      "frame_end_delay":   run_frame_end_delay(0);
      default:         mismatch($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    link.finish();
    $display("link: %0d words, %0d MTPs, %0d ACT sequences, %0d table loads, %0d floor checks",
             link.words, link.mtps, link.act_sequences, link.table_loads, link.floor_checks);
    for (int n = 0; n < 8; n++)
      if (link.streams[n].data_slots > 0)
        $display("stream %0d: %0d data slots, %0d stuff slots, %0d position searches", n,
                 link.streams[n].data_slots, link.streams[n].stuff_slots, link.streams[n].resyncs);
    if (ring.errors != 0)
      mismatch($sformatf("%0d ring errors", ring.errors));
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", mismatches);
      $error("%0d mismatches", mismatches);
    end
    $finish;
  endtask

  // Stop early once the first mismatches are on record
  always @(negedge ring_clk)
    if (mismatches >= report_limit) begin
      $display("BENCH FAIL: stopped after %0d mismatches", mismatches);
      $error("%0d mismatches", mismatches);
      $finish;
    end

  initial begin
    wait (watchdog_set);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.0f ns in test %s", $realtime, test_name);
    $error("watchdog");
    $finish;
  end

endmodule
