// ============================================================================
// last_row_miter.sv : original and mutated slice under one free environment
// ============================================================================

// Both copies take the same inputs, which are free in every cycle, with
// scan_en at 0, and the same read word from each macro, also free. Every output of the
// slice and every macro pin must be equal in both copies. The state
// assertions of last_row_state.svh, written by the proof script, and the
// invariants below make the proof inductive.
module last_row_miter
  import samphire_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic [4:0]           beat_count,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 readout_reset_seen,
  input  config_t              frame_config,
  input  logic                 test_hold,
  input  logic                 test_start,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_pattern,
  input  logic                 bist_clear,
  input  logic                 bist_active,
  input  logic                 egress_room,
  input  logic                 last_row_done,
  input  logic [63:0]          bank0_word,
  input  logic [63:0]          bank1_word
);

  localparam int OUTPUT_BITS = 1 + 1 + 8 + CONFIG_DATA_BITS + 1 + 1 + 1 + 1 + WRAPS * COST_BITS + WRAPS * AGG_BITS
                               + PHASE_BITS + $bits(be_tag_t) + 2;

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------
  logic [OUTPUT_BITS-1:0] original_out;
  logic [OUTPUT_BITS-1:0] mutant_out;

  last_row_slice u_original (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (1'b0),
    .beat_count         (beat_count),
    .beat_data          (beat_data),
    .readout_reset_seen (readout_reset_seen),
    .frame_config       (frame_config),
    .test_hold          (test_hold),
    .test_start         (test_start),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_clear         (bist_clear),
    .bist_active        (bist_active),
    .egress_room        (egress_room),
    .last_row_done      (last_row_done),
    .beat_pop           (original_out[0]),
    .cfg_write          (original_out[1]),
    .cfg_addr           (original_out[9:2]),
    .cfg_data           (original_out[21:10]),
    .frame_load         (original_out[22]),
    .test_drain         (original_out[23]),
    .be_step_early      (original_out[24]),
    .be_read_early      (original_out[25]),
    .read_cost          (original_out[49:26]),
    .read_agg           (original_out[77:50]),
    .read_p80           (original_out[89:78]),
    .read_tag           (original_out[103:90]),
    .bist_fail          (original_out[105:104])
  );

  mutant_last_row_slice u_mutant (
    .core_clk           (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (1'b0),
    .beat_count         (beat_count),
    .beat_data          (beat_data),
    .readout_reset_seen (readout_reset_seen),
    .frame_config       (frame_config),
    .test_hold          (test_hold),
    .test_start         (test_start),
    .bist_en            (bist_en),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_clear         (bist_clear),
    .bist_active        (bist_active),
    .egress_room        (egress_room),
    .last_row_done      (last_row_done),
    .beat_pop           (mutant_out[0]),
    .cfg_write          (mutant_out[1]),
    .cfg_addr           (mutant_out[9:2]),
    .cfg_data           (mutant_out[21:10]),
    .frame_load         (mutant_out[22]),
    .test_drain         (mutant_out[23]),
    .be_step_early      (mutant_out[24]),
    .be_read_early      (mutant_out[25]),
    .read_cost          (mutant_out[49:26]),
    .read_agg           (mutant_out[77:50]),
    .read_p80           (mutant_out[89:78]),
    .read_tag           (mutant_out[103:90]),
    .bist_fail          (mutant_out[105:104])
  );

  // --------------------------------------------------------------------------
  // Reset from the start
  // --------------------------------------------------------------------------
  // The reset is asserted until the first rising clock edge. The clock gate
  // latches have no reset and are equal once the clock has been low.
  logic start = 1'b1;

  always_ff @(posedge core_clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!core_reset_n);
    end
  end

  // --------------------------------------------------------------------------
  // Shared macro read words
  // --------------------------------------------------------------------------
  assign u_original.u_row_buffer.u_bank0.u_macro.read_word = bank0_word;
  assign u_original.u_row_buffer.u_bank1.u_macro.read_word = bank1_word;
  assign u_mutant.u_row_buffer.u_bank0.u_macro.read_word   = bank0_word;
  assign u_mutant.u_row_buffer.u_bank1.u_macro.read_word   = bank1_word;

  // --------------------------------------------------------------------------
  // Goal: slice outputs and macro pins
  // --------------------------------------------------------------------------
  always_comb begin
    slice_outputs : assert (original_out == mutant_out);
    bank0_pins    : assert (u_original.u_row_buffer.u_bank0.u_macro.pins == u_mutant.u_row_buffer.u_bank0.u_macro.pins);
    bank1_pins    : assert (u_original.u_row_buffer.u_bank1.u_macro.pins == u_mutant.u_row_buffer.u_bank1.u_macro.pins);
  end

  // --------------------------------------------------------------------------
  // Registers outside the tag path equal
  // --------------------------------------------------------------------------
`include "last_row_state.svh"

  // --------------------------------------------------------------------------
  // Row alignment of the original copy
  // --------------------------------------------------------------------------
  // A row is 640 pixels, so the pixels assigned since reset, counted by
  // row_column, are those written to the row buffer, counted by its write
  // position, plus those in flight: the pixel register, the two cost stages,
  // the forward input stage and a fresh forward word.
  logic [2:0]  mode;
  logic [9:0]  row_column;
  logic        pixel_valid;
  logic        inject;
  logic        cost_step;
  logic        cost_in_valid;
  logic        cost_out_valid;
  logic        forward_step;
  logic        forward_valid;
  logic        forward_fresh;
  logic [9:0]  write_slot;
  logic [10:0] write_position;
  logic [10:0] in_flight;

  assign mode           = 3'(u_original.u_step_control.mode);
  assign row_column     = u_original.u_step_control.row_column;
  assign pixel_valid    = u_original.u_step_control.pixel_valid;
  assign inject         = u_original.u_step_control.inject;
  assign cost_step      = u_original.u_cost_unit.step;
  assign cost_in_valid  = u_original.u_cost_unit.tag_q[4];
  assign cost_out_valid = u_original.u_cost_unit.tag_out[4];
  assign forward_step   = u_original.u_forward_pass.step;
  assign forward_valid  = u_original.u_forward_pass.tag_q.valid;
  assign forward_fresh  = u_original.u_forward_pass.out_fresh;
  assign write_slot     = u_original.u_row_buffer.write_slot;
  assign write_position = u_original.u_row_buffer.write_direction ? 11'(10'd639 - write_slot) : 11'(write_slot);
  assign in_flight      = 11'(pixel_valid) + 11'(cost_in_valid) + 11'(cost_out_valid) + 11'(forward_valid)
                          + 11'(forward_fresh);

  always_comb begin
    mode_legal        : assert (mode <= 3'd4);
    column_range      : assert (row_column <= 10'd639);
    column_closed     : assert (!(mode == 3'd0 || mode == 3'd1 || mode == 3'd3) || row_column == '0);
    load_pixel_free   : assert (!(mode == 3'd1) || !pixel_valid);
    inject_pixel      : assert (!inject || pixel_valid);
    inject_step       : assert (!inject || cost_step);
    steps_equal       : assert (cost_step == forward_step);
    slot_range        : assert (write_slot <= 10'd639);
    row_alignment     : assert (write_position + in_flight == 11'(row_column)
                                || write_position + in_flight == 11'(row_column) + 11'd640);
  end

  // --------------------------------------------------------------------------
  // Where the last-row tags may differ
  // --------------------------------------------------------------------------
  // A differing tag belongs to a column 0 pixel, or to an empty stage, and so
  // never to the write that ends a row, from which the row takes its tags.
  logic pixel_differs;
  logic cost_in_differs;
  logic cost_out_differs;
  logic forward_differs;
  logic fresh_differs;
  logic buffer_differs;
  logic written_differs;

  assign pixel_differs    = u_original.u_step_control.pixel_last_row != u_mutant.u_step_control.pixel_last_row;
  assign cost_in_differs  = u_original.u_cost_unit.tag_q[1] != u_mutant.u_cost_unit.tag_q[1];
  assign cost_out_differs = u_original.u_cost_unit.tag_out[1] != u_mutant.u_cost_unit.tag_out[1];
  assign forward_differs  = u_original.u_forward_pass.tag_q.last_row != u_mutant.u_forward_pass.tag_q.last_row;
  assign fresh_differs    = u_original.u_forward_pass.out_tag.last_row != u_mutant.u_forward_pass.out_tag.last_row;
  assign buffer_differs   = u_original.u_row_buffer.buffer_tag[1] != u_mutant.u_row_buffer.buffer_tag[1];
  assign written_differs  = u_original.u_row_buffer.row_written_last != u_mutant.u_row_buffer.row_written_last;

  function automatic logic column_zero(input logic [10:0] ahead);
    return (write_position + ahead == 11'd0) || (write_position + ahead == 11'd640);
  endfunction

  always_comb begin
    pixel_column_zero    : assert (!pixel_differs || row_column == 10'd1);
    cost_in_column_zero  : assert (!(cost_in_differs && cost_in_valid)
                                   || column_zero(11'(cost_out_valid) + 11'(forward_valid) + 11'(forward_fresh)));
    cost_out_column_zero : assert (!(cost_out_differs && cost_out_valid)
                                   || column_zero(11'(forward_valid) + 11'(forward_fresh)));
    forward_column_zero  : assert (!(forward_differs && forward_valid) || column_zero(11'(forward_fresh)));
    fresh_column_zero    : assert (!fresh_differs || write_position == (forward_fresh ? 11'd0 : 11'd1));
    buffer_not_row_end   : assert (!buffer_differs || !u_original.u_row_buffer.buffer_row_end);
    written_not_read     : assert (!written_differs || !u_original.u_row_buffer.row_written);
  end

endmodule
