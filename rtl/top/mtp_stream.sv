// ===========================================================================
// mtp_stream.sv
// Prefetch queue and fill state of one stream
// ===========================================================================

module mtp_stream #(
  parameter int QUEUE_WORDS = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_run,
  input  logic [17:0]                  rate,
  input  logic                         pair_counted,
  input  logic                         slot_valid,
  input  logic                         slot_header,
  input  logic                         slot_new_table,
  input  logic                         slot_owned,
  output logic                         claim,
  output logic                         flush,
  output logic [QUEUE_WORDS-1:0]       read_select,
  output logic [2:0]                   read_offset,
  output logic [QUEUE_WORDS-1:0][62:0] queue_words,
  output logic                         rb_rd_req,
  input  logic                         rb_rd_valid,
  input  logic [63:0]                  rb_rd_data,
  input  logic [8:0]                   rb_level,
  output logic                         parity_error
);

  localparam int RESERVE_BITS = $clog2(QUEUE_WORDS + 1);
  localparam int SYMBOL_BITS  = $clog2(7 * QUEUE_WORDS + 1);
  localparam int HIGH_WATER   = 128;

  localparam logic [8:0] BS      = 9'h1BC;
  localparam logic [8:0] STUFF   = 9'h1F7;
  localparam logic [8:0] VB_LINE = 9'h000;

  localparam logic [RESERVE_BITS-1:0] RESERVE_FULL = RESERVE_BITS'(QUEUE_WORDS);

  logic clear;

  // The clear is registered, because port_run comes from the gate control
  // across the core and reaches most registers here.
  always_ff @(posedge clk) begin
    clear <= rst | ~port_run;
  end

  // ---------------------------------------------------------------------------
  // Refill requests
  // ---------------------------------------------------------------------------

  logic [3:1]              request_age;
  logic [1:0]              requests_unseen;
  logic                    buffer_ready;
  logic                    request_next;
  logic                    arrival;
  logic [RESERVE_BITS-1:0] reserved;
  logic                    pop;

  // A request shows in rb_level two cycles later
  assign requests_unseen = {1'b0, rb_rd_req} + {1'b0, request_age[1]};
  assign buffer_ready    = rb_level > {7'd0, requests_unseen};
  assign request_next    = ((reserved < RESERVE_FULL) | pop) & buffer_ready;

  // Data returns three cycles after the request. The write is not gated by
  // port_run, because the count and the claim follow the registered clear
  // and can still take a word in the cycle in which port_run falls.
  assign arrival = rb_rd_valid & request_age[3];

  // Request pipeline
  always_ff @(posedge clk) begin
    if (clear) begin
      rb_rd_req   <= 1'b0;
      request_age <= '0;
      reserved    <= '0;
    end else begin
      rb_rd_req   <= request_next;
      request_age <= {request_age[2:1], rb_rd_req};
      reserved    <= reserved + RESERVE_BITS'(request_next) - RESERVE_BITS'(pop);
    end
  end

  // Parity of every word read
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      assert ($isunknown(rst) || !(request_age[3] && !clear) || rb_rd_valid);
      parity_error <= arrival & (^rb_rd_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch queue
  // ---------------------------------------------------------------------------

  logic [QUEUE_WORDS-1:0] write_select;

  // Write pointer
  always_ff @(posedge clk) begin
    if (clear) begin
      write_select <= QUEUE_WORDS'(1);
    end else if (arrival) begin
      write_select <= {write_select[QUEUE_WORDS-2:0], write_select[QUEUE_WORDS-1]};
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int word = 0; word < QUEUE_WORDS; word++) begin
      if (arrival && write_select[word]) begin
        queue_words[word] <= rb_rd_data[62:0];
      end
    end
  end

  logic newest_end;

  // Newest word ends a line, with its closing VB-ID or SF padding last
  always_ff @(posedge clk) begin
    if (clear) begin
      newest_end <= 1'b0;
    end else if (arrival) begin
      newest_end <= (rb_rd_data[62:54] == STUFF)
                  | (rb_rd_data[62:54] == VB_LINE && rb_rd_data[53:45] == BS);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill budget
  // ---------------------------------------------------------------------------

  logic [6:0]  budget;
  logic [6:0]  budget_next;
  logic        budget_left;
  logic        budget_left_next;
  logic [11:0] fraction;
  logic [11:0] fraction_next;
  logic [17:0] rate_sample;
  logic [17:6] rate_upper;
  logic [6:0]  low_sum;
  logic [11:6] fraction_upper;
  logic [12:0] fraction_sum;
  logic [5:0]  rate_whole;

  // The rate comes from far away and is first taken into a register here.
  // The fraction sum for a header is then formed over the two cycles before
  // it, low half first, from one sample of the rate and the fraction.
  // Headers are at least 64 cycles apart, so only a clear can change the
  // fraction in that time, and a clear loads both stages as for a zero
  // fraction.
  always_ff @(posedge clk) begin
    if (clear) begin
      low_sum        <= {1'b0, rate_sample[5:0]};
      fraction_upper <= '0;
      fraction_sum   <= {1'b0, rate_sample[11:0]};
    end else begin
      low_sum        <= {1'b0, rate_sample[5:0]} + {1'b0, fraction[5:0]};
      fraction_upper <= fraction[11:6];
      fraction_sum   <= {{1'b0, rate_upper[11:6]} + {1'b0, fraction_upper} + {6'd0, low_sum[6]}, low_sum[5:0]};
    end
    rate_sample <= rate;
    rate_upper  <= rate_sample[17:6];
    rate_whole  <= rate_upper[17:12];
  end

  // Each owned slot uses one unit of budget, also when it leaves as stuff.
  // The claim reads a flag of a nonzero budget, formed beside the budget
  // from the same cases rather than from its sum.
  always_comb begin
    budget_next      = budget;
    fraction_next    = fraction;
    budget_left_next = budget_left;
    if (slot_valid && slot_header) begin
      if (slot_new_table) begin
        {budget_next, fraction_next} = {1'b0, rate_sample};
        budget_left_next             = rate_sample[17:12] != '0;
      end else begin
        budget_next      = {1'b0, rate_whole} + {6'd0, fraction_sum[12]};
        fraction_next    = fraction_sum[11:0];
        budget_left_next = (rate_whole != '0) | fraction_sum[12];
      end
    end else if (slot_valid && slot_owned && budget_left) begin
      budget_next      = budget - 1'b1;
      budget_left_next = budget != 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      budget      <= '0;
      fraction    <= '0;
      budget_left <= 1'b0;
    end else begin
      budget      <= budget_next;
      fraction    <= fraction_next;
      budget_left <= budget_left_next;
    end
  end

  // ---------------------------------------------------------------------------
  // High-water mark
  // ---------------------------------------------------------------------------

  logic [9:0]             words_outside;
  logic [12:0]            symbols_held;
  logic [SYMBOL_BITS-1:0] symbols;
  logic [2:0]             above_mark;
  logic                   claim_last;
  logic [1:0]             claims_unseen;
  logic                   high_water;

  // A word requested two cycles ago is in neither rb_level nor symbols
  assign words_outside = {1'b0, rb_level} + {9'd0, request_age[2]};
  assign symbols_held  = {words_outside, 3'b000} - {3'b000, words_outside} + 13'(symbols);

  // The held count of the cycle in which a pair is counted misses the claims
  // of the previous pair, which fall in that cycle and the next. The count is
  // compared for none, one and two of them, and the pair's mark is chosen a
  // cycle later once both claims are known.
  assign claims_unseen = {1'b0, claim_last} + {1'b0, claim};

  always_ff @(posedge clk) begin
    if (clear) begin
      above_mark <= '0;
      claim_last <= 1'b0;
      high_water <= 1'b0;
    end else begin
      above_mark[0] <= symbols_held > 13'(HIGH_WATER);
      above_mark[1] <= symbols_held > 13'(HIGH_WATER + 4);
      above_mark[2] <= symbols_held > 13'(HIGH_WATER + 8);
      claim_last    <= claim;
      if (pair_counted) begin
        high_water <= above_mark[claims_unseen];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Claims and funnel position
  // ---------------------------------------------------------------------------

  logic few;
  logic stocked;

  // Fewer than four symbols are always the tail of the newest word. When
  // that word ends a line they are sent padded with SF, and the next word
  // starts on lane 0. No slot is claimed while clear is high, because the
  // rate buffer may be in reset and the word counted for that cycle lost.
  assign few     = symbols < SYMBOL_BITS'(4);
  assign stocked = ~clear & (~few | (newest_end & (symbols != '0)));

  assign claim = slot_valid & slot_owned & (budget_left | high_water) & stocked;
  assign flush = claim & few;
  assign pop   = claim & (read_offset >= 3'd3);

  // A word is counted from the cycle in which its data returns, a cycle
  // before it is in the queue. This is safe because a slot claimed then
  // reads the queue one cycle later.
  always_ff @(posedge clk) begin
    if (clear) begin
      symbols <= '0;
    end else begin
      case ({request_age[2], claim})
        2'b10:   symbols <= symbols + SYMBOL_BITS'(7);
        2'b01:   symbols <= few ? '0 : symbols - SYMBOL_BITS'(4);
        2'b11:   symbols <= few ? SYMBOL_BITS'(7) : symbols + SYMBOL_BITS'(3);
        default: symbols <= symbols;
      endcase
    end
  end

  // Funnel position
  always_ff @(posedge clk) begin
    if (clear) begin
      read_offset <= '0;
    end else if (claim) begin
      if (pop) begin
        read_offset <= few ? 3'd0 : read_offset - 3'd3;
      end else begin
        read_offset <= read_offset + 3'd4;
      end
    end
  end

  // Read pointer
  always_ff @(posedge clk) begin
    if (clear) begin
      read_select <= QUEUE_WORDS'(1);
    end else if (pop) begin
      read_select <= {read_select[QUEUE_WORDS-2:0], read_select[QUEUE_WORDS-1]};
    end
  end

endmodule
