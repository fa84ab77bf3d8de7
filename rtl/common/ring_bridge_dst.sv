// ===========================================================================
// ring_bridge_dst.sv
// Destination side of a ring register bridge
// ===========================================================================

module ring_bridge_dst (
  input  logic        clk,
  input  logic        rst,
  input  logic        br_req,
  input  logic        br_write,
  input  logic [7:0]  br_addr,
  input  logic [31:0] br_wdata,
  output logic        br_ack,
  output logic [31:0] br_rdata,
  output logic        br_err,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  logic       request_sync;
  logic       start;
  logic       settle;
  logic [1:0] read_wait;
  logic       access;
  logic       access_write;

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (br_req),
    .q   (request_sync)
  );

  // Request capture
  // Address and direction are taken into local flops, so the write decode
  // and the read mux start from this domain and only flop-to-flop paths
  // cross. The write data is held by the source while the request is up
  // and is used without capture.
  assign start = request_sync & ~br_ack & ~settle & (read_wait == 2'b00) & ~access;

  always_ff @(posedge clk) begin
    if (start) begin
      reg_addr     <= br_addr;
      access_write <= br_write;
    end
  end

  // reg_addr leads a write by one cycle and a read by three. A register
  // block can then decode the address and pass the read through two
  // registered mux stages before reg_rd.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle    <= 1'b0;
      read_wait <= 2'b00;
      access    <= 1'b0;
    end else begin
      settle    <= start;
      read_wait <= {read_wait[0], settle & ~access_write};
      access    <= (settle & access_write) | read_wait[1];
    end
  end

  // Register access
  // The reset is asserted between clock edges, so it stays out of the access
  // strobes. An access that meets the first reset edge is carried out and
  // acknowledged, and the reset of the register wins over its write.
  assign reg_wr    = access & access_write;
  assign reg_rd    = access & ~access_write;
  assign reg_wdata = br_wdata;

  // Reset never drops the acknowledge early. Dropping it before the request
  // falls would repeat the access once the reset ends.
  always_ff @(posedge clk) begin
    if (access) begin
      br_ack <= 1'b1;
    end else if (!request_sync) begin
      br_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_rd) begin
      br_rdata <= reg_rdata;
      br_err   <= reg_err;
    end
  end

endmodule
