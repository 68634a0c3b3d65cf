// ============================================================================
// reverse_pass.sv : right-to-left recurrence on the stored row
// ============================================================================

module reverse_pass
  import samphire_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      step_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t   frame_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // From the row buffer read capture
  input  cost_vec_t read_cost,
  /* verilator lint_off UNUSEDSIGNAL */
  input  be_tag_t   read_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // To the decision unit
  output agg_vec_t  agg,
  output logic      mark
);

  localparam logic [COL_BITS-1:0] FIRST_COLUMN = COL_BITS'(ROW_WIDTH - 1);

  // --------------------------------------------------------------------------
  // Steps and clock gates
  // --------------------------------------------------------------------------
  logic step;
  logic valid_q;
  logic advance;
  logic step_clk;
  logic advance_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= step_early;
    end
  end

  assign advance = step & valid_q;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  // Column 639 starts the row with penalty 0, which returns its costs as the
  // first vector.
  cost_vec_t  cost_q;
  logic [6:0] penalty_q;
  // Row start for the hold multiplexer of the late change, kept unread
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic row_start_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] penalty_active;
  logic       row_start;
  logic       frame_begin;

  assign row_start   = (read_tag.col == FIRST_COLUMN);
  assign frame_begin = read_tag.valid & read_tag.first_row & row_start;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_q      <= '0;
      mark        <= 1'b0;
      valid_q     <= 1'b0;
      penalty_q   <= '0;
      row_start_q <= 1'b0;
    end else begin
      cost_q      <= read_cost;
      mark        <= (read_cost == {WRAPS{6'(COST_MAX)}});
      valid_q     <= read_tag.valid;
      penalty_q   <= row_start ? 7'd0 : penalty_active;
      row_start_q <= row_start;
    end
  end

  // Active penalty, taken from the frame set at the frame's first pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty_active <= CONFIG_RESET.penalty_h;
    end else if (step && frame_begin) begin
      penalty_active <= frame_config.penalty_h;
    end
  end

  // --------------------------------------------------------------------------
  // Recurrence register
  // --------------------------------------------------------------------------
  agg_vec_t agg_next;

  recurrence_step u_step (
    .previous (agg),
    .cost     (cost_q),
    .penalty  (penalty_q),
    .next     (agg_next)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      agg <= '0;
    end else begin
      agg <= agg_next;
    end
  end

endmodule
