// Port declarations of the kit cells that the RTL places, for the lint step only.
module sg13g2_IOPadIn (input logic pad, output logic p2c);
endmodule

module sg13g2_IOPadOut16mA (input logic c2p, output logic pad);
endmodule

module sg13g2_IOPadOut30mA (input logic c2p, output logic pad);
endmodule

module sg13g2_IOPadTriOut16mA (input logic c2p, input logic c2p_en, output tri pad);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
endmodule

module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN, A_BM,
  output logic [63:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN, A_BM,
  output logic [31:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN, A_BIST_BM
);
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN, A_BM,
  output logic [63:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN, A_BIST_BM
);
endmodule
