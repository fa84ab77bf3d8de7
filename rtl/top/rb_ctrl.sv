// ===========================================================================
// rb_ctrl.sv
// Rate-buffer write queue, arbitration and pointers
// ===========================================================================

module rb_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        credit,
  input  logic        rd_req,
  output logic        rd_valid,
  output logic [8:0]  level,
  output logic [15:0] dropped,
  output logic        overflow,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  // The port region reset is copied into a flop beside the controller. The
  // copy releases a cycle late, which is safe because the partition leaves
  // reset through its own synchronizer two cycles after the region. A word
  // taken in the first cycle of a reset is cleared with the rest a cycle
  // later.
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  // The queue shifts towards entry 0, so the SRAM write data comes straight
  // from flops that can sit at the SRAM pins.
  logic [3:0][63:0] queue;
  logic [2:0]       queue_count;
  logic [2:0]       queue_slot;
  logic             queue_ready;
  logic             push;
  logic             pop;

  // Push needs no full check because the partition spends a credit per word.
  assign push        = wr_valid & ~local_reset;
  assign queue_ready = queue_count != 3'd0;
  assign queue_slot  = queue_count - {2'd0, pop};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (push && queue_slot == 3'(entry)) begin
        queue[entry] <= wr_data;
      end else if (pop && entry < 3) begin
        queue[entry] <= queue[(entry + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  logic       read_request;
  logic       queue_request;
  logic       level_request;
  logic       read_go;
  logic       level_write;
  logic       write_go;
  logic       drop;
  logic       full;
  logic [7:0] read_pointer;
  logic [7:0] write_pointer;

  // The SRAM pins, the write queue and the counters lie apart, so each takes
  // its own copy of the request flop.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_request  <= 1'b0;
      queue_request <= 1'b0;
      level_request <= 1'b0;
    end else begin
      read_request  <= rd_req;
      queue_request <= rd_req;
      level_request <= rd_req;
    end
  end

  // A request takes the port even when the buffer is empty and is then not
  // performed. This keeps the level compare out of the SRAM write path.
  assign full     = level[8];
  assign pop      = ~queue_request & queue_ready;
  assign write_go = pop & ~full;
  assign drop     = pop & full;

  assign ram_ce    = read_request | write_go;
  assign ram_we    = ~read_request;
  assign ram_addr  = read_request ? read_pointer : write_pointer;
  assign ram_wdata = queue[0];

  // ---------------------------------------------------------------------------
  // Pointers and level
  // ---------------------------------------------------------------------------

  assign read_go     = level_request & (level != 9'd0);
  assign level_write = ~level_request & queue_ready & ~full;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_pointer  <= 8'd0;
      write_pointer <= 8'd0;
      level         <= 9'd0;
    end else begin
      if (read_go) begin
        read_pointer <= read_pointer + 8'd1;
        level        <= level - 9'd1;
      end
      if (level_write) begin
        write_pointer <= write_pointer + 8'd1;
        level         <= level + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data valid, credits and drops
  // ---------------------------------------------------------------------------

  logic read_done;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_done <= 1'b0;
      rd_valid  <= 1'b0;
      credit    <= 1'b0;
      overflow  <= 1'b0;
      dropped   <= 16'd0;
    end else begin
      read_done <= read_go;
      rd_valid  <= read_done;
      credit    <= pop;
      overflow  <= drop;
      if (overflow && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!local_reset) begin
      assert ($isunknown(local_reset) || !(push && queue_count == 3'd4 && !pop));
    end
  end

endmodule
