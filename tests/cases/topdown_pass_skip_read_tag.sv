// ============================================================================
// topdown_pass_skip_read_tag.sv : top-down pass skipping writes by the read tag
// ============================================================================

module topdown_pass
  import samphire_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step_early,
  input  logic       read_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t    frame_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // From the row buffer read capture
  input  cost_vec_t  read_cost,
  /* verilator lint_off UNUSEDSIGNAL */
  input  be_tag_t    read_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // To the decision unit
  output agg_vec_t   agg,

  // SRAM test
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_pattern,
  input  logic       bist_clear,
  input  logic       bist_active,
  output logic [1:0] bist_fail
);

  localparam int                  WORD_BITS    = 32;
  localparam int                  AGG_VEC_BITS = WRAPS * AGG_BITS;
  localparam logic [COL_BITS-1:0] LAST_COLUMN  = COL_BITS'(ROW_WIDTH - 1);

  // --------------------------------------------------------------------------
  // Steps and clock gates
  // --------------------------------------------------------------------------
  logic step;
  logic read;
  logic step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      read <= 1'b0;
    end else begin
      step <= step_early;
      read <= read_early;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // --------------------------------------------------------------------------
  // Memory schedule
  // --------------------------------------------------------------------------
  // Column x of the previous row is read at the row buffer's read of column
  // x + 1, and the new vector of column x is written four steps after the row
  // buffer's read of column x. The reads advance through the columns in a
  // fixed cycle, so the read and the write of one step are five columns apart
  // and fall in opposite banks. Step control keeps that distance across
  // bubbles by issuing an even number of them between reads.
  logic [COL_BITS-1:0] read_column;
  logic [COL_BITS-1:0] write_column;
  logic                write_valid;
  logic                write_last;
  logic                read_unused;
  logic [1:0]          bank_read;
  logic [1:0]          bank_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= LAST_COLUMN - COL_BITS'(1);
    end else if (read) begin
      read_column <= (read_column == '0) ? LAST_COLUMN : read_column - COL_BITS'(1);
    end
  end

  // A frame's first row takes the zero vector in place of the word above,
  // so its reads are dropped once the read capture shows that row: a
  // capture column above the read column is of the same row. The first
  // three reads of the row, issued while the capture still shows the row
  // before, stay. A frame's last row is always followed by a first row,
  // which reads nothing, so its writes are dropped.
  assign read_unused = read_tag.valid & read_tag.first_row & (read_tag.col > read_column);

  for (genvar b = 0; b < 2; b++) begin : g_bank_select
    assign bank_read[b]  = read & ~read_unused & (read_column[0] == 1'(b));
    // Deliberately wrong: the skip takes the tag of the row being read, not
    // that of the written word, so the last writes of a row are lost when a
    // last-tagged row starts within a few steps of its final read.
    assign bank_write[b] = step & write_valid & ~read_tag.last_row & (write_column[0] == 1'(b));
  end

  // --------------------------------------------------------------------------
  // Banks and read capture
  // --------------------------------------------------------------------------
  // The four word bits above the vector are not captured
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] read_word  [2];
  /* verilator lint_on UNUSEDSIGNAL */
  agg_vec_t             capture    [2];
  logic [WORD_BITS-1:0] write_word;

  assign write_word = {(WORD_BITS - AGG_VEC_BITS)'(0), agg};

  sram_512x32 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bank_read[0] | bank_write[0]),
    .write        (bank_write[0]),
    .addr         (bank_write[0] ? write_column[9:1] : read_column[9:1]),
    .wdata        (write_word),
    .rdata        (read_word[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail[0])
  );

  sram_512x32 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bank_read[1] | bank_write[1]),
    .write        (bank_write[1]),
    .addr         (bank_write[1] ? write_column[9:1] : read_column[9:1]),
    .wdata        (write_word),
    .rdata        (read_word[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail[1])
  );

  // Both banks are captured at every step; a bank's output changes only
  // after its next read, which is at least two reads later.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture[0] <= '0;
      capture[1] <= '0;
    end else begin
      capture[0] <= read_word[0][AGG_VEC_BITS-1:0];
      capture[1] <= read_word[1][AGG_VEC_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Input stage: costs, mark and previous vector after first-row zeroing
  // --------------------------------------------------------------------------
  cost_vec_t           cost_q;
  // Invalid mark for the hold multiplexer of the late change, kept unread
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic     mark_q;
  /* verilator lint_on UNUSEDSIGNAL */
  agg_vec_t            previous_q;
  logic [6:0]          penalty_q;
  logic [COL_BITS-1:0] column_q;
  logic                valid_q;
  logic                last_q;
  logic                frame_begin;
  agg_vec_t            previous_word;

  assign frame_begin   = read_tag.valid & read_tag.first_row & (read_tag.col == LAST_COLUMN);
  assign previous_word = read_tag.col[0] ? capture[1] : capture[0];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_q     <= '0;
      mark_q     <= 1'b0;
      previous_q <= '0;
      column_q   <= '0;
      valid_q    <= 1'b0;
      last_q     <= 1'b0;
    end else begin
      cost_q     <= read_cost;
      mark_q     <= (read_cost == {WRAPS{6'(COST_MAX)}});
      previous_q <= read_tag.first_row ? '0 : previous_word;
      column_q   <= read_tag.col;
      valid_q    <= read_tag.valid;
      last_q     <= read_tag.last_row;
    end
  end

  // Active penalty, taken from the frame set at the frame's first pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty_q <= CONFIG_RESET.penalty_v;
    end else if (step && frame_begin) begin
      penalty_q <= frame_config.penalty_v;
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence register, written to the banks at the next step
  // --------------------------------------------------------------------------
  agg_vec_t agg_next;

  recurrence_step u_step (
    .previous (previous_q),
    .cost     (cost_q),
    .penalty  (penalty_q),
    .next     (agg_next)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      agg          <= '0;
      write_column <= '0;
      write_valid  <= 1'b0;
    end else begin
      agg          <= agg_next;
      write_column <= column_q;
      write_valid  <= valid_q;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
    end else begin
      write_last <= last_q;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    bank_single_access : assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[b] && bank_write[b]));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
