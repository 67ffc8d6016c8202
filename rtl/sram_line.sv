// Line memory bank: one 1024x32 single-port macro, or one 1024x64 in the 2K.
module sram_line
  import stanwood_pkg::*;
(
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [LINE_ADDR_W-1:0]  addr,
  input  logic [LINE_WORD_W-1:0]  wdata,
  output logic [LINE_MACRO_W-1:0] rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    mask_lower,   // half selects, function or memory test; used in the 2K
  input  logic                    mask_upper,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    hold,         // the functional port is held idle around a memory test
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [LINE_ADDR_W-1:0]  bist_addr,
  input  logic                    bist_din_even,
  input  logic                    bist_din_odd
);

  // A_DLY is tied high as the datasheet recommends. A_BIST_CLK shares A_CLK's net, so both clock
  // pins take one leaf of the tree and the macro's select between them cannot make an extra edge.
  // The memory test's write data is one net for the even bits and one for the odd bits.
  if (LINE_2K) begin : gen_macro
    // A write stores one pixel, the half that its mask selects, and the data goes to both halves.
    // A_BM and A_BIST_BM of a half share one net, so the memory test also covers the functional
    // mask path behind the function-or-test choice.
    logic [LINE_MACRO_W-1:0] mask;

    assign mask = {{LINE_WORD_W{mask_upper}}, {LINE_WORD_W{mask_lower}}};

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable & ~hold),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (addr),
      .A_DIN       ({2{wdata}}),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        (mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  ({32{bist_din_odd, bist_din_even}}),
      .A_BIST_BM   (mask)
    );
  end else begin : gen_macro
    // Writes are whole words, so both bit masks are tied high.
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable & ~hold),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  ({16{bist_din_odd, bist_din_even}}),
      .A_BIST_BM   ({32{1'b1}})
    );
  end

endmodule
