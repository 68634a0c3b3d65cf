// ============================================================================
// relabel_records.sv : record order into the relabel stages
// ============================================================================

// The whole top runs from reset under free inputs, with scan_en and
// test_mode at 0 and a free read word from every macro in every cycle. Two
// goals are proved. The first relabel stage takes a record on every step
// while a label word is open, that is while its arrival digit is not 0. The
// last stage takes its records in column order, 639 down to 0, row after
// row. The invariants below follow each read of the row buffer through the
// read tags and the decision unit to the first stage, and each column of
// the middle stage from its compute pointer to its output.
module relabel_records
  import samphire_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  readout_clk,
  input  logic                  core_rst_n,
  input  logic                  readout_rst_n,
  input  logic                  s_axis_tvalid,
  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [TUSER_BITS-1:0] s_axis_tuser,
  input  logic                  m_axis_tready,
  input  logic [7:0]            scan_in,
  input  logic                  mem_test_en,
  input  logic [1:0][63:0]      row_word,
  input  logic [1:0][31:0]      topdown_word,
  input  logic [2:0][1:0][31:0] relabel_word
);

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  /* verilator lint_off PINCONNECTEMPTY */
  samphire_pue u_top (
    .core_clk      (core_clk),
    .readout_clk   (readout_clk),
    .core_rst_n    (core_rst_n),
    .readout_rst_n (readout_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (),
    .mem_test_en   (mem_test_en),
    .mem_test_done (),
    .mem_test_fail ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Free macro read words
  // --------------------------------------------------------------------------
  assign u_top.u_row_buffer.u_bank0.u_macro.read_word           = row_word[0];
  assign u_top.u_row_buffer.u_bank1.u_macro.read_word           = row_word[1];
  assign u_top.u_topdown.u_bank0.u_macro.read_word              = topdown_word[0];
  assign u_top.u_topdown.u_bank1.u_macro.read_word              = topdown_word[1];
  assign u_top.u_relabel[0].u_stage.u_bank0.u_macro.read_word   = relabel_word[0][0];
  assign u_top.u_relabel[0].u_stage.u_bank1.u_macro.read_word   = relabel_word[0][1];
  assign u_top.u_relabel[1].u_stage.u_bank0.u_macro.read_word   = relabel_word[1][0];
  assign u_top.u_relabel[1].u_stage.u_bank1.u_macro.read_word   = relabel_word[1][1];
  assign u_top.u_relabel[2].u_stage.u_bank0.u_macro.read_word   = relabel_word[2][0];
  assign u_top.u_relabel[2].u_stage.u_bank1.u_macro.read_word   = relabel_word[2][1];

  // --------------------------------------------------------------------------
  // Read side of the row buffer and the back-end row count
  // --------------------------------------------------------------------------
  logic       read;
  logic       read_step;
  logic [9:0] read_column;
  logic [9:0] be_left;

  assign read        = u_top.u_row_buffer.read;
  assign read_step   = u_top.u_row_buffer.step;
  assign read_column = u_top.u_row_buffer.read_column;
  assign be_left     = u_top.u_step_control.be_left;

  // --------------------------------------------------------------------------
  // Read tags from the row buffer to the first stage, oldest last
  // --------------------------------------------------------------------------
  logic       tag_valid [7];
  logic [9:0] tag_col [7];

  assign tag_valid[0] = u_top.u_row_buffer.issue_tag.valid;
  assign tag_col[0]   = u_top.u_row_buffer.issue_tag.col;
  assign tag_valid[1] = u_top.u_row_buffer.capture_tag.valid;
  assign tag_col[1]   = u_top.u_row_buffer.capture_tag.col;
  assign tag_valid[2] = u_top.u_decision_unit.tag_a.valid;
  assign tag_col[2]   = u_top.u_decision_unit.tag_a.col;
  assign tag_valid[3] = u_top.u_decision_unit.tag_b.valid;
  assign tag_col[3]   = u_top.u_decision_unit.tag_b.col;
  assign tag_valid[4] = u_top.u_decision_unit.tag_c.valid;
  assign tag_col[4]   = u_top.u_decision_unit.tag_c.col;
  assign tag_valid[5] = u_top.u_decision_unit.tag_d.valid;
  assign tag_col[5]   = u_top.u_decision_unit.tag_d.col;
  assign tag_valid[6] = u_top.u_decision_unit.out_record.valid;
  assign tag_col[6]   = u_top.u_decision_unit.out_record.col;

  // --------------------------------------------------------------------------
  // Arrival state of the first stage
  // --------------------------------------------------------------------------
  logic       stage_step;
  logic [3:0] arrival_digit;
  logic [9:0] arrival_col;
  logic       stage_record;

  assign stage_step    = u_top.u_relabel[0].u_stage.step;
  assign arrival_digit = u_top.u_relabel[0].u_stage.arrival_digit;
  assign arrival_col   = u_top.u_relabel[0].u_stage.g_next.arrival_col;
  assign stage_record  = u_top.relabel_record[0].valid;

  // --------------------------------------------------------------------------
  // Goal of the first stage
  // --------------------------------------------------------------------------
  always_comb begin
    whole_words : assert (!(stage_step && arrival_digit != 4'd0) || stage_record);
  end

  // --------------------------------------------------------------------------
  // Steps and reads
  // --------------------------------------------------------------------------
  // Every back-end unit takes its step from the same early enable, and a
  // read is always a step. A step without a read comes only between rows,
  // when the read column stands at 639 and no read is left. Otherwise the
  // reads left in the row follow from the read column.
  always_comb begin
    steps_equal       : assert (u_top.u_decision_unit.step == read_step && stage_step == read_step);
    read_is_step      : assert (!read || read_step);
    column_range      : assert (read_column <= 10'd639);
    reads_left        : assert ((read_column == 10'd639 && !read) ? be_left == '0
                                : 11'(be_left) == 11'(read_column) + 11'd1 - 11'(read));
    bubble_row_closed : assert (!(read_step && !read) || be_left == '0);
  end

  // --------------------------------------------------------------------------
  // Tags of one row in column order
  // --------------------------------------------------------------------------
  // A valid tag above column 0 has the next column right behind it, and one
  // below column 639 has the previous column right ahead of it. The read
  // column stands behind the youngest tag and the arrival column ahead of
  // the oldest.
  always_comb begin
    issue_next    : assert (!(tag_valid[0] && tag_col[0] != '0) || read_column == tag_col[0] - 10'd1);
    issue_prior   : assert (read_column == 10'd639 || (tag_valid[0] && tag_col[0] == read_column + 10'd1));
    arrival_next  : assert (arrival_col == '0 || (tag_valid[6] && tag_col[6] == arrival_col - 10'd1));
    arrival_prior : assert (!(tag_valid[6] && tag_col[6] != 10'd639) || arrival_col == tag_col[6] + 10'd1);
    arrival_range : assert (arrival_col <= 10'd639);
    arrival_words : assert (14'(arrival_digit) == 14'(arrival_col) % 14'd10);
  end

  for (genvar i = 0; i < 7; i++) begin : g_tag
    always_comb begin
      tag_range : assert (!tag_valid[i] || tag_col[i] <= 10'd639);
    end
  end

  for (genvar i = 1; i < 7; i++) begin : g_tag_pair
    always_comb begin
      tag_next  : assert (!(tag_valid[i] && tag_col[i] != '0)
                          || (tag_valid[i-1] && tag_col[i-1] == tag_col[i] - 10'd1));
      tag_prior : assert (!(tag_valid[i-1] && tag_col[i-1] != 10'd639)
                          || (tag_valid[i] && tag_col[i] == tag_col[i-1] + 10'd1));
    end
  end

  // --------------------------------------------------------------------------
  // Columns into the last stage
  // --------------------------------------------------------------------------
  // The column expected next follows the last one taken, 0 before 639, and
  // each valid stage of the middle stage's output holds the one expected
  // after the older stages. The compute pointer holds the one after all.
  logic       last_step;
  be_record_t last_in;
  logic [9:0] last_col;
  logic       window_valid;
  logic [9:0] window_col;
  logic       count_valid;
  logic [9:0] count_col;
  logic [9:0] compute_col;
  logic [9:0] expect_out;
  logic [9:0] expect_count;
  logic [9:0] expect_window;
  logic [9:0] expect_compute;

  function automatic logic [9:0] after(input logic [9:0] col);
    return (col == '0) ? 10'd639 : col - 10'd1;
  endfunction

  assign last_step    = u_top.u_relabel[2].u_stage.step;
  assign last_in      = u_top.relabel_record[2];
  assign window_valid = u_top.u_relabel[1].u_stage.window_valid;
  assign window_col   = u_top.u_relabel[1].u_stage.window_col;
  assign count_valid  = u_top.u_relabel[1].u_stage.count_valid;
  assign count_col    = u_top.u_relabel[1].u_stage.count_col;
  assign compute_col  = u_top.u_relabel[1].u_stage.g_next.col_count;

  always_ff @(posedge core_clk or negedge u_top.core_reset_n) begin
    if (!u_top.core_reset_n) begin
      last_col <= '0;
    end else if (last_step && last_in.valid) begin
      last_col <= last_in.col;
    end
  end

  assign expect_out     = after(last_col);
  assign expect_count   = last_in.valid ? after(last_in.col) : expect_out;
  assign expect_window  = count_valid ? after(count_col) : expect_count;
  assign expect_compute = window_valid ? after(window_col) : expect_window;

  always_comb begin
    column_order  : assert (!last_in.valid || last_in.col == 10'd639 || (last_in.col == last_col - 10'd1 && last_col != '0));
    middle_steps  : assert (last_step == u_top.u_relabel[1].u_stage.step);
    out_order     : assert (!last_in.valid || last_in.col == expect_out);
    count_order   : assert (!count_valid || count_col == expect_count);
    window_order  : assert (!window_valid || window_col == expect_window);
    compute_order : assert (compute_col == expect_compute);
    last_range    : assert (last_col <= 10'd639);
  end

endmodule
