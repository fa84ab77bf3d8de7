// ===========================================================================
// tmds_decode.sv
// Control, TERC4, video and guard-band decoding of one character
// ===========================================================================

module tmds_decode #(
  parameter int CHANNEL = 0
) (
  input  logic [9:0] code,
  output logic       control,
  output logic [1:0] control_bits,
  output logic [3:0] terc4_bits,
  output logic [7:0] video,
  output logic       video_guard,
  output logic       island_guard
);

  logic [7:0] inverted;

  // Control tokens, control_bits = {C1, C0}
  always_comb begin
    control      = 1'b1;
    control_bits = 2'b00;
    case (code)
      10'b1101010100: control_bits = 2'b00;
      10'b0010101011: control_bits = 2'b01;
      10'b0101010100: control_bits = 2'b10;
      10'b1010101011: control_bits = 2'b11;
      default:        control      = 1'b0;
    endcase
  end

  // TERC4
  always_comb begin
    case (code)
      10'b1010011100: terc4_bits = 4'h0;
      10'b1001100011: terc4_bits = 4'h1;
      10'b1011100100: terc4_bits = 4'h2;
      10'b1011100010: terc4_bits = 4'h3;
      10'b0101110001: terc4_bits = 4'h4;
      10'b0100011110: terc4_bits = 4'h5;
      10'b0110001110: terc4_bits = 4'h6;
      10'b0100111100: terc4_bits = 4'h7;
      10'b1011001100: terc4_bits = 4'h8;
      10'b0100111001: terc4_bits = 4'h9;
      10'b0110011100: terc4_bits = 4'hA;
      10'b1011000110: terc4_bits = 4'hB;
      10'b1010001110: terc4_bits = 4'hC;
      10'b1001110001: terc4_bits = 4'hD;
      10'b0101100011: terc4_bits = 4'hE;
      10'b1011000011: terc4_bits = 4'hF;
      default:        terc4_bits = 4'h0;
    endcase
  end

  // Video 8b/10b
  assign inverted = code[9] ? ~code[7:0] : code[7:0];

  always_comb begin
    video[0] = inverted[0];
    for (int i = 1; i < 8; i++) begin
      video[i] = inverted[i] ^ inverted[i-1] ^ !code[8];
    end
  end

  // Guard bands
  if (CHANNEL == 0) begin : g_sync
    assign video_guard  = code == 10'b1011001100;
    assign island_guard = code == 10'b1010001110
                       || code == 10'b1001110001
                       || code == 10'b0101100011
                       || code == 10'b1011000011;
  end else if (CHANNEL == 1) begin : g_middle
    assign video_guard  = code == 10'b0100110011;
    assign island_guard = code == 10'b0100110011;
  end else begin : g_upper
    assign video_guard  = code == 10'b1011001100;
    assign island_guard = code == 10'b0100110011;
  end

endmodule
