// ===========================================================================
// hdmi_deskew.sv
// Channel deskew at the end of control periods
// ===========================================================================

module hdmi_deskew (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [2:0][1:0][9:0] chars_in,
  input  logic [2:0]           locked_in,
  output logic [2:0][1:0][9:0] chars_out,
  output logic [1:0]           valid_out
);

  // Each channel is delayed by BASE_DELAY plus a skew delay of 0 to 4
  // characters. A new skew delay takes effect up to three cycles after the
  // first channel leaves its control period, and BASE_DELAY is chosen so that
  // the switch still falls inside the last eight control characters.
  localparam int BASE_DELAY = 6;
  localparam int MAX_SKEW   = 4;
  localparam int DEPTH      = BASE_DELAY + MAX_SKEW;
  localparam int MIN_RUN    = 8;

  function automatic logic is_token(logic [9:0] code);
    return code == 10'b1101010100
        || code == 10'b0010101011
        || code == 10'b0101010100
        || code == 10'b1010101011;
  endfunction

  logic [2:0][1:0]            control;
  logic [2:0][3:0]            run;
  logic [2:0]                 event_first;
  logic [2:0]                 event_second;
  logic                       collecting;
  logic                       age;
  logic [2:0]                 seen;
  logic [2:0][1:0]            position;
  logic [1:0]                 age_now;
  logic [2:0]                 arrived;
  logic [2:0][2:0]            position_now;
  logic                       active;
  logic                       complete;
  logic [2:0]                 earliest;
  logic [2:0]                 latest;
  logic [2:0][2:0]            delay;
  logic [2:0][DEPTH-1:0][9:0] history;
  logic [2:0][DEPTH/2-1:0]    history_valid;
  logic [2:0][1:0][9:0]       selected;
  logic [2:0][1:0]            selected_valid;

  // ---------------------------------------------------------------------------
  // End of control period per channel
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 2; j++) begin
        control[c][j] = locked_in[c] && is_token(chars_in[c][j]);
      end
      event_first[c]  = locked_in[c] && !control[c][0] && run[c] >= 4'(MIN_RUN);
      event_second[c] = control[c][0] && !control[c][1] && run[c] >= 4'(MIN_RUN - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (!control[c][1]) begin
          run[c] <= '0;
        end else if (!control[c][0]) begin
          run[c] <= 4'd1;
        end else if (run[c] >= 4'(MIN_RUN - 1)) begin
          run[c] <= 4'(MIN_RUN);
        end else begin
          run[c] <= run[c] + 4'd2;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival positions and new delays
  // ---------------------------------------------------------------------------

  // Positions count characters from the first character of the cycle in
  // which the earliest channel left its control period.
  always_comb begin
    age_now = collecting ? {1'b0, age} + 2'd1 : 2'd0;
    for (int c = 0; c < 3; c++) begin
      arrived[c] = seen[c] || event_first[c] || event_second[c];
      if (seen[c]) begin
        position_now[c] = {1'b0, position[c]};
      end else begin
        position_now[c] = {age_now, event_second[c] && !event_first[c]};
      end
    end
    active   = collecting || event_first != '0 || event_second != '0;
    complete = active && arrived == 3'b111;
  end

  always_comb begin
    earliest = position_now[0];
    latest   = position_now[0];
    for (int c = 1; c < 3; c++) begin
      if (position_now[c] < earliest) begin
        earliest = position_now[c];
      end
      if (position_now[c] > latest) begin
        latest = position_now[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      age        <= '0;
      seen       <= '0;
      position   <= '0;
      delay      <= '0;
    end else begin
      if (active && !complete && age_now != 2'd2) begin
        collecting <= 1'b1;
        age        <= age_now[0];
        seen       <= arrived;
        for (int c = 0; c < 3; c++) begin
          position[c] <= position_now[c][1:0];
        end
      end else begin
        collecting <= 1'b0;
        seen       <= '0;
      end
      if (complete && latest - earliest <= 3'(MAX_SKEW)) begin
        for (int c = 0; c < 3; c++) begin
          delay[c] <= latest - position_now[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delay lines
  // ---------------------------------------------------------------------------

  // Entry 0 is the newest character.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      history[c] <= {history[c][DEPTH-3:0], chars_in[c][0], chars_in[c][1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        history_valid[c] <= {history_valid[c][DEPTH/2-2:0], locked_in[c]};
      end
    end
  end

  // A delay above MAX_SKEW is never set. Reading through this loop keeps
  // every index inside the delay line.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      selected[c]       = history[c][BASE_DELAY-2 +: 2];
      selected_valid[c] = {history_valid[c][(BASE_DELAY-1)/2], history_valid[c][(BASE_DELAY-2)/2]};
      for (int d = 1; d <= MAX_SKEW; d++) begin
        if (delay[c] == 3'(d)) begin
          selected[c]       = history[c][BASE_DELAY-2+d +: 2];
          selected_valid[c] = {history_valid[c][(BASE_DELAY-1+d)/2], history_valid[c][(BASE_DELAY-2+d)/2]};
        end
      end
    end
  end

  // The older character of each selected pair goes first.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      chars_out[c][0] <= selected[c][1];
      chars_out[c][1] <= selected[c][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= '0;
    end else begin
      valid_out[0] <= selected_valid[0][1] && selected_valid[1][1] && selected_valid[2][1];
      valid_out[1] <= selected_valid[0][0] && selected_valid[1][0] && selected_valid[2][0];
    end
  end

endmodule
