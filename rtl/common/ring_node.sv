// ===========================================================================
// ring_node.sv
// Register ring node with posted bridge access
// ===========================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  output logic        loc_wr,
  output logic        loc_rd,
  output logic [7:0]  loc_addr,
  output logic [31:0] loc_wdata,
  input  logic [31:0] loc_rdata,
  input  logic        loc_err,
  output logic        br_req,
  output logic        br_write,
  output logic [7:0]  br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  input  logic        br_err,
  output logic        wr_timeout
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] CODE_WRITE    = 4'h1;
  localparam logic [3:0] CODE_READ     = 4'h2;
  localparam logic [3:0] CODE_COLLECT  = 4'h3;
  localparam logic [3:0] CODE_ACK      = 4'h4;
  localparam logic [3:0] CODE_BUSY     = 4'h5;
  localparam logic [3:0] CODE_DATA     = 4'h6;
  localparam logic [3:0] CODE_NOTREADY = 4'h7;
  localparam logic [3:0] CODE_TIMEOUT  = 4'h8;
  localparam logic [3:0] CODE_ERROR    = 4'h9;

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------

  logic       in_frame;
  logic [2:0] position;
  logic       symbol_valid;
  logic [2:0] symbol_index;
  logic       frame_last;

  always_comb begin
    symbol_valid = 1'b0;
    symbol_index = 3'd0;
    if (ring_in[8]) begin
      symbol_valid = 1'b1;
    end else if (in_frame && position != 3'd5) begin
      symbol_valid = 1'b1;
      symbol_index = position + 3'd1;
    end
  end

  assign frame_last = symbol_valid & (symbol_index == 3'd5);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      position <= 3'd0;
    end else begin
      in_frame <= symbol_valid & ~frame_last;
      position <= symbol_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Node state
  // ---------------------------------------------------------------------------

  logic        result_valid;
  logic [3:0]  result_code;
  logic [31:0] result_data;
  logic        ack_sync;
  logic        bridge_open;
  logic        bridge_draining;
  logic [7:0]  wait_count;
  logic        read_open;

  assign read_open = bridge_open & ~br_write;

  // ---------------------------------------------------------------------------
  // Answer at symbol 0
  // ---------------------------------------------------------------------------

  logic       addressed;
  logic [3:0] answer;
  logic       command_accepted;

  assign addressed = ring_in[8] & (ring_in[7:4] == 4'd0);

  always_comb begin
    answer           = ring_in[3:0];
    command_accepted = 1'b0;
    if (addressed) begin
      // The address arrives only after symbol 0 has left, so an open bridge
      // refuses local accesses as well as remote ones.
      case (ring_in[3:0])
        CODE_WRITE: begin
          if (bridge_open) begin
            answer = CODE_BUSY;
          end else begin
            answer           = CODE_ACK;
            command_accepted = 1'b1;
          end
        end
        CODE_READ: begin
          if (bridge_open || result_valid) begin
            answer = CODE_BUSY;
          end else begin
            answer           = CODE_ACK;
            command_accepted = 1'b1;
          end
        end
        CODE_COLLECT: begin
          if (result_valid) begin
            answer           = result_code;
            command_accepted = 1'b1;
          end else if (read_open) begin
            answer = CODE_NOTREADY;
          end else begin
            answer = CODE_ERROR;
          end
        end
        default: begin
          answer = ring_in[3:0];
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame capture
  // ---------------------------------------------------------------------------

  logic [3:0]  frame_command;
  logic        frame_draining;
  logic        frame_data_answer;
  logic [7:0]  answer_byte;
  logic [7:0]  frame_address;
  logic [23:0] frame_data;
  logic        execute;
  logic        execute_local;
  logic        execute_remote;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_command     <= 4'd0;
      frame_draining    <= 1'b0;
      frame_data_answer <= 1'b0;
    end else if (ring_in[8]) begin
      frame_command     <= command_accepted ? ring_in[3:0] : 4'd0;
      frame_draining    <= bridge_draining;
      frame_data_answer <= addressed & (answer == CODE_DATA) & (ring_in[3:0] == CODE_COLLECT);
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && symbol_index == 3'd1) begin
      frame_address <= ring_in[7:0];
    end
    if (symbol_valid && symbol_index == 3'd2) begin
      frame_data[7:0] <= ring_in[7:0];
    end
    if (symbol_valid && symbol_index == 3'd3) begin
      frame_data[15:8] <= ring_in[7:0];
    end
    if (symbol_valid && symbol_index == 3'd4) begin
      frame_data[23:16] <= ring_in[7:0];
    end
  end

  // A frame is carried out as its last symbol arrives, so a frame cut by a
  // new symbol 0 never acts.
  assign execute        = frame_last & ~rst;
  assign execute_local  = frame_address[7:6] == 2'b00;
  assign execute_remote = execute & ~execute_local
                        & (frame_command == CODE_WRITE || frame_command == CODE_READ);

  // ---------------------------------------------------------------------------
  // Local access
  // ---------------------------------------------------------------------------

  assign loc_addr  = frame_address;
  assign loc_wdata = {ring_in[7:0], frame_data};
  assign loc_wr    = execute & execute_local & (frame_command == CODE_WRITE);
  assign loc_rd    = execute & execute_local & (frame_command == CODE_READ);

  // ---------------------------------------------------------------------------
  // Ring output
  // ---------------------------------------------------------------------------

  always_comb begin
    case (symbol_index)
      3'd2:    answer_byte = result_data[7:0];
      3'd3:    answer_byte = result_data[15:8];
      3'd4:    answer_byte = result_data[23:16];
      default: answer_byte = result_data[31:24];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out <= 9'd0;
    end else if (ring_in[8]) begin
      ring_out <= {1'b1, ring_in[7:4] - 4'd1, answer};
    end else if (frame_data_answer && symbol_valid && symbol_index >= 3'd2) begin
      ring_out <= {1'b0, answer_byte};
    end else begin
      ring_out <= ring_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridge source side
  // ---------------------------------------------------------------------------

  logic bridge_start;
  logic bridge_drop;
  logic bridge_done;
  logic request_raise;
  logic wait_over;
  logic drain_over;

  sync_2ff u_sync_ack (
    .clk (clk),
    .d   (br_ack),
    .q   (ack_sync)
  );

  // A remote access that met a draining bridge at symbol 0 is dropped, even
  // if the drain has ended by the time the frame is carried out.
  assign bridge_start = execute_remote & ~frame_draining;
  assign bridge_drop  = execute_remote & frame_draining;
  assign bridge_done  = bridge_open & br_req & ack_sync;
  assign wait_over    = bridge_open & ~bridge_done & (wait_count == 8'd255);
  assign drain_over   = bridge_draining & ~br_req & ~ack_sync;

  // The request waits for the acknowledge of the previous access to fall.
  assign request_raise = bridge_open & ~br_req & ~ack_sync & ~wait_over;

  // A timed-out request stays up until acknowledged, so the far side never
  // sees it withdrawn in the middle of its access.
  always_ff @(posedge clk) begin
    if (rst) begin
      br_req          <= 1'b0;
      bridge_open     <= 1'b0;
      bridge_draining <= 1'b0;
      wait_count      <= 8'd0;
    end else if (bridge_start) begin
      bridge_open <= 1'b1;
      wait_count  <= 8'd0;
    end else begin
      if (br_req && ack_sync) begin
        br_req <= 1'b0;
      end
      if (request_raise) begin
        br_req <= 1'b1;
      end
      if (bridge_done || wait_over) begin
        bridge_open <= 1'b0;
      end
      if (wait_over) begin
        bridge_draining <= 1'b1;
      end
      if (drain_over) begin
        bridge_draining <= 1'b0;
      end
      if (bridge_open) begin
        wait_count <= wait_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_start) begin
      br_write <= frame_command == CODE_WRITE;
      br_addr  <= frame_address;
      br_wdata <= {ring_in[7:0], frame_data};
    end
  end

  assign wr_timeout = (wait_over & br_write) | (bridge_drop & (frame_command == CODE_WRITE));

  // ---------------------------------------------------------------------------
  // Read result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_code  <= CODE_ERROR;
    end else if (execute && frame_command == CODE_COLLECT) begin
      result_valid <= 1'b0;
    end else if (loc_rd) begin
      result_valid <= 1'b1;
      result_code  <= loc_err ? CODE_ERROR : CODE_DATA;
    end else if (bridge_drop && frame_command == CODE_READ) begin
      result_valid <= 1'b1;
      result_code  <= CODE_ERROR;
    end else if (bridge_done && !br_write) begin
      result_valid <= 1'b1;
      result_code  <= br_err ? CODE_ERROR : CODE_DATA;
    end else if (wait_over && !br_write) begin
      result_valid <= 1'b1;
      result_code  <= CODE_TIMEOUT;
    end
  end

  always_ff @(posedge clk) begin
    if (loc_rd) begin
      result_data <= loc_rdata;
    end else if (bridge_done && !br_write) begin
      result_data <= br_rdata;
    end
  end

endmodule
