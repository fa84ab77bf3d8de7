// ===========================================================================
// port_rx_entry.sv
// Crossing FIFO entries, line markers and overflow drop
// ===========================================================================

module port_rx_entry (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       pixel,
  input  logic [1:0]       first,
  input  logic [1:0][23:0] pixel_data,
  input  logic             frame_first,
  input  logic             fifo_full,
  output logic             fifo_wr,
  output logic [53:0]      fifo_wdata,
  output logic [31:0]      overflows
);

  logic             hold_valid;
  logic [1:0]       hold_pixel;
  logic [1:0][23:0] hold_data;
  logic             hold_line_start;
  logic             hold_frame_start;
  logic             line_end;
  logic             dropping;
  logic             accept;
  logic             drop_event;

  // Held one cycle to see whether the line goes on
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid       <= 1'b0;
      hold_pixel       <= '0;
      hold_line_start  <= 1'b0;
      hold_frame_start <= 1'b0;
    end else begin
      hold_valid       <= pixel != 2'b00;
      hold_pixel       <= pixel;
      hold_line_start  <= first != 2'b00;
      hold_frame_start <= first != 2'b00 && frame_first;
    end
  end

  always_ff @(posedge clk) begin
    hold_data <= pixel_data;
  end

  assign line_end = hold_pixel[1] ? !pixel[0] : hold_pixel[0];

  assign fifo_wdata = {dropping, hold_frame_start, line_end, hold_line_start,
                       hold_pixel[1], hold_pixel[0], hold_data[1], hold_data[0]};

  // Overflow drop until the next line start. The entry that ends a drop is
  // written while dropping is still set, which marks it with the loss bit.
  assign accept     = hold_valid && (!dropping || hold_line_start);
  assign fifo_wr    = accept && !fifo_full;
  assign drop_event = accept && fifo_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping  <= 1'b0;
      overflows <= '0;
    end else if (drop_event) begin
      dropping  <= 1'b1;
      overflows <= overflows + 32'd1;
    end else if (fifo_wr) begin
      dropping  <= 1'b0;
    end
  end

endmodule
