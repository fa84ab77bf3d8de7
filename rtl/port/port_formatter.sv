// ===========================================================================
// port_formatter.sv
// Crossing FIFO entries to packed main-stream symbol words
// ===========================================================================

module port_formatter (
  input  logic        clk,
  input  logic        rst,
  input  logic [53:0] entry,
  input  logic        entry_empty,
  output logic        entry_pop,
  output logic        word_valid,
  output logic [62:0] word,
  input  logic        word_ready
);

  // ---------------------------------------------------------------------------
  // Symbols
  // ---------------------------------------------------------------------------

  localparam logic [8:0] SYMBOL_BS  = 9'h1BC;
  localparam logic [8:0] SYMBOL_BE  = 9'h1FB;
  localparam logic [8:0] SYMBOL_SF  = 9'h1F7;
  localparam logic [8:0] SYMBOL_VB0 = 9'h000;
  localparam logic [8:0] SYMBOL_VB1 = 9'h001;

  // ---------------------------------------------------------------------------
  // Entry register and its steps
  // ---------------------------------------------------------------------------

  logic [47:0] pixels;
  logic        pixel_valid_0;
  logic        pixel_pair;
  logic        data_line_start;
  logic        step_close;
  logic        step_frame;
  logic        step_data;
  logic        step_end;
  logic        line_open;
  logic [3:0]  step_set;
  logic        steps_left;
  logic        last_step;
  logic        chunk_load;

  logic        entry_valid_0;
  logic        entry_valid_1;
  logic        entry_line_start;
  logic        entry_line_end;
  logic        entry_frame_start;
  logic        entry_loss;
  logic        entry_close;
  logic        entry_keep;

  assign entry_valid_0     = entry[48];
  assign entry_valid_1     = entry[49];
  assign entry_line_start  = entry[50];
  assign entry_line_end    = entry[51];
  assign entry_frame_start = entry[52];
  assign entry_loss        = entry[53];

  // A line cut short by a drop upstream is closed before anything else.
  // Entries that arrive outside a line (after a reset of either side) are
  // dropped until the next line start.
  assign entry_close = line_open & (entry_line_start | entry_loss);
  assign entry_keep  = entry_line_start | (line_open & ~entry_loss);

  assign steps_left = |step_set;
  assign step_set   = {step_close, step_frame, step_data, step_end};
  assign last_step  = (step_set & (step_set - 4'd1)) == 4'd0;
  assign entry_pop  = ~entry_empty & (~steps_left | (chunk_load & last_step));

  always_ff @(posedge clk) begin
    if (rst) begin
      step_close <= 1'b0;
      step_frame <= 1'b0;
      step_data  <= 1'b0;
      step_end   <= 1'b0;
      line_open  <= 1'b0;
    end else if (entry_pop) begin
      step_close <= entry_close;
      step_frame <= entry_keep & entry_line_start & entry_frame_start;
      step_data  <= entry_keep;
      step_end   <= entry_keep & entry_line_end;
      line_open  <= entry_keep & ~entry_line_end;
    end else if (chunk_load) begin
      if (step_close) begin
        step_close <= 1'b0;
      end else if (step_frame) begin
        step_frame <= 1'b0;
      end else if (step_data) begin
        step_data <= 1'b0;
      end else begin
        step_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      pixels          <= entry[47:0];
      pixel_valid_0   <= entry_valid_0;
      pixel_pair      <= entry_valid_0 & entry_valid_1;
      data_line_start <= entry_line_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk register
  // ---------------------------------------------------------------------------

  logic [6:0][8:0] chunk;
  logic [2:0]      chunk_size;
  logic [6:0]      chunk_mask;
  logic            chunk_pad;
  logic            chunk_valid;
  logic            chunk_accept;
  logic [6:0][8:0] next_chunk;
  logic [2:0]      next_size;
  logic [6:0]      next_mask;
  logic            next_pad;
  logic [5:0][8:0] pixel_symbols;
  logic [23:0]     pixel_first;
  logic [23:0]     pixel_second;

  assign pixel_first   = pixel_valid_0 ? pixels[23:0] : pixels[47:24];
  assign pixel_second  = pixels[47:24];
  assign pixel_symbols = {{1'b0, pixel_second[23:16]}, {1'b0, pixel_second[15:8]},
                          {1'b0, pixel_second[7:0]},   {1'b0, pixel_first[23:16]},
                          {1'b0, pixel_first[15:8]},   {1'b0, pixel_first[7:0]}};

  always_comb begin
    next_chunk = {7{SYMBOL_SF}};
    next_size  = 3'd2;
    next_pad   = 1'b0;
    if (step_close || (!step_frame && !step_data)) begin
      next_chunk[0] = SYMBOL_BS;
      next_chunk[1] = SYMBOL_VB0;
      next_pad      = 1'b1;
    end else if (step_frame) begin
      next_chunk[0] = SYMBOL_BS;
      next_chunk[1] = SYMBOL_VB1;
    end else if (data_line_start) begin
      next_chunk[0]   = SYMBOL_BE;
      next_chunk[6:1] = pixel_symbols;
      next_size       = pixel_pair ? 3'd7 : 3'd4;
    end else begin
      next_chunk[5:0] = pixel_symbols;
      next_size       = pixel_pair ? 3'd6 : 3'd3;
    end
  end

  assign next_mask  = 7'((8'd1 << next_size) - 8'd1);
  assign chunk_load = steps_left & (~chunk_valid | chunk_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else if (chunk_load) begin
      chunk_valid <= 1'b1;
    end else if (chunk_accept) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_load) begin
      chunk      <= next_chunk;
      chunk_size <= next_size;
      chunk_mask <= next_mask;
      chunk_pad  <= next_pad;
    end
  end

  // ---------------------------------------------------------------------------
  // Word gearbox
  // ---------------------------------------------------------------------------

  // Slots at and above the fill level always hold SF, so padding a line to
  // the end of its word only moves the fill level.
  logic [13:0][8:0] slot;
  logic [3:0]       fill;
  logic [14:0]      fill_at;
  logic             room;
  logic             emit;
  logic [13:0][8:0] kept_slot;
  logic [13:0][8:0] drained_slot;
  logic [3:0]       kept_fill;
  logic [3:0]       drained_fill;
  logic [3:0]       appended_fill;
  logic [13:0][8:0] next_slot;
  logic [3:0]       next_fill;

  assign chunk_accept = chunk_valid & room;
  assign emit         = word_valid & word_ready;
  assign word         = slot[6:0];

  // Both outcomes are built from flops alone and emit picks one at the end,
  // because emit waits on the credit and fans out to every slot. A chunk
  // arriving with emit always lands at slot 0, since it needs a fill of 7.
  always_comb begin
    kept_slot    = slot;
    drained_slot = {{7{SYMBOL_SF}}, slot[13:7]};
    if (chunk_accept) begin
      for (int j = 0; j < 14; j++) begin
        for (int k = 0; k < 7; k++) begin
          if (j >= k && fill_at[j-k] && chunk_mask[k]) begin
            kept_slot[j] = chunk[k];
          end
        end
      end
      for (int j = 0; j < 7; j++) begin
        if (chunk_mask[j]) begin
          drained_slot[j] = chunk[j];
        end
      end
    end
  end

  always_comb begin
    appended_fill = fill + {1'b0, chunk_size};
    kept_fill     = fill;
    drained_fill  = fill - 4'd7;
    if (chunk_accept) begin
      kept_fill    = appended_fill;
      drained_fill = {1'b0, chunk_size};
      if (chunk_pad) begin
        kept_fill    = (appended_fill > 4'd7) ? 4'd14 : 4'd7;
        drained_fill = 4'd7;
      end
    end
  end

  assign next_slot = emit ? drained_slot : kept_slot;
  assign next_fill = emit ? drained_fill : kept_fill;

  // Fill level also kept decoded, to keep compares off the slot path
  always_ff @(posedge clk) begin
    if (rst) begin
      slot       <= {14{SYMBOL_SF}};
      fill       <= 4'd0;
      fill_at    <= 15'd1;
      room       <= 1'b1;
      word_valid <= 1'b0;
    end else begin
      slot       <= next_slot;
      fill       <= next_fill;
      fill_at    <= 15'd1 << next_fill;
      room       <= next_fill <= 4'd7;
      word_valid <= next_fill >= 4'd7;
    end
  end

endmodule
