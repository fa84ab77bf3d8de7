// ===========================================================================
// core_regs.sv
// Core register block, interrupt and port status
// ===========================================================================

module core_regs (
  input  logic             clk,
  input  logic             rst,

  input  logic             reg_wr,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,

  input  logic [12:0]      region_run,
  output logic             link_en,
  output logic [7:0]       port_en,

  output logic [255:0]     shadow_table,
  output logic             trigger_pending,
  input  logic             trigger_done,
  output logic [7:0][31:0] rate_override,
  input  logic [7:0][17:0] rate_measured,
  input  logic [7:0]       rate_valid,
  input  logic [31:0]      mtp_count,
  input  logic [31:0]      adv_cycles,
  input  logic [31:0]      parity_errors,
  input  logic             parity_error,

  input  logic [7:0][8:0]  rb_level,
  input  logic [7:0][15:0] rb_dropped,
  input  logic [7:0]       rb_overflow,

  input  logic             underflow_toggle,
  input  logic [7:0]       status_locked,
  input  logic [7:0]       status_irq,
  output logic             irq,
  output logic [7:0]       port_status
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_LINK_CTRL      = 8'h40;
  localparam logic [7:0] ADDR_ALLOC_TRIGGER  = 8'h41;
  localparam logic [7:0] ADDR_IRQ_STATUS     = 8'h42;
  localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h43;

  // Eight-word groups, selected by address bits [7:3]
  localparam logic [4:0] GROUP_CONTROL       = 5'h08;
  localparam logic [4:0] GROUP_SHADOW_TABLE  = 5'h09;
  localparam logic [4:0] GROUP_RATE_OVERRIDE = 5'h0A;
  localparam logic [4:0] GROUP_RATE          = 5'h0B;
  localparam logic [4:0] GROUP_RB_STATUS     = 5'h0C;
  localparam logic [4:0] GROUP_GATE_STATUS   = 5'h0D;

  logic [4:0] group;
  logic [2:0] index;

  assign group = reg_addr[7:3];
  assign index = reg_addr[2:0];

  // ---------------------------------------------------------------------------
  // Crossings into core_clk
  // ---------------------------------------------------------------------------

  logic [7:0] locked_sync;
  logic [7:0] irq_sync;
  logic       underflow_sync;
  logic       underflow_seen;
  logic       underflow;

  sync_2ff #(.WIDTH(8)) u_sync_locked (
    .clk (clk),
    .d   (status_locked),
    .q   (locked_sync)
  );

  sync_2ff #(.WIDTH(8)) u_sync_irq (
    .clk (clk),
    .d   (status_irq),
    .q   (irq_sync)
  );

  sync_2ff u_sync_underflow (
    .clk (clk),
    .d   (underflow_toggle),
    .q   (underflow_sync)
  );

  // underflow_seen follows the toggle through reset to avoid counting a
  // change made before the reset ends.
  always_ff @(posedge clk) begin
    underflow_seen <= underflow_sync;
  end

  assign underflow = (underflow_sync ^ underflow_seen) & ~rst;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      link_en <= 1'b0;
      port_en <= 8'd0;
    end else if (reg_wr && reg_addr == ADDR_LINK_CTRL) begin
      link_en <= reg_wdata[0];
      port_en <= reg_wdata[15:8];
    end
  end

  // A trigger written in the cycle of the copy finds one still pending and
  // has no effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_pending <= 1'b0;
    end else if (trigger_done) begin
      trigger_pending <= 1'b0;
    end else if (reg_wr && reg_addr == ADDR_ALLOC_TRIGGER && reg_wdata[0]) begin
      trigger_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [7:0]       override_enable;
  logic [7:0][17:0] override_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_table <= 256'd0;
    end else if (reg_wr && group == GROUP_SHADOW_TABLE) begin
      shadow_table[32 * index +: 32] <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      override_enable <= 8'd0;
      override_rate   <= '0;
    end else if (reg_wr && group == GROUP_RATE_OVERRIDE) begin
      override_enable[index] <= reg_wdata[31];
      override_rate[index]   <= reg_wdata[17:0];
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_override
    assign rate_override[port] = {override_enable[port], 13'd0, override_rate[port]};
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------

  logic [2:0]  irq_events;
  logic [2:0]  irq_sticky;
  logic [2:0]  irq_clear;
  logic [10:0] irq_status;
  logic [10:0] irq_enable;

  assign irq_events = {parity_error, underflow, |rb_overflow};
  assign irq_clear  = (reg_wr && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[10:8] : 3'd0;
  assign irq_status = {irq_sticky, irq_sync};

  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_sticky <= 3'd0;
    end else begin
      irq_sticky <= (irq_sticky & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 11'd0;
    end else if (reg_wr && reg_addr == ADDR_IRQ_ENABLE) begin
      irq_enable <= reg_wdata[10:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and outputs
  // ---------------------------------------------------------------------------

  logic [31:0] underflow_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_count <= 32'd0;
      irq             <= 1'b0;
      port_status     <= 8'd0;
    end else begin
      underflow_count <= underflow_count + {31'd0, underflow};
      irq             <= |(irq_status & irq_enable);
      port_status     <= locked_sync & region_run[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic       packer_run;
  logic [3:0] pairs_run;
  logic       pair_run;

  assign packer_run = region_run[12];
  assign pairs_run  = region_run[11:8];
  assign pair_run   = pairs_run[index[2:1]];

  always_comb begin
    reg_rdata = 32'd0;
    reg_err   = 1'b0;
    case (group)
      GROUP_CONTROL: begin
        case (index)
          3'd0: begin
            reg_rdata[0]    = link_en;
            reg_rdata[15:8] = port_en;
          end
          3'd1: reg_rdata[0] = trigger_pending;
          3'd2: reg_rdata[10:0] = irq_status;
          3'd3: reg_rdata[10:0] = irq_enable;
          3'd4: begin
            reg_rdata = mtp_count;
            reg_err   = ~packer_run;
          end
          3'd5: begin
            reg_rdata = adv_cycles;
            reg_err   = ~packer_run;
          end
          3'd6: reg_rdata = underflow_count;
          3'd7: begin
            reg_rdata = parity_errors;
            reg_err   = ~packer_run;
          end
        endcase
      end
      GROUP_SHADOW_TABLE: begin
        reg_rdata = shadow_table[32 * index +: 32];
      end
      GROUP_RATE_OVERRIDE: begin
        reg_rdata = rate_override[index];
      end
      GROUP_RATE: begin
        reg_rdata[31]   = rate_valid[index];
        reg_rdata[17:0] = rate_measured[index];
        reg_err         = ~packer_run;
      end
      GROUP_RB_STATUS: begin
        reg_rdata[8:0]   = rb_level[index];
        reg_rdata[31:16] = rb_dropped[index];
        reg_err          = ~pair_run;
      end
      GROUP_GATE_STATUS: begin
        reg_rdata[12:0] = region_run;
        reg_err         = index != 3'd0;
      end
      default: begin
        reg_err = 1'b1;
      end
    endcase
  end

endmodule
