// ============================================================================
// bist_gate_check.sv : gated pair test registers against ungated copies
// ============================================================================

// The test controller drives one gated wrapper of each size and, beside it,
// the release 1.1 wrapper of that size, whose test registers load in every
// cycle. Every input is free, scan_en and resets included. Each test register
// and fail flag of a gated wrapper must equal its ungated copy in every cycle.
module bist_gate_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_test_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] narrow_wdata,
  input  logic [63:0] wide_wdata
);

  // --------------------------------------------------------------------------
  // Test controller
  // --------------------------------------------------------------------------
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_pattern;
  logic       bist_clear;
  logic       bist_active;
  logic [1:0] gated_fail;
  logic [1:0] free_fail;
  logic [1:0] test_fail;
  logic       test_done;
  logic       test_hold;
  logic       test_start;

  mem_test #(
    .NUM_MACROS (2)
  ) u_mem_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mem_test_en   (mem_test_en),
    .mem_test_done (test_done),
    .mem_test_fail (test_fail),
    .test_hold     (test_hold),
    .test_start    (test_start),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_active   (bist_active),
    .bist_fail     (gated_fail)
  );

  // --------------------------------------------------------------------------
  // Wrappers
  // --------------------------------------------------------------------------
  logic [31:0] narrow_gated_rdata;
  logic [31:0] narrow_free_rdata;
  logic [63:0] wide_gated_rdata;
  logic [63:0] wide_free_rdata;

  sram_512x32 u_narrow_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .addr         (addr),
    .wdata        (narrow_wdata),
    .rdata        (narrow_gated_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (gated_fail[0])
  );

  release_1_1_sram_512x32 u_narrow_free (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .addr         (addr),
    .wdata        (narrow_wdata),
    .rdata        (narrow_free_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (free_fail[0])
  );

  sram_512x64 u_wide_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .addr         (addr),
    .wdata        (wide_wdata),
    .rdata        (wide_gated_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (gated_fail[1])
  );

  release_1_1_sram_512x64 u_wide_free (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .write        (write),
    .addr         (addr),
    .wdata        (wide_wdata),
    .rdata        (wide_free_rdata),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (free_fail[1])
  );

  // --------------------------------------------------------------------------
  // Start from reset
  // --------------------------------------------------------------------------
  // The solver's model of an asynchronous reset sets a register's stored
  // value one step after the reset, so the reset is held for three solver
  // steps and the checks start after them.
  (* gclk *) logic formal_clock;
  logic [1:0]      steps = 2'd0;
  logic            started;

  always @(posedge formal_clock) begin
    if (!started) begin
      steps <= steps + 2'd1;
    end
  end

  assign started = (steps == 2'd3);

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Registers against their ungated copies
  // --------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      assert (gated_fail == free_fail);

      assert (u_narrow_gated.bist_en_q       == u_narrow_free.bist_en_q);
      assert (u_narrow_gated.bist_men_q      == u_narrow_free.bist_men_q);
      assert (u_narrow_gated.bist_wen_q      == u_narrow_free.bist_wen_q);
      assert (u_narrow_gated.bist_ren_q      == u_narrow_free.bist_ren_q);
      assert (u_narrow_gated.bist_addr_q     == u_narrow_free.bist_addr_q);
      assert (u_narrow_gated.bist_pattern_q  == u_narrow_free.bist_pattern_q);
      assert (u_narrow_gated.bist_clear_q    == u_narrow_free.bist_clear_q);
      assert (u_narrow_gated.compare_pending == u_narrow_free.compare_pending);
      assert (u_narrow_gated.compare_pattern == u_narrow_free.compare_pattern);
      assert (u_narrow_gated.group_mismatch  == u_narrow_free.group_mismatch);

      assert (u_wide_gated.bist_en_q         == u_wide_free.bist_en_q);
      assert (u_wide_gated.bist_men_q        == u_wide_free.bist_men_q);
      assert (u_wide_gated.bist_wen_q        == u_wide_free.bist_wen_q);
      assert (u_wide_gated.bist_ren_q        == u_wide_free.bist_ren_q);
      assert (u_wide_gated.bist_addr_q       == u_wide_free.bist_addr_q);
      assert (u_wide_gated.bist_pattern_q    == u_wide_free.bist_pattern_q);
      assert (u_wide_gated.bist_clear_q      == u_wide_free.bist_clear_q);
      assert (u_wide_gated.compare_pending   == u_wide_free.compare_pending);
      assert (u_wide_gated.compare_pattern   == u_wide_free.compare_pattern);
      assert (u_wide_gated.group_mismatch    == u_wide_free.group_mismatch);
    end
  end

endmodule
