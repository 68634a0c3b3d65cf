// ============================================================================
// stimulus_tb.sv : random port stimulus for mutant comparison
// ============================================================================

`timescale 1ns / 1ps

module stimulus_tb;
  import samphire_pkg::*;

  localparam int NUM_MACROS = 10;

  logic                  core_clk      = 1'b0;
  logic                  readout_clk   = 1'b0;
  logic                  core_rst_n    = 1'b0;
  logic                  readout_rst_n = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic [TDATA_BITS-1:0] s_axis_tdata  = '0;
  logic                  s_axis_tlast  = 1'b0;
  logic [TUSER_BITS-1:0] s_axis_tuser  = '0;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready = 1'b1;
  logic [31:0]           m_axis_tdata;
  logic                  m_axis_tlast;
  logic [1:0]            m_axis_tuser;
  logic [7:0]            scan_out;
  logic                  mem_test_en   = 1'b0;
  logic                  mem_test_done;
  logic [NUM_MACROS-1:0] mem_test_fail;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .mem_test_en   (mem_test_en),
    .mem_test_done (mem_test_done),
    .mem_test_fail (mem_test_fail)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The speed grade unless +period_ns and +readout_period_ns say otherwise.
  // The readout starts 1.3 ns late, which keeps its edges off the core's
  // at 7.5 / 9 ns.
  real core_period    = 7.5;
  real readout_period = 9.0;

  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = real'($rtoi(core_period * 500.0)) / 1000.0;
    forever begin
      #(high);
      core_clk = 1'b1;
      #(core_period - high);
      core_clk = 1'b0;
    end
  end

  initial begin : readout_clock
    void'($value$plusargs("readout_period_ns=%f", readout_period));
    #1.3;
    forever begin
      #(readout_period / 2.0);
      readout_clk = ~readout_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Seeded choices
  // --------------------------------------------------------------------------
  int unsigned state = 1;
  int          seed  = 1;
  int          cycles = 150000;
  int          min_rows = 1;
  int          start_wait = 0;
  bit          exact_height = 1'b0;

  function automatic int unsigned next_value();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_value() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // Scenario weights of this seed
  int gap_percent;
  int stall_percent;
  int odd_row_percent;
  int config_percent;
  int start_percent;
  int invalid_percent;
  int reset_percent;
  int test_percent;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  task automatic offer(logic [TDATA_BITS-1:0] data, logic last, logic [TUSER_BITS-1:0] user);
    while (chance(gap_percent)) @(posedge readout_clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= data;
    s_axis_tlast  <= last;
    s_axis_tuser  <= user;
    do @(posedge readout_clk); while (!(s_axis_tready && s_axis_tvalid) && readout_rst_n);
    s_axis_tvalid <= 1'b0;
  endtask

  function automatic logic [TDATA_BITS-1:0] pixel();
    logic [11:0] amplitude;
    amplitude = chance(invalid_percent) ? 12'(pick(0, 100)) : 12'(pick(64, 4095));
    return {3'(0), 1'(chance(2)), amplitude, 12'(pick(0, 4095)), 12'(pick(0, 4095))};
  endfunction

  task automatic send_config();
    int address;
    int data;
    address = pick(0, 9);
    case (address)
      6:       data = chance(10) ? pick(0, 3) : pick(4, 7);
      5:       data = pick(0, 10);
      default: data = (next_value() & 32'h3ff);
    endcase
    offer({8'(address), 32'(data)}, 1'b0, 2'b10);
  endtask

  task automatic send_row(bit frame_start);
    int length;
    length = 640;
    if (chance(odd_row_percent)) length = chance(50) ? pick(1, 639) : pick(641, 700);
    for (int column = 0; column < length; column++) begin
      logic [1:0] user;
      user = {1'b0, frame_start && column == 0};
      if (column > 0 && chance(start_percent) && chance(1)) user[0] = 1'b1;
      offer(pixel(), (column == length - 1) || (chance(odd_row_percent) && chance(1)), user);
      if (chance(config_percent) && chance(1)) send_config();
    end
  endtask

  initial begin : ingress
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("min_rows=%d", min_rows));
    exact_height = $test$plusargs("exact_height");
    state = 32'(seed) * 32'h9e3779b9 + 1;
    gap_percent     = pick(0, 3) * 10;
    stall_percent   = pick(0, 4) * 15;
    odd_row_percent = pick(0, 2) * 5;
    config_percent  = pick(0, 3) * 20;
    start_percent   = pick(0, 2) * 20;
    invalid_percent = pick(0, 3) * 10;
    reset_percent   = pick(0, 2);
    test_percent    = pick(0, 2);
    if ($test$plusargs("plain")) begin
      gap_percent     = 0;
      stall_percent   = 0;
      odd_row_percent = 0;
      config_percent  = 0;
      start_percent   = 0;
      invalid_percent = 0;
      reset_percent   = 0;
      test_percent    = 0;
    end
    $display("STIMULUS seed %0d gap %0d stall %0d odd %0d config %0d start %0d invalid %0d reset %0d test %0d",
             seed, gap_percent, stall_percent, odd_row_percent, config_percent, start_percent,
             invalid_percent, reset_percent, test_percent);
    $display("STIMULUS core_clk %0.3f ns, readout_clk %0.3f ns", core_period, readout_period);

    // Power-on reset
    // Both resets are released once and asserted again before the real
    // release. A two-state simulator resets a flop behind a closed clock gate
    // only on a falling edge of its synchronized reset, which a reset held
    // from time zero never gives.
    repeat (5) @(posedge readout_clk);
    core_rst_n    = 1'b1;
    readout_rst_n = 1'b1;
    repeat (4) @(posedge readout_clk);
    core_rst_n    = 1'b0;
    readout_rst_n = 1'b0;
    repeat (5) @(posedge readout_clk);
    #1.3 core_rst_n = 1'b1;
    #2.9 readout_rst_n = 1'b1;
    repeat (pick(0, 40)) @(posedge readout_clk);
    if ($value$plusargs("start_wait=%d", start_wait)) repeat (start_wait) @(posedge readout_clk);

    forever begin
      int height;
      if (chance(config_percent > 0 ? 60 : 0)) send_config();
      if (chance(config_percent > 0 ? 20 : 0)) send_config();
      height = pick(min_rows, 9);
      if (exact_height) offer({8'h06, 32'(height)}, 1'b0, 2'b10);
      for (int row = 0; row < height; row++) begin
        send_row(row == 0);
        while (chance(config_percent)) send_config();
        if (chance(5)) repeat (pick(1, 800)) @(posedge readout_clk);
      end
      if (chance(10)) repeat (pick(1, 3000)) @(posedge readout_clk);
    end
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    m_axis_tready <= !chance(stall_percent);
  end

  // --------------------------------------------------------------------------
  // Resets and SRAM test
  // --------------------------------------------------------------------------
  initial begin : events
    #10;
    forever begin
      repeat (pick(2000, 20000)) @(posedge core_clk);
      if (chance(reset_percent * 30)) begin
        #(pick(1, 9) * 1.01);
        if (chance(50)) core_rst_n = 1'b0; else readout_rst_n = 1'b0;
        repeat (pick(5, 16)) @(posedge readout_clk);
        #(pick(1, 9) * 0.77);
        core_rst_n    = 1'b1;
        readout_rst_n = 1'b1;
      end
      if (chance(test_percent * 30)) begin
        int hold;
        hold = chance(50) ? pick(1, 2200) : 100000;
        @(posedge core_clk) mem_test_en <= 1'b1;
        for (int c = 0; c < hold && !mem_test_done; c++) @(posedge core_clk);
        repeat (pick(0, 5)) @(posedge core_clk);
        mem_test_en <= 1'b0;
      end
    end
  end

  initial begin : watchdog
    #1;
    repeat (cycles) @(posedge core_clk);
    $display("STIMULUS END %0d core cycles", cycles);
    $finish;
  end

endmodule
