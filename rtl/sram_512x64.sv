// ============================================================================
// sram_512x64.sv : 512x64 single-port SRAM with BIST port registers
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_clear,
  input  logic        bist_active,
  output logic        bist_fail
);

  localparam int DATA_BITS  = 64;
  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = DATA_BITS / GROUP_BITS;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // The command and compare registers below are clocked only while the test
  // controller holds bist_active, which covers every cycle in which the test
  // bus can change and the cycles in which its last command reaches the fail
  // flag. Outside it the bus is idle, so these registers already hold. The
  // macro itself keeps the free-running clock.
  logic bist_clk;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_active),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // --------------------------------------------------------------------------
  // BIST command registers at the pair
  // --------------------------------------------------------------------------
  logic       bist_en_q;
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_pattern_q;
  logic       bist_clear_q;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q      <= 1'b0;
      bist_men_q     <= 1'b0;
      bist_wen_q     <= 1'b0;
      bist_ren_q     <= 1'b0;
      bist_addr_q    <= '0;
      bist_pattern_q <= 1'b0;
      bist_clear_q   <= 1'b0;
    end else begin
      bist_en_q      <= bist_en;
      bist_men_q     <= bist_men;
      bist_wen_q     <= bist_wen;
      bist_ren_q     <= bist_ren;
      bist_addr_q    <= bist_addr;
      bist_pattern_q <= bist_pattern;
      bist_clear_q   <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic [DATA_BITS-1:0] read_word;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~scan_en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({DATA_BITS{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q & ~scan_en),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({DATA_BITS{bist_pattern_q}}),
    .A_BIST_BM   ({DATA_BITS{1'b1}})
  );

  assign rdata = read_word;

  // --------------------------------------------------------------------------
  // Read-back compare
  // --------------------------------------------------------------------------
  logic                 compare_pending;
  logic                 compare_pattern;
  logic [GROUPS-1:0]    group_mismatch;
  logic [DATA_BITS-1:0] bit_mismatch;

  assign bit_mismatch = read_word ^ {DATA_BITS{compare_pattern}};

  // The word is reduced in groups of neighbouring bits at the first edge and
  // the groups are joined at the next, because the read data arrive late in
  // the cycle and span the whole macro width.
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_pattern <= 1'b0;
      group_mismatch  <= '0;
      bist_fail       <= 1'b0;
    end else begin
      compare_pending <= bist_en_q & bist_men_q & bist_ren_q;
      compare_pattern <= bist_pattern_q;
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch[g] <= compare_pending & (|bit_mismatch[g*GROUP_BITS +: GROUP_BITS]);
      end
      if (bist_clear_q) begin
        bist_fail <= 1'b0;
      end else if (|group_mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
