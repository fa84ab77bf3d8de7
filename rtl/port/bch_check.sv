// ===========================================================================
// bch_check.sv
// BCH syndrome lookup with single-bit correction
// ===========================================================================

module bch_check #(
  parameter int CODE_BITS = 64,
  parameter int DATA_BITS = CODE_BITS - 8
) (
  input  logic [7:0]           syndrome,
  output logic [DATA_BITS-1:0] flip,
  output logic                 corrected,
  output logic                 failed
);

  // Parity register state left by a codeword whose only set bit is at
  // position. The register shifts right and folds in 0x83, which is the
  // generator 1 + x^6 + x^7 + x^8 with its bits reversed.
  function automatic logic [CODE_BITS-1:0][7:0] single_errors();
    logic [CODE_BITS-1:0][7:0] table_out;
    logic [7:0]                parity;
    logic                      feedback;
    for (int position = 0; position < CODE_BITS; position++) begin
      parity = '0;
      for (int i = 0; i < CODE_BITS; i++) begin
        feedback = parity[0] ^ (i == position);
        parity   = {1'b0, parity[7:1]} ^ (feedback ? 8'h83 : 8'h00);
      end
      table_out[position] = parity;
    end
    return table_out;
  endfunction

  localparam logic [CODE_BITS-1:0][7:0] SINGLE_ERROR = single_errors();

  logic [CODE_BITS-1:0] match;

  always_comb begin
    for (int i = 0; i < CODE_BITS; i++) begin
      match[i] = syndrome == SINGLE_ERROR[i];
    end
  end

  assign flip      = match[DATA_BITS-1:0];
  assign corrected = match != '0;
  assign failed    = syndrome != 8'h00 && match == '0;

endmodule
