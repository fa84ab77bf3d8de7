// ===========================================================================
// hdmi_model_pkg.sv
// HDMI source and port reference model
// ===========================================================================

package hdmi_model_pkg;

  // ===========================================================================
  // Character codes
  // ===========================================================================

  localparam logic [9:0] CONTROL_TOKEN [4] = '{
    10'b1101010100,
    10'b0010101011,
    10'b0101010100,
    10'b1010101011
  };

  localparam logic [9:0] TERC4_CODE [16] = '{
    10'b1010011100, 10'b1001100011, 10'b1011100100, 10'b1011100010,
    10'b0101110001, 10'b0100011110, 10'b0110001110, 10'b0100111100,
    10'b1011001100, 10'b0100111001, 10'b0110011100, 10'b1011000110,
    10'b1010001110, 10'b1001110001, 10'b0101100011, 10'b1011000011
  };

  localparam logic [9:0] VIDEO_GUARD_OUTER = 10'b1011001100;
  localparam logic [9:0] GUARD_INNER       = 10'b0100110011;

  localparam logic [3:0] CTL_NONE   = 4'b0000;
  localparam logic [3:0] CTL_VIDEO  = 4'b0001;
  localparam logic [3:0] CTL_ISLAND = 4'b0101;

  // ===========================================================================
  // Main-stream symbols
  // ===========================================================================

  localparam logic [8:0] SYMBOL_BS         = 9'h1BC;
  localparam logic [8:0] SYMBOL_BE         = 9'h1FB;
  localparam logic [8:0] SYMBOL_SF         = 9'h1F7;
  localparam logic [8:0] SYMBOL_VBID_LINE  = 9'h000;
  localparam logic [8:0] SYMBOL_VBID_FRAME = 9'h001;
  localparam int         WORD_SYMBOLS      = 7;

  // ===========================================================================
  // Ring codes and registers
  // ===========================================================================

  localparam logic [3:0] RING_WRITE    = 4'h1;
  localparam logic [3:0] RING_READ     = 4'h2;
  localparam logic [3:0] RING_COLLECT  = 4'h3;
  localparam logic [3:0] RING_ACK      = 4'h4;
  localparam logic [3:0] RING_BUSY     = 4'h5;
  localparam logic [3:0] RING_DATA     = 4'h6;
  localparam logic [3:0] RING_NOTREADY = 4'h7;
  localparam logic [3:0] RING_TIMEOUT  = 4'h8;
  localparam logic [3:0] RING_ERROR    = 4'h9;

  localparam logic [31:0] TOP_ID_VALUE  = 32'h5EC00001;
  localparam logic [31:0] PORT_ID_VALUE = 32'h5EC10001;

  localparam logic [7:0] PORT_ID         = 8'h00;
  localparam logic [7:0] PORT_SCRATCH    = 8'h01;
  localparam logic [7:0] PORT_STATUS     = 8'h02;
  localparam logic [7:0] PORT_IRQ_STATUS = 8'h03;
  localparam logic [7:0] PORT_IRQ_ENABLE = 8'h04;

  localparam logic [7:0] RX_CTRL       = 8'h40;
  localparam logic [7:0] RX_STATUS     = 8'h41;
  localparam logic [7:0] H_TOTAL       = 8'h42;
  localparam logic [7:0] H_ACTIVE      = 8'h43;
  localparam logic [7:0] V_TOTAL       = 8'h44;
  localparam logic [7:0] V_ACTIVE      = 8'h45;
  localparam logic [7:0] OVERFLOWS     = 8'h46;
  localparam logic [7:0] PKT_COUNT     = 8'h47;
  localparam logic [7:0] BCH_CORRECTED = 8'h48;
  localparam logic [7:0] BCH_FAILED    = 8'h49;
  localparam logic [7:0] PKT_STORE     = 8'h50;

  localparam logic [31:0] RX_CTRL_RESET = 32'h0000_8200;

  // ===========================================================================
  // Coding functions
  // ===========================================================================

  function automatic int count_ones(input logic [9:0] value, input int width);
    int total = 0;
    for (int i = 0; i < width; i++)
      if (value[i])
        total++;
    return total;
  endfunction

  function automatic logic [9:0] tmds_encode(input logic [7:0] data, inout int disparity);
    logic [8:0] q_m;
    logic [9:0] q_out;
    int         ones_data;
    int         ones;
    int         zeros;
    bit         use_xnor;

    ones_data = count_ones({2'b00, data}, 8);
    use_xnor  = (ones_data > 4) || (ones_data == 4 && data[0] == 1'b0);
    q_m[0]    = data[0];
    for (int i = 1; i < 8; i++)
      q_m[i] = use_xnor ? ~(q_m[i-1] ^ data[i]) : (q_m[i-1] ^ data[i]);
    q_m[8] = ~use_xnor;

    ones  = count_ones({2'b00, q_m[7:0]}, 8);
    zeros = 8 - ones;
    if (disparity == 0 || ones == zeros) begin
      q_out = {~q_m[8], q_m[8], q_m[8] ? q_m[7:0] : ~q_m[7:0]};
      if (q_m[8] == 1'b0)
        disparity += zeros - ones;
      else
        disparity += ones - zeros;
    end else if ((disparity > 0 && ones > zeros) || (disparity < 0 && zeros > ones)) begin
      q_out = {1'b1, q_m[8], ~q_m[7:0]};
      disparity += (q_m[8] ? 2 : 0) + zeros - ones;
    end else begin
      q_out = {1'b0, q_m[8], q_m[7:0]};
      disparity += (q_m[8] ? 0 : -2) + ones - zeros;
    end
    return q_out;
  endfunction

  function automatic logic [7:0] tmds_decode(input logic [9:0] code);
    logic [7:0] inverted;
    logic [7:0] data;

    inverted = code[9] ? ~code[7:0] : code[7:0];
    data[0]  = inverted[0];
    for (int i = 1; i < 8; i++)
      data[i] = code[8] ? (inverted[i] ^ inverted[i-1]) : ~(inverted[i] ^ inverted[i-1]);
    return data;
  endfunction

  function automatic logic [7:0] bch_parity(input logic [55:0] data, input int length);
    logic [7:0] parity = 8'h00;
    logic       feedback;

    // Generator 1 + x^6 + x^7 + x^8 in a right-shifting register, data LSB first
    for (int i = 0; i < length; i++) begin
      feedback = data[i] ^ parity[0];
      parity   = parity >> 1;
      if (feedback)
        parity ^= 8'h83;
    end
    return parity;
  endfunction

  function automatic logic [7:0] scrambler_step(inout logic [15:0] state);
    logic [7:0] mask;
    logic       feedback;

    for (int i = 0; i < 8; i++) begin
      mask[i]  = state[15];
      feedback = state[15] ^ state[4] ^ state[3] ^ state[2];
      state    = {state[14:0], feedback};
    end
    return mask;
  endfunction

  function automatic logic [15:0] scrambler_seed(input int channel);
    return 16'hFFFF - 16'(channel);
  endfunction

  function automatic logic [63:0] pack_word(input logic [8:0] symbols [WORD_SYMBOLS]);
    logic [63:0] word = '0;

    for (int k = 0; k < WORD_SYMBOLS; k++)
      word[9*k +: 9] = symbols[k];
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic logic [8:0] word_symbol(input logic [63:0] word, input int index);
    return word[9*index +: 9];
  endfunction

  // ===========================================================================
  // Video format
  // ===========================================================================

  typedef enum int {ISLAND_NONE, ISLAND_PER_LINE, ISLAND_PER_FRAME} island_mode_e;

  class VideoFormat;
    int           h_total;
    int           h_active;
    int           h_sync;
    int           h_front;
    int           v_total;
    int           v_active;
    int           v_sync;
    int           v_front;
    island_mode_e island_mode;
    int           island_packets;
    int           island_line;
    bit           scramble;

    function new(int h_total = 140, int h_active = 33, int h_sync = 8, int h_front = 24,
                 int v_total = 8, int v_active = 4, int v_sync = 2, int v_front = 1);
      this.h_total        = h_total;
      this.h_active       = h_active;
      this.h_sync         = h_sync;
      this.h_front        = h_front;
      this.v_total        = v_total;
      this.v_active       = v_active;
      this.v_sync         = v_sync;
      this.v_front        = v_front;
      this.island_mode    = ISLAND_NONE;
      this.island_packets = 1;
      this.island_line    = 0;
      this.scramble       = 1'b0;
    endfunction

    function int video_start();
      return h_total - h_front - h_active;
    endfunction

    function int first_active_line();
      return v_total - v_front - v_active;
    endfunction

    function bit is_active_line(int line);
      return line >= first_active_line() && line < first_active_line() + v_active;
    endfunction

    function int island_start();
      return h_sync + 12;
    endfunction

    function int island_end();
      return island_start() + 4 + 32 * island_packets;
    endfunction

    function bit has_island(int line);
      case (island_mode)
        ISLAND_PER_LINE:  return 1'b1;
        ISLAND_PER_FRAME: return line == island_line;
        default:          return 1'b0;
      endcase
    endfunction

    // Empty when the format can be sent, else the broken rule
    function string problem();
      if (h_active < 1 || h_sync < 1 || v_active < 1 || v_sync < 1)
        return "zero-sized field";
      if (h_front < 12)
        return "front porch under 12 characters";
      if (v_front < 1)
        return "no front porch line";
      if (first_active_line() < v_sync)
        return "active lines overlap the sync pulse";
      if (video_start() - 2 < h_sync + 12)
        return "horizontal back porch too short";
      if (island_mode != ISLAND_NONE && island_end() + 12 > video_start() - 2)
        return "data island does not fit the back porch";
      if (island_mode == ISLAND_PER_FRAME && (island_line < 0 || island_line >= v_total))
        return "island line outside the frame";
      if (h_total > 16383 || 3 * h_active + 3 > 16383)
        return "line too long";
      return "";
    endfunction
  endclass

  // ===========================================================================
  // Data-island packet
  // ===========================================================================

  class DataPacket;
    logic [7:0]  header [3];
    logic [7:0]  body [4][7];
    logic [31:0] header_error;
    logic [63:0] body_error [4];

    function new();
      foreach (header[i])
        header[i] = 8'h00;
      foreach (body[n, k])
        body[n][k] = 8'h00;
      header_error = '0;
      foreach (body_error[n])
        body_error[n] = '0;
    endfunction

    function logic [31:0] header_codeword();
      logic [23:0] data;
      data = {header[2], header[1], header[0]};
      return {bch_parity({32'h0, data}, 24), data} ^ header_error;
    endfunction

    function logic [63:0] body_codeword(int subpacket);
      logic [55:0] data;
      for (int k = 0; k < 7; k++)
        data[8*k +: 8] = body[subpacket][k];
      return {bch_parity(data, 56), data} ^ body_error[subpacket];
    endfunction

    // Bit k of the packet on each TERC4 lane: header bit, then subpackets 0..3 even and odd
    function logic [8:0] character_bits(int k);
      logic [31:0] header_word;
      logic [8:0]  bits;
      header_word = header_codeword();
      bits[0]     = header_word[k];
      for (int n = 0; n < 4; n++) begin
        logic [63:0] codeword;
        codeword    = body_codeword(n);
        bits[1 + n] = codeword[2*k];
        bits[5 + n] = codeword[2*k + 1];
      end
      return bits;
    endfunction

    function int flipped_bits(int codeword);
      if (codeword == 0)
        return $countones(header_error);
      return $countones(body_error[codeword - 1]);
    endfunction
  endclass

  // ===========================================================================
  // Expected active line
  // ===========================================================================

  class ActiveLine;
    int          number;
    int          frame;
    int          row;
    bit          frame_start;
    bit          complete;
    bit          optional;
    bit          may_be_cut;
    logic [23:0] pixels [$];

    // Symbols of the line without SF, frame prefix included
    function void append_symbols(ref logic [8:0] out [$]);
      if (frame_start) begin
        out.push_back(SYMBOL_BS);
        out.push_back(SYMBOL_VBID_FRAME);
      end
      out.push_back(SYMBOL_BE);
      foreach (pixels[i]) begin
        out.push_back({1'b0, pixels[i][7:0]});
        out.push_back({1'b0, pixels[i][15:8]});
        out.push_back({1'b0, pixels[i][23:16]});
      end
      out.push_back(SYMBOL_BS);
      out.push_back(SYMBOL_VBID_LINE);
    endfunction

    function int symbol_count();
      return (frame_start ? 2 : 0) + 3 + 3 * pixels.size();
    endfunction

    function int word_count();
      return (symbol_count() + WORD_SYMBOLS - 1) / WORD_SYMBOLS;
    endfunction
  endclass

  // ===========================================================================
  // HDMI source with the receiver's expected view
  // ===========================================================================

  typedef enum int {SEEN_NO, SEEN_MAYBE, SEEN_YES} seen_e;

  typedef struct {
    bit          known;
    logic [31:0] value;
  } expected_value_t;

  class HdmiSource;
    VideoFormat  format;

    // Link settings
    int          offset [3];
    int          skew [3];
    bit          started;

    // Receiver settings that the bench mirrors
    bit          receiver_descrambles;
    logic [7:0]  packet_type;

    // Position of the next character to generate
    int          line;
    int          column;
    int          frame;
    longint      cycles;

    // Encoder state
    logic [255:0] serial [3];
    int          serial_count [3];
    int          disparity [3];
    logic [15:0] scrambler [3];
    int          control_length;
    int          pause_left;
    bit          idle_request;
    bit          idle;

    // Packets waiting to be sent, and the default packet header
    DataPacket   packets [$];
    DataPacket   current_packets [$];
    logic [7:0]  default_type;

    // Expected stream
    ActiveLine   lines [$];
    ActiveLine   rate_lines [$];
    ActiveLine   open_line;
    int          line_number;
    int          ambiguous_periods;
    int          ambiguous_frames;

    // Receiver lock as the model sees it
    bit          blind;
    bit          relocking;
    int          control_run;
    seen_e       period_seen;

    // Measured timing
    bit          hsync_previous;
    bit          vsync_previous;
    bit          hsync_seen;
    bit          vsync_seen;
    bit          hsync_dirty;
    bit          vsync_dirty;
    bit          frame_pending;
    bit          lock_pending;
    bit          lock_vsync_high;
    bit          lock_vsync_low;
    int          since_hsync;
    int          lines_since_vsync;
    int          active_since_vsync;
    expected_value_t measured_h_total;
    expected_value_t measured_h_active;
    expected_value_t measured_v_total;
    expected_value_t measured_v_active;

    // Packet statistics
    bit          packets_known;
    int unsigned packet_count;
    int unsigned corrected_count;
    int unsigned failed_count;
    logic [7:0]  store [31];

    // Generator state of the pseudo-random data
    int unsigned random_state;

    function new(VideoFormat video_format, int unsigned seed = 1);
      format       = video_format;
      random_state = (seed == 0) ? 32'h1234_5678 : seed;
      for (int c = 0; c < 3; c++) begin
        serial[c]       = '0;
        serial_count[c] = 0;
        offset[c]       = 0;
        skew[c]         = 0;
        disparity[c]    = 0;
        scrambler[c]    = scrambler_seed(c);
      end
      started           = 1'b0;
      default_type      = RX_CTRL_RESET[15:8];
      line              = format.first_active_line() + format.v_active;
      column            = 0;
      frame             = -1;
      cycles            = 0;
      control_length    = 1000;
      pause_left        = 0;
      idle_request      = 1'b0;
      idle              = 1'b0;
      line_number       = 0;
      ambiguous_periods = 0;
      ambiguous_frames  = 0;
      lock_pending      = 1'b0;
      lock_vsync_high   = 1'b0;
      lock_vsync_low    = 1'b0;
      open_line         = null;
      hsync_previous    = 1'b0;
      vsync_previous    = 1'b0;
      period_seen       = SEEN_NO;
      clear_receiver();
      blind             = 1'b0;
      relocking         = 1'b1;
      control_run       = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Settings
    // -------------------------------------------------------------------------

    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function void set_alignment(int offset0, int offset1, int offset2, int skew0, int skew1, int skew2);
      offset = '{offset0, offset1, offset2};
      skew   = '{skew0, skew1, skew2};
    endfunction

    function DataPacket new_packet(logic [7:0] type_byte);
      DataPacket packet = new();
      packet.header[0] = type_byte;
      packet.header[1] = 8'(random_next());
      packet.header[2] = 8'(random_next());
      foreach (packet.body[n, k])
        packet.body[n][k] = 8'(random_next());
      return packet;
    endfunction

    function void queue_packet(DataPacket packet);
      packets.push_back(packet);
    endfunction

    // Finish the current line and send only blanking from then on
    function void stop_video();
      idle_request = 1'b1;
    endfunction

    function void resume_video();
      idle_request = 1'b0;
      idle         = 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // Disturbances
    // -------------------------------------------------------------------------

    local function void clear_receiver();
      hsync_seen         = 1'b0;
      vsync_seen         = 1'b0;
      hsync_dirty        = 1'b0;
      vsync_dirty        = 1'b0;
      frame_pending      = 1'b0;
      since_hsync        = 0;
      lines_since_vsync  = 0;
      active_since_vsync = 0;
      measured_h_total   = '{1'b1, 32'h0};
      measured_h_active  = '{1'b1, 32'h0};
      measured_v_total   = '{1'b1, 32'h0};
      measured_v_active  = '{1'b1, 32'h0};
      packets_known      = 1'b1;
      packet_count       = 0;
      corrected_count    = 0;
      failed_count       = 0;
      foreach (store[i])
        store[i] = 8'h00;
      receiver_descrambles = RX_CTRL_RESET[0];
      packet_type          = RX_CTRL_RESET[15:8];
    endfunction

    local function void mark_open_line_cut();
      if (open_line != null) begin
        open_line.may_be_cut = 1'b1;
        open_line.optional   = 1'b1;
      end
    endfunction

    // rx_rst_n asserted: the receiver forgets everything
    function void rx_reset_begin();
      mark_open_line_cut();
      clear_receiver();
      blind     = 1'b1;
      relocking = 1'b1;
    endfunction

    // rx_rst_n released: the receiver starts to look for lock
    function void rx_reset_end();
      blind       = 1'b0;
      relocking   = 1'b1;
      control_run = 0;
    endfunction

    // Send all-zero words; a pause of 4096 cycles or more loses lock
    function void pause(int count);
      pause_left  += count;
      mark_open_line_cut();
      hsync_dirty = 1'b1;
      vsync_dirty = 1'b1;
      if (pause_left >= 4096) begin
        relocking         = 1'b1;
        control_run       = 0;
        measured_h_total  = '{1'b0, 32'h0};
        measured_v_total  = '{1'b0, 32'h0};
        measured_v_active = '{1'b0, 32'h0};
      end
    endfunction

    // Delay one channel by a few bits, so its aligner must find a new offset
    function void slip(int channel, int bits);
      serial_count[channel] += bits;
      mark_open_line_cut();
      relocking   = 1'b1;
      control_run = 0;
      hsync_dirty = 1'b1;
      vsync_dirty = 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Expected registers
    // -------------------------------------------------------------------------

    function expected_value_t rx_register(logic [7:0] address);
      expected_value_t result = '{1'b1, 32'h0};
      case (address)
        RX_CTRL:       result.value = {16'h0, packet_type, 7'h0, receiver_descrambles};
        H_TOTAL:       result = measured_h_total;
        H_ACTIVE:      result = measured_h_active;
        V_TOTAL:       result = measured_v_total;
        V_ACTIVE:      result = measured_v_active;
        PKT_COUNT:     result = '{packets_known, packet_count};
        BCH_CORRECTED: result = '{packets_known, corrected_count};
        BCH_FAILED:    result = '{packets_known, failed_count};
        default: begin
          if (address >= PKT_STORE && address <= PKT_STORE + 7) begin
            result.known = packets_known;
            if (address == PKT_STORE)
              result.value = {8'h00, store[2], store[1], store[0]};
            else
              for (int j = 0; j < 4; j++)
                result.value[8*j +: 8] = store[3 + 4 * (address - PKT_STORE - 1) + j];
          end else begin
            result.known = 1'b0;
          end
        end
      endcase
      return result;
    endfunction

    // rate_symbols announced with a line, given the pixels of the line before
    static function logic [13:0] rate_symbols_after(int previous_pixels);
      return 14'(3 * previous_pixels + 3);
    endfunction

    // -------------------------------------------------------------------------
    // Character generation
    // -------------------------------------------------------------------------

    // After a disturbance the receiver locks about 8 control characters into a run. Events
    // closer to that point than the offsets, skew and look-ahead allow are neither expected
    // nor excluded, and the bench keeps its checks away from them.
    local function seen_e event_seen();
      if (blind)
        return SEEN_NO;
      if (!relocking)
        return SEEN_YES;
      if (control_run < 4)
        return SEEN_NO;
      if (control_run < 24)
        return SEEN_MAYBE;
      return SEEN_YES;
    endfunction

    local function seen_e period_start_seen();
      if (blind)
        return SEEN_NO;
      if (!relocking)
        return SEEN_YES;
      if (control_run < 12)
        return SEEN_NO;
      if (control_run < 34)
        return SEEN_MAYBE;
      return SEEN_YES;
    endfunction

    local function void sync_edges(bit hsync, bit vsync);
      seen_e seen = event_seen();
      bit    vsync_rise = vsync && !vsync_previous;

      // VSYNC already high at lock is a rising edge at lock. The lock falls
      // among the characters seen as maybe, so VSYNC is followed over them
      // and judged at the first sure character: high throughout is an edge,
      // low throughout is none, and a change between is ambiguous.
      if (seen == SEEN_NO) begin
        lock_pending    = 1'b1;
        lock_vsync_high = 1'b0;
        lock_vsync_low  = 1'b0;
      end else if (lock_pending && seen == SEEN_MAYBE) begin
        vsync_rise = 1'b0;
        if (vsync)
          lock_vsync_high = 1'b1;
        else
          lock_vsync_low = 1'b1;
      end else if (lock_pending) begin
        lock_pending = 1'b0;
        if (lock_vsync_high) begin
          vsync_seen         = 1'b1;
          vsync_dirty        = 1'b1;
          lines_since_vsync  = 0;
          active_since_vsync = 0;
          if (lock_vsync_low)
            ambiguous_frames++;
          else
            frame_pending = 1'b1;
        end
      end

      if (vsync_rise) begin
        if (seen == SEEN_YES) begin
          if (vsync_seen) begin
            measured_v_total  = '{!vsync_dirty, 32'(lines_since_vsync)};
            measured_v_active = '{!vsync_dirty, 32'(active_since_vsync)};
          end
          vsync_seen    = 1'b1;
          vsync_dirty   = 1'b0;
          frame_pending = 1'b1;
        end else if (seen == SEEN_MAYBE) begin
          measured_v_total.known  = measured_v_total.known & !vsync_seen;
          measured_v_active.known = measured_v_active.known & !vsync_seen;
          vsync_dirty = 1'b1;
          vsync_seen  = 1'b1;
        end
        lines_since_vsync  = 0;
        active_since_vsync = 0;
      end

      if (hsync && !hsync_previous) begin
        if (seen == SEEN_YES) begin
          if (hsync_seen)
            measured_h_total = '{!hsync_dirty, 32'(since_hsync)};
          hsync_seen  = 1'b1;
          hsync_dirty = 1'b0;
        end else if (seen == SEEN_MAYBE) begin
          measured_h_total.known = measured_h_total.known & !hsync_seen;
          hsync_dirty = 1'b1;
          hsync_seen  = 1'b1;
        end
        since_hsync = 0;
        lines_since_vsync++;
      end

      hsync_previous = hsync;
      vsync_previous = vsync;
    endfunction

    local function void start_period(bit is_video);
      if (control_length >= 8)
        foreach (scrambler[c])
          scrambler[c] = scrambler_seed(c);
      period_seen = period_start_seen();
      if (period_seen == SEEN_MAYBE)
        ambiguous_periods++;
    endfunction

    local function void start_line();
      ActiveLine entry = new();
      entry.number      = line_number++;
      entry.frame       = frame;
      entry.row         = line;
      entry.frame_start = frame_pending && period_seen == SEEN_YES;
      entry.complete    = 1'b0;
      entry.optional    = period_seen == SEEN_MAYBE;
      entry.may_be_cut  = period_seen == SEEN_MAYBE;
      if (period_seen != SEEN_NO) begin
        lines.push_back(entry);
        rate_lines.push_back(entry);
        open_line = entry;
        active_since_vsync++;
        if (period_seen == SEEN_YES)
          frame_pending = 1'b0;
      end else begin
        open_line = null;
      end
    endfunction

    local function void end_line();
      if (open_line != null) begin
        open_line.complete = 1'b1;
        if (period_seen == SEEN_YES)
          measured_h_active = '{1'b1, 32'(open_line.pixels.size())};
        else
          measured_h_active.known = 1'b0;
      end
      open_line = null;
    endfunction

    local function void count_packet(DataPacket packet);
      bit stored = 1'b1;

      if (period_seen == SEEN_MAYBE)
        packets_known = 1'b0;
      if (period_seen != SEEN_YES)
        return;
      packet_count++;
      for (int word = 0; word < 5; word++) begin
        if (packet.flipped_bits(word) == 1) begin
          corrected_count++;
        end else if (packet.flipped_bits(word) > 1) begin
          failed_count++;
          stored = 1'b0;
        end
      end
      if (stored && packet.header[0] == packet_type) begin
        foreach (packet.header[i])
          store[i] = packet.header[i];
        foreach (packet.body[n, k])
          store[3 + 7 * n + k] = packet.body[n][k];
      end
    endfunction

    local function void push_bits(int channel, logic [9:0] bits, int count);
      for (int b = 0; b < count; b++)
        serial[channel][serial_count[channel] + b] = bits[b];
      serial_count[channel] += count;
    endfunction

    local function void emit(logic [9:0] code [3]);
      for (int c = 0; c < 3; c++)
        push_bits(c, code[c], 10);
    endfunction

    local function void advance_position();
      column++;
      since_hsync++;
      if (column == format.h_total) begin
        column = 0;
        line++;
        if (line == format.v_total) begin
          line = 0;
          frame++;
        end
      end
    endfunction

    // Array elements are copied around the inout calls, which some simulators mishandle
    local function logic [7:0] next_mask(int channel);
      logic [15:0] state;
      logic [7:0]  mask;
      state              = scrambler[channel];
      mask               = scrambler_step(state);
      scrambler[channel] = state;
      return mask;
    endfunction

    local function logic [9:0] encode_video(int channel, logic [7:0] data);
      int         balance;
      logic [9:0] code;
      balance            = disparity[channel];
      code               = tmds_encode(data, balance);
      disparity[channel] = balance;
      return code;
    endfunction

    // One character on each channel at the current position
    local function void generate_character();
      logic [9:0] code [3];
      bit         hsync = column < format.h_sync;
      bit         vsync = line < format.v_sync;
      int         video_start = format.video_start();
      bit         active = format.is_active_line(line) && !idle;
      bit         island = format.has_island(line) && !idle;
      int         island_start = format.island_start();
      int         island_end = format.island_end();
      logic [3:0] ctl = CTL_NONE;
      bit         is_control = 1'b1;

      if (column == 0 && idle_request)
        idle = 1'b1;

      sync_edges(hsync, vsync);

      // Period boundaries
      if (active && column == video_start - 2)
        start_period(1'b1);
      if (island && column == island_start)
        start_period(1'b0);

      if (active && column >= video_start - 10 && column < video_start - 2)
        ctl = CTL_VIDEO;
      if (island && column >= island_start - 8 && column < island_start)
        ctl = CTL_ISLAND;

      if (active && column >= video_start - 2 && column < video_start) begin
        // Video leading guard band
        code = '{VIDEO_GUARD_OUTER, GUARD_INNER, VIDEO_GUARD_OUTER};
        is_control = 1'b0;
      end else if (active && column >= video_start && column < video_start + format.h_active) begin
        logic [7:0] data [3];
        logic [23:0] pixel;
        if (column == video_start)
          start_line();
        foreach (data[c]) begin
          logic [7:0] mask;
          mask    = next_mask(c);
          data[c] = 8'(random_next());
          code[c] = encode_video(c, format.scramble ? data[c] ^ mask : data[c]);
          pixel[8*c +: 8] = (format.scramble == receiver_descrambles) ? data[c] : data[c] ^ mask;
        end
        if (open_line != null)
          open_line.pixels.push_back(pixel);
        if (column == video_start + format.h_active - 1)
          end_line();
        is_control = 1'b0;
      end else if (island && column >= island_start && column < island_end) begin
        int         offset_in;
        logic [3:0] lane [3];
        offset_in  = column - island_start;
        is_control = 1'b0;
        if (offset_in < 2 || offset_in >= island_end - island_start - 2) begin
          // Island guard bands
          code = '{TERC4_CODE[{2'b11, vsync, hsync}], GUARD_INNER, GUARD_INNER};
        end else begin
          int         packet_index;
          int         k;
          logic [8:0] bits;
          packet_index = (offset_in - 2) / 32;
          k            = (offset_in - 2) % 32;
          if (k == 0 && packet_index == 0) begin
            current_packets.delete();
            for (int p = 0; p < format.island_packets; p++) begin
              if (packets.size() > 0)
                current_packets.push_back(packets.pop_front());
              else
                current_packets.push_back(new_packet(default_type));
            end
          end
          bits    = current_packets[packet_index].character_bits(k);
          lane[0] = {k != 0, bits[0], vsync, hsync};
          lane[1] = bits[4:1];
          lane[2] = bits[8:5];
          foreach (lane[c]) begin
            logic [7:0] mask;
            mask    = next_mask(c);
            code[c] = TERC4_CODE[format.scramble ? lane[c] ^ mask[3:0] : lane[c]];
          end
          if (k == 31)
            count_packet(current_packets[packet_index]);
        end
      end else begin
        code[0] = CONTROL_TOKEN[{vsync, hsync}];
        code[1] = CONTROL_TOKEN[ctl[1:0]];
        code[2] = CONTROL_TOKEN[ctl[3:2]];
      end

      if (is_control) begin
        foreach (disparity[c])
          disparity[c] = 0;
        control_length++;
        control_run++;
      end else begin
        control_length = 0;
        if (relocking)
          control_run = 0;
      end
      if (relocking && control_run >= 34)
        relocking = 1'b0;

      emit(code);
      advance_position();
    endfunction

    local function void start_stream();
      for (int c = 0; c < 3; c++) begin
        push_bits(c, 10'(random_next()), offset[c]);
        for (int s = 0; s < skew[c]; s++)
          push_bits(c, CONTROL_TOKEN[0], 10);
      end
      started = 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Next hdmi_data word
    // -------------------------------------------------------------------------

    function logic [59:0] next_word();
      logic [59:0] word = '0;

      if (!started)
        start_stream();
      cycles++;
      if (pause_left > 0) begin
        pause_left--;
        return word;
      end
      while (serial_count[0] < 20 || serial_count[1] < 20 || serial_count[2] < 20)
        generate_character();
      for (int c = 0; c < 3; c++) begin
        word[20*c +: 20] = serial[c][19:0];
        serial[c]        = serial[c] >> 20;
        serial_count[c] -= 20;
      end
      return word;
    endfunction

    // Expected lines whose video has ended, still waiting in the queue
    function int pending_lines();
      int count = 0;
      foreach (lines[i])
        if (lines[i].complete && !lines[i].optional)
          count++;
      return count;
    endfunction
  endclass

endpackage
