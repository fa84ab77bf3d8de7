// ===========================================================================
// out_fifo.sv
// Output FIFO to link_clk, written one slot at a time
// ===========================================================================

module out_fifo (
  input  logic            clk,
  input  logic            rst,
  input  logic            half_valid,
  input  logic            half_odd,
  input  logic [3:0][8:0] half_data,
  output logic [4:0]      used,
  input  logic            link_clk,
  input  logic            link_rst,
  input  logic            rd_en,
  output logic [71:0]     rd_data,
  output logic            rd_empty
);

  // ---------------------------------------------------------------------------
  // Even-half staging
  // ---------------------------------------------------------------------------

  logic [3:0][8:0]  even_half;
  logic             even_staged;
  logic             write_pair;
  logic [71:0]      pair_data;

  always_ff @(posedge clk) begin
    if (half_valid && !half_odd) begin
      even_half <= half_data;
    end
  end

  // Each lane carries its even-slot symbol in the low nine bits
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pair_data[18*lane +: 18] = {half_data[lane], even_half[lane]};
    end
  end

  assign write_pair = half_valid & half_odd;

  // Odd half only after its even half
  always_ff @(posedge clk) begin
    if (rst) begin
      even_staged <= 1'b0;
    end else begin
      assert ($isunknown(rst) || !write_pair || even_staged);
      if (half_valid) begin
        even_staged <= !half_odd;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing FIFO
  // ---------------------------------------------------------------------------

  // wr_full is not used because the slot counter reserves room through used,
  // and a write refused during a link reset is meant to be lost
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(
    .DEPTH (16),
    .WIDTH (72)
  ) u_fifo (
    .wclk     (clk),
    .wrst     (rst),
    .wr_en    (write_pair),
    .wr_data  (pair_data),
    .wr_full  (),
    .wr_used  (used),
    .rclk     (link_clk),
    .rrst     (link_rst),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
