// ===========================================================================
// payload_calc.sv
// Measured stream rate in slots per MTP
// ===========================================================================

module payload_calc (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       port_run,
  input  logic             mtp_start,
  input  logic [7:0]       rate_line,
  input  logic [7:0]       rate_first,
  input  logic [7:0][13:0] rate_symbols,
  output logic [7:0][17:0] rate_measured,
  output logic [7:0]       rate_valid
);

  localparam logic [19:0] MTP_LIMIT = '1;
  localparam logic [17:0] RATE_MAX  = 18'h3FFFF;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // Line starts and MTP starts are taken into local flops together, so the
  // window sees them in the same order a cycle later.
  logic             mtp_seen;
  logic [7:0]       line_seen;
  logic [7:0]       first_seen;
  logic [7:0][13:0] symbols_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      mtp_seen  <= 1'b0;
      line_seen <= 8'd0;
    end else begin
      mtp_seen  <= mtp_start;
      line_seen <= rate_line;
    end
    first_seen   <= rate_first;
    symbols_seen <= rate_symbols;
  end

  // ---------------------------------------------------------------------------
  // Line windows
  // ---------------------------------------------------------------------------

  logic [7:0]       window_open;
  logic [7:0]       window_spoiled;
  logic [7:0][5:0]  line_count;
  logic [7:0]       line_last;
  logic [7:0][19:0] mtp_sum;
  logic [7:0]       mtp_full;
  logic [7:0]       window_start;
  logic [7:0]       window_end;
  logic [7:0]       window_kept;
  logic [7:0]       result_pending;
  logic [7:0][19:0] result_symbols;
  logic [7:0][19:0] result_mtps;
  logic [7:0]       divider_take;

  // The symbols reported at a line start belong to the line before, so the
  // line start that opens a window adds nothing and the one that ends it adds
  // its count.
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      window_end[port]   = line_seen[port] & window_open[port] & line_last[port];
      window_start[port] = line_seen[port] & (~window_open[port] | line_last[port]);
      window_kept[port]  = window_end[port] & ~window_spoiled[port] & ~first_seen[port];
    end
  end

  // Line count and MTP count
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (window_start[port]) begin
        window_spoiled[port] <= 1'b0;
        line_count[port]     <= '0;
        line_last[port]      <= 1'b0;
        mtp_sum[port]        <= '0;
        mtp_full[port]       <= 1'b0;
      end else begin
        if (line_seen[port]) begin
          window_spoiled[port] <= window_spoiled[port] | first_seen[port];
          line_count[port]     <= line_count[port] + 1'b1;
          line_last[port]      <= line_count[port] == 6'd62;  // count reaches 63
        end

        // Saturation is kept in a flag, which takes the 20-bit compare off
        // the count enable.
        if (mtp_seen && !mtp_full[port]) begin
          mtp_sum[port]  <= mtp_sum[port] + 1'b1;
          mtp_full[port] <= mtp_sum[port] == MTP_LIMIT - 1'b1;
        end
      end

      if (window_end[port]) begin
        result_mtps[port] <= mtp_sum[port];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sum
  // ---------------------------------------------------------------------------

  // The 20-bit sum is added in two halves over two cycles, the low half
  // first. The result is taken in the cycle after the high half and the sum
  // is cleared then. The next line start is hundreds of cycles away.
  logic [7:0]       add_high;
  logic [7:0]       add_carry;
  logic [7:0][3:0]  add_upper;
  logic [7:0][9:0]  sum_low;
  logic [7:0][9:0]  sum_high;
  logic [7:0]       close_high;
  logic [7:0]       close_take;
  logic [7:0]       kept_high;
  logic [7:0]       kept_take;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      add_high[port] <= line_seen[port] & window_open[port];
      if (line_seen[port] && !window_open[port]) begin
        sum_low[port]  <= '0;
        sum_high[port] <= '0;
      end else if (line_seen[port]) begin
        {add_carry[port], sum_low[port]} <= {1'b0, sum_low[port]} + {1'b0, symbols_seen[port][9:0]};
        add_upper[port] <= symbols_seen[port][13:10];
      end else if (add_high[port]) begin
        sum_high[port] <= sum_high[port] + {6'd0, add_upper[port]} + {9'd0, add_carry[port]};
      end else if (close_take[port]) begin
        sum_low[port]  <= '0;
        sum_high[port] <= '0;
      end

      if (close_take[port]) begin
        result_symbols[port] <= {sum_high[port], sum_low[port]};
      end
    end
  end

  // Window and result flags
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (rst || !port_run[port]) begin
        window_open[port]    <= 1'b0;
        close_high[port]     <= 1'b0;
        close_take[port]     <= 1'b0;
        kept_high[port]      <= 1'b0;
        kept_take[port]      <= 1'b0;
        result_pending[port] <= 1'b0;
      end else begin
        window_open[port]    <= window_open[port] | line_seen[port];
        close_high[port]     <= window_end[port];
        close_take[port]     <= close_high[port];
        kept_high[port]      <= window_kept[port];
        kept_take[port]      <= kept_high[port];
        result_pending[port] <= kept_take[port] | (result_pending[port] & ~divider_take[port]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequential divider
  // ---------------------------------------------------------------------------

  // rate = floor(1024 S / M). The quotient is saturated when S >= 256 M, and
  // otherwise its top twelve bits are zero, so the remainder starts from
  // S[19:8] and 18 steps shift in S[7:0] followed by ten zeros.
  logic        divider_busy;
  logic [2:0]  divider_port;
  logic [4:0]  divider_step;
  logic [19:0] remainder;
  logic [19:0] divisor;
  logic [7:0]  dividend_low;
  logic [16:0] quotient;
  logic        saturated;
  logic [2:0]  next_port;
  logic [20:0] trial;
  logic [19:0] difference;
  logic        fits;

  // Lowest pending port
  always_comb begin
    next_port = '0;
    for (int port = 7; port >= 0; port--) begin
      if (result_pending[port]) begin
        next_port = 3'(port);
      end
    end
  end

  assign divider_take = (divider_busy || result_pending == '0) ? 8'd0 : 8'd1 << next_port;

  // Restoring step, or the saturation test in step 0
  assign trial      = (divider_step == '0) ? {1'b0, remainder} : {remainder, dividend_low[7]};
  assign fits       = trial >= {1'b0, divisor};
  assign difference = trial[19:0] - divisor;

  // Divider control
  always_ff @(posedge clk) begin
    if (rst) begin
      divider_busy <= 1'b0;
    end else if (divider_take != '0) begin
      divider_busy <= 1'b1;
    end else if (divider_busy && (divider_step == 5'd18 || !port_run[divider_port])) begin
      divider_busy <= 1'b0;
    end
  end

  // Divider datapath
  always_ff @(posedge clk) begin
    if (divider_take != '0) begin
      divider_port <= next_port;
      divider_step <= '0;
      remainder    <= {8'd0, result_symbols[next_port][19:8]};
      divisor      <= result_mtps[next_port];
      dividend_low <= result_symbols[next_port][7:0];
    end else if (divider_busy) begin
      divider_step <= divider_step + 1'b1;
      if (divider_step == '0) begin
        saturated <= fits;
      end else begin
        dividend_low <= {dividend_low[6:0], 1'b0};
        quotient     <= {quotient[15:0], fits};
        remainder    <= fits ? difference : trial[19:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rate registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (rst || !port_run[port]) begin
        rate_measured[port] <= '0;
        rate_valid[port]    <= 1'b0;
      end else if (divider_busy && divider_step == 5'd18 && divider_port == 3'(port)) begin
        rate_measured[port] <= saturated ? RATE_MAX : {quotient[16:0], fits};
        rate_valid[port]    <= 1'b1;
      end
    end
  end

endmodule
