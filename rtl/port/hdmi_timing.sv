// ===========================================================================
// hdmi_timing.sv
// Sync extraction, line and frame measurement, rate report
// ===========================================================================

module hdmi_timing (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      valid,
  input  logic [1:0]      control,
  input  logic [1:0]      island,
  input  logic [1:0]      pixel,
  input  logic [1:0]      first,
  input  logic [1:0][1:0] sync_bits,
  output logic [15:0]     h_total,
  output logic [15:0]     h_active,
  output logic [15:0]     v_total,
  output logic [15:0]     v_active,
  output logic            frame_first,
  output logic            rate_mark,
  output logic            rate_first,
  output logic [13:0]     rate_symbols
);

  logic        hsync;
  logic        vsync;
  logic        line_seen;
  logic        frame_seen;
  logic        in_line;
  logic [15:0] char_count;
  logic [15:0] line_count;
  logic [15:0] active_count;
  logic [15:0] pixel_count;

  logic        hsync_next;
  logic        vsync_next;
  logic        line_seen_next;
  logic        frame_seen_next;
  logic        in_line_next;
  logic        frame_first_next;
  logic [15:0] char_count_next;
  logic [15:0] line_count_next;
  logic [15:0] active_count_next;
  logic [15:0] pixel_count_next;
  logic [15:0] h_total_next;
  logic [15:0] h_active_next;
  logic [15:0] v_total_next;
  logic [15:0] v_active_next;
  logic        line_start;

  // ---------------------------------------------------------------------------
  // Character by character, the earlier first
  // ---------------------------------------------------------------------------

  // A VSYNC rise is taken before an HSYNC rise on the same character, so
  // that line opens the new frame.
  always_comb begin
    hsync_next        = hsync;
    vsync_next        = vsync;
    line_seen_next    = line_seen;
    frame_seen_next   = frame_seen;
    in_line_next      = in_line;
    frame_first_next  = frame_first;
    char_count_next   = char_count;
    line_count_next   = line_count;
    active_count_next = active_count;
    pixel_count_next  = pixel_count;
    h_total_next      = h_total;
    h_active_next     = h_active;
    v_total_next      = v_total;
    v_active_next     = v_active;
    line_start        = 1'b0;

    for (int j = 0; j < 2; j++) begin
      logic hsync_rise;
      logic vsync_rise;
      hsync_rise = 1'b0;
      vsync_rise = 1'b0;

      // Sync from control tokens and TERC4
      // VSYNC that is high when characters become valid again is a rising
      // edge, as after a bit slip inside the pulse.
      if (!valid[j]) begin
        line_seen_next   = 1'b0;
        frame_seen_next  = 1'b0;
        frame_first_next = 1'b0;
        vsync_next       = 1'b0;
      end else if (control[j] || island[j]) begin
        hsync_rise = sync_bits[j][0] && !hsync_next;
        vsync_rise = sync_bits[j][1] && !vsync_next;
        hsync_next = sync_bits[j][0];
        vsync_next = sync_bits[j][1];
      end

      // Frame
      if (vsync_rise) begin
        if (frame_seen_next) begin
          v_total_next  = line_count_next;
          v_active_next = active_count_next;
        end
        frame_seen_next   = 1'b1;
        frame_first_next  = 1'b1;
        line_count_next   = '0;
        active_count_next = '0;
      end

      // Line
      if (hsync_rise) begin
        if (line_seen_next) begin
          h_total_next = char_count_next;
        end
        line_seen_next  = 1'b1;
        char_count_next = 16'd1;
        line_count_next = line_count_next + 16'd1;
      end else begin
        char_count_next = char_count_next + 16'd1;
      end

      // Active line
      if (pixel[j]) begin
        in_line_next = 1'b1;
        if (first[j]) begin
          line_start        = 1'b1;
          pixel_count_next  = 16'd1;
          active_count_next = active_count_next + 16'd1;
        end else begin
          pixel_count_next = pixel_count_next + 16'd1;
        end
      end else if (in_line_next) begin
        in_line_next  = 1'b0;
        h_active_next = pixel_count_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      hsync        <= 1'b0;
      vsync        <= 1'b0;
      line_seen    <= 1'b0;
      frame_seen   <= 1'b0;
      in_line      <= 1'b0;
      frame_first  <= 1'b0;
      char_count   <= '0;
      line_count   <= '0;
      active_count <= '0;
      pixel_count  <= '0;
      h_total      <= '0;
      h_active     <= '0;
      v_total      <= '0;
      v_active     <= '0;
    end else begin
      hsync        <= hsync_next;
      vsync        <= vsync_next;
      line_seen    <= line_seen_next;
      frame_seen   <= frame_seen_next;
      in_line      <= in_line_next;
      frame_first  <= line_start ? 1'b0 : frame_first_next;
      char_count   <= char_count_next;
      line_count   <= line_count_next;
      active_count <= active_count_next;
      pixel_count  <= pixel_count_next;
      h_total      <= h_total_next;
      h_active     <= h_active_next;
      v_total      <= v_total_next;
      v_active     <= v_active_next;
    end
  end

  // Rate report at each line start
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_mark    <= 1'b0;
      rate_first   <= 1'b1;
      rate_symbols <= 14'd3;
    end else if (line_start) begin
      rate_mark    <= !rate_mark;
      rate_first   <= frame_first;
      rate_symbols <= 14'(3 * h_active + 3);
    end
  end

endmodule
