// ============================================================================
// last_row_slice.sv : front end and row buffer as the top wires them
// ============================================================================

// The instances and net names are those of samphire_pue, and every net that
// the rest of the top drives or reads is a port. The proof script compares
// the instances' connections with the top's before it proves anything.
module last_row_slice
  import samphire_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset_n,
  input  logic                 scan_en,

  // From the ingress FIFO, configuration and SRAM test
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

  // From the egress
  input  logic                 egress_room,
  input  logic                 last_row_done,

  // To the rest of the top
  output logic                 beat_pop,
  output logic                 cfg_write,
  output logic [7:0]           cfg_addr,
  output config_data_t         cfg_data,
  output logic                 frame_load,
  output logic                 test_drain,
  output logic                 be_step_early,
  output logic                 be_read_early,
  output cost_vec_t            read_cost,
  output agg_vec_t             read_agg,
  output logic [PHASE_BITS-1:0] read_p80,
  output be_tag_t              read_tag,
  output logic [1:0]           bist_fail
);

  // --------------------------------------------------------------------------
  // Nets inside the slice
  // --------------------------------------------------------------------------
  logic                  fe_step_early;
  logic [PHASE_BITS-1:0] pixel_p60;
  logic [PHASE_BITS-1:0] pixel_p80;
  logic [AMP_BITS-1:0]   pixel_amp;
  logic                  pixel_sat;
  logic                  pixel_pad;
  fe_tag_t               pixel_tag;
  logic                  row_written;
  logic                  row_written_last;
  logic                  frame_end_mark;
  cost_vec_t             costs;
  logic [PHASE_BITS-1:0] cost_p80;
  fe_tag_t               cost_tag;
  logic                  forward_fresh;
  cost_vec_t             forward_cost;
  agg_vec_t              forward_agg;
  logic [PHASE_BITS-1:0] forward_p80;
  row_tag_t              forward_tag;

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------
  step_control u_step_control (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .beat_count         (beat_count),
    .beat_data          (beat_data),
    .beat_pop           (beat_pop),
    .readout_reset_seen (readout_reset_seen),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .frame_load         (frame_load),
    .frame_config       (frame_config),
    .test_hold          (test_hold),
    .test_start         (test_start),
    .test_drain         (test_drain),
    .fe_step_early      (fe_step_early),
    .be_step_early      (be_step_early),
    .be_read_early      (be_read_early),
    .pixel_p60          (pixel_p60),
    .pixel_p80          (pixel_p80),
    .pixel_amp          (pixel_amp),
    .pixel_sat          (pixel_sat),
    .pixel_pad          (pixel_pad),
    .pixel_tag          (pixel_tag),
    .row_written        (row_written),
    .row_written_last   (row_written_last),
    .frame_end_mark     (frame_end_mark),
    .egress_room        (egress_room),
    .last_row_done      (last_row_done)
  );

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------
  cost_unit #(
    .TAG_BITS (FE_TAG_BITS)
  ) u_cost_unit (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .step_early (fe_step_early),
    .p60        (pixel_p60),
    .p80        (pixel_p80),
    .amp        (pixel_amp),
    .sat        (pixel_sat),
    .pad        (pixel_pad),
    .amp_floor  (frame_config.amp_floor),
    .tag_in     (pixel_tag),
    .costs      (costs),
    .p80_out    (cost_p80),
    .tag_out    (cost_tag)
  );

  forward_pass u_forward_pass (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .step_early   (fe_step_early),
    .frame_config (frame_config),
    .costs        (costs),
    .p80          (cost_p80),
    .tag          (cost_tag),
    .out_fresh    (forward_fresh),
    .out_cost     (forward_cost),
    .out_agg      (forward_agg),
    .out_p80      (forward_p80),
    .out_tag      (forward_tag)
  );

  // --------------------------------------------------------------------------
  // Row buffer
  // --------------------------------------------------------------------------
  row_buffer u_row_buffer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .write_fresh      (forward_fresh),
    .write_cost       (forward_cost),
    .write_agg        (forward_agg),
    .write_p80        (forward_p80),
    .write_tag        (forward_tag),
    .row_written      (row_written),
    .row_written_last (row_written_last),
    .frame_end_mark   (frame_end_mark),
    .step_early       (be_step_early),
    .read_early       (be_read_early),
    .read_cost        (read_cost),
    .read_agg         (read_agg),
    .read_p80         (read_p80),
    .read_tag         (read_tag),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_clear       (bist_clear),
    .bist_active      (bist_active),
    .bist_fail        (bist_fail)
  );

endmodule
