// ===========================================================================
// hdmi_char_align.sv
// Character aligner and lock for one TMDS channel
// ===========================================================================

module hdmi_char_align (
  input  logic            clk,
  input  logic            rst,
  input  logic [19:0]     serial,
  output logic [1:0][9:0] chars,
  output logic            locked
);

  localparam int OFFSETS = 10;

  function automatic logic is_token(logic [9:0] code);
    return code == 10'b1101010100
        || code == 10'b0010101011
        || code == 10'b0101010100
        || code == 10'b1010101011;
  endfunction

  logic [19:0]               previous;
  logic [28:0]               window;
  logic [OFFSETS-1:0]        hit;
  logic [OFFSETS-1:0][1:0]   hit_run;
  logic                      lock_state;
  logic [3:0]                offset;
  logic [11:0]               miss_count;
  logic [2:0]                stray_count;
  logic                      candidate_found;
  logic [3:0]                candidate_offset;
  logic                      own_hit;
  logic                      other_hit;
  logic                      unlock;

  // Two-cycle bit window
  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= '0;
    end else begin
      previous <= serial;
    end
  end

  assign window = {serial[8:0], previous};

  // Hits at every offset
  always_comb begin
    for (int k = 0; k < OFFSETS; k++) begin
      hit[k] = is_token(window[k +: 10]) && is_token(window[k + 10 +: 10]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_run <= '0;
    end else begin
      for (int k = 0; k < OFFSETS; k++) begin
        if (!hit[k]) begin
          hit_run[k] <= 2'd0;
        end else if (hit_run[k] != 2'd3) begin
          hit_run[k] <= hit_run[k] + 2'd1;
        end
      end
    end
  end

  // Lowest offset with a fourth hit
  always_comb begin
    candidate_found  = 1'b0;
    candidate_offset = '0;
    for (int k = OFFSETS - 1; k >= 0; k--) begin
      if (hit[k] && hit_run[k] == 2'd3) begin
        candidate_found  = 1'b1;
        candidate_offset = 4'(k);
      end
    end
  end

  // Lock state
  always_comb begin
    own_hit   = 1'b0;
    other_hit = 1'b0;
    for (int k = 0; k < OFFSETS; k++) begin
      if (4'(k) == offset) begin
        own_hit = hit[k];
      end else begin
        other_hit = other_hit | hit[k];
      end
    end
  end

  assign unlock = !own_hit && (miss_count == 12'hFFF || (other_hit && stray_count == 3'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_state  <= 1'b0;
      offset      <= '0;
      miss_count  <= '0;
      stray_count <= '0;
    end else if (!lock_state) begin
      lock_state  <= candidate_found;
      miss_count  <= '0;
      stray_count <= '0;
      if (candidate_found) begin
        offset <= candidate_offset;
      end
    end else begin
      lock_state <= !unlock;
      if (own_hit) begin
        miss_count <= '0;
      end else begin
        miss_count <= miss_count + 12'd1;
      end
      if (other_hit && !own_hit) begin
        stray_count <= stray_count + 3'd1;
      end else begin
        stray_count <= '0;
      end
    end
  end

  // Characters at the lock offset
  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
    end else begin
      locked <= lock_state;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      if (4'(k) == offset) begin
        chars[0] <= window[k +: 10];
        chars[1] <= window[k + 10 +: 10];
      end
    end
  end

endmodule
