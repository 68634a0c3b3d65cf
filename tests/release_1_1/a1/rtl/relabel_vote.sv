// ============================================================================
// relabel_vote.sv : neighbour count and relabel decision
// ============================================================================

module relabel_vote
  import samphire_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] neighbour_labels,
  input  logic [7:0]  neighbour_valid,
  input  logic [1:0]  center_wrap,
  input  logic [1:0]  center_grade,
  input  logic [3:0]  vote_threshold,
  output logic [1:0]  vote_wrap,
  output logic [1:0]  vote_grade
);

  localparam int NEIGHBOURS = 8;
  localparam int LABEL_BITS = 3;

  // --------------------------------------------------------------------------
  // Confident neighbours per wrap
  // --------------------------------------------------------------------------
  logic [NEIGHBOURS-1:0] confident [WRAPS];
  logic [3:0]            count_next [WRAPS];

  always_comb begin
    for (int k = 0; k < WRAPS; k++) begin
      count_next[k] = '0;
      for (int n = 0; n < NEIGHBOURS; n++) begin
        confident[k][n] = neighbour_valid[n]
                        & neighbour_labels[LABEL_BITS*n+2]
                        & (neighbour_labels[LABEL_BITS*n +: 2] == 2'(k));
        count_next[k]   = count_next[k] + 4'(confident[k][n]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count stage
  // --------------------------------------------------------------------------
  logic [3:0] count [WRAPS];
  logic [1:0] held_wrap;
  logic [1:0] held_grade;
  logic [3:0] held_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < WRAPS; k++) begin
        count[k] <= '0;
      end
      held_wrap      <= '0;
      held_grade     <= '0;
      held_threshold <= '0;
    end else begin
      for (int k = 0; k < WRAPS; k++) begin
        count[k] <= count_next[k];
      end
      held_wrap      <= center_wrap;
      held_grade     <= center_grade;
      held_threshold <= vote_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Largest count, lowest wrap on a tie
  // --------------------------------------------------------------------------
  logic       low_pick;
  logic       high_pick;
  logic [1:0] low_wrap;
  logic [1:0] high_wrap;
  logic [3:0] low_count;
  logic [3:0] high_count;
  logic       high_wins;
  logic [1:0] best_wrap;
  logic [3:0] best_count;
  logic       relabel;

  assign low_pick   = count[1] > count[0];
  assign high_pick  = count[3] > count[2];
  assign low_wrap   = low_pick ? 2'd1 : 2'd0;
  assign high_wrap  = high_pick ? 2'd3 : 2'd2;
  assign low_count  = low_pick ? count[1] : count[0];
  assign high_count = high_pick ? count[3] : count[2];
  assign high_wins  = high_count > low_count;
  assign best_wrap  = high_wins ? high_wrap : low_wrap;
  assign best_count = high_wins ? high_count : low_count;
  assign relabel    = (held_grade == 2'd0) & (best_count >= held_threshold);

  // --------------------------------------------------------------------------
  // Decision stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_wrap  <= '0;
      vote_grade <= '0;
    end else begin
      vote_wrap  <= relabel ? best_wrap : held_wrap;
      vote_grade <= relabel ? 2'd1 : held_grade;
    end
  end

endmodule
