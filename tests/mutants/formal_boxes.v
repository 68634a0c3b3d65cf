// ============================================================================
// formal_boxes.v : empty macro and kit cell views for proofs
// ============================================================================

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN, A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM
);
endmodule

(* blackbox *)
module sg13g2_mux2_1 (output X, input A0, input A1, input S);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
endmodule
