// Coefficient memory: one 64x64 single-port macro.
module sram_coef (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        hold,         // the functional port is held idle around a memory test
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_din_even,
  input  logic        bist_din_odd
);

  // A_DLY is tied high as the datasheet recommends. Writes are whole words, so both bit masks are
  // tied high. A_BIST_CLK shares A_CLK's net, so both clock pins take one leaf of the tree and the
  // macro's select between them cannot make an extra edge. The memory test's write data is one
  // net for the even bits and one for the odd bits.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~hold),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_din_odd, bist_din_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
