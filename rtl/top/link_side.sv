// ===========================================================================
// link_side.sv
// Link word register, idle word and underflow flag
// ===========================================================================

module link_side (
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        dp_ready,
  input  logic [71:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_pop,
  output logic [71:0] dp_data,
  output logic        underflow_toggle
);

  logic started;

  // The link reset stays out of the pop, which moves the read pointer. The
  // FIFO reads as empty from the first edge of the reset.
  assign fifo_pop = dp_ready & ~fifo_empty;

  // An empty FIFO counts as an underflow only after the first word
  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      dp_data          <= '0;
      started          <= 1'b0;
      underflow_toggle <= 1'b0;
    end else if (dp_ready) begin
      if (!fifo_empty) begin
        dp_data <= fifo_data;
        started <= 1'b1;
      end else begin
        dp_data          <= '0;
        underflow_toggle <= underflow_toggle ^ started;
      end
    end
  end

endmodule
