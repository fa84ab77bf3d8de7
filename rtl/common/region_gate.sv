// ===========================================================================
// region_gate.sv
// Regional clock gate with its enable flop
// ===========================================================================

module region_gate (
  input  logic clk,
  input  logic rst,
  input  logic en_next,
  input  logic test_mode,
  output logic gclk,
  output logic en_q
);

  // Gate is open during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      en_q <= 1'b1;
    end else begin
      en_q <= en_next;
    end
  end

  clk_gate u_cg (
    .clk     (clk),
    .en      (en_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

`ifndef SYNTHESIS
  // Open through reset and four cycles after it
  // open_left counts the edges at which the gate must still pass the clock.
  // Each is judged on the enable that the cell latched before it, so the
  // first reset edge, which meets an enable from before reset, is not judged.
  logic [2:0] open_left = 3'd0;

  always_ff @(posedge clk) begin
    if (open_left != 3'd0) begin
      gate_open_after_reset : assert (en_q === 1'b1);
    end
    if (rst === 1'b1) begin
      open_left <= 3'd4;
    end else if (open_left != 3'd0) begin
      open_left <= open_left - 3'd1;
    end
  end
`endif

endmodule
