// ===========================================================================
// mtp_funnel.sv
// Word select, four-symbol funnel and lane mux
// ===========================================================================

module mtp_funnel #(
  parameter int QUEUE_WORDS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 slot_valid,
  input  logic                                 slot_odd,
  input  logic [7:0]                           slot_claim,
  input  logic                                 slot_flush,
  input  logic [8:0]                           slot_symbol,
  input  logic [QUEUE_WORDS-1:0]               word_select,
  input  logic [2:0]                           word_offset,
  input  logic [7:0][QUEUE_WORDS-1:0][62:0]    queue_words,
  output logic                                 half_valid,
  output logic                                 half_odd,
  output logic [3:0][8:0]                      half_data
);

  localparam logic [8:0] STUFF = 9'h1F7;

  // ---------------------------------------------------------------------------
  // Word select
  // ---------------------------------------------------------------------------

  logic                   select_valid;
  logic                   select_odd;
  logic                   select_data;
  logic                   select_flush;
  logic [8:0]             select_symbol;
  logic [7:0]             select_stream;
  logic [QUEUE_WORDS-1:0] select_word;
  logic [2:0]             select_offset;

  // Claimed slot
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= slot_valid;
    end
    select_odd    <= slot_odd;
    select_data   <= |slot_claim;
    select_flush  <= slot_flush;
    select_symbol <= slot_symbol;
    select_stream <= slot_claim;
    select_word   <= word_select;
    select_offset <= word_offset;
  end

  // Only three symbols of the following word can reach the slot
  logic [62:0] head_word;
  logic [26:0] next_word;

  always_comb begin
    head_word = '0;
    next_word = '0;
    for (int stream = 0; stream < 8; stream++) begin
      for (int word = 0; word < QUEUE_WORDS; word++) begin
        if (select_stream[stream] && select_word[word]) begin
          head_word = head_word | queue_words[stream][word];
        end
        if (select_stream[stream] && select_word[(word + QUEUE_WORDS - 1) % QUEUE_WORDS]) begin
          next_word = next_word | queue_words[stream][word][26:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Funnel and lane mux
  // ---------------------------------------------------------------------------

  logic            shift_valid;
  logic            shift_odd;
  logic            shift_data;
  logic [8:0]      shift_symbol;
  logic [9:0][8:0] shift_window;
  logic [6:0]      shift_offset;
  logic [3:0]      shift_fill;

  // Symbol window
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= select_valid;
    end
    shift_odd    <= select_odd;
    shift_data   <= select_data;
    shift_symbol <= select_symbol;
    shift_window <= {next_word, head_word};
    shift_offset <= 7'(1) << select_offset;
  end

  // A flush ends at the head word, so lanes past it carry SF. The lane mask
  // is registered here to keep the flush out of the word select.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      shift_fill[lane] <= select_flush && (4'(select_offset) + 4'(lane) >= 4'd7);
    end
  end

  logic [3:0][8:0] lane_symbol;

  // Four symbols from the offset, or the fixed symbol on every lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_symbol[lane] = shift_symbol;
      if (shift_fill[lane]) begin
        lane_symbol[lane] = STUFF;
      end else if (shift_data) begin
        lane_symbol[lane] = '0;
        for (int offset = 0; offset < 7; offset++) begin
          if (shift_offset[offset]) begin
            lane_symbol[lane] = lane_symbol[lane] | shift_window[offset + lane];
          end
        end
      end
    end
  end

  // Half entry
  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= shift_valid;
    end
    half_odd  <= shift_odd;
    half_data <= lane_symbol;
  end

endmodule
