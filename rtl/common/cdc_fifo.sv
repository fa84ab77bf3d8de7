// ===========================================================================
// cdc_fifo.sv
// Dual-clock FIFO with cyclic Gray pointers and reset handshake
// ===========================================================================

module cdc_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 54
) (
  input  logic                     wclk,
  input  logic                     wrst,
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic [$clog2(DEPTH):0]   wr_used,
  input  logic                     rclk,
  input  logic                     rrst,
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty
);

  // ---------------------------------------------------------------------------
  // Pointer code
  // ---------------------------------------------------------------------------

  // The pointers count through the middle 2*DEPTH states of a reflected Gray
  // code, so the wrap from LAST to FIRST also changes a single bit (the MSB).
  localparam int STATES     = 2 * DEPTH;
  localparam int PTR_BITS   = $clog2(STATES);
  localparam int FIRST      = ((1 << PTR_BITS) - STATES) / 2;
  localparam int LAST       = FIRST + STATES - 1;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int USED_BITS  = $clog2(DEPTH) + 1;

  localparam logic [PTR_BITS-1:0]   PTR_FIRST  = PTR_BITS'(FIRST);
  localparam logic [PTR_BITS-1:0]   PTR_LAST   = PTR_BITS'(LAST);
  localparam logic [INDEX_BITS-1:0] INDEX_LAST = INDEX_BITS'(DEPTH - 1);
  localparam logic [USED_BITS-1:0]  USED_FULL  = USED_BITS'(DEPTH);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = code[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Entries and pointers
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [PTR_BITS-1:0]   write_count;
  logic [PTR_BITS-1:0]   write_gray;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_flag;
  logic                  write_ack;
  logic [PTR_BITS-1:0]   read_count;
  logic [PTR_BITS-1:0]   read_gray;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_flag;
  logic                  read_ack;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [PTR_BITS-1:0]   read_gray_sync;
  logic                  read_flag_sync;
  logic                  read_ack_sync;
  logic                  write_busy;
  logic                  write_clear;
  logic                  write_push;
  logic [PTR_BITS:0]     write_level;
  logic [PTR_BITS-1:0]   write_count_next;
  logic [INDEX_BITS-1:0] write_index_next;

  sync_2ff #(.WIDTH(PTR_BITS + 2)) u_sync_read (
    .clk (wclk),
    .d   ({read_gray, read_flag, read_ack}),
    .q   ({read_gray_sync, read_flag_sync, read_ack_sync})
  );

  // Level and full
  always_comb begin
    write_level = {1'b0, write_count} - {1'b0, from_gray(read_gray_sync)};
    if (write_level[PTR_BITS]) begin
      write_level = write_level + (PTR_BITS + 1)'(STATES);
    end
  end

  // A reset is asserted between clock edges, so it is left out of the
  // enables. The flag it sets at its first edge blocks every later write.
  assign write_busy = write_flag | write_ack | read_flag_sync | read_ack_sync;
  assign wr_full    = write_busy | (write_level[USED_BITS-1:0] == USED_FULL);
  assign wr_used    = write_busy ? USED_FULL : write_level[USED_BITS-1:0];
  assign write_push = wr_en & ~wr_full;

  // Pointer advance
  assign write_count_next = (write_count == PTR_LAST) ? PTR_FIRST : write_count + 1'b1;
  assign write_index_next = (write_index == INDEX_LAST) ? '0 : write_index + 1'b1;

  // Reset handshake
  assign write_clear = read_flag_sync | (write_flag & read_ack_sync);

  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_flag <= 1'b1;
    end else if (read_ack_sync) begin
      write_flag <= 1'b0;
    end
    write_ack <= read_flag_sync;
  end

  always_ff @(posedge wclk) begin
    if (write_clear) begin
      write_count <= PTR_FIRST;
      write_gray  <= to_gray(PTR_FIRST);
      write_index <= '0;
    end else if (write_push) begin
      write_count <= write_count_next;
      write_gray  <= to_gray(write_count_next);
      write_index <= write_index_next;
    end
  end

  always_ff @(posedge wclk) begin
    if (write_push) begin
      entry[write_index] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [PTR_BITS-1:0]   write_gray_sync;
  logic                  write_flag_sync;
  logic                  write_ack_sync;
  logic                  read_busy;
  logic                  read_clear;
  logic                  read_pop;
  logic [PTR_BITS-1:0]   read_count_next;
  logic [INDEX_BITS-1:0] read_index_next;

  sync_2ff #(.WIDTH(PTR_BITS + 2)) u_sync_write (
    .clk (rclk),
    .d   ({write_gray, write_flag, write_ack}),
    .q   ({write_gray_sync, write_flag_sync, write_ack_sync})
  );

  // Empty and head entry
  // Flops only, as on the write side
  assign read_busy = read_flag | read_ack | write_flag_sync | write_ack_sync;
  assign rd_empty  = read_busy | (read_gray == write_gray_sync);
  assign read_pop  = rd_en & ~rd_empty;

  // Unused index codes read zero, so a depth that is not a power of two
  // leaves no unknown value in the read mux.
  always_comb begin
    rd_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_index == INDEX_BITS'(index)) begin
        rd_data = entry[index];
      end
    end
  end

  // Pointer advance
  assign read_count_next = (read_count == PTR_LAST) ? PTR_FIRST : read_count + 1'b1;
  assign read_index_next = (read_index == INDEX_LAST) ? '0 : read_index + 1'b1;

  // Reset handshake
  assign read_clear = write_flag_sync | (read_flag & write_ack_sync);

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_flag <= 1'b1;
    end else if (write_ack_sync) begin
      read_flag <= 1'b0;
    end
    read_ack <= write_flag_sync;
  end

  always_ff @(posedge rclk) begin
    if (read_clear) begin
      read_count <= PTR_FIRST;
      read_gray  <= to_gray(PTR_FIRST);
      read_index <= '0;
    end else if (read_pop) begin
      read_count <= read_count_next;
      read_gray  <= to_gray(read_count_next);
      read_index <= read_index_next;
    end
  end

endmodule
