// ============================================================================
// sram_fault_models.sv : SRAM macro models with a stuck read bit
// ============================================================================

`timescale 1ns / 1ps

// The testbench selects a macro by the end of its instance path, which is
// the same in the RTL and in the flat netlists once escapes and blanks are
// removed. With no macro selected the models read as the kit's own.
package sram_fault_pkg;

  string macro_paths [$];
  int    faulty_macro = -1;
  int    stuck_bit    = 0;
  bit    stuck_value  = 1'b0;

  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    return plain;
  endfunction

  function automatic int enrol(string path);
    macro_paths.push_back(plain_path(path));
    return macro_paths.size() - 1;
  endfunction

  // index of the one macro whose path ends in .suffix, -1 for none, -2 for several
  function automatic int find(string suffix);
    string ending;
    string path;
    int    found;
    ending = {".", plain_path(suffix)};
    found  = -1;
    foreach (macro_paths[m]) begin
      path = macro_paths[m];
      if (path.len() >= ending.len() && path.substr(path.len() - ending.len(), path.len() - 1) == ending)
        found = (found == -1) ? m : -2;
    end
    return found;
  endfunction

  function automatic void clear();
    faulty_macro = -1;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// 512 x 64
// ----------------------------------------------------------------------------
module RM_IHPSG13_1P_512x64_c2_bm_bist (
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
  int          own_index = -1;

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

  initial own_index = sram_fault_pkg::enrol($sformatf("%m"));

  always_comb begin
    A_DOUT = read_word;
    if (own_index >= 0 && sram_fault_pkg::faulty_macro == own_index)
      A_DOUT[sram_fault_pkg::stuck_bit[5:0]] = sram_fault_pkg::stuck_value;
  end

endmodule

// ----------------------------------------------------------------------------
// 512 x 32
// ----------------------------------------------------------------------------
module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
  int          own_index = -1;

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

  initial own_index = sram_fault_pkg::enrol($sformatf("%m"));

  always_comb begin
    A_DOUT = read_word;
    if (own_index >= 0 && sram_fault_pkg::faulty_macro == own_index)
      A_DOUT[sram_fault_pkg::stuck_bit[4:0]] = sram_fault_pkg::stuck_value;
  end

endmodule
