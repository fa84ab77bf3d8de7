// ===========================================================================
// rb_ram.sv
// Rate-buffer SRAM with registered read data
// ===========================================================================

module rb_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] sram_out;
  logic        read_done;

  fakeram_256x64 u_sram (
    .rd_out  (sram_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // Output capture
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= sram_out;
    end
  end

endmodule
