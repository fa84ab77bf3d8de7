// ===========================================================================
// ring_master.sv
// Register ring driver and answer checker
// ===========================================================================

module ring_master
  import hdmi_model_pkg::*;
#(
  parameter int LATENCY        = 1,
  parameter int HOPS_DECREMENT = 1,
  // Rising ring_clk edges after ring_rst_n is released before the nodes act
  parameter int RESET_GUARD    = 3
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [8:0] ring_in,
  input  logic [8:0] ring_out
);

  // ===========================================================================
  // State
  // ===========================================================================

  typedef struct {
    logic [8:0] symbol;
    int         position;
    int         frame;
    bit         live;
  } ring_entry_t;

  logic [8:0]  send_queue [$];
  int          send_frames [$];
  int          driven_frame;
  ring_entry_t in_flight [$];

  int          errors;
  int          frames_sent;
  int          edges_since_reset;
  bit          idle_noise;
  int unsigned idle_state;

  // Answers by frame number
  logic [3:0]  answer_code [int];
  logic [31:0] answer_data [int];
  bit          answer_done [int];

  // Input-side frame tracking
  int          input_position;
  int          input_frame;

  // Output-side frame tracking
  int          output_frame;
  bit          output_addressed;
  logic [3:0]  output_code;

  initial begin
    ring_in           = 9'h000;
    driven_frame      = -1;
    errors            = 0;
    frames_sent       = 0;
    edges_since_reset = 0;
    idle_noise        = 1'b0;
    idle_state        = 32'h2545_F491;
    input_position    = 6;
    input_frame       = -1;
    output_frame      = -1;
    output_addressed  = 1'b0;
    output_code       = 4'h0;
  end

  // ===========================================================================
  // Driver
  // ===========================================================================

  function automatic logic [8:0] idle_symbol();
    if (!idle_noise)
      return 9'h000;
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return {1'b0, idle_state[7:0]};
  endfunction

  // Symbols change on the falling edge, half a cycle ahead of the sampling edge
  always @(negedge ring_clk) begin
    if (send_queue.size() > 0) begin
      ring_in      <= send_queue.pop_front();
      driven_frame <= send_frames.pop_front();
    end else begin
      ring_in      <= idle_symbol();
      driven_frame <= -1;
    end
  end

  // ===========================================================================
  // Checker
  // ===========================================================================

  function automatic bit node_addressed(logic [3:0] hops, logic [3:0] code);
    return int'(hops) < HOPS_DECREMENT && code inside {RING_WRITE, RING_READ, RING_COLLECT};
  endfunction

  function automatic bit answer_allowed(logic [3:0] command, logic [3:0] answer);
    if (command == RING_COLLECT)
      return answer inside {RING_DATA, RING_NOTREADY, RING_TIMEOUT, RING_ERROR};
    return answer inside {RING_ACK, RING_BUSY};
  endfunction

  task automatic fail(string message);
    errors++;
    $error("ring: %s", message);
  endtask

  always @(posedge ring_clk) begin
    ring_entry_t entry;
    ring_entry_t oldest;

    if (!ring_rst_n)
      edges_since_reset = 0;
    else if (edges_since_reset < 1000000)
      edges_since_reset++;

    // Input side
    entry.symbol = ring_in;
    entry.live   = edges_since_reset >= RESET_GUARD;
    if (!entry.live) begin
      input_position = 6;
    end else if (ring_in[8]) begin
      input_position = 0;
      input_frame    = driven_frame;
    end else if (input_position < 6) begin
      input_position++;
    end
    entry.position = (input_position < 6) ? input_position : -1;
    entry.frame    = (input_position < 6) ? input_frame : -1;
    in_flight.push_back(entry);

    // Output side, LATENCY edges later
    if (in_flight.size() > LATENCY) begin
      oldest = in_flight.pop_front();
      if (oldest.live && edges_since_reset >= LATENCY + RESET_GUARD)
        check_output(oldest, ring_out);
    end
  end

  task automatic check_output(ring_entry_t entry, logic [8:0] seen);
    logic [8:0] expected = entry.symbol;
    logic [3:0] hops;
    logic [3:0] code;

    if (entry.position == 0) begin
      hops             = entry.symbol[7:4];
      code             = entry.symbol[3:0];
      output_frame     = entry.frame;
      output_addressed = node_addressed(hops, code);
      expected         = {1'b1, 4'(hops - 4'(HOPS_DECREMENT)), code};
      output_code      = code;
      answer_data[entry.frame] = 32'h0;
      answer_done[entry.frame] = 1'b0;
      if (output_addressed) begin
        if (seen[8:4] !== expected[8:4] || !answer_allowed(code, seen[3:0]))
          fail($sformatf("frame %0d answered %03h for command %03h", entry.frame, seen, entry.symbol));
        output_code = seen[3:0];
        answer_code[entry.frame] = seen[3:0];
        return;
      end
      answer_code[entry.frame] = code;
    end

    if (entry.position >= 2 && entry.frame == output_frame && output_addressed && output_code == RING_DATA) begin
      answer_data[entry.frame][8*(entry.position-2) +: 8] = seen[7:0];
      if (seen[8] !== 1'b0)
        fail($sformatf("frame %0d data byte %0d is %03h", entry.frame, entry.position - 2, seen));
    end else if (seen !== expected) begin
      fail($sformatf("symbol %03h (frame %0d, position %0d) left as %03h, expected %03h",
                     entry.symbol, entry.frame, entry.position, seen, expected));
    end

    if (entry.position == 5 && entry.frame == output_frame)
      answer_done[entry.frame] = 1'b1;
  endtask

  // ===========================================================================
  // Frame tasks
  // ===========================================================================

  function automatic int edges_after_reset();
    return edges_since_reset;
  endfunction

  // Queue symbols for the next falling edges; the number of the first frame is returned
  task automatic send_symbols(input logic [8:0] symbols [$], output int frame);
    frame = frames_sent;
    foreach (symbols[i]) begin
      if (symbols[i][8])
        frames_sent++;
      send_queue.push_back(symbols[i]);
      send_frames.push_back(frames_sent - 1);
    end
  endtask

  task automatic send_frame(input logic [3:0] hops, input logic [3:0] code, input logic [7:0] address,
                            input logic [31:0] data, output int frame);
    logic [8:0] symbols [$];
    symbols.push_back({1'b1, hops, code});
    symbols.push_back({1'b0, address});
    for (int i = 0; i < 4; i++)
      symbols.push_back({1'b0, data[8*i +: 8]});
    send_symbols(symbols, frame);
  endtask

  // Waits until the frame has left the ring; a frame that no node answered keeps its code
  task automatic wait_answer(input int frame, output logic [3:0] answer, output logic [31:0] data);
    int limit = 6 + LATENCY + send_queue.size() + 64;
    answer = 4'h0;
    data   = 32'h0;
    repeat (limit) begin
      @(posedge ring_clk);
      if (answer_done.exists(frame) && answer_done[frame]) begin
        answer = answer_code[frame];
        data   = answer_data[frame];
        answer_code.delete(frame);
        answer_data.delete(frame);
        answer_done.delete(frame);
        return;
      end
    end
    fail($sformatf("no answer to frame %0d", frame));
  endtask

  task automatic command(input logic [3:0] hops, input logic [3:0] code, input logic [7:0] address,
                         input logic [31:0] data_in, output logic [3:0] answer, output logic [31:0] data_out);
    int frame;
    send_frame(hops, code, address, data_in, frame);
    wait_answer(frame, answer, data_out);
  endtask

  task automatic write_register(input logic [3:0] hops, input logic [7:0] address, input logic [31:0] data,
                                output logic [3:0] answer);
    logic [31:0] unused;
    command(hops, RING_WRITE, address, data, answer, unused);
  endtask

  task automatic post_read(input logic [3:0] hops, input logic [7:0] address, output logic [3:0] answer);
    logic [31:0] unused;
    command(hops, RING_READ, address, 32'h0, answer, unused);
  endtask

  task automatic collect(input logic [3:0] hops, output logic [3:0] answer, output logic [31:0] data);
    command(hops, RING_COLLECT, 8'h00, 32'h0, answer, data);
  endtask

  // READ, then COLLECT until the answer is not NOTREADY; a refused READ returns its answer
  task automatic read_register(input logic [3:0] hops, input logic [7:0] address, output logic [3:0] answer,
                               output logic [31:0] data, input int poll_limit = 400);
    data = 32'h0;
    post_read(hops, address, answer);
    if (answer != RING_ACK)
      return;
    for (int poll = 0; poll < poll_limit; poll++) begin
      collect(hops, answer, data);
      if (answer != RING_NOTREADY)
        return;
    end
    fail($sformatf("read of %02h still open after %0d collects", address, poll_limit));
  endtask

  // Same as read_register, and the answer must be DATA with the given value
  task automatic expect_register(input logic [3:0] hops, input logic [7:0] address, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [3:0]  answer;
    logic [31:0] data;
    read_register(hops, address, answer, data);
    if (answer != RING_DATA)
      fail($sformatf("read of %02h at hops %0d answered %0h", address, hops, answer));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("register %02h at hops %0d is %08h, expected %08h (mask %08h)",
                     address, hops, data, value, mask));
  endtask

  task automatic expect_write(input logic [3:0] hops, input logic [7:0] address, input logic [31:0] data,
                              input logic [3:0] expected = RING_ACK);
    logic [3:0] answer;
    write_register(hops, address, data, answer);
    if (answer != expected)
      fail($sformatf("write of %02h at hops %0d answered %0h, expected %0h", address, hops, answer, expected));
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0)
      @(posedge ring_clk);
    repeat (LATENCY + 2)
      @(posedge ring_clk);
  endtask

endmodule
