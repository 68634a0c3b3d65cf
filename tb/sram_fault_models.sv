// ============================================================================
// sram_fault_models.sv : SRAM macro models with read and cell faults
// ============================================================================

`timescale 1ns / 1ps

// The testbench selects a macro by the end of its instance path, which is
// the same in the RTL and in the flat netlists once escapes and blanks are
// removed. A flattened netlist may prefix the instance name, so the end is
// matched as text, and it must match exactly one macro. With no fault set
// the models read as the kit's own.
//
// Two faults are modelled. A stuck read bit holds one output bit of one
// macro on every read. A stuck cell holds one bit of one word of a macro,
// so every plain read of that word returns the stuck value, whichever port
// wrote it. Each macro can hold one stuck cell.
package sram_fault_pkg;

  string macro_paths [$];
  int    faulty_macro = -1;
  int    stuck_bit    = 0;
  bit    stuck_value  = 1'b0;

  int    cells = 0;
  event  cell_stuck;
  int    cell_word  [int];
  int    cell_bit   [int];
  bit    cell_value [int];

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

  // index of the one macro whose path ends in suffix, -1 for none, -2 for several
  function automatic int find(string suffix);
    string ending;
    string path;
    int    found;
    ending = plain_path(suffix);
    found  = -1;
    foreach (macro_paths[m]) begin
      path = macro_paths[m];
      if (path.len() >= ending.len() && path.substr(path.len() - ending.len(), path.len() - 1) == ending)
        found = (found == -1) ? m : -2;
    end
    return found;
  endfunction

  function automatic void stick_cell(int macro, int word, int data_bit, bit value);
    if (!cell_word.exists(macro))
      cells++;
    cell_word[macro]  = word;
    cell_bit[macro]   = data_bit;
    cell_value[macro] = value;
    -> cell_stuck;
  endfunction

  function automatic bit cell_in(int macro, int address);
    return cells > 0 && cell_word.exists(macro) && cell_word[macro] == address;
  endfunction

  function automatic void clear();
    faulty_macro = -1;
    cells        = 0;
    cell_word.delete();
    cell_bit.delete();
    cell_value.delete();
  endfunction

endpackage

// ----------------------------------------------------------------------------
// Read port faults
// ----------------------------------------------------------------------------
// The port is selected as in the kit's core. A write with the read enable set
// returns the written word there, so a stuck cell shows only on plain reads.
module sram_fault_read #(
  parameter int DATA_BITS = 32
) (
  input  int                   macro,
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [8:0]           A_ADDR,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [8:0]           A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] read_word,
  output logic [DATA_BITS-1:0] A_DOUT
);

  logic       access_clk;
  logic       access_men;
  logic       access_wen;
  logic       access_ren;
  logic [8:0] access_addr;
  logic       cell_read  = 1'b0;
  int         cell_bit   = 0;
  logic       cell_value = 1'b0;

  assign access_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign access_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign access_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign access_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign access_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // Reads are followed only while a cell is stuck somewhere, because a
  // process on every edge of every macro adds a sixth to every run. The cell
  // is looked up at the read's edge, so the output logic reads plain
  // variables.
  initial forever begin
    @(sram_fault_pkg::cell_stuck);
    while (sram_fault_pkg::cells > 0) begin
      @(posedge access_clk);
      if (access_men && access_wen && access_ren) begin
        cell_read <= 1'b0;
      end else if (access_men && access_ren) begin
        cell_read <= 1'b0;
        if (sram_fault_pkg::cell_in(macro, int'(access_addr))) begin
          cell_read  <= 1'b1;
          cell_bit   <= sram_fault_pkg::cell_bit[macro] % DATA_BITS;
          cell_value <= sram_fault_pkg::cell_value[macro];
        end
      end
    end
    cell_read <= 1'b0;
  end

  always_comb begin
    A_DOUT = read_word;
    if (macro >= 0 && sram_fault_pkg::faulty_macro == macro)
      A_DOUT[sram_fault_pkg::stuck_bit % DATA_BITS] = sram_fault_pkg::stuck_value;
    if (cell_read)
      A_DOUT[cell_bit] = cell_value;
  end

endmodule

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

  sram_fault_read #(
    .DATA_BITS (64)
  ) u_fault (
    .macro       (own_index),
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

  sram_fault_read #(
    .DATA_BITS (32)
  ) u_fault (
    .macro       (own_index),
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
