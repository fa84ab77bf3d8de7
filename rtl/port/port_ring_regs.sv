// ===========================================================================
// port_ring_regs.sv
// Port node registers, rx clock monitor and lock status
// ===========================================================================

module port_ring_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        loc_wr,
  input  logic [7:0]  loc_addr,
  input  logic [31:0] loc_wdata,
  output logic [31:0] loc_rdata,
  output logic        loc_err,
  input  logic        wr_timeout,
  input  logic        rx_reset,
  input  logic        rx_locked,
  input  logic        rx_heartbeat,
  output logic        status_locked,
  output logic        status_irq
);

  localparam logic [31:0] PORT_ID = 32'h5EC10001;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;

  // ---------------------------------------------------------------------------
  // rx clock monitor and lock
  // ---------------------------------------------------------------------------

  logic       reset_sync;
  logic       locked_sync;
  logic       heartbeat_sync;
  logic       heartbeat_last;
  logic       heartbeat_edge;
  logic [7:0] quiet_count;
  logic       rx_running;
  logic       rx_locked_valid;
  logic       locked_q;
  logic       running_next;
  logic       locked_next;

  sync_2ff #(.WIDTH(3)) u_sync_rx (
    .clk (clk),
    .d   ({rx_reset, rx_locked, rx_heartbeat}),
    .q   ({reset_sync, locked_sync, heartbeat_sync})
  );

  // The lock and heartbeat flops are reset only at an rx_clk edge, so with
  // rx_clk stopped they keep their last or power-up value through an rx
  // reset. The rx reset itself is set at once, so it masks both here.
  assign rx_locked_valid = locked_sync & ~reset_sync;
  assign heartbeat_edge  = (heartbeat_sync != heartbeat_last) & ~reset_sync;

  // The heartbeat toggles every 8 rx_clk cycles, well inside 256 ring_clk
  // cycles at the slowest rx_clk.
  assign running_next = heartbeat_edge | (rx_running & (quiet_count != 8'd255));
  assign locked_next  = rx_locked_valid & running_next;

  // Ring reset leaves rx_clk marked running, so a clock that is already
  // stopped is reported as a stop 256 cycles later and nothing fires at start-up.
  always_ff @(posedge clk) begin
    if (rst) begin
      heartbeat_last <= 1'b0;
      quiet_count    <= 8'd0;
      rx_running     <= 1'b1;
      locked_q       <= 1'b0;
      status_locked  <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_sync;
      if (heartbeat_edge) begin
        quiet_count <= 8'd0;
      end else if (quiet_count != 8'd255) begin
        quiet_count <= quiet_count + 8'd1;
      end
      rx_running    <= running_next;
      locked_q      <= rx_locked_valid;
      status_locked <= locked_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [31:0] scratch;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;

  // Events, bit 4 down to bit 0
  assign irq_events = {wr_timeout,
                       ~rx_running & running_next,
                       rx_running & ~running_next,
                       ~status_locked & locked_next,
                       status_locked & ~locked_next};

  assign irq_clear = (loc_wr && loc_addr == ADDR_IRQ_STATUS) ? loc_wdata[4:0] : 5'd0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch    <= 32'd0;
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      status_irq <= 1'b0;
    end else begin
      if (loc_wr && loc_addr == ADDR_SCRATCH) begin
        scratch <= loc_wdata;
      end
      if (loc_wr && loc_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= loc_wdata[4:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      status_irq <= |(irq_status & irq_enable);
    end
  end

  // Read answer
  always_comb begin
    loc_rdata = 32'd0;
    loc_err   = 1'b0;
    case (loc_addr)
      ADDR_ID:         loc_rdata = PORT_ID;
      ADDR_SCRATCH:    loc_rdata = scratch;
      ADDR_STATUS:     loc_rdata = {29'd0, status_locked, rx_running, locked_q};
      ADDR_IRQ_STATUS: loc_rdata = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: loc_rdata = {27'd0, irq_enable};
      default:         loc_err   = 1'b1;
    endcase
  end

endmodule
