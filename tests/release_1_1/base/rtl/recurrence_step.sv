// ============================================================================
// recurrence_step.sv : one step of a pass recurrence
// ============================================================================

module recurrence_step
  import samphire_pkg::*;
(
  input  agg_vec_t        previous,
  input  cost_vec_t       cost,
  input  logic [6:0]      penalty,
  output agg_vec_t        next
);

  typedef logic [AGG_BITS-1:0]  agg_t;
  typedef logic [AGG_BITS:0]    sum_t;
  typedef logic [COST_BITS-1:0] cost_t;

  agg_t  entry      [WRAPS];
  cost_t entry_cost [WRAPS];

  for (genvar k = 0; k < WRAPS; k++) begin : g_unpack
    assign entry[k]      = previous[k*AGG_BITS +: AGG_BITS];
    assign entry_cost[k] = cost[k*COST_BITS +: COST_BITS];
  end

  // --------------------------------------------------------------------------
  // Minimum as a one-hot select
  // --------------------------------------------------------------------------
  // Each pair is compared once. The lowest index wins a tie, so exactly one
  // select bit is set.
  logic [WRAPS-1:0] wins [WRAPS];
  logic [WRAPS-1:0] minimum_at;

  always_comb begin
    for (int i = 0; i < WRAPS; i++) begin
      for (int j = 0; j < WRAPS; j++) begin
        wins[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < WRAPS; i++) begin
      for (int j = i + 1; j < WRAPS; j++) begin
        wins[i][j] = (entry[i] <= entry[j]);
        wins[j][i] = ~wins[i][j];
      end
    end
    for (int j = 0; j < WRAPS; j++) begin
      minimum_at[j] = 1'b1;
      for (int i = 0; i < WRAPS; i++) begin
        minimum_at[j] = minimum_at[j] & wins[j][i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidate results, one per entry and assumed minimum
  // --------------------------------------------------------------------------
  // Candidate j of entry k takes entry j as the minimum. The difference to
  // it, its penalty compare and its sum with the cost come from three-input
  // sums of the registers, with no subtractor in series. A selected
  // candidate has a difference of 0 to 127, so eight bits hold the sum
  // (at most 190) and the signed excess over the penalty exactly. With
  // entry k itself as the minimum the result is the cost alone.
  agg_t candidate [WRAPS][WRAPS];

  for (genvar k = 0; k < WRAPS; k++) begin : g_entry
    sum_t penalty_total;
    agg_t penalty_result;

    assign penalty_total  = sum_t'(penalty) + sum_t'(entry_cost[k]);
    assign penalty_result = penalty_total[AGG_BITS] ? agg_t'(AGG_MAX) : penalty_total[AGG_BITS-1:0];

    for (genvar j = 0; j < WRAPS; j++) begin : g_candidate
      if (j == k) begin : g_self
        assign candidate[k][j] = agg_t'(entry_cost[k]);
      end else begin : g_other
        sum_t raised;
        /* verilator lint_off UNUSEDSIGNAL */
        sum_t excess;
        /* verilator lint_on UNUSEDSIGNAL */
        logic below;
        agg_t raised_result;

        assign raised        = sum_t'(entry[k]) + sum_t'(entry_cost[k]) - sum_t'(entry[j]);
        assign excess        = sum_t'(entry[k]) - sum_t'(entry[j]) - sum_t'(penalty);
        assign below         = excess[AGG_BITS];
        assign raised_result = raised[AGG_BITS] ? agg_t'(AGG_MAX) : raised[AGG_BITS-1:0];

        assign candidate[k][j] = below ? raised_result : penalty_result;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < WRAPS; k++) begin
      next[k*AGG_BITS +: AGG_BITS] = '0;
      for (int j = 0; j < WRAPS; j++) begin
        next[k*AGG_BITS +: AGG_BITS] = next[k*AGG_BITS +: AGG_BITS] | (candidate[k][j] & {AGG_BITS{minimum_at[j]}});
      end
    end
  end

endmodule
