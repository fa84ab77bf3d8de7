// ===========================================================================
// rate_sync.sv
// Rate report crossing from rx_clk into core_clk
// ===========================================================================

module rate_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        mark,
  input  logic        first,
  input  logic [13:0] symbols,
  output logic        line,
  output logic        line_first,
  output logic [13:0] line_symbols
);

  logic mark_sync;
  logic mark_seen;
  logic mark_change;

  sync_2ff u_sync_mark (
    .clk (clk),
    .d   (mark),
    .q   (mark_sync)
  );

  assign mark_change = mark_sync ^ mark_seen;

  // mark_seen follows the toggle through reset as well, to avoid reporting a
  // toggle from before the reset as a line start.
  always_ff @(posedge clk) begin
    mark_seen <= mark_sync;
    if (rst) begin
      line <= 1'b0;
    end else begin
      line <= mark_change;
    end
  end

  // first and symbols have held since the toggle was launched two or more
  // core cycles earlier and are sampled without a synchronizer.
  always_ff @(posedge clk) begin
    if (mark_change) begin
      line_first   <= first;
      line_symbols <= symbols;
    end
  end

endmodule
