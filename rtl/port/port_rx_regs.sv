// ===========================================================================
// port_rx_regs.sv
// Port rx register file
// ===========================================================================

module port_rx_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             reg_wr,
  input  logic             reg_rd,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_err,
  output logic             scramble_enable,
  output logic [7:0]       packet_type,
  input  logic [2:0]       channel_locked,
  input  logic [15:0]      h_total,
  input  logic [15:0]      h_active,
  input  logic [15:0]      v_total,
  input  logic [15:0]      v_active,
  input  logic [31:0]      overflows,
  input  logic [31:0]      packet_count,
  input  logic [31:0]      corrected_count,
  input  logic [31:0]      failed_count,
  input  logic [30:0][7:0] store
);

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_RX_CTRL       = 8'h40;
  localparam logic [7:0] ADDR_RX_STATUS     = 8'h41;
  localparam logic [7:0] ADDR_H_TOTAL       = 8'h42;
  localparam logic [7:0] ADDR_H_ACTIVE      = 8'h43;
  localparam logic [7:0] ADDR_V_TOTAL       = 8'h44;
  localparam logic [7:0] ADDR_V_ACTIVE      = 8'h45;
  localparam logic [7:0] ADDR_OVERFLOWS     = 8'h46;
  localparam logic [7:0] ADDR_PKT_COUNT     = 8'h47;
  localparam logic [7:0] ADDR_BCH_CORRECTED = 8'h48;
  localparam logic [7:0] ADDR_BCH_FAILED    = 8'h49;
  localparam logic [7:0] ADDR_PKT_STORE     = 8'h50;

  // RX_CTRL
  always_ff @(posedge clk) begin
    if (rst) begin
      scramble_enable <= 1'b0;
      packet_type     <= 8'h82;
    end else if (reg_wr && reg_addr == ADDR_RX_CTRL) begin
      scramble_enable <= reg_wdata[0];
      packet_type     <= reg_wdata[15:8];
    end
  end

  // Read answer
  always_comb begin
    reg_rdata = '0;
    reg_err   = 1'b0;
    case (reg_addr)
      ADDR_RX_CTRL:       reg_rdata = {16'b0, packet_type, 7'b0, scramble_enable};
      ADDR_RX_STATUS:     reg_rdata = {28'b0, channel_locked == 3'b111, channel_locked};
      ADDR_H_TOTAL:       reg_rdata = {16'b0, h_total};
      ADDR_H_ACTIVE:      reg_rdata = {16'b0, h_active};
      ADDR_V_TOTAL:       reg_rdata = {16'b0, v_total};
      ADDR_V_ACTIVE:      reg_rdata = {16'b0, v_active};
      ADDR_OVERFLOWS:     reg_rdata = overflows;
      ADDR_PKT_COUNT:     reg_rdata = packet_count;
      ADDR_BCH_CORRECTED: reg_rdata = corrected_count;
      ADDR_BCH_FAILED:    reg_rdata = failed_count;
      ADDR_PKT_STORE:     reg_rdata = {8'b0, store[2], store[1], store[0]};
      8'h51, 8'h52, 8'h53, 8'h54, 8'h55, 8'h56, 8'h57: begin
        for (int w = 0; w < 7; w++) begin
          if (reg_addr[2:0] == 3'(w + 1)) begin
            reg_rdata = {store[4*w + 6], store[4*w + 5], store[4*w + 4], store[4*w + 3]};
          end
        end
      end
      default:            reg_err = reg_rd;
    endcase
  end

endmodule
