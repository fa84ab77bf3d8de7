// ===========================================================================
// mst_model_pkg.sv
// Reference model of the MST link output
// ===========================================================================

package mst_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Link symbols and sizes
  // ===========================================================================

  localparam logic [8:0] SYMBOL_HEADER     = 9'h11C;
  localparam logic [8:0] SYMBOL_BS         = 9'h1BC;
  localparam logic [8:0] SYMBOL_BE         = 9'h1FB;
  localparam logic [8:0] SYMBOL_SF         = 9'h1F7;
  localparam logic [8:0] SYMBOL_VBID_LINE  = 9'h000;
  localparam logic [8:0] SYMBOL_VBID_FRAME = 9'h001;

  localparam logic [8:0] ACT_SEQUENCE [4] = '{9'h1BC, 9'h1FB, 9'h1FB, 9'h1BC};

  localparam int STREAMS       = 8;
  localparam int SLOTS         = 64;
  localparam int LANES         = 4;
  localparam int WORDS_PER_MTP = 32;
  localparam int WORD_SYMBOLS  = 7;
  localparam int HIGH_WATER    = 128;
  localparam int RATE_LIMIT    = 'h3FFFF;

  // Search limits when a stream has lost symbols
  localparam int SKIP_CHUNKS    = 96;
  localparam int REOPEN_WORDS   = 96;
  localparam int RESTART_LINES  = 3;
  localparam int CUT_LINES      = 4;
  localparam int RESOLVE_SLOTS  = 4;

  typedef logic [LANES-1:0][8:0] slot_t;

  // ===========================================================================
  // Mismatch reporting
  // ===========================================================================

  int unsigned mismatches   = 0;
  int unsigned report_limit = 12;

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches <= report_limit)
      $display("%0.3f ns MISMATCH %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Formulas
  // ===========================================================================

  // Payload calculator: rate in 6.12 slots per MTP from S symbols over M MTPs
  function automatic int payload_rate(longint unsigned symbols, longint unsigned mtps);
    longint unsigned quotient;
    if (mtps == 0)
      return RATE_LIMIT;
    quotient = (64'd1024 * symbols) / mtps;
    return (quotient > RATE_LIMIT) ? RATE_LIMIT : int'(quotient);
  endfunction

  // Fill rule: data slots of one MTP below the high-water mark
  function automatic int fill_data_slots(int allocated, int fraction, int rate);
    int whole = (fraction + rate) >>> 12;
    return (whole < allocated) ? whole : allocated;
  endfunction

  function automatic int fill_fraction(int fraction, int rate);
    return (fraction + rate) & 'hFFF;
  endfunction

  function automatic int padded_length(int symbols);
    return ((symbols + WORD_SYMBOLS - 1) / WORD_SYMBOLS) * WORD_SYMBOLS;
  endfunction

  // ===========================================================================
  // Word and slot helpers
  // ===========================================================================

  function automatic slot_t word_slot(logic [71:0] word, int half);
    slot_t slot;
    for (int l = 0; l < LANES; l++)
      slot[l] = word[18*l + 9*half +: 9];
    return slot;
  endfunction

  function automatic slot_t same_symbol(logic [8:0] symbol);
    slot_t slot;
    for (int l = 0; l < LANES; l++)
      slot[l] = symbol;
    return slot;
  endfunction

  function automatic bit is_header_word(logic [71:0] word);
    slot_t slot = word_slot(word, 0);
    return slot == same_symbol(SYMBOL_HEADER) || slot == same_symbol(ACT_SEQUENCE[0]);
  endfunction

  function automatic string slot_text(slot_t slot);
    return $sformatf("%03h %03h %03h %03h", slot[0], slot[1], slot[2], slot[3]);
  endfunction

  // ===========================================================================
  // One stream as carried in data slots
  // ===========================================================================

  typedef enum int {
    STREAM_OFF,
    STREAM_START,
    STREAM_STRICT,
    STREAM_SKIP,
    STREAM_REOPEN,
    STREAM_CUT
  } stream_state_e;

  typedef struct {
    longint  first;
    int      length;
    bit      complete;
    bit      frame_start;
    bit      optional;
    bit      may_be_cut;
    realtime begun;
    realtime ended;
    int      number;
  } line_record_t;

  class StreamCheck;
    int            port;
    stream_state_e state;

    // Padded stream (SF included) from index base on, and its lines
    logic [8:0]    padded [$];
    longint        base;
    line_record_t  lines [$];
    bit            line_open;

    // Position of the next chunk of four symbols, and whether an all-SF
    // slot went out while that chunk was all padding
    longint        next;
    bit            stuff_seen;

    // Slots held while a lost position is searched
    slot_t         pending [$];
    int            pending_data;
    realtime       start_after;

    // Statistics
    longint        data_slots;
    longint        stuff_slots;
    longint        resyncs;

    function new(int port);
      this.port    = port;
      state        = STREAM_OFF;
      base         = 0;
      line_open    = 1'b0;
      next         = 0;
      stuff_seen   = 1'b0;
      pending_data = 0;
      start_after  = 0.0;
      data_slots   = 0;
      stuff_slots  = 0;
      resyncs      = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Expected stream from the source
    // -------------------------------------------------------------------------

    function longint produced();
      return base + padded.size();
    endfunction

    function void open_line(int number, bit frame_start, bit optional, bit may_be_cut, realtime now);
      line_record_t line;
      if (line_open)
        close_line(now);
      line.first       = produced();
      line.length      = 0;
      line.complete    = 1'b0;
      line.frame_start = frame_start;
      line.optional    = optional;
      line.may_be_cut  = may_be_cut;
      line.begun       = now;
      line.ended       = now;
      line.number      = number;
      lines.push_back(line);
      line_open = 1'b1;
      if (frame_start) begin
        push_symbol(SYMBOL_BS);
        push_symbol(SYMBOL_VBID_FRAME);
      end
      push_symbol(SYMBOL_BE);
    endfunction

    local function void push_symbol(logic [8:0] symbol);
      padded.push_back(symbol);
      lines[lines.size()-1].length++;
    endfunction

    function void add_pixel(logic [23:0] pixel);
      if (!line_open)
        return;
      push_symbol({1'b0, pixel[7:0]});
      push_symbol({1'b0, pixel[15:8]});
      push_symbol({1'b0, pixel[23:16]});
    endfunction

    function void close_line(realtime now);
      int last;
      int padding;
      if (!line_open)
        return;
      push_symbol(SYMBOL_BS);
      push_symbol(SYMBOL_VBID_LINE);
      last    = lines.size() - 1;
      padding = padded_length(lines[last].length) - lines[last].length;
      repeat (padding)
        padded.push_back(SYMBOL_SF);
      lines[last].complete = 1'b1;
      lines[last].ended    = now;
      line_open = 1'b0;
    endfunction

    // Flags of the newest line can change while it is generated
    function void mark_newest(bit optional, bit may_be_cut);
      int last = lines.size() - 1;
      if (last < 0)
        return;
      lines[last].optional   = lines[last].optional | optional;
      lines[last].may_be_cut = lines[last].may_be_cut | may_be_cut;
    endfunction

    // -------------------------------------------------------------------------
    // Padded stream access
    // -------------------------------------------------------------------------

    function bit chunk_known(longint position);
      return position >= base && position + LANES <= produced();
    endfunction

    function slot_t chunk(longint position);
      slot_t slot;
      for (int l = 0; l < LANES; l++)
        slot[l] = padded[position - base + l];
      return slot;
    endfunction

    function bit chunk_is_stuff(longint position);
      return chunk_known(position) && chunk(position) == same_symbol(SYMBOL_SF);
    endfunction

    function int line_at(longint position);
      foreach (lines[i])
        if (position >= lines[i].first && position < lines[i].first + padded_length(lines[i].length))
          return i;
      return -1;
    endfunction

    // Drop padded symbols and lines that are fully behind the position
    local function void retire(longint position);
      while (lines.size() > 1 && lines[1].first <= position)
        void'(lines.pop_front());
      while (base < position - 64 && padded.size() > 0 && base < lines[0].first) begin
        void'(padded.pop_front());
        base++;
      end
    endfunction

    // Remove a line that the port did not send
    local function void delete_line(int index);
      longint first = lines[index].first;
      int     size  = (index + 1 < lines.size()) ? int'(lines[index+1].first - first)
                                                 : int'(produced() - first);
      for (int i = 0; i < size; i++)
        padded.delete(int'(first - base));
      for (int j = index + 1; j < lines.size(); j++)
        lines[j].first -= size;
      if (index == lines.size() - 1)
        line_open = 1'b0;
      lines.delete(index);
    endfunction

    // Upper bound of symbols held by the stream before its next chunk goes out
    function longint held_bound();
      return produced() - next;
    endfunction

    // -------------------------------------------------------------------------
    // Slot matching
    // -------------------------------------------------------------------------

    // End of the padded line that holds the position, or -1 while that line
    // is still open
    function longint line_end(longint position);
      int index = line_at(position);
      if (index < 0 || !lines[index].complete)
        return -1;
      return lines[index].first + padded_length(lines[index].length);
    endfunction

    // Fewer than four symbols from the position to a line end, all SF
    function bit tail_is_stuff(longint position);
      longint finish = line_end(position);
      if (position < base || finish < 0 || finish - position >= LANES)
        return 1'b0;
      for (longint p = position; p < finish; p++)
        if (padded[p - base] != SYMBOL_SF)
          return 1'b0;
      return 1'b1;
    endfunction

    // The last one to three symbols of a line on the first lanes, SF on the
    // others. Returns the line end, where the next data slot starts, or -1.
    function longint flush_end(longint position, slot_t slot);
      longint finish = line_end(position);
      if (position < base || finish < 0 || finish - position >= LANES)
        return -1;
      for (int l = 0; l < LANES; l++)
        if (slot[l] != ((position + l < finish) ? padded[position - base + l] : SYMBOL_SF))
          return -1;
      return finish;
    endfunction

    // One slot against the chunk grid, without reporting. An all-SF slot can
    // be a data slot of SF padding, so it arms the flag while the chunk, or
    // the tail up to the line end, is all SF, and the next data slot may go
    // on past that padding.
    function bit step(inout longint position, inout bit stuff_flag, input slot_t slot);
      longint finish;
      if (slot == same_symbol(SYMBOL_SF)) begin
        if (chunk_is_stuff(position) || tail_is_stuff(position))
          stuff_flag = 1'b1;
        return 1'b1;
      end
      if (chunk_is_stuff(position) && stuff_flag)
        position += LANES;
      if (!(chunk_known(position) && chunk(position) == slot) && flush_end(position, slot) < 0
          && stuff_flag && tail_is_stuff(position))
        position = line_end(position);
      stuff_flag = 1'b0;
      if (chunk_known(position) && chunk(position) == slot) begin
        position += LANES;
        return 1'b1;
      end
      finish = flush_end(position, slot);
      if (finish < 0)
        return 1'b0;
      position = finish;
      return 1'b1;
    endfunction

    function bit replay(longint position, bit stuff_flag, int from, output longint end_position,
                        output bit end_flag);
      for (int i = from; i < pending.size(); i++)
        if (!step(position, stuff_flag, pending[i]))
          return 1'b0;
      end_position = position;
      end_flag     = stuff_flag;
      return 1'b1;
    endfunction

    local function string expected_text(longint position);
      if (!chunk_known(position))
        return "nothing produced yet";
      return slot_text(chunk(position));
    endfunction

    // Every slot allocated to this stream comes here; returns 1 for a data slot
    function bit receive(slot_t slot);
      bit is_data = slot != same_symbol(SYMBOL_SF);

      if (is_data)
        data_slots++;
      else
        stuff_slots++;

      case (state)
        STREAM_OFF: begin
          if (is_data)
            mismatch($sformatf("stream %0d: data slot %s while the port was never enabled",
                               port, slot_text(slot)));
        end
        STREAM_STRICT: begin
          longint position = next;
          bit     flag     = stuff_seen;
          if (step(position, flag, slot)) begin
            next       = position;
            stuff_seen = flag;
            retire(next);
          end else begin
            int index = line_at(next);
            if (try_drop_optional(slot))
              ;
            else if (index >= 0 && lines[index].may_be_cut) begin
              state = STREAM_CUT;
              pending.delete();
              pending_data = 0;
              hold(slot, is_data);
            end else begin
              mismatch($sformatf("stream %0d: data slot %s, expected %s (line %0d, symbol %0d)",
                                 port, slot_text(slot), expected_text(next),
                                 (index >= 0) ? lines[index].number : -1,
                                 (index >= 0) ? next - lines[index].first : -1));
              next += LANES;
            end
          end
        end
        default: begin
          hold(slot, is_data);
        end
      endcase
      return is_data;
    endfunction

    local function bit try_drop_optional(slot_t slot);
      longint position;
      bit     flag;
      for (int i = 0; i < lines.size(); i++) begin
        if (lines[i].first >= next + LANES)
          break;
        if (lines[i].optional && lines[i].first >= next) begin
          position = next;
          flag     = stuff_seen;
          delete_line(i);
          if (step(position, flag, slot)) begin
            next       = position;
            stuff_seen = flag;
            resyncs++;
            return 1'b1;
          end
          return try_drop_optional(slot);
        end
      end
      return 1'b0;
    endfunction

    local function void hold(slot_t slot, bit is_data);
      pending.push_back(slot);
      if (is_data)
        pending_data++;
      if (pending_data >= RESOLVE_SLOTS || (state == STREAM_START && is_data))
        resolve(1'b0);
    endfunction

    // -------------------------------------------------------------------------
    // Finding the position after a loss
    // -------------------------------------------------------------------------

    function void resolve(bit forced);
      bit found;
      if (pending_data == 0) begin
        if (forced)
          pending.delete();
        return;
      end
      case (state)
        STREAM_START:  found = resolve_start();
        STREAM_SKIP:   found = resolve_skip();
        STREAM_REOPEN: found = resolve_reopen();
        STREAM_CUT:    found = resolve_cut();
        default:       found = 1'b1;
      endcase
      if (!found) begin
        mismatch($sformatf("stream %0d: no position in the expected stream explains %0d slots after %s, first %s",
                           port, pending.size(), state.name(), slot_text(first_data())));
        state = STREAM_STRICT;
      end
      pending.delete();
      pending_data = 0;
    endfunction

    local function slot_t first_data();
      foreach (pending[i])
        if (pending[i] != same_symbol(SYMBOL_SF))
          return pending[i];
      return same_symbol(SYMBOL_SF);
    endfunction

    local function void commit(longint position, bit flag);
      next       = position;
      stuff_seen = flag;
      state      = STREAM_STRICT;
      resyncs++;
      retire(next);
    endfunction

    // A restarted stream begins at a line start on lane 0
    local function bit resolve_start();
      int     tried = 0;
      longint position;
      bit     flag;
      for (int i = 0; i < lines.size() && tried < RESTART_LINES; i++) begin
        if (lines[i].begun < start_after)
          continue;
        if (replay(lines[i].first, 1'b0, 0, position, flag)) begin
          for (int j = 0; j < i; j++)
            void'(lines.pop_front());
          commit(position, flag);
          return 1'b1;
        end
        if (!lines[i].optional)
          tried++;
      end
      return 1'b0;
    endfunction

    // Words lost on the link: the chunk grid holds, some chunks are missing
    local function bit resolve_skip();
      longint position;
      bit     flag;
      for (int k = 0; k <= SKIP_CHUNKS; k++)
        if (replay(next + LANES * k, 1'b0, 0, position, flag)) begin
          commit(position, flag);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // Packer reset: the stream goes on from a later word on lane 0
    local function bit resolve_reopen();
      longint position;
      bit     flag;
      longint word = (next / WORD_SYMBOLS) * WORD_SYMBOLS;
      for (int k = 0; k <= REOPEN_WORDS; k++)
        if (replay(word + WORD_SYMBOLS * k, 1'b0, 0, position, flag)) begin
          commit(position, flag);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // A cut line: its prefix, an optional BS and VB-ID, then a later line
    // start on any lane, after which the chunk grid is strict again
    local function bit resolve_cut();
      logic [8:0] received [$];
      int         slot_of [$];
      int         lane_of [$];
      logic [8:0] rest [$];
      int         current;
      int         tried;

      foreach (pending[i])
        for (int l = 0; l < LANES; l++)
          if (pending[i][l] != SYMBOL_SF) begin
            received.push_back(pending[i][l]);
            slot_of.push_back(i);
            lane_of.push_back(l);
          end

      current = line_at(next);
      if (current < 0)
        current = 0;
      for (longint p = next; p < produced() && padded[p - base] != SYMBOL_SF; p++)
        rest.push_back(padded[p - base]);

      for (int kept = 0; kept <= rest.size() && kept <= received.size(); kept++) begin
        if (kept > 0 && received[kept-1] != rest[kept-1])
          break;
        for (int close = 0; close < 2; close++) begin
          int start = kept + 2 * close;
          if (close == 1 && (start > received.size() || received[kept] != SYMBOL_BS
                             || received[kept + 1] != SYMBOL_VBID_LINE))
            continue;
          if (start >= received.size())
            continue;
          tried = 0;
          for (int m = current + 1; m < lines.size() && tried < CUT_LINES; m++) begin
            if (cut_line_matches(m, received, start, slot_of, lane_of))
              return 1'b1;
            if (!lines[m].optional)
              tried++;
          end
        end
      end
      return 1'b0;
    endfunction

    local function bit cut_line_matches(int m, logic [8:0] received [$], int start, int slot_of [$],
                                        int lane_of [$]);
      longint origin;
      longint position;
      bit     flag;
      int     slot_index = slot_of[start];
      int     lane       = lane_of[start];
      longint first      = lines[m].first;

      // Symbols of the first slot from the line start on
      for (int l = lane; l < LANES; l++)
        if (!(first + l - lane < produced()) || pending[slot_index][l] != padded[first + l - lane - base])
          return 1'b0;
      origin = first - lane + LANES;
      if (!replay(origin, 1'b0, slot_index + 1, position, flag))
        return 1'b0;
      for (int j = 0; j < m; j++)
        void'(lines.pop_front());
      commit(position, flag);
      return 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Events
    // -------------------------------------------------------------------------

    function void restart(realtime now);
      pending.delete();
      pending_data = 0;
      start_after  = now;
      stuff_seen   = 1'b0;
      state        = STREAM_START;
    endfunction

    function void lose_words();
      if (state == STREAM_STRICT) begin
        state = STREAM_SKIP;
        pending.delete();
        pending_data = 0;
      end
    endfunction

    function void packer_reset();
      if (state inside {STREAM_STRICT, STREAM_SKIP, STREAM_CUT}) begin
        resolve(1'b1);
        state = STREAM_REOPEN;
        pending.delete();
        pending_data = 0;
      end
    endfunction

    function void stop();
      pending.delete();
      pending_data = 0;
      state = STREAM_OFF;
    endfunction

    // rx reset: lines that may still have been in the crossing FIFO can be cut
    function void rx_reset(realtime now, realtime window);
      foreach (lines[i])
        if (!lines[i].complete || lines[i].ended > now - window) begin
          lines[i].may_be_cut = 1'b1;
          lines[i].optional   = lines[i].optional || lines[i].first >= next;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Quiet-time checks
    // -------------------------------------------------------------------------

    function longint residual_high();
      return produced() - next;
    endfunction

    // SF padding that an all-SF slot may have carried counts as sent
    function longint residual_low();
      longint position = next;
      if (stuff_seen && chunk_is_stuff(position))
        position += LANES;
      if (stuff_seen && tail_is_stuff(position))
        position = line_end(position);
      return produced() - position;
    endfunction

    // With a nonzero rate the stream drains completely once its last line
    // has ended, because the last symbols of a line go out padded with SF.
    // A line still open can keep up to three symbols back.
    function void check_drained(string context_text);
      int allowed = (line_open ? LANES - 1 : 0);
      resolve(1'b1);
      if (state != STREAM_STRICT)
        mismatch($sformatf("stream %0d: %s: never started (%s)", port, context_text, state.name()));
      else if (residual_low() > allowed)
        mismatch($sformatf("stream %0d: %s: %0d to %0d symbols never sent", port, context_text,
                           residual_low(), residual_high()));
    endfunction

    // With a zero rate only the high-water mark drains the stream
    function void check_high_water(string context_text);
      resolve(1'b1);
      if (state != STREAM_STRICT)
        mismatch($sformatf("stream %0d: %s: never started (%s)", port, context_text, state.name()));
      else if (residual_high() < HIGH_WATER - LANES + 1 || residual_low() > HIGH_WATER)
        mismatch($sformatf("stream %0d: %s: %0d to %0d symbols left, expected %0d to %0d", port,
                           context_text, residual_low(), residual_high(), HIGH_WATER - LANES + 1,
                           HIGH_WATER));
    endfunction
  endclass

  // ===========================================================================
  // Link output: MTPs, ACT sequence, slot table and fill rule
  // ===========================================================================

  typedef enum int {
    LINK_IDLE,
    LINK_FRAMED,
    LINK_SILENT,
    LINK_CLOSED,
    LINK_HUNT
  } link_state_e;

  class LinkModel;
    StreamCheck  streams [STREAMS];
    link_state_e state;
    int          word_index;

    // Tables
    logic [3:0]  shadow [SLOTS];
    logic [3:0]  active [SLOTS];
    bit          trigger_armed;
    int          act_step;
    bit          table_switch;
    int          act_deadline;

    // Fill rule
    int          rate [STREAMS];
    bit          rate_known [STREAMS];
    bit          running [STREAMS];
    bit          fill_known [STREAMS];
    int          fraction [STREAMS];
    int          allowed [STREAMS];
    int          allocated [STREAMS];
    int          slot_rank [STREAMS];
    longint      pair_held [STREAMS];

    // Statistics
    longint      words;
    longint      mtps;
    longint      act_sequences;
    longint      table_loads;
    longint      floor_checks;
    realtime     header_times [$];

    // Data slots of each stream in the first MTP under a newly loaded table
    longint      load_mtp;
    int          load_data [STREAMS];
    int          trace_stream;

    function new();
      foreach (streams[s])
        streams[s] = new(s);
      state         = LINK_IDLE;
      word_index    = 0;
      trigger_armed = 1'b0;
      act_step      = 0;
      table_switch  = 1'b0;
      act_deadline  = -1;
      foreach (shadow[k]) begin
        shadow[k] = 4'h0;
        active[k] = 4'h0;
      end
      foreach (rate[s]) begin
        rate[s]       = 0;
        rate_known[s] = 1'b1;
        running[s]    = 1'b0;
        fill_known[s] = 1'b0;
        fraction[s]   = 0;
        allowed[s]    = 0;
        allocated[s]  = 0;
        slot_rank[s]  = 0;
      end
      words         = 0;
      mtps          = 0;
      act_sequences = 0;
      table_loads   = 0;
      floor_checks  = 0;
      trace_stream  = -1;
      load_mtp      = -1;
      foreach (load_data[s])
        load_data[s] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Settings as the bench writes them
    // -------------------------------------------------------------------------

    function void shadow_write(int index, logic [31:0] value);
      for (int j = 0; j < 8; j++)
        shadow[8*index + j] = value[4*j +: 4];
    endfunction

    // deadline: normal headers still allowed before the ACT sequence, -1 for any
    function void trigger(int deadline);
      if (!trigger_armed)
        act_deadline = deadline;
      trigger_armed = 1'b1;
    endfunction

    function void set_deadline(int deadline);
      if (trigger_armed && act_step == 0)
        act_deadline = deadline;
    endfunction

    function void set_rate(int s, bit known, int value);
      rate_known[s] = known;
      rate[s]       = value;
      fill_known[s] = 1'b0;
    endfunction

    function void port_enable(int s, bit enabled, realtime now);
      running[s]    = enabled;
      fill_known[s] = 1'b0;
      if (enabled)
        streams[s].restart(now);
    endfunction

    // LINK_EN cleared: the words in flight may be cut anywhere
    function void link_disable();
      state        = LINK_SILENT;
      act_step     = 0;
      table_switch = 1'b0;
      foreach (active[k])
        active[k] = 4'h0;
      foreach (streams[s]) begin
        fill_known[s] = 1'b0;
        streams[s].packer_reset();
      end
    endfunction

    // The packer region is closed and its FIFO side flushed
    function void link_closed();
      state = LINK_CLOSED;
    endfunction

    function void link_enable();
      state      = LINK_IDLE;
      word_index = 0;
    endfunction

    function void link_reset_begin();
      state = LINK_SILENT;
      foreach (streams[s]) begin
        fill_known[s] = 1'b0;
        streams[s].lose_words();
      end
    endfunction

    function void link_reset_end();
      state = LINK_HUNT;
    endfunction

    // core_rst_n clears every register and every region
    function void core_reset();
      link_disable();
      trigger_armed = 1'b0;
      foreach (shadow[k])
        shadow[k] = 4'h0;
      foreach (streams[s]) begin
        running[s]    = 1'b0;
        rate[s]       = 0;
        rate_known[s] = 1'b1;
        streams[s].stop();
      end
    endfunction

    // -------------------------------------------------------------------------
    // Words taken by the PHY
    // -------------------------------------------------------------------------

    function void take(logic [71:0] word, realtime now);
      words++;
      if ($isunknown(word)) begin
        mismatch($sformatf("link word %018h has unknown bits", word));
        return;
      end
      case (state)
        LINK_IDLE: begin
          if (word == '0)
            return;
          if (!is_header_word(word)) begin
            mismatch($sformatf("link word %018h before the first MTP header", word));
            return;
          end
          state      = LINK_FRAMED;
          word_index = 0;
          framed_word(word, now);
        end
        LINK_CLOSED: begin
          if (word != '0)
            mismatch($sformatf("link word %018h while the packer is closed", word));
        end
        LINK_HUNT: begin
          if (word_slot(word, 0) == same_symbol(SYMBOL_HEADER)) begin
            state      = LINK_FRAMED;
            word_index = 0;
            framed_word(word, now);
          end
        end
        LINK_FRAMED: begin
          framed_word(word, now);
        end
        default: ;
      endcase
    endfunction

    // The slot counter advances a slot pair at a time, so both slots of a
    // pair see the stream as it was before the pair
    local function void framed_word(logic [71:0] word, realtime now);
      foreach (streams[s])
        pair_held[s] = streams[s].held_bound();
      for (int half = 0; half < 2; half++) begin
        int index = 2 * word_index + half;
        if (index == 0)
          header(word_slot(word, half), now);
        else
          body(index, word_slot(word, half));
      end
      word_index = (word_index + 1) % WORDS_PER_MTP;
    endfunction

    local function void header(slot_t slot, realtime now);
      logic [8:0] symbol = slot[0];

      if (slot != same_symbol(symbol))
        mismatch($sformatf("MTP header %s differs between lanes", slot_text(slot)));

      // Table copy at the MTP after the fourth ACT header
      if (table_switch) begin
        active        = shadow;
        table_switch  = 1'b0;
        trigger_armed = 1'b0;
        table_loads++;
        load_mtp = mtps + 1;
        foreach (load_data[s])
          load_data[s] = 0;
        foreach (fraction[s]) begin
          fraction[s]   = 0;
          fill_known[s] = rate_known[s] && running[s] && streams[s].state inside {STREAM_START, STREAM_STRICT};
        end
      end

      if (act_step > 0) begin
        if (symbol != ACT_SEQUENCE[act_step])
          mismatch($sformatf("ACT header %0d is %03h, expected %03h", act_step, symbol, ACT_SEQUENCE[act_step]));
        act_step++;
        if (act_step == 4) begin
          act_step     = 0;
          table_switch = 1'b1;
          act_sequences++;
        end
      end else if (trigger_armed && symbol == ACT_SEQUENCE[0]) begin
        act_step = 1;
      end else begin
        if (symbol != SYMBOL_HEADER)
          mismatch($sformatf("MTP header %03h, expected %03h", symbol, SYMBOL_HEADER));
        if (trigger_armed && act_deadline >= 0) begin
          if (act_deadline == 0)
            mismatch("ACT sequence did not start at the MTP header after the trigger");
          act_deadline--;
        end
      end

      // Data slots allowed in this MTP below the high-water mark
      foreach (allocated[s]) begin
        allocated[s] = 0;
        slot_rank[s] = 0;
      end
      for (int k = 1; k < SLOTS; k++)
        if (active[k][3])
          allocated[active[k][2:0]]++;
      foreach (allowed[s]) begin
        allowed[s]  = fill_data_slots(allocated[s], fraction[s], rate[s]);
        fraction[s] = fill_fraction(fraction[s], rate[s]);
      end

      mtps++;
      header_times.push_back(now);
    endfunction

    local function void body(int index, slot_t slot);
      int s;
      bit is_data;

      if (!active[index][3]) begin
        if (slot != '0)
          mismatch($sformatf("unallocated slot %0d carries %s", index, slot_text(slot)));
        return;
      end

      // Only the upper side of the fill rule is exact from outside: a data slot
      // beyond floor(acc + r) needs more than 128 symbols held, and the held
      // count is bounded by what the source has generated. Fewer data slots
      // can always be starvation of the packer's queue, which is not visible,
      // so the lower side is checked once the streams drain.
      s       = active[index][2:0];
      is_data = slot != same_symbol(SYMBOL_SF);
      slot_rank[s]++;
      if (is_data && mtps == load_mtp)
        load_data[s]++;
      if (s == trace_stream)
        $display("%0.3f ns trace MTP %0d slot %2d rank %0d/%0d allowed %0d held <= %0d %s %s", $realtime, mtps, index,
                 slot_rank[s], allocated[s], allowed[s], pair_held[s], is_data ? "data " : "stuff",
                 slot_text(slot));
      if (is_data && fill_known[s] && streams[s].state == STREAM_STRICT && slot_rank[s] > allowed[s]) begin
        floor_checks++;
        if (pair_held[s] <= HIGH_WATER)
          mismatch($sformatf("stream %0d: data in allocated slot %0d of %0d (slot %0d), only %0d allowed below the high-water mark, at most %0d symbols held",
                             s, slot_rank[s], allocated[s], index, allowed[s], pair_held[s]));
      end
      void'(streams[s].receive(slot));
    endfunction

    // -------------------------------------------------------------------------
    // Queries
    // -------------------------------------------------------------------------

    function int headers_between(realtime from, realtime to);
      int count = 0;
      foreach (header_times[i])
        if (header_times[i] > from && header_times[i] <= to)
          count++;
      return count;
    endfunction

    function int allocated_to(int s);
      int count = 0;
      for (int k = 1; k < SLOTS; k++)
        if (shadow[k][3] && shadow[k][2:0] == 3'(s))
          count++;
      return count;
    endfunction

    function void finish();
      foreach (streams[s])
        streams[s].resolve(1'b1);
    endfunction
  endclass

  // ===========================================================================
  // Payload calculator windows seen from outside
  // ===========================================================================

  typedef struct {
    realtime time_seen;
    int      symbols;
    bit      first;
  } line_start_t;

  class RateWindows;
    line_start_t starts [$];
    realtime     enabled_from;
    realtime     enabled_by;
    int          mtp_slack;
    realtime     settle;

    // M is the bench's header count within one MTP. The calculator sees each
    // line start and each MTP later than the bench does, through the rx
    // pipeline and synchronizer and through the packer pipeline and output
    // FIFO. Over a window these delays vary by far less than one MTP (79 ns),
    // so its window is the bench's moved by about the same time at both ends.
    function new();
      enabled_from = 0.0;
      enabled_by   = 0.0;
      mtp_slack    = 1;
      settle       = 300.0;
    endfunction

    function void line_start(realtime now, int symbols, bit first);
      line_start_t entry;
      entry.time_seen = now;
      entry.symbols   = symbols;
      entry.first     = first;
      starts.push_back(entry);
    endfunction

    // The calculator and the port both run from some time in [from, by]
    function void restart(realtime from, realtime by);
      enabled_from = from;
      enabled_by   = by;
    endfunction

    // Check a RATE read sampled between issue and answer
    function void check(int port, logic [31:0] value, realtime issued, realtime answered, LinkModel link);
      bit      valid_allowed = 1'b0;
      bit      value_allowed = 1'b0;
      int      low_best = 0;
      int      high_best = 0;
      string   ranges = "";
      int      first_candidates [$];

      // The first window begins at one of the first line starts after both regions run
      foreach (starts[i])
        if (starts[i].time_seen >= enabled_from - settle
            && (starts[i].time_seen <= enabled_by + settle || first_candidates.size() < 2))
          first_candidates.push_back(i);

      foreach (first_candidates[c]) begin
        int  f = first_candidates[c];
        bit  done_before = 1'b0;
        bit  any_window  = 1'b0;
        for (int w = f; w + 64 < starts.size(); w += 64) begin
          bit      kept = 1'b1;
          longint  symbols = 0;
          realtime ended = starts[w + 64].time_seen;
          int      seen;
          int      low;
          int      high;
          if (ended > answered + settle)
            break;
          for (int i = w + 1; i <= w + 64; i++) begin
            symbols += starts[i].symbols;
            kept &= !starts[i].first;
          end
          if (!kept)
            continue;
          seen = link.headers_between(starts[w].time_seen, ended);
          low  = payload_rate(symbols, seen + mtp_slack);
          high = payload_rate(symbols, (seen > mtp_slack) ? seen - mtp_slack : 0);
          // Only the newest window sure to be done, and any that may be
          if (ended < issued - settle) begin
            done_before = 1'b1;
            low_best    = low;
            high_best   = high;
            any_window  = 1'b1;
          end else begin
            ranges = {ranges, $sformatf(" %05h..%05h", low, high)};
            if (value[31] && value[17:0] >= low && value[17:0] <= high)
              value_allowed = 1'b1;
          end
        end
        if (any_window) begin
          ranges = {ranges, $sformatf(" %05h..%05h", low_best, high_best)};
          if (value[31] && value[17:0] >= low_best && value[17:0] <= high_best)
            value_allowed = 1'b1;
        end
        if (!done_before)
          valid_allowed = 1'b1;
      end

      if (value[30:18] != 0)
        mismatch($sformatf("RATE %0d is %08h, bits 30:18 set", port, value));
      else if (!value[31] && !(valid_allowed && value[17:0] == 0))
        mismatch($sformatf("RATE %0d is %08h, expected a valid rate in%s", port, value, ranges));
      else if (value[31] && !value_allowed)
        mismatch($sformatf("RATE %0d is %08h, expected%s%s", port, value,
                           valid_allowed ? " invalid or" : "", ranges));
    endfunction
  endclass

endpackage
