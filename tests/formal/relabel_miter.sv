// ============================================================================
// relabel_miter.sv : original and mutated relabel stage, one environment
// ============================================================================

// Both copies take the same inputs, free in every cycle, with scan_en at 0,
// and the same free read word from each macro. Each copy gets the parameters
// that its own top gives stage STAGE_INDEX (relabel_parameters.svh,
// written by the proof script). The stage's record and fail outputs and
// every macro pin must be equal in both copies. The input is held to the
// rules that relabel_records.sv proves on the top: with WHOLE_WORDS, a
// record on every step while a label word is open, and with COLUMN_ORDER,
// records in column order.
module relabel_miter
  import samphire_pkg::*;
#(
  parameter int STAGE_INDEX = 0,
  parameter bit WHOLE_WORDS  = 1'b0,
  parameter bit COLUMN_ORDER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         step_early,
  input  config_t      frame_config,
  input  be_record_t   in_record,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_clear,
  input  logic         bist_active,
  input  logic [31:0]  bank0_word,
  input  logic [31:0]  bank1_word
);

  localparam int s = STAGE_INDEX;

`include "relabel_parameters.svh"

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------
  be_record_t original_record;
  be_record_t mutant_record;
  logic [1:0] original_fail;
  logic [1:0] mutant_fail;

  relabel_stage #(
    `ORIGINAL_STAGE_PARAMETERS
  ) u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step_early   (step_early),
    .frame_config (frame_config),
    .in_record    (in_record),
    .out_record   (original_record),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (original_fail)
  );

  mutant_relabel_stage #(
    `MUTANT_STAGE_PARAMETERS
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step_early   (step_early),
    .frame_config (frame_config),
    .in_record    (in_record),
    .out_record   (mutant_record),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (mutant_fail)
  );

  // --------------------------------------------------------------------------
  // Reset from the start
  // --------------------------------------------------------------------------
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Shared macro read words
  // --------------------------------------------------------------------------
  assign u_original.u_bank0.u_macro.read_word = bank0_word;
  assign u_original.u_bank1.u_macro.read_word = bank1_word;
  assign u_mutant.u_bank0.u_macro.read_word   = bank0_word;
  assign u_mutant.u_bank1.u_macro.read_word   = bank1_word;

  // --------------------------------------------------------------------------
  // Input rules
  // --------------------------------------------------------------------------
  if (WHOLE_WORDS) begin : g_whole_words
    always_comb begin
      whole_words : assume (!(u_original.step && u_original.arrival_digit != 4'd0) || in_record.valid);
    end
  end

  // A label word is written on the same step as the record pair of its
  // last column, in the other bank, so every label write meets a record
  // write.
  if (COLUMN_ORDER) begin : g_column_order
    logic [9:0] last_col;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_col <= '0;
      end else if (u_original.step && in_record.valid) begin
        last_col <= in_record.col;
      end
    end

    always_comb begin
      column_order    : assume (!in_record.valid || in_record.col == 10'd639
                                || (in_record.col == last_col - 10'd1 && last_col != '0));
      column_words    : assert (14'(u_original.arrival_digit) == 14'(last_col) % 14'd10
                                && 14'(u_original.arrival_word) == 14'(last_col) / 14'd10);
      label_parity    : assert (!u_original.label_write_pending || u_original.arrival_digit == 4'd0
                                || (u_original.arrival_digit == 4'd9 && u_original.step_odd));
      label_with_pair : assert (!u_original.label_write_pending
                                || (u_original.record_write_pending
                                    && u_original.label_write_bank != u_original.record_write_bank));
    end
  end

  // --------------------------------------------------------------------------
  // Goal: stage outputs and macro pins
  // --------------------------------------------------------------------------
  always_comb begin
    stage_record : assert (original_record == mutant_record);
    stage_fail   : assert (original_fail == mutant_fail);
    bank0_pins   : assert (u_original.u_bank0.u_macro.pins == u_mutant.u_bank0.u_macro.pins);
    bank1_pins   : assert (u_original.u_bank1.u_macro.pins == u_mutant.u_bank1.u_macro.pins);
  end

  // --------------------------------------------------------------------------
  // Open label word
  // --------------------------------------------------------------------------
  // While a word is open at digit d, its 10 - d labels so far are the low
  // labels of the shift register in both copies. The label word waiting to
  // be written is equal.
  logic [3:0]  open_digit;
  logic [26:0] open_mask;

  assign open_digit = u_original.arrival_digit;
  assign open_mask  = (open_digit == 4'd0 || open_digit > 4'd9) ? '0 : 27'((28'd1 << (3 * (10 - open_digit))) - 28'd1);

  always_comb begin
    digit_equal      : assert (u_original.arrival_digit == u_mutant.arrival_digit);
    open_labels      : assert (((u_original.label_shift ^ u_mutant.label_shift) & open_mask) == '0);
    label_word_equal : assert (u_original.label_write_word == u_mutant.label_write_word);
  end

  // --------------------------------------------------------------------------
  // Other registers equal
  // --------------------------------------------------------------------------
`include "relabel_state.svh"

endmodule
