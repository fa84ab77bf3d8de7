// ===========================================================================
// port_write.sv
// Rate-buffer write port with parity and credits
// ===========================================================================

module port_write (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [62:0] word,
  output logic        word_ready,
  output logic        rb_wr_valid,
  output logic [63:0] rb_wr_data,
  input  logic        rb_credit
);

  logic [2:0] credits;
  logic [2:0] next_credits;
  logic       send;

  // Credits
  assign send = word_valid & word_ready;

  always_comb begin
    next_credits = credits;
    if (send && !rb_credit) begin
      next_credits = credits - 3'd1;
    end else if (!send && rb_credit) begin
      next_credits = credits + 3'd1;
    end
  end

  // word_ready is kept as a flop to keep it off the formatter's long path
  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= 3'd4;
      word_ready <= 1'b1;
    end else begin
      credits    <= next_credits;
      word_ready <= next_credits != 3'd0;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_wr_valid <= 1'b0;
    end else begin
      rb_wr_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rb_wr_data <= {^word, word};
    end
  end

endmodule
