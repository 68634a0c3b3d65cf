// ============================================================================
// release_macros.sv : SRAM macro models of the release 1.1 copy
// ============================================================================

`timescale 1ns / 1ps

// Each macro of the release 1.1 copy has its own behavioral core. It takes
// every fault of its twin, the macro at the same place in the current RTL
// (a stuck read bit or a stuck cell), so that both designs see the same
// fault. It does not enrol with the bench's fault models, whose paths must
// end uniquely.
package release_twin_pkg;

  localparam string RELEASE_INSTANCE = ".u_release_1_1.";
  localparam string DESIGN_INSTANCE  = ".u_design.";

  function automatic int find_twin(string path);
    string plain;
    plain = sram_fault_pkg::plain_path(path);
    for (int i = 0; i + RELEASE_INSTANCE.len() <= plain.len(); i++)
      if (plain.substr(i, i + RELEASE_INSTANCE.len() - 1) == RELEASE_INSTANCE)
        return sram_fault_pkg::find({plain.substr(0, i - 1), DESIGN_INSTANCE,
                                     plain.substr(i + RELEASE_INSTANCE.len(), plain.len() - 1)});
    return -1;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// 512 x 64
// ----------------------------------------------------------------------------
module release_1_1_RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] read_word;
  int          twin_index = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (read_word),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // The twin is looked up after every model has enrolled at time zero.
  initial begin
    #1.0;
    twin_index = release_twin_pkg::find_twin($sformatf("%m"));
    if (twin_index < 0)
      $fatal(1, "no single twin of release 1.1 macro %m among the bench's SRAM models");
  end

  sram_fault_read #(
    .DATA_BITS (64)
  ) u_fault (
    .macro       (twin_index),
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .read_word   (read_word),
    .A_DOUT      (A_DOUT)
  );

endmodule

// ----------------------------------------------------------------------------
// 512 x 32
// ----------------------------------------------------------------------------
module release_1_1_RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] read_word;
  int          twin_index = -1;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (read_word),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    #1.0;
    twin_index = release_twin_pkg::find_twin($sformatf("%m"));
    if (twin_index < 0)
      $fatal(1, "no single twin of release 1.1 macro %m among the bench's SRAM models");
  end

  sram_fault_read #(
    .DATA_BITS (32)
  ) u_fault (
    .macro       (twin_index),
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .read_word   (read_word),
    .A_DOUT      (A_DOUT)
  );

endmodule
