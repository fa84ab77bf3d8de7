// ===========================================================================
// hdmi_descramble.sv
// Descrambler for one channel, two characters per cycle
// ===========================================================================

module hdmi_descramble #(
  parameter logic [15:0] SEED = 16'hFFFF
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            enable,
  input  logic [1:0]      scrambled,
  input  logic [1:0]      nibble,
  input  logic [1:0]      reseed,
  input  logic [1:0][7:0] value_in,
  output logic [1:0][7:0] value_out
);

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[4] ^ state[3] ^ state[2]};
  endfunction

  function automatic logic [7:0] keystream(logic [15:0] state);
    logic [15:0] current;
    logic [7:0]  key;
    current = state;
    for (int i = 0; i < 8; i++) begin
      key[i]  = current[15];
      current = step(current);
    end
    return key;
  endfunction

  function automatic logic [15:0] advance(logic [15:0] state);
    logic [15:0] current;
    current = state;
    for (int i = 0; i < 8; i++) begin
      current = step(current);
    end
    return current;
  endfunction

  logic [15:0]      lfsr;
  logic [15:0]      lfsr_next;
  logic [1:0][7:0]  mask;

  always_comb begin
    lfsr_next = lfsr;
    for (int j = 0; j < 2; j++) begin
      mask[j] = '0;
      if (enable && scrambled[j]) begin
        mask[j] = keystream(lfsr_next);
        if (nibble[j]) begin
          mask[j][7:4] = 4'b0;
        end
      end
      if (reseed[j]) begin
        lfsr_next = SEED;
      end else if (scrambled[j]) begin
        lfsr_next = advance(lfsr_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= SEED;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      value_out[j] <= value_in[j] ^ mask[j];
    end
  end

endmodule
