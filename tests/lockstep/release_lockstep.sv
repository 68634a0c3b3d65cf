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

  // Outputs are read at each rising edge, before the edge's own updates, as
  // the receiving registers see them.
  always @(posedge core_clk) begin
    core_cycles++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      core_beats++;
    if (design_outputs !== release_outputs) begin
      core_differences++;
      report("core_clk", core_cycles, differences());
    end
  end

  always @(posedge readout_clk) begin
    readout_cycles++;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      readout_beats++;
    if (design_outputs !== release_outputs) begin
      readout_differences++;
      report("readout_clk", readout_cycles, differences());
    end
  end

  final
    $display("LOCKSTEP core_clk %0d cycles %0d beats %0d differences, readout_clk %0d cycles %0d beats %0d differences",
             core_cycles, core_beats, core_differences, readout_cycles, readout_beats, readout_differences);

endmodule
