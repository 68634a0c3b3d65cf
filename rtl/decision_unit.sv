// ============================================================================
// decision_unit.sv : pass sums, wrap choice and confidence grade
// ============================================================================

module decision_unit
  import samphire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  step_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               frame_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // Row buffer read capture
  input  agg_vec_t              read_agg,
  input  logic [PHASE_BITS-1:0] read_p80,
  input  be_tag_t               read_tag,

  // Reverse and top-down passes
  input  agg_vec_t              reverse_agg,
  input  logic                  reverse_mark,
  input  agg_vec_t              topdown_agg,

  // To the first relabel stage
  output be_record_t            out_record
);

  localparam logic [COL_BITS-1:0] FIRST_COLUMN = COL_BITS'(ROW_WIDTH - 1);

  typedef logic [SUM_BITS-1:0] sum_t;

  // --------------------------------------------------------------------------
  // Step and clock gate
  // --------------------------------------------------------------------------
  logic step;
  logic step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= step_early;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // --------------------------------------------------------------------------
  // Alignment with the reverse and top-down results
  // --------------------------------------------------------------------------
  agg_vec_t              forward_a;
  logic [PHASE_BITS-1:0] p80_a;
  be_tag_t               tag_a;
  agg_vec_t              forward_b;
  logic [PHASE_BITS-1:0] p80_b;
  be_tag_t               tag_b;
  logic                  mark_b;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_a <= '0;
      p80_a     <= '0;
      tag_a     <= '0;
      forward_b <= '0;
      p80_b     <= '0;
      tag_b     <= '0;
      mark_b    <= 1'b0;
    end else begin
      forward_a <= read_agg;
      p80_a     <= read_p80;
      tag_a     <= read_tag;
      forward_b <= forward_a;
      p80_b     <= p80_a;
      tag_b     <= tag_a;
      mark_b    <= reverse_mark;
    end
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------
  sum_t [WRAPS-1:0]      sum_c;
  logic [PHASE_BITS-1:0] p80_c;
  be_tag_t               tag_c;
  logic                  mark_c;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_c  <= '0;
      p80_c  <= '0;
      tag_c  <= '0;
      mark_c <= 1'b0;
    end else begin
      for (int k = 0; k < WRAPS; k++) begin
        sum_c[k] <= sum_t'(forward_b[k*AGG_BITS +: AGG_BITS])
                  + sum_t'(reverse_agg[k*AGG_BITS +: AGG_BITS])
                  + sum_t'(topdown_agg[k*AGG_BITS +: AGG_BITS]);
      end
      p80_c  <= p80_b;
      tag_c  <= tag_b;
      mark_c <= mark_b;
    end
  end

  // --------------------------------------------------------------------------
  // Smallest and second smallest sum
  // --------------------------------------------------------------------------
  // wins[i][j]: sum i ranks before sum j, the lower index first on a tie
  logic [WRAPS-1:0][WRAPS-1:0] wins;
  logic [WRAPS-1:0]            is_min;
  logic [WRAPS-1:0]            is_second;
  sum_t                        min_value;
  sum_t                        second_value;
  logic [1:0]                  wrap;

  always_comb begin
    wins = '0;
    for (int i = 0; i < WRAPS; i++) begin
      for (int j = i + 1; j < WRAPS; j++) begin
        wins[i][j] = (sum_c[i] <= sum_c[j]);
        wins[j][i] = ~wins[i][j];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WRAPS; i++) begin
      is_min[i] = 1'b1;
      for (int j = 0; j < WRAPS; j++) begin
        if (j != i) begin
          is_min[i] = is_min[i] & wins[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WRAPS; i++) begin
      is_second[i] = ~is_min[i];
      for (int j = 0; j < WRAPS; j++) begin
        if (j != i) begin
          is_second[i] = is_second[i] & (wins[i][j] | is_min[j]);
        end
      end
    end
  end

  always_comb begin
    min_value    = '0;
    second_value = '0;
    wrap         = '0;
    for (int i = 0; i < WRAPS; i++) begin
      min_value    = min_value | (sum_c[i] & {SUM_BITS{is_min[i]}});
      second_value = second_value | (sum_c[i] & {SUM_BITS{is_second[i]}});
      wrap         = wrap | (2'(i) & {2{is_min[i]}});
    end
  end

  sum_t                  min_d;
  sum_t                  second_d;
  logic [1:0]            wrap_d;
  logic [PHASE_BITS-1:0] p80_d;
  be_tag_t               tag_d;
  // Invalid mark for grade 3 of the late change, kept unread
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic       mark_d;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_BITS-1:0]   grade_medium;
  logic [SUM_BITS-1:0]   grade_high;
  logic                  frame_begin;

  assign frame_begin = tag_c.valid & tag_c.first_row & (tag_c.col == FIRST_COLUMN);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_d    <= '0;
      second_d <= '0;
      wrap_d   <= '0;
      p80_d    <= '0;
      tag_d    <= '0;
      mark_d   <= 1'b0;
    end else begin
      min_d    <= min_value;
      second_d <= second_value;
      wrap_d   <= wrap;
      p80_d    <= p80_c;
      tag_d    <= tag_c;
      mark_d   <= mark_c;
    end
  end

  // Active thresholds, taken from the frame set at the frame's first pixel,
  // 18 bits behind their own gate
  logic threshold_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (step & frame_begin),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      grade_medium <= CONFIG_RESET.grade_medium;
      grade_high   <= CONFIG_RESET.grade_high;
    end else begin
      grade_medium <= frame_config.grade_medium;
      grade_high   <= frame_config.grade_high;
    end
  end

  // --------------------------------------------------------------------------
  // Margin, grade and record
  // --------------------------------------------------------------------------
  sum_t       margin_d;
  logic [1:0] grade;

  assign margin_d = second_d - min_d;

  always_comb begin
    if (margin_d < grade_medium) begin
      grade = 2'd0;
    end else if (margin_d < grade_high) begin
      grade = 2'd1;
    end else begin
      grade = 2'd2;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_record <= '0;
    end else begin
      out_record.valid     <= tag_d.valid;
      out_record.col       <= tag_d.col;
      out_record.first_row <= tag_d.first_row;
      out_record.last_row  <= tag_d.last_row;
      out_record.row_flag  <= tag_d.row_flag;
      out_record.p80       <= p80_d;
      out_record.wrap      <= wrap_d;
      out_record.grade     <= grade;
    end
  end

endmodule
