// ===========================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // Only asynchronous flops of the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan shift takes the port directly
  assign rst = test_mode ? ~rst_n_in : ~stage[1];

endmodule
