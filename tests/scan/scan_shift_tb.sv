// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths and clocks, written from the stitching report
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MIN_FOLLOW   = 32;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                   core_clk      = 1'b0;
  logic                   readout_clk   = 1'b0;
  logic                   core_rst_n    = 1'b1;
  logic                   readout_rst_n = 1'b1;
  logic                   scan_en       = 1'b1;
  logic                   test_mode     = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in       = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  logic        s_axis_tvalid = 1'b0;
  logic [39:0] s_axis_tdata  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic [1:0]  s_axis_tuser  = '0;
  wire         s_axis_tready;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tvalid;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  logic        mem_test_en   = 1'b0;
  wire         mem_test_done;
  wire  [9:0]  mem_test_fail;

  samphire_pue dut (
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
  // Shift clocks
  // --------------------------------------------------------------------------

  // Both clocks have the shift mode's period and phase.
  always begin
    #(SHIFT_PERIOD / 2.0);
    core_clk    = ~core_clk;
    readout_clk = ~readout_clk;
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  logic applied  [CHAIN_COUNT][$];
  logic observed [CHAIN_COUNT][$];
  int   longest;
  int   shifts;

  // Inputs change and scan_out is sampled on the falling edge, half a period
  // from the rising edge that shifts. A bit applied at shift n therefore
  // leaves a chain of L flops at shift n + L.
  task automatic shift_all();
    for (int n = 0; n < shifts; n++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        applied[chain].push_back(1'($urandom));
        scan_in[chain] = applied[chain][n];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Smallest delay after which scan_out repeats scan_in, or -1
  function automatic int delay_followed(input int chain);
    for (int delay = 1; delay <= shifts - MIN_FOLLOW; delay++) begin
      bit match = 1'b1;
      for (int n = 0; n + delay < shifts && match; n++)
        match = (observed[chain][n + delay] === applied[chain][n]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic bit check_chain(input int chain);
    int length  = CHAIN_LENGTH[chain];
    int wrong   = 0;
    int unknown = 0;
    int first   = -1;
    int delay;
    string name = $sformatf("chain %0d  %s %5d flops", chain, padded(CHAIN_CLOCK[chain], 12), length);

    for (int n = length; n < shifts; n++) begin
      if ($isunknown(observed[chain][n]))
        unknown++;
      if (observed[chain][n] !== applied[chain][n - length]) begin
        wrong++;
        if (first < 0)
          first = n;
      end
    end

    if (wrong == 0) begin
      $display("%s  %5d bits out  PASS", name, shifts - length);
      return 1'b1;
    end

    delay = delay_followed(chain);
    $display("%s  %5d bits out  FAIL", name, shifts - length);
    $error("chain %0d: %0d of %0d bits wrong, %0d unknown, first at shift %0d; %s",
           chain, wrong, shifts - length, unknown, first,
           (delay < 0) ? "scan_out never follows scan_in"
                       : $sformatf("scan_out follows scan_in after %0d shifts", delay));
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int failed;

    if (CHAIN_COUNT != $bits(scan_out)) begin
      $display("SCAN FAIL: %0d chains listed for %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
      $fatal(1, "scan shift failed");
    end

    // Every chain is filled and then emptied by one whole pattern
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    shifts = 2 * longest;

    shift_all();

    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      failed += !check_chain(chain);

    $display("scan shift: %0d chains, %0d shifts at %0.1f ns, %0d failed", CHAIN_COUNT, shifts, SHIFT_PERIOD, failed);
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    wait (longest > 0);
    #(SHIFT_PERIOD * (2 * longest + 100));
    $display("SCAN FAIL: watchdog expired");
    $fatal(1, "scan shift failed");
  end

endmodule
