// ===========================================================================
// icg_model.sv
// Behavioural clock gate for the project's own simulations
// ===========================================================================

// The kit ships simulation models only for its RVT cells, so the LVT gate
// used in the RTL gets this latch-and-AND model in the project's own runs.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
