// ============================================================================
// recurrence_step.sv : first-written recurrence step kept for the lockstep comparison
// ============================================================================

module recurrence_step
  import samphire_pkg::*;
(
  input  agg_vec_t        previous,
  input  cost_vec_t       cost,
  input  logic [6:0]      penalty,
  output agg_vec_t        next
);

  typedef logic [AGG_BITS-1:0] agg_t;
  typedef logic [AGG_BITS:0]   sum_t;

  // Minimum of the previous vector
  agg_t minimum;

  always_comb begin
    minimum = previous[0 +: AGG_BITS];
    for (int k = 1; k < WRAPS; k++) begin
      if (previous[k*AGG_BITS +: AGG_BITS] < minimum) begin
        minimum = previous[k*AGG_BITS +: AGG_BITS];
      end
    end
  end

  // Penalty-limited carry, add and saturate
  for (genvar k = 0; k < WRAPS; k++) begin : g_entry
    agg_t difference;
    agg_t carried;
    sum_t total;

    assign difference = previous[k*AGG_BITS +: AGG_BITS] - minimum;
    assign carried    = (difference < penalty) ? difference : penalty;
    assign total      = sum_t'(carried) + sum_t'(cost[k*COST_BITS +: COST_BITS]);

    assign next[k*AGG_BITS +: AGG_BITS] = (total > sum_t'(AGG_MAX)) ? agg_t'(AGG_MAX) : total[AGG_BITS-1:0];
  end

endmodule
