// ===========================================================================
// hdmi_packet.sv
// Data-island packet assembly, BCH correction and packet store
// ===========================================================================

module hdmi_packet (
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       packet,
  input  logic [1:0]       header_bit,
  input  logic [1:0][3:0]  even_bits,
  input  logic [1:0][3:0]  odd_bits,
  input  logic [7:0]       packet_type,
  output logic [30:0][7:0] store,
  output logic [31:0]      packet_count,
  output logic [31:0]      corrected_count,
  output logic [31:0]      failed_count
);

  localparam logic [7:0] GENERATOR = 8'h83;

  function automatic logic [7:0] parity_step(logic [7:0] parity, logic data);
    logic feedback;
    feedback = parity[0] ^ data;
    return {1'b0, parity[7:1]} ^ (feedback ? GENERATOR : 8'h00);
  endfunction

  logic [4:0]            index;
  logic [7:0]            header_parity;
  logic [3:0][7:0]       sub_parity;
  logic [23:0]           header_data;
  logic [3:0][55:0]      sub_data;

  logic [4:0]            index_next;
  logic [7:0]            header_parity_next;
  logic [3:0][7:0]       sub_parity_next;
  logic [23:0]           header_data_next;
  logic [3:0][55:0]      sub_data_next;
  logic                  complete;
  logic [7:0]            header_syndrome;
  logic [3:0][7:0]       sub_syndrome;

  logic [23:0]           header_flip;
  logic [3:0][55:0]      sub_flip;
  logic [4:0]            corrected;
  logic [4:0]            failed;
  logic [23:0]           header_fixed;
  logic [3:0][55:0]      sub_fixed;
  logic                  store_enable;
  logic                  complete_q;
  logic [2:0]            corrected_sum;
  logic [2:0]            failed_sum;

  // ---------------------------------------------------------------------------
  // Assembly, two characters per cycle
  // ---------------------------------------------------------------------------

  // Data bits are written in place by character index. A packet completes
  // at index 31, after its last data bit (index 27), so the correction below
  // reads the registers while the next packet starts at index 0.
  always_comb begin
    index_next         = index;
    header_parity_next = header_parity;
    sub_parity_next    = sub_parity;
    header_data_next   = header_data;
    sub_data_next      = sub_data;
    complete           = 1'b0;
    header_syndrome    = '0;
    sub_syndrome       = '0;

    for (int j = 0; j < 2; j++) begin
      if (packet[j]) begin
        if (index_next == 5'd0) begin
          header_parity_next = '0;
          sub_parity_next    = '0;
        end

        header_parity_next = parity_step(header_parity_next, header_bit[j]);
        if (index_next < 5'd24) begin
          header_data_next[index_next] = header_bit[j];
        end

        for (int n = 0; n < 4; n++) begin
          sub_parity_next[n] = parity_step(sub_parity_next[n], even_bits[j][n]);
          sub_parity_next[n] = parity_step(sub_parity_next[n], odd_bits[j][n]);
          if (index_next < 5'd28) begin
            sub_data_next[n][{index_next, 1'b0}] = even_bits[j][n];
            sub_data_next[n][{index_next, 1'b1}] = odd_bits[j][n];
          end
        end

        if (index_next == 5'd31) begin
          complete        = 1'b1;
          header_syndrome = header_parity_next;
          sub_syndrome    = sub_parity_next;
        end
        index_next = index_next + 5'd1;
      end else begin
        index_next = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index         <= '0;
      header_parity <= '0;
      sub_parity    <= '0;
    end else begin
      index         <= index_next;
      header_parity <= header_parity_next;
      sub_parity    <= sub_parity_next;
    end
  end

  always_ff @(posedge clk) begin
    header_data <= header_data_next;
    sub_data    <= sub_data_next;
  end

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------

  bch_check #(
    .CODE_BITS (32)
  ) u_header_check (
    .syndrome  (header_syndrome),
    .flip      (header_flip),
    .corrected (corrected[0]),
    .failed    (failed[0])
  );

  for (genvar n = 0; n < 4; n++) begin : g_sub
    bch_check #(
      .CODE_BITS (64)
    ) u_sub_check (
      .syndrome  (sub_syndrome[n]),
      .flip      (sub_flip[n]),
      .corrected (corrected[n+1]),
      .failed    (failed[n+1])
    );
  end

  assign header_fixed = header_data ^ header_flip;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      sub_fixed[n] = sub_data[n] ^ sub_flip[n];
    end
  end

  assign store_enable = complete && failed == '0 && header_fixed[7:0] == packet_type;

  // ---------------------------------------------------------------------------
  // Store and counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      store <= '0;
    end else if (store_enable) begin
      store <= {sub_fixed, header_fixed};
    end
  end

  // Counted one cycle after the packet, off the correction path
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q    <= 1'b0;
      corrected_sum <= '0;
      failed_sum    <= '0;
    end else begin
      complete_q    <= complete;
      corrected_sum <= 3'($countones(corrected));
      failed_sum    <= 3'($countones(failed));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_count    <= '0;
      corrected_count <= '0;
      failed_count    <= '0;
    end else if (complete_q) begin
      packet_count    <= packet_count + 32'd1;
      corrected_count <= corrected_count + 32'(corrected_sum);
      failed_count    <= failed_count + 32'(failed_sum);
    end
  end

endmodule
