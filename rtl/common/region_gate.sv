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

endmodule
