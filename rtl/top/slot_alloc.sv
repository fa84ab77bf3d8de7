// ===========================================================================
// slot_alloc.sv
// Active slot table and ACT header sequence
// ===========================================================================

module slot_alloc (
  input  logic         clk,
  input  logic         rst,
  input  logic         slot_odd,
  input  logic         header_count,
  // The entry of slot 0 is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] shadow_table,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         trigger_pending,
  output logic         trigger_done,
  output logic [8:0]   header_symbol,
  output logic         table_switch,
  output logic         table_loaded,
  output logic         allocated,
  output logic [2:0]   stream
);

  localparam logic [8:0] MTP_HEADER = 9'h11C;
  localparam logic [8:0] ACT_BS     = 9'h1BC;
  localparam logic [8:0] ACT_BE     = 9'h1FB;

  // ---------------------------------------------------------------------------
  // ACT sequence
  // ---------------------------------------------------------------------------

  logic [2:0] act_step;

  always_comb begin
    case (act_step)
      3'd0:    header_symbol = trigger_pending ? ACT_BS : MTP_HEADER;
      3'd1:    header_symbol = ACT_BE;
      3'd2:    header_symbol = ACT_BE;
      3'd3:    header_symbol = ACT_BS;
      default: header_symbol = MTP_HEADER;
    endcase
  end

  // The table is copied in the header of the MTP after the fourth ACT header
  assign table_switch = header_count & (act_step == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      act_step <= '0;
    end else if (header_count) begin
      case (act_step)
        3'd0:    act_step <= trigger_pending ? 3'd1 : 3'd0;
        3'd4:    act_step <= '0;
        default: act_step <= act_step + 1'b1;
      endcase
    end
  end

  // The active table takes the shadow table at the end of this cycle
  assign table_loaded = table_switch & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_done <= 1'b0;
    end else begin
      trigger_done <= table_switch;
    end
  end

  // ---------------------------------------------------------------------------
  // Active table
  // ---------------------------------------------------------------------------

  logic [63:1][3:0] active_table;
  logic [31:0][7:0] pair_table;
  logic [4:0]       next_pair;
  logic [1:0][3:0]  pair_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_table <= '0;
    end else if (table_switch) begin
      active_table <= shadow_table[255:4];
    end
  end

  // Slot 0 is the header and never allocated
  assign pair_table = {active_table, 4'b0000};

  // The entries of a pair are fetched while the odd slot of the pair before
  // it is counted, which keeps the wide lookup off the slot counter. Slot 1
  // is fetched before a table switch, so the switch writes its entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_pair  <= 5'd1;
      pair_entry <= '0;
    end else if (slot_odd) begin
      next_pair  <= next_pair + 5'd1;
      pair_entry <= pair_table[next_pair];
    end else if (table_switch) begin
      pair_entry[1] <= shadow_table[7:4];
    end
  end

  assign allocated = pair_entry[slot_odd][3];
  assign stream    = pair_entry[slot_odd][2:0];

endmodule
