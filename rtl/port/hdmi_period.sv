// ===========================================================================
// hdmi_period.sv
// Control, video and data-island period tracking
// ===========================================================================

module hdmi_period (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           valid,
  input  logic [2:0][1:0]      control,
  input  logic [2:0][1:0][1:0] control_bits,
  input  logic [2:0][1:0][3:0] terc4_bits,
  input  logic [2:0][1:0][7:0] video,
  input  logic [2:0][1:0]      video_guard,
  input  logic [2:0][1:0]      island_guard,
  output logic [1:0]           char_valid,
  output logic [1:0]           char_control,
  output logic [1:0]           char_reseed,
  output logic [1:0]           char_pixel,
  output logic [1:0]           char_first,
  output logic [1:0]           char_island,
  output logic [1:0]           char_packet,
  output logic [2:0][1:0][7:0] value
);

  localparam int MIN_RUN = 8;

  typedef enum logic [2:0] {
    MODE_OTHER,
    MODE_CONTROL,
    MODE_VIDEO_LEAD,
    MODE_VIDEO,
    MODE_ISLAND
  } mode_t;

  mode_t                mode;
  mode_t                mode_next;
  logic [3:0]           run;
  logic [3:0]           run_next;
  logic                 video_preamble;
  logic                 video_preamble_next;
  logic                 island_preamble;
  logic                 island_preamble_next;
  logic                 first_pending;
  logic                 first_pending_next;
  logic [1:0]           control_next;
  logic [1:0]           reseed_next;
  logic [1:0]           pixel_next;
  logic [1:0]           first_next;
  logic [1:0]           island_next;
  logic [1:0]           packet_next;
  logic [2:0][1:0][7:0] value_next;

  // ---------------------------------------------------------------------------
  // Two characters per cycle, the earlier first
  // ---------------------------------------------------------------------------

  always_comb begin
    mode_next            = mode;
    run_next             = run;
    video_preamble_next  = video_preamble;
    island_preamble_next = island_preamble;
    first_pending_next   = first_pending;
    control_next         = '0;
    reseed_next          = '0;
    pixel_next           = '0;
    first_next           = '0;
    island_next          = '0;
    packet_next          = '0;

    for (int j = 0; j < 2; j++) begin
      if (!valid[j]) begin
        mode_next = MODE_OTHER;
        run_next  = '0;
      end else if (control[0][j]) begin
        control_next[j]      = 1'b1;
        reseed_next[j]       = run_next >= 4'(MIN_RUN - 1);
        video_preamble_next  = control[1][j] && control[2][j]
                            && control_bits[1][j] == 2'b01 && control_bits[2][j] == 2'b00;
        island_preamble_next = control[1][j] && control[2][j]
                            && control_bits[1][j] == 2'b01 && control_bits[2][j] == 2'b01;
        mode_next            = MODE_CONTROL;
        if (run_next != 4'(MIN_RUN)) begin
          run_next = run_next + 4'd1;
        end
      end else begin
        case (mode_next)
          MODE_CONTROL: begin
            if (run_next == 4'(MIN_RUN) && video_preamble_next && video_guard[0][j]
                && video_guard[1][j] && video_guard[2][j]) begin
              mode_next = MODE_VIDEO_LEAD;
            end else if (run_next == 4'(MIN_RUN) && island_preamble_next && island_guard[0][j]
                         && island_guard[1][j] && island_guard[2][j]) begin
              mode_next      = MODE_ISLAND;
              island_next[j] = 1'b1;
            end else begin
              mode_next = MODE_OTHER;
            end
          end
          MODE_VIDEO_LEAD: begin
            mode_next          = MODE_VIDEO;
            first_pending_next = 1'b1;
          end
          MODE_VIDEO: begin
            pixel_next[j]      = 1'b1;
            first_next[j]      = first_pending_next;
            first_pending_next = 1'b0;
          end
          MODE_ISLAND: begin
            island_next[j] = 1'b1;
            packet_next[j] = !(island_guard[0][j] && island_guard[1][j] && island_guard[2][j]);
          end
          default: begin
          end
        endcase
        run_next = '0;
      end
    end
  end

  // Decoded value by period
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < 2; j++) begin
        if (pixel_next[j]) begin
          value_next[c][j] = video[c][j];
        end else if (island_next[j]) begin
          value_next[c][j] = {4'b0, terc4_bits[c][j]};
        end else begin
          value_next[c][j] = {6'b0, control_bits[c][j]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      mode            <= MODE_OTHER;
      run             <= '0;
      video_preamble  <= 1'b0;
      island_preamble <= 1'b0;
      first_pending   <= 1'b0;
      char_valid      <= '0;
      char_control    <= '0;
      char_reseed     <= '0;
      char_pixel      <= '0;
      char_first      <= '0;
      char_island     <= '0;
      char_packet     <= '0;
    end else begin
      mode            <= mode_next;
      run             <= run_next;
      video_preamble  <= video_preamble_next;
      island_preamble <= island_preamble_next;
      first_pending   <= first_pending_next;
      char_valid      <= valid;
      char_control    <= control_next;
      char_reseed     <= reseed_next;
      char_pixel      <= pixel_next;
      char_first      <= first_next;
      char_island     <= island_next;
      char_packet     <= packet_next;
    end
  end

  always_ff @(posedge clk) begin
    value <= value_next;
  end

endmodule
