// ===========================================================================
// mst_packer.sv
// Packer region with rates, slot table, packer and output FIFO
// ===========================================================================

module mst_packer (
  input  logic             clk,
  input  logic             rst,
  input  logic             link_clk,
  input  logic             link_rst,
  input  logic [7:0]       port_run,
  input  logic [7:0]       rate_line,
  input  logic [7:0]       rate_first,
  input  logic [7:0][13:0] rate_symbols,
  output logic [7:0]       rb_rd_req,
  input  logic [7:0]       rb_rd_valid,
  input  logic [7:0][63:0] rb_rd_data,
  input  logic [7:0][8:0]  rb_level,
  input  logic [255:0]     shadow_table,
  input  logic             trigger_pending,
  output logic             trigger_done,
  output logic             table_loaded,
  input  logic [7:0][31:0] rate_override,
  output logic [7:0][17:0] rate_measured,
  output logic [7:0]       rate_valid,
  output logic [31:0]      mtp_count,
  output logic [31:0]      adv_cycles,
  output logic [31:0]      parity_errors,
  output logic             parity_error,
  input  logic             dp_ready,
  output logic [71:0]      dp_data,
  output logic             underflow_toggle
);

  // Four words per stream. A claim that empties a word in cycle c requests
  // its replacement in cycle c+1, and that word can be claimed from c+4. The
  // three claims in between pop at most two words (seven slots use four), so
  // two words with at least 14 - 6 = 8 symbols remain for the next slot.
  // Three words could leave a single symbol.
  localparam int QUEUE_WORDS = 4;

  localparam logic [8:0] STUFF = 9'h1F7;
  localparam logic [8:0] IDLE  = 9'h000;

  // ---------------------------------------------------------------------------
  // Region reset
  // ---------------------------------------------------------------------------

  // The packer takes a registered copy of its region reset, because the gate
  // control flop lies far away and reaches every register here. The output
  // FIFO keeps the direct reset for its crossing handshake.
  logic region_rst;

  always_ff @(posedge clk) begin
    region_rst <= rst;
  end

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------

  logic [5:0]      slot;
  logic            room;
  logic            advance;
  logic            header_count;
  logic            pair_start;
  logic [2:0]      pairs_in_flight;
  logic [4:0]      fifo_used;
  logic            half_valid;
  logic            half_odd;
  logic [3:0][8:0] half_data;

  // Room is decided a cycle early from the FIFO level and the pairs not yet
  // written. That cycle holds an odd slot or a wait, never a new pair, and
  // the link side can only free entries, so the decision stays safe.
  assign advance      = slot[0] | room;
  assign header_count = advance & (slot == 6'd0);
  assign pair_start   = advance & ~slot[0];

  always_ff @(posedge clk) begin
    if (region_rst) begin
      slot            <= '0;
      room            <= 1'b0;
      pairs_in_flight <= '0;
    end else begin
      slot            <= slot + 6'(advance);
      room            <= ({1'b0, fifo_used} + {3'd0, pairs_in_flight}) < 6'd16;
      pairs_in_flight <= pairs_in_flight + 3'(pair_start) - 3'(half_valid & half_odd);
    end
  end

  // ---------------------------------------------------------------------------
  // Table lookup
  // ---------------------------------------------------------------------------

  logic [8:0] header_symbol;
  logic       table_switch;
  logic       allocated;
  logic [2:0] stream;

  slot_alloc u_slot_alloc (
    .clk             (clk),
    .rst             (region_rst),
    .slot_odd        (slot[0]),
    .header_count    (header_count),
    .shadow_table    (shadow_table),
    .trigger_pending (trigger_pending),
    .trigger_done    (trigger_done),
    .header_symbol   (header_symbol),
    .table_switch    (table_switch),
    .table_loaded    (table_loaded),
    .allocated       (allocated),
    .stream          (stream)
  );

  logic       table_valid;
  logic       table_header;
  logic       table_odd;
  logic       table_new;
  logic       table_allocated;
  logic [2:0] table_stream;
  logic [8:0] table_symbol;

  // Table entry of the counted slot
  always_ff @(posedge clk) begin
    if (region_rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= advance;
    end
    table_header    <= slot == 6'd0;
    table_odd       <= slot[0];
    table_new       <= table_switch;
    table_allocated <= allocated;
    table_stream    <= stream;
    table_symbol    <= header_symbol;
  end

  logic       lookup_valid;
  logic [7:0] lookup_valid_stream;
  logic       lookup_header;
  logic       lookup_odd;
  logic       lookup_new_table;
  logic [7:0] lookup_owner;
  logic [8:0] lookup_symbol;

  // Looked-up slot. Each stream gets its own copy of the valid flop, placed
  // beside it, because one flop driving all eight streams missed the budget
  // update by its wire.
  always_ff @(posedge clk) begin
    if (region_rst) begin
      lookup_valid        <= 1'b0;
      lookup_valid_stream <= '0;
    end else begin
      lookup_valid        <= table_valid;
      lookup_valid_stream <= {8{table_valid}};
    end
    lookup_header    <= table_header;
    lookup_odd       <= table_odd;
    lookup_new_table <= table_new;
    lookup_owner     <= (!table_header && table_allocated) ? 8'd1 << table_stream : 8'd0;
    if (table_header) begin
      lookup_symbol <= table_symbol;
    end else begin
      lookup_symbol <= table_allocated ? STUFF : IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  logic                              pair_counted;
  logic [7:0][17:0]                  rate_used;
  logic [7:0]                        claim;
  logic [7:0]                        flush;
  logic [7:0][QUEUE_WORDS-1:0]       read_select;
  logic [7:0][2:0]                   read_offset;
  logic [7:0][QUEUE_WORDS-1:0][62:0] queue_words;
  logic [7:0]                        stream_parity_error;

  // The even slot of a pair is in the table stage a cycle after it is counted
  assign pair_counted = table_valid & ~table_odd;

  // Override, else measured rate while valid
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (region_rst) begin
        rate_used[port] <= '0;
      end else if (rate_override[port][31]) begin
        rate_used[port] <= rate_override[port][17:0];
      end else begin
        rate_used[port] <= rate_valid[port] ? rate_measured[port] : '0;
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_stream
    mtp_stream #(
      .QUEUE_WORDS (QUEUE_WORDS)
    ) u_stream (
      .clk            (clk),
      .rst            (region_rst),
      .port_run       (port_run[port]),
      .rate           (rate_used[port]),
      .pair_counted   (pair_counted),
      .slot_valid     (lookup_valid_stream[port]),
      .slot_header    (lookup_header),
      .slot_new_table (lookup_new_table),
      .slot_owned     (lookup_owner[port]),
      .claim          (claim[port]),
      .flush          (flush[port]),
      .read_select    (read_select[port]),
      .read_offset    (read_offset[port]),
      .queue_words    (queue_words[port]),
      .rb_rd_req      (rb_rd_req[port]),
      .rb_rd_valid    (rb_rd_valid[port]),
      .rb_rd_data     (rb_rd_data[port]),
      .rb_level       (rb_level[port]),
      .parity_error   (stream_parity_error[port])
    );
  end

  // ---------------------------------------------------------------------------
  // Funnel
  // ---------------------------------------------------------------------------

  logic [QUEUE_WORDS-1:0] claim_select;
  logic [2:0]             claim_offset;

  // Queue position of the claiming stream
  always_comb begin
    claim_select = '0;
    claim_offset = '0;
    for (int port = 0; port < 8; port++) begin
      if (claim[port]) begin
        claim_select = claim_select | read_select[port];
        claim_offset = claim_offset | read_offset[port];
      end
    end
  end

  mtp_funnel #(
    .QUEUE_WORDS (QUEUE_WORDS)
  ) u_funnel (
    .clk         (clk),
    .rst         (region_rst),
    .slot_valid  (lookup_valid),
    .slot_odd    (lookup_odd),
    .slot_claim  (claim),
    .slot_flush  (flush != '0),
    .slot_symbol (lookup_symbol),
    .word_select (claim_select),
    .word_offset (claim_offset),
    .queue_words (queue_words),
    .half_valid  (half_valid),
    .half_odd    (half_odd),
    .half_data   (half_data)
  );

  // ---------------------------------------------------------------------------
  // Output FIFO and link side
  // ---------------------------------------------------------------------------

  logic        fifo_pop;
  logic [71:0] fifo_data;
  logic        fifo_empty;

  out_fifo u_out_fifo (
    .clk        (clk),
    .rst        (rst),
    .half_valid (half_valid),
    .half_odd   (half_odd),
    .half_data  (half_data),
    .used       (fifo_used),
    .link_clk   (link_clk),
    .link_rst   (link_rst),
    .rd_en      (fifo_pop),
    .rd_data    (fifo_data),
    .rd_empty   (fifo_empty)
  );

  link_side u_link_side (
    .link_clk         (link_clk),
    .link_rst         (link_rst),
    .dp_ready         (dp_ready),
    .fifo_data        (fifo_data),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .dp_data          (dp_data),
    .underflow_toggle (underflow_toggle)
  );

  // ---------------------------------------------------------------------------
  // Payload calculator
  // ---------------------------------------------------------------------------

  payload_calc u_payload_calc (
    .clk           (clk),
    .rst           (region_rst),
    .port_run      (port_run),
    .mtp_start     (header_count),
    .rate_line     (rate_line),
    .rate_first    (rate_first),
    .rate_symbols  (rate_symbols),
    .rate_measured (rate_measured),
    .rate_valid    (rate_valid)
  );

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [3:0]  parity_error_count;
  logic [32:0] parity_error_sum;

  // Bad words in this cycle
  always_comb begin
    parity_error_count = '0;
    for (int port = 0; port < 8; port++) begin
      parity_error_count = parity_error_count + 4'(stream_parity_error[port]);
    end
  end

  // The total holds at all ones once the sum would pass it.
  assign parity_error_sum = {1'b0, parity_errors} + 33'(parity_error_count);

  always_ff @(posedge clk) begin
    if (region_rst) begin
      mtp_count     <= '0;
      adv_cycles    <= '0;
      parity_errors <= '0;
      parity_error  <= 1'b0;
    end else begin
      mtp_count     <= mtp_count + 32'(header_count);
      adv_cycles    <= adv_cycles + 32'(advance);
      parity_errors <= parity_error_sum[32] ? 32'hFFFF_FFFF : parity_error_sum[31:0];
      parity_error  <= stream_parity_error != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot latency check
  // ---------------------------------------------------------------------------

  // Slots reach the FIFO in the order they were counted, so every slot is
  // written within six cycles exactly when the slots still unwritten after
  // a cycle are no more than those counted in it and the five before.
  logic [4:0] count_history;
  logic [3:0] slots_unwritten;
  logic [3:0] slots_unwritten_next;
  logic [3:0] slots_recent;

  always_comb begin
    slots_unwritten_next = slots_unwritten + 4'(advance) - 4'(half_valid);
    slots_recent         = 4'(advance);
    for (int age = 0; age < 5; age++) begin
      slots_recent = slots_recent + 4'(count_history[age]);
    end
  end

  always_ff @(posedge clk) begin
    if (region_rst) begin
      count_history   <= '0;
      slots_unwritten <= '0;
    end else begin
      assert ($isunknown(region_rst) || slots_unwritten_next <= slots_recent);
      count_history   <= {count_history[3:0], advance};
      slots_unwritten <= slots_unwritten_next;
    end
  end

endmodule
