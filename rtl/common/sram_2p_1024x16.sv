// Two-port 1024x16 SRAM: port A reads, port B writes with bit mask, BIST ports tied off
module sram_2p_1024x16 (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_ren,
  input  logic [9:0]  a_addr,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [9:0]  b_addr,
  input  logic [15:0] b_din,
  input  logic [15:0] b_bm
);

  RM_IHPSG13_2P_1024x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(1'b0),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(16'd0),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM(16'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(1'b0),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(b_bm),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(10'd0),
    .B_BIST_DIN(16'd0),
    .B_BIST_BM(16'd0)
  );

endmodule
