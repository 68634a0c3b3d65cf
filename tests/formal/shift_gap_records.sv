// ============================================================================
// shift_gap_records.sv : first relabel stage gets whole label words
// ============================================================================

// The whole top runs from reset under free inputs, with scan_en and
// test_mode at 0 and a free read word from every macro in every cycle. The
// goal is that the first relabel stage takes a record on every step while
// a label word is open, that is while its arrival digit is not 0. The
// invariants below follow each read of the row buffer through the read
// tags and the decision unit to the stage, and make the goal inductive.
module shift_gap_records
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
  // Goal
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

endmodule
