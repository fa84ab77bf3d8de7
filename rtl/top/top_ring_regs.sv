// ===========================================================================
// top_ring_regs.sv
// Top ring node registers
// ===========================================================================

module top_ring_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        loc_wr,
  input  logic [7:0]  loc_addr,
  input  logic [31:0] loc_wdata,
  output logic [31:0] loc_rdata,
  output logic        loc_err,
  input  logic [7:0]  status_locked,
  input  logic        wr_timeout
);

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h01;
  localparam logic [7:0]  ADDR_PORT_LOCKED = 8'h02;
  localparam logic [7:0]  ADDR_NODE_STATUS = 8'h03;
  localparam logic [31:0] ID               = 32'h5EC0_0003;

  logic [31:0] scratch;
  logic        timed_out;

  // Writes
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (loc_wr && loc_addr == ADDR_SCRATCH) begin
      scratch <= loc_wdata;
    end
  end

  // A time-out in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      timed_out <= 1'b0;
    end else if (wr_timeout) begin
      timed_out <= 1'b1;
    end else if (loc_wr && loc_addr == ADDR_NODE_STATUS && loc_wdata[0]) begin
      timed_out <= 1'b0;
    end
  end

  // Reads
  always_comb begin
    loc_rdata = 32'd0;
    loc_err   = 1'b0;
    case (loc_addr)
      ADDR_ID:          loc_rdata = ID;
      ADDR_SCRATCH:     loc_rdata = scratch;
      ADDR_PORT_LOCKED: loc_rdata[7:0] = status_locked;
      ADDR_NODE_STATUS: loc_rdata[0] = timed_out;
      default:          loc_err = 1'b1;
    endcase
  end

endmodule
