// ===========================================================================
// gate_ctrl.sv
// Regional gate sequencing and region resets
// ===========================================================================

module gate_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        link_en,
  input  logic [7:0]  port_en,
  output logic [12:0] en_next,
  output logic [12:0] region_run
);

  // ---------------------------------------------------------------------------
  // Region enables
  // ---------------------------------------------------------------------------

  // Regions 0 to 7 are the ports, 8 to 11 the rate-buffer pairs, 12 the packer.
  logic [12:0] enable;

  assign enable[7:0] = port_en;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_enable
    assign enable[8 + pair] = port_en[2 * pair] | port_en[2 * pair + 1];
  end

  assign enable[12] = link_en;

  // ---------------------------------------------------------------------------
  // Region state machines
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    CLOSING = 2'd1,
    CLOSED  = 2'd2,
    OPENING = 2'd3
  } region_state_t;

  for (genvar region = 0; region < 13; region++) begin : g_region
    region_state_t state;
    region_state_t state_next;
    logic [1:0]    count;
    logic          count_done;
    logic          moving;

    assign moving     = (state == CLOSING) | (state == OPENING);
    assign count_done = count == 2'd3;

    always_comb begin
      state_next = state;
      case (state)
        RUN: begin
          if (!enable[region]) begin
            state_next = CLOSING;
          end
        end
        CLOSING: begin
          if (count_done) begin
            state_next = CLOSED;
          end
        end
        CLOSED: begin
          if (enable[region]) begin
            state_next = OPENING;
          end
        end
        OPENING: begin
          if (count_done) begin
            state_next = RUN;
          end
        end
      endcase
    end

    // Core reset parks every region in CLOSING. Its gate then stays open and
    // its region reset asserted for four cycles after the reset ends.
    always_ff @(posedge clk) begin
      if (rst) begin
        state              <= CLOSING;
        count              <= 2'd0;
        region_run[region] <= 1'b0;
      end else begin
        state              <= state_next;
        count              <= moving ? count + 2'd1 : 2'd0;
        region_run[region] <= state_next == RUN;
      end
    end

    // Taken from the next state so that the enable flop in the gate changes in
    // the same cycle as the state.
    assign en_next[region] = state_next != CLOSED;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A port can only run ahead of its pair if the pair enable returns within
  // four cycles of falling, which register writes are too slow to do.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (region_run[8 + pair] || region_run[2 * pair +: 2] == 2'b00);
      end
    end
  end

endmodule
