// ============================================================================
// forward_pass.sv : left-to-right recurrence on the arriving row
// ============================================================================

module forward_pass
  import samphire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  step_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               frame_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // From the cost unit
  input  cost_vec_t             costs,
  input  logic [PHASE_BITS-1:0] p80,
  input  fe_tag_t               tag,

  // To the row buffer
  output logic                  out_fresh,
  output cost_vec_t             out_cost,
  output agg_vec_t              out_agg,
  output logic [PHASE_BITS-1:0] out_p80,
  output row_tag_t              out_tag
);

  // --------------------------------------------------------------------------
  // Steps and clock gates
  // --------------------------------------------------------------------------
  logic    step;
  logic    advance;
  logic    step_clk;
  logic    advance_clk;
  // Row start kept unread for the hold multiplexer of the late change
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) fe_tag_t tag_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 1'b0;
      out_fresh <= 1'b0;
    end else begin
      step      <= step_early;
      out_fresh <= advance;
    end
  end

  assign advance = step & tag_q.valid;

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
  // A row starts with penalty 0, which makes the step return the costs
  // unchanged and so stands in for the zero vector before column 0.
  cost_vec_t             cost_q;
  // Invalid mark for the hold multiplexer of the late change, kept unread
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic       mark_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]            penalty_q;
  logic [6:0]            penalty_active;
  logic [PHASE_BITS-1:0] p80_q;
  logic                  frame_begin;

  assign frame_begin = tag.valid & tag.row_start & tag.first_row;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_q    <= '0;
      mark_q    <= 1'b0;
      penalty_q <= '0;
      p80_q     <= '0;
      tag_q     <= '0;
    end else begin
      cost_q    <= costs;
      mark_q    <= (costs == {WRAPS{6'(COST_MAX)}});
      penalty_q <= tag.row_start ? 7'd0 : penalty_active;
      p80_q     <= p80;
      tag_q     <= tag;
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
    .previous (out_agg),
    .cost     (cost_q),
    .penalty  (penalty_q),
    .next     (agg_next)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_agg  <= '0;
      out_cost <= '0;
      out_p80  <= '0;
      out_tag  <= '0;
    end else begin
      out_agg           <= agg_next;
      out_cost          <= cost_q;
      out_p80           <= p80_q;
      out_tag.first_row <= tag_q.first_row;
      out_tag.last_row  <= tag_q.last_row;
      out_tag.row_flag  <= tag_q.row_flag;
    end
  end

endmodule
