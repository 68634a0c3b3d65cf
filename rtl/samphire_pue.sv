// ============================================================================
// samphire_pue.sv : phase-unwrapping engine top level
// ============================================================================

module samphire_pue
  import samphire_pkg::*;
#(
  parameter int RELABEL_STAGES = 3,
  parameter int NUM_MACROS     = 4 + 2 * RELABEL_STAGES
) (
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  readout_clk,
  input  logic                  core_rst_n,
  input  logic                  readout_rst_n,

  // Ingress, readout_clk
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [TUSER_BITS-1:0] s_axis_tuser,

  // Egress, core_clk
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [31:0]           m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [1:0]            m_axis_tuser,

  // Scan
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // SRAM test
  input  logic                  mem_test_en,
  output logic                  mem_test_done,
  output logic [NUM_MACROS-1:0] mem_test_fail
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each domain releases its own reset and learns of the other's through a
  // synchronizer, so a reset of one domain clears the other side of the FIFO
  // synchronously.
  logic core_reset_n;
  logic readout_reset_n;
  logic readout_release_core_n;
  logic core_release_readout_n;
  logic readout_release_seen_n;
  logic core_release_seen_n;
  logic readout_reset_seen;
  logic core_reset_seen;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_readout_reset_sync (
    .clk       (readout_clk),
    .rst_in_n  (readout_rst_n),
    .test_mode (test_mode),
    .rst_out_n (readout_reset_n)
  );

  reset_sync u_readout_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (readout_rst_n),
    .test_mode (test_mode),
    .rst_out_n (readout_release_core_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_readout_reset_seen_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (readout_release_core_n),
    .q     (readout_release_seen_n)
  );

  reset_sync u_core_reset_readout_sync (
    .clk       (readout_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_release_readout_n)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_core_reset_seen_sync (
    .clk   (readout_clk),
    .rst_n (readout_reset_n),
    .d     (core_release_readout_n),
    .q     (core_release_seen_n)
  );

  // Both flags reset to "in reset", so neither side opens before the other's release is seen
  assign readout_reset_seen = ~readout_release_seen_n;
  assign core_reset_seen    = ~core_release_seen_n;

  // --------------------------------------------------------------------------
  // Ingress FIFO and configuration
  // --------------------------------------------------------------------------
  logic                 beat_pop;
  logic [4:0]           beat_count;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 cfg_write;
  logic [7:0]           cfg_addr;
  config_data_t         cfg_data;
  logic                 frame_load;
  config_t              frame_config;

  ingress_fifo u_ingress_fifo (
    .readout_clk        (readout_clk),
    .readout_rst_n      (readout_reset_n),
    .scan_en            (scan_en),
    .core_reset_seen    (core_reset_seen),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .readout_reset_seen (readout_reset_seen),
    .beat_pop           (beat_pop),
    .beat_count         (beat_count),
    .beat_data          (beat_data)
  );

  config_regs u_config_regs (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .frame_load   (frame_load),
    .frame_config (frame_config)
  );

  // --------------------------------------------------------------------------
  // SRAM test
  // --------------------------------------------------------------------------
  logic                  test_hold;
  logic                  test_start;
  logic                  bist_en;
  logic                  bist_men;
  logic                  bist_wen;
  logic                  bist_ren;
  logic [8:0]            bist_addr;
  logic                  bist_pattern;
  logic                  bist_clear;
  logic                  bist_active;
  logic [NUM_MACROS-1:0] bist_fail;

  mem_test #(
    .NUM_MACROS (NUM_MACROS)
  ) u_mem_test (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .mem_test_en   (mem_test_en),
    .mem_test_done (mem_test_done),
    .mem_test_fail (mem_test_fail),
    .test_hold     (test_hold),
    .test_start    (test_start),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_clear    (bist_clear),
    .bist_active   (bist_active),
    .bist_fail     (bist_fail)
  );

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------
  logic                  fe_step_early;
  logic                  be_step_early;
  logic                  be_read_early;
  logic                  test_drain;
  logic [PHASE_BITS-1:0] pixel_p60;
  logic [PHASE_BITS-1:0] pixel_p80;
  logic [AMP_BITS-1:0]   pixel_amp;
  logic                  pixel_sat;
  logic                  pixel_pad;
  fe_tag_t               pixel_tag;
  logic                  row_written;
  logic                  row_written_last;
  logic                  frame_end_mark;
  logic                  egress_room;
  logic                  last_row_done;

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
  cost_vec_t             costs;
  logic [PHASE_BITS-1:0] cost_p80;
  fe_tag_t               cost_tag;
  logic                  forward_fresh;
  cost_vec_t             forward_cost;
  agg_vec_t              forward_agg;
  logic [PHASE_BITS-1:0] forward_p80;
  row_tag_t              forward_tag;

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
  cost_vec_t             read_cost;
  agg_vec_t              read_agg;
  logic [PHASE_BITS-1:0] read_p80;
  be_tag_t               read_tag;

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
    .bist_fail        (bist_fail[1:0])
  );

  // --------------------------------------------------------------------------
  // Back end
  // --------------------------------------------------------------------------
  agg_vec_t   reverse_agg;
  logic       reverse_mark;
  agg_vec_t   topdown_agg;
  be_record_t decision_record;

  reverse_pass u_reverse_pass (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .step_early   (be_step_early),
    .frame_config (frame_config),
    .read_cost    (read_cost),
    .read_tag     (read_tag),
    .agg          (reverse_agg),
    .mark         (reverse_mark)
  );

  topdown_pass u_topdown (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .step_early   (be_step_early),
    .read_early   (be_read_early),
    .frame_config (frame_config),
    .read_cost    (read_cost),
    .read_tag     (read_tag),
    .agg          (topdown_agg),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail[3:2])
  );

  decision_unit u_decision_unit (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .step_early   (be_step_early),
    .frame_config (frame_config),
    .read_agg     (read_agg),
    .read_p80     (read_p80),
    .read_tag     (read_tag),
    .reverse_agg  (reverse_agg),
    .reverse_mark (reverse_mark),
    .topdown_agg  (topdown_agg),
    .out_record   (decision_record)
  );

  // --------------------------------------------------------------------------
  // Relabel stages
  // --------------------------------------------------------------------------
  be_record_t relabel_record [RELABEL_STAGES+1];

  assign relabel_record[0] = decision_record;

  for (genvar s = 0; s < RELABEL_STAGES; s++) begin : u_relabel
    relabel_stage #(
      .LAST (s == RELABEL_STAGES - 1)
    ) u_stage (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .step_early   (be_step_early),
      .frame_config (frame_config),
      .in_record    (relabel_record[s]),
      .out_record   (relabel_record[s+1]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_clear   (bist_clear),
      .bist_active  (bist_active),
      .bist_fail    (bist_fail[4+2*s +: 2])
    );
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  egress u_egress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .step_early    (be_step_early),
    .in_record     (relabel_record[RELABEL_STAGES]),
    .test_drain    (test_drain),
    .egress_room   (egress_room),
    .last_row_done (last_row_done),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------
  // The chains are stitched in the layout, which connects scan_in and drives
  // scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
