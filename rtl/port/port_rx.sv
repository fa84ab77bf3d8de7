// ===========================================================================
// port_rx.sv
// HDMI receive path from PHY pins to the crossing FIFO
// ===========================================================================

module port_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [59:0] hdmi_data,
  output logic        fifo_wr,
  output logic [53:0] fifo_wdata,
  input  logic        fifo_full,
  output logic        rate_mark,
  output logic        rate_first,
  output logic [13:0] rate_symbols,
  output logic        locked,
  output logic        heartbeat,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err
);

  logic [59:0]          hdmi_data_q;
  logic [2:0][1:0][9:0] aligned_chars;
  logic [2:0]           channel_locked;
  logic [2:0][1:0][9:0] deskewed_chars;
  logic [1:0]           deskewed_valid;

  logic [2:0][1:0]      control;
  logic [2:0][1:0][1:0] control_bits;
  logic [2:0][1:0][3:0] terc4_bits;
  logic [2:0][1:0][7:0] video;
  logic [2:0][1:0]      video_guard;
  logic [2:0][1:0]      island_guard;

  logic [1:0]           char_valid;
  logic [1:0]           char_control;
  logic [1:0]           char_reseed;
  logic [1:0]           char_pixel;
  logic [1:0]           char_first;
  logic [1:0]           char_island;
  logic [1:0]           char_packet;
  logic [2:0][1:0][7:0] char_value;

  logic [1:0]           stream_valid;
  logic [1:0]           stream_control;
  logic [1:0]           stream_pixel;
  logic [1:0]           stream_first;
  logic [1:0]           stream_island;
  logic [1:0]           stream_packet;
  logic [2:0][1:0][7:0] stream_value;

  logic [1:0][1:0]      sync_bits;
  logic [1:0]           header_bit;
  logic [1:0][3:0]      even_bits;
  logic [1:0][3:0]      odd_bits;
  logic [1:0][23:0]     pixel_data;

  logic                 scramble_enable;
  logic [7:0]           packet_type;
  logic [15:0]          h_total;
  logic [15:0]          h_active;
  logic [15:0]          v_total;
  logic [15:0]          v_active;
  logic                 frame_first;
  logic [31:0]          overflows;
  logic [30:0][7:0]     store;
  logic [31:0]          packet_count;
  logic [31:0]          corrected_count;
  logic [31:0]          failed_count;
  logic [2:0]           heartbeat_count;

  // ---------------------------------------------------------------------------
  // Input register and alignment
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      hdmi_data_q <= '0;
    end else begin
      hdmi_data_q <= hdmi_data;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_align
    hdmi_char_align u_align (
      .clk    (clk),
      .rst    (rst),
      .serial (hdmi_data_q[20*c +: 20]),
      .chars  (aligned_chars[c]),
      .locked (channel_locked[c])
    );
  end

  hdmi_deskew u_deskew (
    .clk       (clk),
    .rst       (rst),
    .chars_in  (aligned_chars),
    .locked_in (channel_locked),
    .chars_out (deskewed_chars),
    .valid_out (deskewed_valid)
  );

  // ---------------------------------------------------------------------------
  // Decoding and periods
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 3; c++) begin : g_channel
    for (genvar j = 0; j < 2; j++) begin : g_char
      tmds_decode #(
        .CHANNEL (c)
      ) u_decode (
        .code         (deskewed_chars[c][j]),
        .control      (control[c][j]),
        .control_bits (control_bits[c][j]),
        .terc4_bits   (terc4_bits[c][j]),
        .video        (video[c][j]),
        .video_guard  (video_guard[c][j]),
        .island_guard (island_guard[c][j])
      );
    end
  end

  hdmi_period u_period (
    .clk          (clk),
    .rst          (rst),
    .valid        (deskewed_valid),
    .control      (control),
    .control_bits (control_bits),
    .terc4_bits   (terc4_bits),
    .video        (video),
    .video_guard  (video_guard),
    .island_guard (island_guard),
    .char_valid   (char_valid),
    .char_control (char_control),
    .char_reseed  (char_reseed),
    .char_pixel   (char_pixel),
    .char_first   (char_first),
    .char_island  (char_island),
    .char_packet  (char_packet),
    .value        (char_value)
  );

  // ---------------------------------------------------------------------------
  // Descrambling
  // ---------------------------------------------------------------------------

  localparam logic [2:0][15:0] SEEDS = {16'hFFFD, 16'hFFFE, 16'hFFFF};

  for (genvar c = 0; c < 3; c++) begin : g_descramble
    hdmi_descramble #(
      .SEED (SEEDS[c])
    ) u_descramble (
      .clk       (clk),
      .rst       (rst),
      .enable    (scramble_enable),
      .scrambled (char_pixel | char_packet),
      .nibble    (char_packet),
      .reseed    (char_reseed),
      .value_in  (char_value[c]),
      .value_out (stream_value[c])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid   <= '0;
      stream_control <= '0;
      stream_pixel   <= '0;
      stream_first   <= '0;
      stream_island  <= '0;
      stream_packet  <= '0;
    end else begin
      stream_valid   <= char_valid;
      stream_control <= char_control;
      stream_pixel   <= char_pixel;
      stream_first   <= char_first;
      stream_island  <= char_island;
      stream_packet  <= char_packet;
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      sync_bits[j]  = stream_value[0][j][1:0];
      header_bit[j] = stream_value[0][j][2];
      even_bits[j]  = stream_value[1][j][3:0];
      odd_bits[j]   = stream_value[2][j][3:0];
      pixel_data[j] = {stream_value[2][j], stream_value[1][j], stream_value[0][j]};
    end
  end

  // ---------------------------------------------------------------------------
  // Timing, packets and FIFO entries
  // ---------------------------------------------------------------------------

  hdmi_timing u_timing (
    .clk          (clk),
    .rst          (rst),
    .valid        (stream_valid),
    .control      (stream_control),
    .island       (stream_island),
    .pixel        (stream_pixel),
    .first        (stream_first),
    .sync_bits    (sync_bits),
    .h_total      (h_total),
    .h_active     (h_active),
    .v_total      (v_total),
    .v_active     (v_active),
    .frame_first  (frame_first),
    .rate_mark    (rate_mark),
    .rate_first   (rate_first),
    .rate_symbols (rate_symbols)
  );

  hdmi_packet u_packet (
    .clk             (clk),
    .rst             (rst),
    .packet          (stream_packet),
    .header_bit      (header_bit),
    .even_bits       (even_bits),
    .odd_bits        (odd_bits),
    .packet_type     (packet_type),
    .store           (store),
    .packet_count    (packet_count),
    .corrected_count (corrected_count),
    .failed_count    (failed_count)
  );

  port_rx_entry u_entry (
    .clk         (clk),
    .rst         (rst),
    .pixel       (stream_pixel),
    .first       (stream_first),
    .pixel_data  (pixel_data),
    .frame_first (frame_first),
    .fifo_full   (fifo_full),
    .fifo_wr     (fifo_wr),
    .fifo_wdata  (fifo_wdata),
    .overflows   (overflows)
  );

  // ---------------------------------------------------------------------------
  // Registers and status
  // ---------------------------------------------------------------------------

  port_rx_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .scramble_enable (scramble_enable),
    .packet_type     (packet_type),
    .channel_locked  (channel_locked),
    .h_total         (h_total),
    .h_active        (h_active),
    .v_total         (v_total),
    .v_active        (v_active),
    .overflows       (overflows),
    .packet_count    (packet_count),
    .corrected_count (corrected_count),
    .failed_count    (failed_count),
    .store           (store)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      locked          <= 1'b0;
      heartbeat       <= 1'b0;
      heartbeat_count <= '0;
    end else begin
      locked          <= channel_locked == 3'b111;
      heartbeat_count <= heartbeat_count + 3'd1;
      if (heartbeat_count == 3'd7) begin
        heartbeat <= !heartbeat;
      end
    end
  end

endmodule
