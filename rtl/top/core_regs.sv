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
  input  logic             table_loaded,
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
  // Write stage
  // ---------------------------------------------------------------------------

  logic        write_link;
  logic        write_trigger;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [7:0]  write_shadow;
  logic [7:0]  write_override;
  logic [31:0] write_data;

  // Writes are decoded into registered enables and carried out a cycle
  // later. The table and override registers sit beside the packer, far
  // from the bridge, so a decoded enable needs a whole cycle to reach them.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_link       <= 1'b0;
      write_trigger    <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_shadow     <= 8'd0;
      write_override   <= 8'd0;
    end else begin
      write_link       <= reg_wr && reg_addr == ADDR_LINK_CTRL;
      write_trigger    <= reg_wr && reg_addr == ADDR_ALLOC_TRIGGER;
      write_irq_status <= reg_wr && reg_addr == ADDR_IRQ_STATUS;
      write_irq_enable <= reg_wr && reg_addr == ADDR_IRQ_ENABLE;
      write_shadow     <= (reg_wr && group == GROUP_SHADOW_TABLE) ? 8'd1 << index : 8'd0;
      write_override   <= (reg_wr && group == GROUP_RATE_OVERRIDE) ? 8'd1 << index : 8'd0;
    end
    if (reg_wr) begin
      write_data <= reg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      link_en <= 1'b0;
      port_en <= 8'd0;
    end else if (write_link) begin
      link_en <= write_data[0];
      port_en <= write_data[15:8];
    end
  end

  // A trigger written in the cycle of the copy finds one still pending and
  // has no effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_pending <= 1'b0;
    end else if (trigger_done) begin
      trigger_pending <= 1'b0;
    end else if (write_trigger && write_data[0]) begin
      trigger_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [7:0]       override_enable;
  logic [7:0][17:0] override_rate;
  logic             table_reset;

  // The tables take a local copy of the reset, placed among them, to keep
  // the core reset tree off their 400 flops. Writes cannot arrive in the
  // cycle it lags behind.
  always_ff @(posedge clk) begin
    table_reset <= rst;
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      if (table_reset) begin
        shadow_table[32 * word +: 32] <= 32'd0;
      end else if (write_shadow[word]) begin
        shadow_table[32 * word +: 32] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (table_reset) begin
        override_enable[port] <= 1'b0;
        override_rate[port]   <= '0;
      end else if (write_override[port]) begin
        override_enable[port] <= write_data[31];
        override_rate[port]   <= write_data[17:0];
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_override
    assign rate_override[port] = {override_enable[port], 13'd0, override_rate[port]};
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------

  logic [3:0]  irq_events;
  logic [3:0]  irq_sticky;
  logic [3:0]  irq_clear;
  logic [11:0] irq_status;
  logic [11:0] irq_enable;

  // Bit 11 is set in the cycle in which the active table is loaded
  assign irq_events = {table_loaded, parity_error, underflow, |rb_overflow};
  assign irq_clear  = write_irq_status ? write_data[11:8] : 4'd0;
  assign irq_status = {irq_sticky, irq_sync};

  // An event in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_sticky <= 4'd0;
    end else begin
      irq_sticky <= (irq_sticky & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 12'd0;
    end else if (write_irq_enable) begin
      irq_enable <= write_data[11:0];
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
      if (underflow && underflow_count != 32'hFFFF_FFFF) begin
        underflow_count <= underflow_count + 32'd1;
      end
      irq             <= |(irq_status & irq_enable);
      port_status     <= locked_sync & region_run[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------

  // The bridge holds reg_addr three cycles ahead of reg_rd. The address is
  // decoded into local flops first, with one index copy per group. Each
  // group then reads its entry through a registered mux beside its sources,
  // and a one-hot AND-OR forms the answer. A read returns the values held
  // two cycles before reg_rd.
  localparam int GROUPS = 6;

  localparam int SELECT_CONTROL       = 0;
  localparam int SELECT_SHADOW_TABLE  = 1;
  localparam int SELECT_RATE_OVERRIDE = 2;
  localparam int SELECT_RATE          = 3;
  localparam int SELECT_RB_STATUS     = 4;
  localparam int SELECT_GATE_STATUS   = 5;

  logic [3:0]        pairs_run;
  logic [GROUPS-1:0] select;
  logic [2:0]        index_control;
  logic [2:0]        index_shadow;
  logic [2:0]        index_override;
  logic [2:0]        index_rate;
  logic [2:0]        index_buffer;
  logic              control_packer;
  logic              gate_first;

  assign pairs_run = region_run[11:8];

  // Address decode
  always_ff @(posedge clk) begin
    select[SELECT_CONTROL]       <= group == GROUP_CONTROL;
    select[SELECT_SHADOW_TABLE]  <= group == GROUP_SHADOW_TABLE;
    select[SELECT_RATE_OVERRIDE] <= group == GROUP_RATE_OVERRIDE;
    select[SELECT_RATE]          <= group == GROUP_RATE;
    select[SELECT_RB_STATUS]     <= group == GROUP_RB_STATUS;
    select[SELECT_GATE_STATUS]   <= group == GROUP_GATE_STATUS;
    index_control                <= index;
    index_shadow                 <= index;
    index_override               <= index;
    index_rate                   <= index;
    index_buffer                 <= index;
    control_packer               <= index == 3'd4 || index == 3'd5 || index == 3'd7;
    gate_first                   <= index == 3'd0;
  end

  // Entry of every group
  logic [31:0] read_control;
  logic [31:0] read_shadow;
  logic [18:0] read_override;
  logic [18:0] read_rate;
  logic [24:0] read_buffer;
  logic [12:0] read_gate;
  logic        read_packer_run;
  logic        read_pair_run;
  logic        read_control_packer;
  logic        read_gate_first;
  logic [GROUPS-1:0] read_select;

  always_ff @(posedge clk) begin
    case (index_control)
      3'd0:    read_control <= {16'd0, port_en, 7'd0, link_en};
      3'd1:    read_control <= {31'd0, trigger_pending};
      3'd2:    read_control <= {20'd0, irq_status};
      3'd3:    read_control <= {20'd0, irq_enable};
      3'd4:    read_control <= mtp_count;
      3'd5:    read_control <= adv_cycles;
      3'd6:    read_control <= underflow_count;
      default: read_control <= parity_errors;
    endcase
    read_shadow         <= shadow_table[32 * index_shadow +: 32];
    read_override       <= {override_enable[index_override], override_rate[index_override]};
    read_rate           <= {rate_valid[index_rate], rate_measured[index_rate]};
    read_buffer         <= {rb_dropped[index_buffer], rb_level[index_buffer]};
    read_gate           <= region_run;
    read_packer_run     <= region_run[12];
    read_pair_run       <= pairs_run[index_buffer[2:1]];
    read_control_packer <= control_packer;
    read_gate_first     <= gate_first;
    read_select         <= select;
  end

  // Group select
  always_ff @(posedge clk) begin
    reg_rdata <= ({32{read_select[SELECT_CONTROL]}} & read_control)
               | ({32{read_select[SELECT_SHADOW_TABLE]}} & read_shadow)
               | ({32{read_select[SELECT_RATE_OVERRIDE]}}
                  & {read_override[18], 13'd0, read_override[17:0]})
               | ({32{read_select[SELECT_RATE]}} & {read_rate[18], 13'd0, read_rate[17:0]})
               | ({32{read_select[SELECT_RB_STATUS]}}
                  & {read_buffer[24:9], 7'd0, read_buffer[8:0]})
               | ({32{read_select[SELECT_GATE_STATUS]}} & {19'd0, read_gate});
    reg_err   <= (read_select == '0)
               | (read_select[SELECT_CONTROL] & read_control_packer & ~read_packer_run)
               | (read_select[SELECT_RATE] & ~read_packer_run)
               | (read_select[SELECT_RB_STATUS] & ~read_pair_run)
               | (read_select[SELECT_GATE_STATUS] & ~read_gate_first);
  end

endmodule
