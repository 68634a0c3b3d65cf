// ============================================================================
// release_lockstep.sv : current RTL beside release 1.1, ports compared
// ============================================================================

// The testbench takes this wrapper as the design. It drives the bench from
// the current RTL, renamed samphire_pue_design, and compares every output of
// the release 1.1 copy with it at every edge of both clocks.
module samphire_pue
  import samphire_pkg::*;
#(
  parameter int RELABEL_STAGES = 3,
  parameter int NUM_MACROS     = 4 + 2 * RELABEL_STAGES
) (
  input  logic                  core_clk,
  input  logic                  readout_clk,
  input  logic                  core_rst_n,
  input  logic                  readout_rst_n,

  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [TUSER_BITS-1:0] s_axis_tuser,

  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [31:0]           m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [1:0]            m_axis_tuser,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  input  logic                  mem_test_en,
  output logic                  mem_test_done,
  output logic [NUM_MACROS-1:0] mem_test_fail
);

  localparam int REPORTED = 10;

  // --------------------------------------------------------------------------
  // Current RTL
  // --------------------------------------------------------------------------
  samphire_pue_design #(
    .RELABEL_STAGES (RELABEL_STAGES),
    .NUM_MACROS     (NUM_MACROS)
  ) u_design (
    .core_clk      (core_clk),
    .readout_clk   (readout_clk),
    .core_rst_n    (core_rst_n),
    .readout_rst_n (readout_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mem_test_en   (mem_test_en),
    .mem_test_done (mem_test_done),
    .mem_test_fail (mem_test_fail)
  );

  // --------------------------------------------------------------------------
  // Release 1.1
  // --------------------------------------------------------------------------
  logic                  release_s_axis_tready;
  logic                  release_m_axis_tvalid;
  logic [31:0]           release_m_axis_tdata;
  logic                  release_m_axis_tlast;
  logic [1:0]            release_m_axis_tuser;
  logic [7:0]            release_scan_out;
  logic                  release_mem_test_done;
  logic [NUM_MACROS-1:0] release_mem_test_fail;

  release_1_1_samphire_pue #(
    .RELABEL_STAGES (RELABEL_STAGES),
    .NUM_MACROS     (NUM_MACROS)
  ) u_release_1_1 (
    .core_clk      (core_clk),
    .readout_clk   (readout_clk),
    .core_rst_n    (core_rst_n),
    .readout_rst_n (readout_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (release_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (release_m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (release_m_axis_tdata),
    .m_axis_tlast  (release_m_axis_tlast),
    .m_axis_tuser  (release_m_axis_tuser),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out),
    .mem_test_en   (mem_test_en),
    .mem_test_done (release_mem_test_done),
    .mem_test_fail (release_mem_test_fail)
  );

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  longint core_cycles         = 0;
  longint core_beats          = 0;
  longint core_differences    = 0;
  longint readout_cycles      = 0;
  longint readout_beats       = 0;
  longint readout_differences = 0;
  int     reported            = 0;

  function automatic string port_difference(string name, logic [63:0] current, logic [63:0] earlier);
    if (current === earlier)
      return "";
    return $sformatf(" %s %0h, release 1.1 %0h", name, current, earlier);
  endfunction

  // Every output port, current against release 1.1, empty when all agree
  function automatic string differences();
    return {port_difference("s_axis_tready", 64'(s_axis_tready), 64'(release_s_axis_tready)),
            port_difference("m_axis_tvalid", 64'(m_axis_tvalid), 64'(release_m_axis_tvalid)),
            port_difference("m_axis_tdata", 64'(m_axis_tdata), 64'(release_m_axis_tdata)),
            port_difference("m_axis_tlast", 64'(m_axis_tlast), 64'(release_m_axis_tlast)),
            port_difference("m_axis_tuser", 64'(m_axis_tuser), 64'(release_m_axis_tuser)),
            port_difference("scan_out", 64'(scan_out), 64'(release_scan_out)),
            port_difference("mem_test_done", 64'(mem_test_done), 64'(release_mem_test_done)),
            port_difference("mem_test_fail", 64'(mem_test_fail), 64'(release_mem_test_fail))};
  endfunction

  function automatic void report(string clock, longint cycle, string ports);
    if (reported < REPORTED)
      $display("LOCKSTEP DIFFERENCE %s cycle %0d at %0.3f ns:%s", clock, cycle, $realtime, ports);
    reported++;
  endfunction

  localparam int OUTPUT_BITS = 46 + NUM_MACROS;

  logic [OUTPUT_BITS-1:0] design_outputs;
  logic [OUTPUT_BITS-1:0] release_outputs;

  assign design_outputs  = {s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser,
                            scan_out, mem_test_done, mem_test_fail};
  assign release_outputs = {release_s_axis_tready, release_m_axis_tvalid, release_m_axis_tdata,
                            release_m_axis_tlast, release_m_axis_tuser, release_scan_out,
                            release_mem_test_done, release_mem_test_fail};

  // --------------------------------------------------------------------------
  // Mends of releases 1.6 and 1.7
  // --------------------------------------------------------------------------
  // The current RTL differs from release 1.1 by design where one of four
  // mends acts: a drain step beyond the first DRAIN_FIRST, a frame ended by
  // a frame start with no row open, a beat held in the FIFO by the SRAM
  // test, and a test that ends without mem_test_done after a short fall of
  // mem_test_en. A run's differences are explained when no port differs
  // before the first action, and when the output beats of both copies agree
  // in value and order until the test hold or the short fall acts, so that
  // the drain and the frame cut change only when beats leave. The beats are
  // compared only while both copies see the same input: once s_axis_tready
  // differs, the release copy no longer takes the beats that the bench
  // offers, and after a reset the beats in flight, and so those lost or
  // taken, depend on timing.
  localparam int MENDS      = 4;
  localparam int MEND_LEAVE = 4;

  string  mend_name [MENDS] = '{"drain", "frame cut", "test hold", "short fall"};
  longint mend_count [MENDS];
  real    mend_first [MENDS];
  logic   mend_act   [MENDS];
  real    first_difference      = -1.0;
  real    first_beat_difference = -1.0;
  real    input_apart           = -1.0;
  longint beat_differences      = 0;
  longint design_beats          = 0;
  longint release_beats         = 0;

  logic [34:0] design_queue  [$];
  logic [34:0] release_queue [$];

  initial
    for (int m = 0; m < MENDS; m++) begin
      mend_count[m] = 0;
      mend_first[m] = -1.0;
    end

  assign mend_act[0] = u_design.u_step_control.be_step_early & ~u_design.u_step_control.row_active
                       & ~u_design.u_step_control.ready & ~u_design.u_step_control.flush
                       & u_design.u_step_control.drain & ~u_design.u_step_control.drain_first;
  assign mend_act[1] = u_design.u_step_control.frame_cut;
  assign mend_act[2] = u_design.u_step_control.test_hold
                       & (u_design.u_step_control.beat_valid | (u_design.u_step_control.beat_count != '0));
  assign mend_act[3] = (32'(u_design.u_mem_test.state) == MEND_LEAVE) & (u_design.u_mem_test.wait_count == 3'd3)
                       & u_design.u_mem_test.enable_q & u_design.u_mem_test.march_last
                       & u_design.u_mem_test.enable_fell;

  function automatic real first_mend(int from, int to);
    real first;
    first = -1.0;
    for (int m = from; m <= to; m++)
      if (mend_first[m] >= 0.0 && (first < 0.0 || mend_first[m] < first))
        first = mend_first[m];
    return first;
  endfunction

  function automatic bit earlier(real time_a, real time_b);
    return time_a >= 0.0 && (time_b < 0.0 || time_a < time_b);
  endfunction

  // Differences that the mends do not explain, 0 when all are explained
  function automatic longint unexplained();
    longint total;
    real    any_mend;
    real    content_end;
    total       = core_differences + readout_differences;
    any_mend    = first_mend(0, MENDS - 1);
    content_end = first_mend(2, MENDS - 1);
    if (earlier(input_apart, content_end))
      content_end = input_apart;
    if (total == 0 && beat_differences == 0 && design_beats == release_beats)
      return 0;
    if (any_mend < 0.0 || earlier(first_difference, any_mend))
      return total + beat_differences + 1;
    if (earlier(first_beat_difference, content_end))
      return total + beat_differences + 1;
    if (content_end < 0.0 && design_beats != release_beats)
      return total + 1;
    return 0;
  endfunction

  // Inputs of the two copies apart from the first action on
  always @(posedge core_clk or posedge readout_clk or negedge core_rst_n or negedge readout_rst_n)
    if (input_apart < 0.0 && first_mend(0, MENDS - 1) >= 0.0
        && (s_axis_tready !== release_s_axis_tready || core_rst_n !== 1'b1 || readout_rst_n !== 1'b1))
      input_apart = $realtime;

  // Output beats of both copies, compared in order as they leave
  always @(posedge core_clk) begin
    for (int m = 0; m < MENDS; m++)
      if (mend_act[m] === 1'b1) begin
        if (mend_count[m] == 0)
          mend_first[m] = $realtime;
        mend_count[m]++;
      end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      design_queue.push_back({m_axis_tdata, m_axis_tlast, m_axis_tuser});
      design_beats++;
    end
    if (release_m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      release_queue.push_back({release_m_axis_tdata, release_m_axis_tlast, release_m_axis_tuser});
      release_beats++;
    end
    while (design_queue.size() > 0 && release_queue.size() > 0) begin
      if (design_queue[0] !== release_queue[0]) begin
        if (beat_differences == 0) begin
          first_beat_difference = $realtime;
          $display("LOCKSTEP BEAT DIFFERENCE beat %0d at %0.3f ns: %h, release 1.1 %h",
                   design_beats - design_queue.size(), $realtime, design_queue[0], release_queue[0]);
        end
        beat_differences++;
      end
      void'(design_queue.pop_front());
      void'(release_queue.pop_front());
    end
  end

  // Outputs are read at each rising edge, before the edge's own updates, as
  // the receiving registers see them.
  always @(posedge core_clk) begin
    core_cycles++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      core_beats++;
    if (design_outputs !== release_outputs) begin
      if (first_difference < 0.0)
        first_difference = $realtime;
      core_differences++;
      report("core_clk", core_cycles, differences());
    end
  end

  always @(posedge readout_clk) begin
    readout_cycles++;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      readout_beats++;
    if (design_outputs !== release_outputs) begin
      if (first_difference < 0.0)
        first_difference = $realtime;
      readout_differences++;
      report("readout_clk", readout_cycles, differences());
    end
  end

  final begin
    string mends;
    mends = "";
    for (int m = 0; m < MENDS; m++)
      mends = {mends, $sformatf(" %s %0d from %0.3f ns,", mend_name[m], mend_count[m], mend_first[m])};
    $display("LOCKSTEP core_clk %0d cycles %0d beats %0d differences, readout_clk %0d cycles %0d beats %0d differences",
             core_cycles, core_beats, core_differences, readout_cycles, readout_beats, readout_differences);
    $display("LOCKSTEP MENDS%s first difference %0.3f ns, output beats %0d and release 1.1 %0d, %0d in order differ from %0.3f ns, inputs apart from %0.3f ns",
             mends, first_difference, design_beats, release_beats, beat_differences, first_beat_difference, input_apart);
    $display("LOCKSTEP UNEXPLAINED %0d", unexplained());
  end

endmodule
