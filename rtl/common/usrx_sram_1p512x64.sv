// Single-port 512 x 64 SRAM with byte mask (bit 7 writes [63:56])
module usrx_sram_1p512x64 (
  input  logic clk,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [8:0] addr,
  input  logic [63:0] din,
  input  logic [7:0] byte_mask,
  output logic [63:0] dout
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{byte_mask[i]}};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bit_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
