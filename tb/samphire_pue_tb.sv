// ============================================================================
// samphire_pue_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module samphire_pue_tb;

  import samphire_model_pkg::*;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  localparam int  NUM_MACROS      = 4 + 2 * RELABEL_STAGES;
  localparam real RUN_LIMIT       = 2.5e6;
  localparam int  QUIET_CYCLES    = 2000;
  localparam int  READY_TIMEOUT   = 40;
  localparam int  FIFO_DEPTH      = 16;
  localparam int  TEST_TIMEOUT    = 40000;
  localparam int  TEST_MIN_CYCLES = 2055;
  localparam int  FAIL_CLEAR_AT   = 4;
  localparam int  MARCH_WORDS     = 512;
  localparam int  MARCH_ACCESSES  = 4 * MARCH_WORDS;
  localparam int  FAULT_ARM_AT    = 16;
  localparam int  WINDOW_BEFORE   = 24;
  localparam int  WINDOW_AFTER    = 8;
  localparam real MIN_THROUGHPUT  = 0.83;
  localparam int  READY_LOW_LIMIT = 4;
  localparam real EDGE_LEAD       = 0.1;

  // Core row time with the input never waiting, in core clocks, after
  // Samphire-PUE Specification, section 5. The fast-readout run measures it
  // within ROW_TIME_TOLERANCE. BENCH_CORE_ROW_CLOCKS sets a wrong value for
  // the bad input of that check.
`ifdef BENCH_CORE_ROW_CLOCKS
  localparam int  CORE_ROW_CLOCKS    = `BENCH_CORE_ROW_CLOCKS;
`else
  localparam int  CORE_ROW_CLOCKS    = 648;
`endif
  localparam real ROW_TIME_TOLERANCE = 0.005;

  // Row period of the specified 10 ns readout, in core clocks
  localparam int  SPECIFIED_ROW_CLOCKS   = 768;

  // Tail after (3 + R) row periods where the core sets the pace, 38 clocks and one of phase
  localparam int  PACED_TAIL_CLOCKS      = 39;

  localparam logic [7:0] ADDR_PENALTY_H    = 8'h00;
  localparam logic [7:0] ADDR_PENALTY_V    = 8'h01;
  localparam logic [7:0] ADDR_AMP_FLOOR    = 8'h02;
  localparam logic [7:0] ADDR_GRADE_MEDIUM = 8'h03;
  localparam logic [7:0] ADDR_GRADE_HIGH   = 8'h04;
  localparam logic [7:0] ADDR_VOTE_MIN     = 8'h05;
  localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h06;

  localparam int EVENT_READOUT_RESET = 0;
  localparam int EVENT_CORE_RESET    = 1;
  localparam int EVENT_MEM_TEST      = 2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                  core_clk      = 1'b0;
  logic                  readout_clk   = 1'b0;
  logic                  core_rst_n    = 1'b0;
  logic                  readout_rst_n = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  wire                   s_axis_tready;
  logic [39:0]           s_axis_tdata  = '0;
  logic                  s_axis_tlast  = 1'b0;
  logic [1:0]            s_axis_tuser  = '0;
  wire                   m_axis_tvalid;
  logic                  m_axis_tready = 1'b0;
  wire  [31:0]           m_axis_tdata;
  wire                   m_axis_tlast;
  wire  [1:0]            m_axis_tuser;
  logic                  scan_en       = 1'b0;
  logic                  test_mode     = 1'b0;
  logic [7:0]            scan_in       = '0;
  wire  [7:0]            scan_out;
  logic                  mem_test_en   = 1'b0;
  wire                   mem_test_done;
  wire  [NUM_MACROS-1:0] mem_test_fail;

  // XCHECK_OPEN_OUTPUT leaves mem_test_done unconnected. It is the bad input
  // that shows the unknown-output check failing.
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
`ifdef XCHECK_OPEN_OUTPUT
    .mem_test_done (),
`else
    .mem_test_done (mem_test_done),
`endif
    .mem_test_fail (mem_test_fail)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string       test_name        = "";
  int          seed             = 1;
  real         core_period      = period_plusarg("period_ns", 8.333);
  real         readout_period   = period_plusarg("readout_period_ns", 10.0);
  real         row_period       = 0.0;
  real         latency_bound    = 0.0;
  real         paced_bound      = 0.0;
  string       latency_rule     = "";
  real         latency_start    = 0.0;
  real         latency_end      = 1.0e30;
  int          paced_first_beat = -1;
  bit          finished         = 1'b0;
  bit          latency_checks   = 1'b0;
  bit          trace_beats      = 1'b0;
  bit          x_armed_core     = 1'b0;
  bit          x_armed_ingress  = 1'b0;
  int          x_core_cycles    = 0;
  int          x_readout_cycles = 0;
  int unsigned stimulus_state   = 32'h1234_5678;
  int unsigned stall_state      = 32'h0bad_5eed;
  longint      core_cycles      = 0;

  // Left unknown on purpose, so that the report can tell a four-state
  // simulator from a two-state one.
  logic        four_state_probe;

  function automatic real period_plusarg(string name, real default_ns);
    real value;
    if ($value$plusargs({name, "=%f"}, value))
      return value;
    return default_ns;
  endfunction

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
      $finish;
    end
  endfunction

  // The SRAM test cases of a run are independent, so a miss in one is
  // printed and the run goes on to the others. The run fails at its end,
  // before the beats are compared.
  string misses [$];

  function automatic void miss(string message);
    $display("MISS %s (at %0.3f ns)", message, $realtime);
    misses.push_back(message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // Own generator, so that every simulator draws the same stimulus.
  function automatic int unsigned random_next(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    return low + int'(random_next(state) % (high - low + 1));
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin : core_clock
    real high;
    high = real'($rtoi(core_period * 500.0)) / 1000.0;
    forever begin
      #(high);
      core_clk = 1'b1;
      #(core_period - high);
      core_clk = 1'b0;
    end
  end

  initial begin : readout_clock
    #1.3;
    forever begin
      #(readout_period / 2.0);
      readout_clk = ~readout_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [39:0] data;
    logic        last;
    logic [1:0]  user;
    logic [15:0] gap;
  } beat_t;

  beat_t       send_queue [$];
  beat_t       offer       = '0;
  bit          offer_busy  = 1'b0;
  bit          offer_abort = 1'b0;

  logic [39:0] in_data  [$];
  logic        in_last  [$];
  logic [1:0]  in_user  [$];
  real         in_time  [$];
  real         in_idle  [$];
  bit          in_lost  [$];
  int          pixels_accepted   = 0;
  longint      first_pixel_cycle = 0;
  longint      last_pixel_cycle  = 0;
  longint      row_start_cycle [$];
  bit          input_row_open    = 1'b0;
  int          idle_cycles       = 0;
`ifdef BENCH_LOSE_PIXEL
  bit          pixel_lost        = 1'b0;
`endif

  always @(posedge readout_clk) begin : ingress_driver
    beat_t head;
    head = '0;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      in_data.push_back(s_axis_tdata);
      in_last.push_back(s_axis_tlast);
      in_user.push_back(s_axis_tuser);
      in_time.push_back($realtime);
      in_idle.push_back(real'(idle_cycles) * readout_period);
      in_lost.push_back(!core_rst_n);
      idle_cycles = 0;
      if (!s_axis_tuser[1]) begin
        if (pixels_accepted == 0)
          first_pixel_cycle = core_cycles;
        pixels_accepted++;
        last_pixel_cycle = core_cycles;
        if (!input_row_open || s_axis_tuser[0])
          row_start_cycle.push_back(core_cycles);
        input_row_open = !s_axis_tlast;
      end
      offer_busy = 1'b0;
    end else if (!s_axis_tvalid && s_axis_tready === 1'b1) begin
      idle_cycles++;
    end
`ifdef BENCH_LOSE_PIXEL
    // Bad input of the delivery check: the first refused pixel after the
    // first row is dropped as if it had been taken.
    if (s_axis_tvalid && s_axis_tready !== 1'b1 && !s_axis_tuser[1] && !pixel_lost &&
        pixels_accepted > ROW_WIDTH) begin
      pixel_lost = 1'b1;
      offer_busy = 1'b0;
    end
`endif
    if (offer_abort) begin
      offer_busy  = 1'b0;
      offer_abort = 1'b0;
    end
    if (!offer_busy && send_queue.size() > 0) begin
      head = send_queue[0];
      if (head.gap > 0) begin
        head.gap = head.gap - 16'd1;
        send_queue[0] = head;
      end else begin
        offer = send_queue.pop_front();
        offer_busy = 1'b1;
      end
    end
    s_axis_tvalid <= offer_busy;
    s_axis_tdata  <= offer.data;
    s_axis_tlast  <= offer.last;
    s_axis_tuser  <= offer.user;
  end

  // --------------------------------------------------------------------------
  // Ingress checks
  // --------------------------------------------------------------------------
  int core_reset_edges      = 0;
  int beats_in_reset_window = 0;
  int refused_offers        = 0;
  int ready_low_limit       = 0;
  int ready_low_cycles      = 0;
  int longest_ready_low     = 0;
  bit ready_since_reset     = 1'b0;

  always @(posedge readout_clk) begin : ingress_checks
    if (core_rst_n)
      core_reset_edges = 0;
    else
      core_reset_edges++;
    if (x_armed_ingress && !readout_rst_n && s_axis_tready === 1'b1)
      fail("s_axis_tready high during readout reset");
    if (x_armed_ingress && !core_rst_n && readout_rst_n && s_axis_tready === 1'b1) begin
      if (core_reset_edges >= 5)
        fail($sformatf("s_axis_tready high %0d readout cycles into core reset", core_reset_edges));
      else if (s_axis_tvalid)
        beats_in_reset_window++;
    end
    if (x_armed_ingress && $isunknown(s_axis_tready))
      fail("s_axis_tready unknown after reset");
    if (x_armed_ingress)
      x_readout_cycles++;
    if (x_armed_ingress && s_axis_tvalid && s_axis_tready !== 1'b1)
      refused_offers++;

    // longest stretch of s_axis_tready low once it has risen after a reset
    if (!readout_rst_n || !core_rst_n)
      ready_since_reset = 1'b0;
    else if (s_axis_tready === 1'b1)
      ready_since_reset = 1'b1;
    if (x_armed_ingress && ready_since_reset && s_axis_tready !== 1'b1)
      ready_low_cycles++;
    else
      ready_low_cycles = 0;
    if (ready_low_cycles > longest_ready_low)
      longest_ready_low = ready_low_cycles;
    if (ready_low_limit > 0 && ready_low_cycles > ready_low_limit)
      fail($sformatf("s_axis_tready low for more than %0d readout cycles", ready_low_limit));
  end

  // The ready register is cleared by the reset itself, not by a clock edge.
  always @(negedge readout_rst_n) begin
    #1.0;
    if (x_armed_ingress && s_axis_tready === 1'b1)
      fail("s_axis_tready still high 1 ns after readout reset");
  end

  // --------------------------------------------------------------------------
  // Egress monitor
  // --------------------------------------------------------------------------
  logic [31:0] out_data    [$];
  logic        out_last    [$];
  logic [1:0]  out_user    [$];
  real         out_time    [$];
  int          out_segment [$];
  int          core_resets = 0;
  int          quiet       = 0;
  bit          held        = 1'b0;
  logic [34:0] held_beat   = '0;

  int          stall_mode  = 0;
  int          stall_left  = 0;
  int          test_idle   = 0;
  bit          done_barred = 1'b0;

  // Fail flags. A test start (edge 0 of the march model) clears them by its
  // cycle FAIL_CLEAR_AT, from when the bits of next_fail_allowed may rise. A
  // risen bit must hold until the next test start or core reset. The stuck
  // bit is applied once both steps are held, long before the march's first
  // read.
  int                    test_busy         = 0;
  logic [NUM_MACROS-1:0] fail_allowed      = '0;
  logic [NUM_MACROS-1:0] fail_required     = '0;
  logic [NUM_MACROS-1:0] next_fail_allowed = '0;
  int                    next_faulty_macro = -1;

  typedef struct {
    int macro;
    int word;
    int data_bit;
    bit value;
  } stuck_cell_t;

  stuck_cell_t           next_cells [$];

  function automatic logic next_ready();
    int unsigned draw;
    draw = random_next(stall_state);
    case (stall_mode)
      1: return (draw % 4) != 0;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ((draw >> 8) % 700 == 0)
          stall_left = 40 + int'((draw >> 4) % 1400);
        return (draw % 3) != 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin : egress_monitor
    core_cycles++;
    quiet++;
    if (!core_rst_n || !x_armed_core) begin
      if (x_armed_core && m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high during core reset");
      held = 1'b0;
    end else begin
      if (held) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid dropped before the handshake");
        else if ({m_axis_tdata, m_axis_tlast, m_axis_tuser} !== held_beat)
          fail("m_axis_tdata, tlast or tuser changed while stalled");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if ($isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser}))
          fail($sformatf("unknown bits in output beat %0d", out_data.size()));
        out_data.push_back(m_axis_tdata);
        out_last.push_back(m_axis_tlast);
        out_user.push_back(m_axis_tuser);
        out_time.push_back($realtime);
        out_segment.push_back(core_resets);
        quiet = 0;
        if (trace_beats)
          $display("BEAT %0d %h %b %h", core_cycles, m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
      held      = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      held_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
    end
    if (x_armed_core && $isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, mem_test_done,
                                    mem_test_fail}))
      fail("control output unknown after reset");
    if (x_armed_core)
      x_core_cycles++;
    test_idle = mem_test_en ? 0 : test_idle + 1;
    if (x_armed_core && core_rst_n && test_idle > 8 && mem_test_done !== 1'b0)
      fail("mem_test_done high while mem_test_en is low");
    if (x_armed_core && core_rst_n && done_barred && mem_test_done !== 1'b0)
      fail("mem_test_done high in or after an SRAM test ended early");
    m_axis_tready <= next_ready();
  end

  always @(negedge core_rst_n) begin
    #1.0;
    if (x_armed_core && m_axis_tvalid === 1'b1)
      fail("m_axis_tvalid still high 1 ns after core reset");
  end

  // --------------------------------------------------------------------------
  // SRAM test model
  // --------------------------------------------------------------------------
  // mem_test_done and mem_test_fail are compared on every edge with the march
  // of Samphire-PUE Interface, section 8, where edge 0 is the edge at which
  // mem_test_en is first sampled high with the test idle. A mismatch of
  // access k shows after edge k + 11, each access's read evaluated against
  // the faults set in the macro models when it is made.
  typedef enum {MARCH_IDLE, MARCH_RUN, MARCH_DONE} march_state_t;

  localparam int MARCH_FAIL_CLEAR = 2;
  localparam int MARCH_START      = 6;
  localparam int MARCH_FLAG_DELAY = 5;
  localparam int MARCH_DONE_EDGE  = MARCH_START + MARCH_ACCESSES + 4;

  march_state_t          march_state    = MARCH_IDLE;
  int                    march_edge     = 0;
  int                    march_fall     = -1;
  bit                    march_enable   = 1'b0;
  logic [NUM_MACROS-1:0] march_fail     = '0;
  logic                  march_done     = 1'b0;
  logic [NUM_MACROS-1:0] march_pending [MARCH_FLAG_DELAY];
  int                    flag_model    [NUM_MACROS];
  bit                    flag_models_found = 1'b0;

  // Read mismatches of access k in each macro, as the faults stand now
  function automatic logic [NUM_MACROS-1:0] march_mismatch(int k);
    logic [NUM_MACROS-1:0] mismatch;
    int                    phase;
    int                    address;
    bit                    pattern;
    int                    model;
    mismatch = '0;
    phase    = k / MARCH_WORDS;
    address  = k % MARCH_WORDS;
    pattern  = address[0] ^ phase[1];
    if (phase % 2 == 0)
      return mismatch;
    if (!flag_models_found) begin
      for (int flag = 0; flag < NUM_MACROS; flag++)
        flag_model[flag] = sram_fault_pkg::find(flag_macro_path(flag));
      flag_models_found = 1'b1;
    end
    for (int flag = 0; flag < NUM_MACROS; flag++) begin
      model = flag_model[flag];
      if (model < 0)
        continue;
      if (sram_fault_pkg::faulty_macro == model && sram_fault_pkg::stuck_value != pattern)
        mismatch[flag] = 1'b1;
      if (sram_fault_pkg::cell_in(model, address) && sram_fault_pkg::cell_value[model] != pattern)
        mismatch[flag] = 1'b1;
    end
    return mismatch;
  endfunction

  always @(posedge core_clk) begin : march_model
    int access;
    if (x_armed_core && core_rst_n &&
        (mem_test_fail !== march_fail || mem_test_done !== march_done))
      fail($sformatf("mem_test_fail = %b and mem_test_done = %b after edge %0d of the SRAM test, the march gives %b and %b",
                     mem_test_fail, mem_test_done, march_edge, march_fail, march_done));

    if (!core_rst_n) begin
      march_state = MARCH_IDLE;
      march_fail  = '0;
      march_done  = 1'b0;
      foreach (march_pending[d])
        march_pending[d] = '0;
    end else begin
      case (march_state)
        MARCH_IDLE: begin
          if (march_enable) begin
            march_state = MARCH_RUN;
            march_edge  = 1;
            march_fall  = -1;
          end else begin
            march_edge++;
          end
        end
        MARCH_RUN: march_edge++;
        MARCH_DONE: begin
          march_edge++;
          if (!march_enable) begin
            march_state = MARCH_IDLE;
            march_done  = 1'b0;
          end
        end
      endcase

      if (march_state == MARCH_RUN) begin
        if (march_edge == MARCH_FAIL_CLEAR)
          march_fail = '0;
        march_fail = march_fail | march_pending[0];
        for (int d = 0; d + 1 < MARCH_FLAG_DELAY; d++)
          march_pending[d] = march_pending[d + 1];
        march_pending[MARCH_FLAG_DELAY - 1] = '0;

        // accesses need mem_test_en high at every edge before their own
        access = march_edge - MARCH_START;
        if (access >= 0 && access < MARCH_ACCESSES &&
            (march_fall < 0 || access <= march_fall - MARCH_START)) begin
          march_pending[MARCH_FLAG_DELAY - 1] = march_mismatch(access);
        end

        if (march_fall > 0 && march_fall < MARCH_START - 1 && march_edge == march_fall + 1)
          march_state = MARCH_IDLE;
        else if (march_fall >= MARCH_START - 1 && march_fall < MARCH_START + MARCH_ACCESSES &&
                 march_edge == march_fall + MARCH_FLAG_DELAY)
          march_state = MARCH_IDLE;
        else if (march_edge == MARCH_DONE_EDGE) begin
          march_done  = march_fall < 0;
          march_state = march_done ? MARCH_DONE : MARCH_IDLE;
        end
        if (!mem_test_en && march_fall < 0)
          march_fall = march_edge;
      end
    end
    march_enable = mem_test_en;

    // Edges since the test's edge 0, counted from 1 there. A test that
    // starts at the edge at which the last one ends starts the count anew,
    // even though mem_test_en never fell for long.
    if (march_state == MARCH_IDLE)
      test_busy = mem_test_en ? 1 : 0;
    else
      test_busy = march_edge + 1;

    // fail flags against the faults set
    if (x_armed_core && (mem_test_fail & ~fail_allowed) !== '0)
      fail($sformatf("mem_test_fail = %b, where only %b may be set", mem_test_fail, fail_allowed));
    if (x_armed_core && (fail_required & ~mem_test_fail) !== '0)
      fail($sformatf("mem_test_fail = %b, a bit of %b fell before the next test", mem_test_fail,
                     fail_required));
    if (!core_rst_n || test_busy == 1)
      fail_required = '0;
    if (test_busy == FAIL_CLEAR_AT) begin
      if (x_armed_core && core_rst_n && mem_test_fail !== '0)
        fail($sformatf("mem_test_fail = %b %0d core cycles after the SRAM test started", mem_test_fail,
                       test_busy));
      fail_allowed = next_fail_allowed;
    end
    if (test_busy == FAULT_ARM_AT) begin
      sram_fault_pkg::faulty_macro = next_faulty_macro;
      foreach (next_cells[c])
        sram_fault_pkg::stick_cell(next_cells[c].macro, next_cells[c].word, next_cells[c].data_bit,
                                   next_cells[c].value);
      next_cells.delete();
    end
    if (x_armed_core && core_rst_n && (test_busy == 0 || test_busy > FAIL_CLEAR_AT))
      fail_required = fail_required | (mem_test_fail & fail_allowed);
  end

  // --------------------------------------------------------------------------
  // Events seen by the core
  // --------------------------------------------------------------------------
  int  event_kind  [$];
  int  event_index [$];
  real core_reset_time [$];
  real mem_test_start  [$];
  real mem_test_end    [$];

  function automatic void record_event(int kind);
    event_kind.push_back(kind);
    event_index.push_back(in_data.size());
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int plane_edge    [2] = '{200, 420};
  int plane_base    [3] = '{1000, 6000, 12000};
  int plane_slope_x [3] = '{4, -3, 8};
  int plane_slope_y [3] = '{10, -20, 30};
  int pixel_style   = 0;
  int extreme_floor = 64;
  bit invalid_first_row = 1'b0;
  int gap_percent   = 0;
  int pending_pause = 0;

  beat_t sent_beats [$];

  function automatic void push_beat(logic [39:0] data, logic last, logic [1:0] user);
    beat_t beat;
    beat.data  = data;
    beat.last  = last;
    beat.user  = user;
    beat.gap   = '0;
    if (gap_percent > 0 && random_range(stimulus_state, 1, 100) <= gap_percent)
      beat.gap = 16'(random_range(stimulus_state, 1, 6));
    if (pending_pause > 0) begin
      beat.gap      = 16'(pending_pause);
      pending_pause = 0;
    end
    send_queue.push_back(beat);
    sent_beats.push_back(beat);
  endfunction

  // the next beat is offered this many readout cycles late
  function automatic void push_pause(int cycles);
    pending_pause = cycles;
  endfunction

  function automatic void push_config(logic [7:0] address, logic [31:0] data);
    push_beat({address, data}, 1'b0, 2'b10);
  endfunction

  function automatic void new_scene();
    plane_edge[0] = random_range(stimulus_state, 80, 300);
    plane_edge[1] = random_range(stimulus_state, 340, 580);
    for (int p = 0; p < 3; p++) begin
      plane_base[p]    = random_range(stimulus_state, 0, 16383);
      plane_slope_x[p] = random_range(stimulus_state, -12, 12);
      plane_slope_y[p] = random_range(stimulus_state, -60, 60);
    end
  endfunction

  function automatic logic [39:0] phase_pixel(int total, int noise, int amp, bit sat);
    int p80;
    int p60;
    p80 = (total + random_range(stimulus_state, -noise, noise)) & 4095;
    p60 = ((total * 3) / 4 + random_range(stimulus_state, -noise, noise)) & 4095;
    return {3'(random_next(stimulus_state)), sat, 12'(amp), 12'(p80), 12'(p60)};
  endfunction

  function automatic logic [39:0] scene_pixel(int y, int x);
    int plane;
    int total;
    int noise;
    int amp;
    int roll;
    bit sat;
    plane = (x < plane_edge[0]) ? 0 : (x < plane_edge[1]) ? 1 : 2;
    total = plane_base[plane] + (plane_slope_x[plane] * x) / 4 + plane_slope_y[plane] * y;
    total = ((total % 16384) + 16384) % 16384;
    roll = random_range(stimulus_state, 0, 99);
    noise = (roll < 75) ? 30 : (roll < 90) ? 400 : (roll < 95) ? 2000 : 8000;
    roll = random_range(stimulus_state, 0, 99);
    if (roll < 65)
      amp = random_range(stimulus_state, 600, 4095);
    else if (roll < 82)
      amp = random_range(stimulus_state, 64, 599);
    else if (roll < 90)
      amp = random_range(stimulus_state, 16, 63);
    else if (roll < 95)
      amp = random_range(stimulus_state, 0, 15);
    else
      amp = 4095;
    sat = random_range(stimulus_state, 0, 99) < 2;
    sat = sat || roll >= 95;
    return phase_pixel(total, noise, amp, sat);
  endfunction

  function automatic logic [39:0] extreme_pixel(int y, int x);
    if (x == 100 || (invalid_first_row && y == 0))
      return {3'b101, 1'b1, 12'd4095, 24'(random_next(stimulus_state))};
    if (y == 0 && x % 7 == 3)
      return {4'd0, 12'd0, 24'(random_next(stimulus_state))};
    if (x % 50 == 10)
      return phase_pixel(x * 23 + y * 5, 20, extreme_floor, 1'b0);
    if (x % 50 == 11)
      return phase_pixel(x * 23 + y * 5, 20, (extreme_floor == 0) ? 0 : extreme_floor - 1, 1'b0);
    if (x >= 200 && x < 260)
      return {4'd0, 12'(x % 16), 12'd2000, 12'd1500};
    if (x >= 300 && x < 340)
      return {4'd0, 12'd4095, 12'd0, 12'd512};
    if (x >= 400 && x < 420)
      return {4'd1, 12'd4095, 12'd4095, 12'd4095};
    if (x >= 500 && x < 520)
      return {4'd0, 12'd4095, 12'd4095, 12'd4095};
    if (x >= 600 && x < 610)
      return {4'd0, 12'd4095, 12'd0, 12'd0};
    return scene_pixel(y, x);
  endfunction

  // Pixels of the noconfig run. Rows 2 to 7 between columns 24 and 615 are
  // a block of random phases at amplitudes from 64 to 95, so the block's
  // edge rows have three confident neighbours on one side. Elsewhere one
  // pixel in five takes an amplitude from 64 to 95.
  function automatic logic [39:0] noconfig_pixel(int y, int x);
    logic [39:0] pixel;
    if (y >= 2 && y < 8 && x >= 24 && x < ROW_WIDTH - 24)
      return phase_pixel(random_range(stimulus_state, 0, 16383), 8000,
                         random_range(stimulus_state, int'(AMP_FLOOR_BASE), int'(AMP_FLOOR_A1) - 1), 1'b0);
    pixel = scene_pixel(y, x);
    if (random_range(stimulus_state, 0, 99) < 20)
      pixel[36:24] = {1'b0, 12'(random_range(stimulus_state, int'(AMP_FLOOR_BASE), int'(AMP_FLOOR_A1) - 1))};
    return pixel;
  endfunction

  function automatic logic [39:0] make_pixel(int y, int x);
    if (pixel_style == 1)
      return extreme_pixel(y, x);
    if (pixel_style == 3)
      return noconfig_pixel(y, x);
    return scene_pixel(y, x);
  endfunction

  // pixels first..first+count-1 of a row; tlast on column last_at
  function automatic void push_pixels(int y, int first, int count, bit frame_start, int last_at);
    for (int x = first; x < first + count; x++)
      push_beat(make_pixel(y, x % ROW_WIDTH), x == last_at, {1'b0, frame_start && x == first});
  endfunction

  function automatic void push_row(int y, bit frame_start);
    push_pixels(y, 0, ROW_WIDTH, frame_start, ROW_WIDTH - 1);
  endfunction

  function automatic void push_frame(int height);
    new_scene();
    for (int y = 0; y < height; y++)
      push_row(y, y == 0);
  endfunction

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------
  task automatic wait_accepted(int count);
    while (in_data.size() < count)
      @(posedge readout_clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || offer_busy)
      @(posedge readout_clk);
  endtask

  task automatic wait_quiet();
    quiet = 0;
    while (quiet < QUIET_CYCLES)
      @(posedge core_clk);
  endtask

  task automatic wait_ingress_ready(string after, int timeout = READY_TIMEOUT);
    int cycles;
    cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge readout_clk);
      cycles++;
      if (cycles > timeout)
        fail($sformatf("s_axis_tready not high %0d readout cycles after %s", timeout, after));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference comparison
  // --------------------------------------------------------------------------
  function automatic samphire_model run_model(int placement [], bit close_open = 1'b1);
    samphire_model model;
    int            next_event;
    int            dropped_until;
    int            kept;
    model = new();
    clear_case_counts();
    next_event = 0;
    dropped_until = 0;
    for (int i = 0; i <= in_data.size(); i++) begin
      while (next_event < event_kind.size()) begin
        if (placement[next_event] > i)
          break;
        case (event_kind[next_event])
          EVENT_READOUT_RESET: begin
            model.readout_reset();
            dropped_until = event_index[next_event];
          end
          EVENT_CORE_RESET:    model.core_reset();
          default:             model.mem_test();
        endcase
        next_event++;
      end

      // Beats still in the FIFO when the readout reset's clear arrives, and
      // beats taken while the core is in reset, are not kept. A beat that is
      // not kept as a pixel counts as one readout period of pause, joined
      // with the idle time before the next kept pixel.
      if (i < in_data.size()) begin
        kept = model.kept_pixels;
        model.pause(in_idle[i]);
        if (i >= dropped_until && !in_lost[i])
          model.take_beat(in_data[i], in_last[i], in_user[i], in_time[i]);
        if (model.kept_pixels == kept)
          model.pause(readout_period);
      end
    end
    if (close_open)
      model.finish();
    return model;
  endfunction

  // Every row of a frame that has ended must leave during a silence. Events
  // stand at their nominal places, so the input must be idle at each of them.
  function automatic void check_drained(string after);
    samphire_model model;
    int            placement [];
    int            expected;
    int            seen;
    placement = new[event_kind.size()];
    foreach (event_kind[e])
      placement[e] = event_index[e];
    model = run_model(placement, 1'b0);
    expected = 0;
    foreach (model.out[r])
      if (model.out[r].segment == core_resets)
        expected += ROW_WIDTH;
    seen = 0;
    foreach (out_segment[p])
      if (out_segment[p] == core_resets)
        seen++;
    if (seen < expected)
      fail($sformatf("%0d of %0d beats of ended frames out after %s", seen, expected, after));
  endfunction

  function automatic string beat_text(logic [31:0] data, logic last, logic [1:0] user);
    return $sformatf("tdata %h (grade %0d wrap %0d distance %0d) tlast %b tuser %b", data,
                     data[17:16], data[15:14], data[13:0], last, user);
  endfunction

  function automatic string config_text(model_config_t set);
    return $sformatf("frame set: penalty %0d/%0d, floor %0d, grades %0d/%0d, vote %0d, height %0d",
                     set.penalty_h, set.penalty_v, set.amp_floor, set.grade_medium, set.grade_high,
                     set.vote_min, set.frame_height);
  endfunction

  // A row that an SRAM test has flagged has undefined distance, wrap and
  // grade, so only its zero bits are compared with the model's word.
  function automatic bit check_beat(int position, model_output_row row, int x, bit test_flagged,
                                    output string message);
    logic        want_last;
    logic [1:0]  want_user;
    logic [31:0] compared;
    bit          check_flag;
    string       note;
    want_last    = (x == ROW_WIDTH - 1);
    want_user[0] = row.first && x == 0;
    want_user[1] = row.flag && x == ROW_WIDTH - 1;
    compared     = test_flagged ? 32'hfffc_0000 : 32'hffff_ffff;
    check_flag   = 1'b1;
    message      = "";
    if (row.mem_test >= 0) begin
      if (out_time[position] > mem_test_end[row.mem_test])
        want_user[1] = (x == ROW_WIDTH - 1);
      else if (out_time[position] > mem_test_start[row.mem_test])
        check_flag = 1'b0;
    end
    if (out_last[position] !== want_last || out_user[position][0] !== want_user[0] ||
        (check_flag && out_user[position][1] !== want_user[1]) ||
        (x != ROW_WIDTH - 1 && out_user[position][1] !== 1'b0) ||
        (out_data[position] & compared) !== (row.data[x] & compared)) begin
      note = "";
      if (test_flagged)
        note = " (flagged by an SRAM test, tdata[31:18] compared)";
      message = $sformatf("first differing beat %0d: frame %0d row %0d column %0d%s: expected %s, got %s; %s",
                          position, row.frame, row.row, x, note,
                          beat_text(row.data[x], want_last, want_user),
                          beat_text(out_data[position], out_last[position], out_user[position]),
                          config_text(row.set));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  string latency_notes [$];
  string late_rows     [$];

  // Row y leaves only once rows y + 1 to y + R of its frame have arrived
  // whole, so a pause in the input before the last pixel of row y + R delays
  // row y by design. The window for row y runs from its first pixel to the
  // last pixel of row y + R, or of the frame's last row where the frame ends
  // sooner, and every pause that ends inside it adds its length to row y's
  // bound. A frame followed by a gap keeps the plain bound.
  function automatic real pause_allowance(samphire_model model, int r);
    real window_end;
    real allowance;
    window_end = model.out[r].stamp;
    for (int below = r + 1; below <= r + RELABEL_STAGES && below < model.out.size(); below++) begin
      if (model.out[below].segment != model.out[r].segment || model.out[below].frame != model.out[r].frame)
        break;
      if (model.out[below].last_stamp > window_end)
        window_end = model.out[below].last_stamp;
    end
    allowance = 0.0;
    foreach (model.pause_end[p])
      if (model.pause_end[p] > model.out[r].stamp && model.pause_end[p] <= window_end)
        allowance += model.pause_length[p];
    return allowance;
  endfunction

  int  test_flagged_rows = 0;
  int  timed_rows        = 0;
  int  paced_rows        = 0;
  real worst_latency     = 0.0;

  // A row of a test's frames counts as flagged by the test when its last
  // beat leaves flagged after the test has started.
  function automatic bit compare_output(samphire_model model, bit timing, output int matched,
                                        output string message);
    int              position;
    int              segment_end;
    int              r;
    int              row_end;
    bit              stopped;
    bit              cut;
    bit              test_flagged;
    bit              timed;
    string           late_message;
    real             allowance;
    real             waiting;
    real             latency;
    real             paced_from;
    real             row_bound;
    model_output_row row;
    position = 0;
    r        = 0;
    matched  = 0;
    message  = "";
    test_flagged_rows = 0;
    timed_rows        = 0;
    paced_rows        = 0;
    worst_latency     = 0.0;
    late_message      = "";
    latency_notes.delete();
    late_rows.delete();

    // rows of the paced frames, from their first pixel taken
    paced_from = 1.0e30;
    if (paced_first_beat >= 0 && paced_first_beat < in_time.size())
      paced_from = in_time[paced_first_beat];

    for (int segment = 0; segment <= core_resets; segment++) begin
      cut = (segment < core_resets);
      segment_end = position;
      while (segment_end < out_data.size() && out_segment[segment_end] == segment)
        segment_end++;
      stopped = 1'b0;
      while (r < model.out.size() && model.out[r].segment == segment) begin
        row = model.out[r];
        row_end = position + ROW_WIDTH - 1;
        test_flagged = row.mem_test >= 0 && row_end < segment_end &&
                       out_time[row_end] > mem_test_start[row.mem_test] && out_user[row_end][1] === 1'b1;
        test_flagged_rows += int'(test_flagged);
        for (int x = 0; x < ROW_WIDTH && !stopped; x++) begin
          if (position == segment_end) begin
            if (!cut) begin
              message = $sformatf("missing beat %0d: frame %0d row %0d column %0d: expected %s, got none",
                                  position, row.frame, row.row, x,
                                  beat_text(row.data[x], x == ROW_WIDTH - 1, 2'b00));
              return 1'b0;
            end
            stopped = 1'b1;
          end else begin
            if (!check_beat(position, row, x, test_flagged, message))
              return 1'b0;
            position++;
            matched++;
          end
        end
        waiting   = (row.stamp >= 0.0) ? pause_allowance(model, r) : 0.0;
        allowance = real'(row.held_pads) * core_period + waiting;
        timed     = timing && latency_checks && row.stamp >= 0.0 && row.stamp >= latency_start &&
                    row.stamp < latency_end;
        row_bound = latency_bound;
        if (row.stamp >= paced_from && paced_bound < row_bound)
          row_bound = paced_bound;
        if (stopped) begin
          if (timed && row.stamp + row_bound + allowance < core_reset_time[segment]) begin
            message = $sformatf("frame %0d row %0d had not left when the core reset came %0.1f ns after its first pixel",
                                row.frame, row.row, core_reset_time[segment] - row.stamp);
            return 1'b0;
          end
        end else if (timed) begin
          latency = out_time[position - 1] - row.stamp;
          timed_rows++;
          paced_rows += int'(row.stamp >= paced_from);
          if (latency - allowance > worst_latency)
            worst_latency = latency - allowance;
          if (latency > row_bound + allowance) begin
            late_rows.push_back($sformatf("frame %0d row %0d latency %0.1f ns, bound %0.1f ns plus %0.1f ns for %0d pad pixels and %0.1f ns of pause",
                                          row.frame, row.row, latency, row_bound, allowance - waiting,
                                          row.held_pads, waiting));
            if (late_message == "")
              late_message = late_rows[0];
          end
          if (waiting > 0.0)
            latency_notes.push_back($sformatf(
              "frame %0d row %0d waits across a pause: latency %0.1f ns, %0.1f ns over the bound of %0.1f ns, allowance %0.1f ns",
              row.frame, row.row, latency, latency - row_bound, row_bound, allowance));
          if (row.held_pads > 0)
            latency_notes.push_back($sformatf(
              "frame %0d row %0d after %0d pad pixels: latency %0.1f ns, %0.1f ns over the bound of %0.1f ns, allowance %0.1f ns",
              row.frame, row.row, row.held_pads, latency, latency - row_bound, row_bound, allowance));
        end
        r++;
      end
      if (position < segment_end) begin
        message = $sformatf("extra beat %0d after the last expected row of segment %0d: %s", position,
                            segment, beat_text(out_data[position], out_last[position], out_user[position]));
        return 1'b0;
      end
    end
    // the first row over its bound, once every beat has been compared
    if (late_message != "") begin
      message = {late_message, "; every beat equals the model"};
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void print_context(string message);
    int position;
    if ($sscanf(message, "first differing beat %d", position) != 1)
      return;
    for (int p = position - 3; p <= position + 3; p++)
      if (p >= 0 && p < out_data.size())
        $display("  beat %0d at %0.1f ns: %s", p, out_time[p], beat_text(out_data[p], out_last[p], out_user[p]));
  endfunction

  // The core may take some of the beats in flight before it sees a readout
  // reset or a memory test, so each such event is placed at every position of
  // a window, nearest to its nominal place first. The first placement whose
  // beats all match is kept, else the one that matches the most. Rows that a
  // memory test flags are compared without their pixel fields, so several
  // placements can match there, and the nearest is taken. Later events still
  // stand at their nominal places while an earlier one is searched. Placement
  // looks at the beats alone, and latency is judged once every event is
  // placed.
  function automatic void check_results();
    samphire_model model;
    int            placement [];
    int            low;
    int            high;
    int            matched;
    int            best_matched;
    int            best_position;
    int            position;
    int            discarded;
    int            row_ends;
    bit            placed;
    bit            nominal;
    string         message;
    placement = new[event_kind.size()];
    foreach (event_kind[e])
      placement[e] = event_index[e];

    // Where every beat matches with all events at their nominal places, each
    // search below would stop at its first try, so none is run.
    model   = run_model(placement);
    nominal = compare_output(model, 1'b0, matched, message);
    foreach (event_kind[e]) begin
      if (event_kind[e] == EVENT_CORE_RESET)
        continue;
      low  = event_index[e] - WINDOW_BEFORE;
      high = event_index[e] + WINDOW_AFTER;
      if (e > 0 && low < event_index[e - 1])
        low = event_index[e - 1];
      if (e + 1 < event_kind.size() && high > event_index[e + 1])
        high = event_index[e + 1];
      if (low < 0)
        low = 0;
      if (high > in_data.size())
        high = in_data.size();
      best_matched  = -1;
      best_position = event_index[e];
      placed        = nominal;
      for (int distance = 0; distance <= WINDOW_BEFORE + WINDOW_AFTER && !placed; distance++)
        for (int side = 0; side < 2 && !placed; side++) begin
          position = (side == 0) ? event_index[e] - distance : event_index[e] + distance;
          if (position < low || position > high || (side == 1 && distance == 0))
            continue;
          placement[e] = position;
          model = run_model(placement);
          if (compare_output(model, 1'b0, matched, message)) begin
            placed        = 1'b1;
            best_position = position;
          end else if (matched > best_matched) begin
            best_matched  = matched;
            best_position = position;
          end
        end
      placement[e] = best_position;
      $display("event %0d placed after %0d beats, %0d accepted when it was applied", e,
               best_position, event_index[e]);
    end
    foreach (event_kind[e]) begin
      discarded = 0;
      row_ends  = 0;
      for (int i = placement[e]; i < in_data.size() && in_user[i] != 2'b01; i++)
        if (!in_user[i][1]) begin
          discarded++;
          row_ends += in_last[i];
        end
      $display("event %0d: %0d pixels, %0d of them with tlast, before the next frame start", e,
               discarded, row_ends);
    end

    if (!nominal)
      model = run_model(placement);
    if (!compare_output(model, 1'b1, matched, message)) begin
      print_context(message);
      foreach (late_rows[n])
        $display("late row: %s", late_rows[n]);
      if (timed_rows > 0)
        $display("latency of %0d rows checked, worst %0.1f ns without allowances, bound %0.1f ns",
                 timed_rows, worst_latency, latency_bound);
      if (paced_first_beat >= 0)
        $display("%0d rows of the paced frames checked, bound %0.1f ns", paced_rows,
                 (paced_bound < latency_bound) ? paced_bound : latency_bound);
      fail(message);
    end
    if (!finished) begin
      foreach (latency_notes[n])
        $display("%s", latency_notes[n]);
      $display("checked %0d output beats against the model, %0d rows flagged by SRAM tests without their pixel fields",
               out_data.size(), test_flagged_rows);
      if (timed_rows > 0)
        $display("latency of %0d rows checked, worst %0.1f ns without allowances, bound %0.1f ns",
                 timed_rows, worst_latency, latency_bound);
      if (paced_first_beat >= 0)
        $display("%0d rows of the paced frames checked, bound %0.1f ns", paced_rows,
                 (paced_bound < latency_bound) ? paced_bound : latency_bound);
      if (paced_first_beat >= 0 && paced_rows == 0)
        fail("no row of the paced frames was timed");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Both resets are asserted twice. The second assertion gives every
  // synchronized reset net a falling edge, which a two-state simulator needs
  // to reset the flops behind a closed clock gate. Nothing is judged before it.
  task automatic power_on_reset();
    repeat (6) @(posedge readout_clk);
    #3.7;
    core_rst_n    = 1'b1;
    readout_rst_n = 1'b1;
    repeat (4) @(posedge readout_clk);
    repeat (4) @(posedge core_clk);
    #2.3;
    core_rst_n    = 1'b0;
    readout_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    x_armed_core = 1'b1;
    repeat (4) @(posedge readout_clk);
    x_armed_ingress = 1'b1;
    repeat (6) @(posedge readout_clk);
    #3.7;
    readout_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.9;
    core_rst_n = 1'b1;
    wait_ingress_ready("power-on reset");
    if (mem_test_done !== 1'b0)
      fail("mem_test_done high after reset");
  endtask

  // With near_core_edge the reset falls EDGE_LEAD before a core_clk edge,
  // where a path from readout_rst_n into live core flops would act. Zero-delay
  // simulation shows only the function there, not a setup-window effect.
  task automatic readout_reset_pulse(bit near_core_edge);
    if (near_core_edge) begin
      @(posedge core_clk);
      #(core_period - EDGE_LEAD);
    end else begin
      @(posedge readout_clk);
      #3.1;
    end
    readout_rst_n = 1'b0;
    record_event(EVENT_READOUT_RESET);
    repeat (12) @(posedge readout_clk);
    #4.4;
    send_queue.delete();
    offer_abort = 1'b1;
  endtask

  // near_readout_edge places the fall EDGE_LEAD before a readout_clk edge.
  // With keep_traffic the rest of the frame stays queued, so mid-row pixels
  // without a frame start follow the release.
  task automatic core_reset_pulse(bit near_readout_edge, bit keep_traffic);
    if (near_readout_edge) begin
      @(posedge readout_clk);
      #(readout_period - EDGE_LEAD);
    end else begin
      @(posedge core_clk);
      #2.7;
    end
    core_rst_n = 1'b0;
    record_event(EVENT_CORE_RESET);
    core_reset_time.push_back($realtime);
    core_resets++;
    repeat (12) @(posedge core_clk);
    #3.9;
    if (!keep_traffic)
      send_queue.delete();
  endtask

  // Both resets are asserted and test_mode rises between them, since it is
  // static. The readout reset falls inside the core reset and is released
  // first, so the model sees the core reset alone.
  task automatic test_mode_reset();
    @(posedge core_clk);
    #2.7;
    core_rst_n = 1'b0;
    record_event(EVENT_CORE_RESET);
    core_reset_time.push_back($realtime);
    core_resets++;
    @(posedge readout_clk);
    #3.1;
    readout_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    test_mode = 1'b1;
    repeat (8) @(posedge readout_clk);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------
  task automatic run_workload();
    latency_checks = 1'b1;
    push_config(ADDR_FRAME_HEIGHT, 32'd8);
    for (int f = 0; f < 3; f++)
      push_frame(8);
  endtask

  task automatic run_latency();
    latency_checks = 1'b1;

    // The FIFO fills by design when the readout outpaces the core
    if (ROW_WIDTH * readout_period >= CORE_ROW_CLOCKS * core_period)
      ready_low_limit = READY_LOW_LIMIT;
    push_config(ADDR_FRAME_HEIGHT, 32'd4);
    push_frame(4);
    push_frame(4);
    wait_sent();
    repeat (6000) @(posedge core_clk);

    // a frame ended by the next frame start, then one of full height
    push_config(ADDR_FRAME_HEIGHT, 32'd6);
    push_frame(5);
    push_frame(6);
    wait_sent();
    repeat (6000) @(posedge core_clk);

    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_config(ADDR_PENALTY_H, 32'd30);
    push_frame(5);

    // a short gap between frames, one configuration packet of ten beats
    push_config(ADDR_FRAME_HEIGHT, 32'd6);
    push_config(ADDR_PENALTY_H, 32'd12);
    push_config(ADDR_PENALTY_V, 32'd20);
    push_config(ADDR_AMP_FLOOR, 32'd80);
    push_config(ADDR_GRADE_MEDIUM, 32'd12);
    push_config(ADDR_GRADE_HIGH, 32'd40);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_config(ADDR_PENALTY_H, 32'd10);
    push_config(8'h07, 32'd1);
    push_config(ADDR_VOTE_MIN, 32'd3);
    push_frame(6);

    // a pause of five row periods after row 2 does not end the frame
    new_scene();
    for (int y = 0; y < 6; y++) begin
      if (y == 3)
        push_pause(5 * ROW_WIDTH);
      push_row(y, y == 0);
    end

    // a gap of five row periods after a frame, which must drain
    push_pause(5 * ROW_WIDTH);
    push_frame(6);

    // A frame start in mid-row of the last row and one in an earlier row,
    // each opening a one-pixel row followed by a gap of five row periods.
    // The padded row ends its frame, which must drain during the gap.
    push_config(ADDR_FRAME_HEIGHT, 32'd0);
    new_scene();
    for (int y = 0; y < 3; y++)
      push_row(y, y == 0);
    push_pixels(3, 0, 300, 1'b0, -1);
    new_scene();
    push_pixels(0, 0, 1, 1'b1, 0);
    push_pause(5 * ROW_WIDTH);
    for (int y = 1; y < 4; y++)
      push_row(y, 1'b0);
    new_scene();
    push_row(0, 1'b1);
    push_pixels(1, 0, 200, 1'b0, -1);
    new_scene();
    push_pixels(0, 0, 1, 1'b1, 0);
    push_pause(5 * ROW_WIDTH);
    for (int y = 1; y < 4; y++)
      push_row(y, 1'b0);

    // A pause of 20 row periods before row 5 may delay rows 2 to 4 only,
    // which wait for row 5 in the last relabel stage. Rows 0 and 1 keep the
    // plain bound.
    push_config(ADDR_FRAME_HEIGHT, 32'd12);
    new_scene();
    for (int y = 0; y < 12; y++) begin
      if (y == 5)
        push_pause(20 * ROW_WIDTH);
      push_row(y, y == 0);
    end

    // Seven rows ended at once by the next frame start. The new frame's
    // row 0 pauses for 20 row periods after 601 pixels, and the old frame's
    // last rows must leave meanwhile, since they wait for no later row.
    new_scene();
    for (int y = 0; y < 7; y++)
      push_row(y, y == 0);
    new_scene();
    push_pixels(0, 0, 601, 1'b1, -1);
    push_pause(20 * ROW_WIDTH);
    push_pixels(0, 601, ROW_WIDTH - 601, 1'b0, ROW_WIDTH - 1);
    for (int y = 1; y < 12; y++)
      push_row(y, 1'b0);

    // Row 5 with 8 to 24 idle cycles before each pixel. Rows 2 to 4 wait
    // for the whole of row 5, so these pauses add to their bound, while
    // row 1 has every row that it waits for before them.
    push_config(ADDR_FRAME_HEIGHT, 32'd12);
    new_scene();
    for (int y = 0; y < 5; y++)
      push_row(y, y == 0);
    for (int x = 0; x < ROW_WIDTH; x++) begin
      push_pause(random_range(stimulus_state, 8, 24));
      push_pixels(5, x, 1, 1'b0, ROW_WIDTH - 1);
    end
    for (int y = 6; y < 12; y++)
      push_row(y, 1'b0);

    // line gaps of 100 to 300 idle cycles
    new_scene();
    for (int y = 0; y < 12; y++) begin
      if (y > 0)
        push_pause(random_range(stimulus_state, 100, 300));
      push_row(y, y == 0);
    end
  endtask

  task automatic run_stalls();
    stall_mode = 2;
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_frame(5);
    push_frame(5);
    gap_percent = 3;
    push_frame(5);
    gap_percent = 0;
    push_frame(5);
    wait_sent();
    stall_mode = 1;
    repeat (3000) @(posedge core_clk);
    stall_mode = 0;
  endtask

  // The latency frames, then the stall frames once every row has left. The
  // stall frames are not timed, because latency counts with m_axis_tready
  // high, and their back-pressure fills the FIFO.
  task automatic run_latency_stalls();
    run_latency();
    wait_sent();
    wait_quiet();
    latency_end     = $realtime;
    ready_low_limit = 0;
    run_stalls();
  endtask

  task automatic run_reset_readout();
    int resumed;
    latency_checks = 1'b1;

    // Stale FIFO entries. The pointers start at 0, so the height 6 and the
    // frame start stand in FIFO slots 7 and 8, and the reset comes near
    // slot 22. A read side that missed the clear would take them again after
    // the height 5, opening a frame the model does not have.
    push_config(ADDR_PENALTY_H, 32'd20);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_pixels(4, 300, 5, 1'b0, -1);
    push_config(ADDR_FRAME_HEIGHT, 32'd6);
    new_scene();
    push_pixels(0, 0, 10, 1'b1, -1);
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_pixels(0, 10, 60, 1'b0, -1);
    wait_accepted(21);
    readout_reset_pulse(1'b0);

    // six rows at height 5, so a stale height shows as a sixth row
    push_frame(6);
    push_frame(5);
    readout_rst_n = 1'b1;
    resumed = in_data.size();
    wait_ingress_ready("stale entry readout reset release");
    wait_accepted(resumed + 8 * ROW_WIDTH + 333);
    readout_reset_pulse(1'b0);

    // a frame start offered in the first cycle after the release
    push_frame(5);
    push_frame(5);
    readout_rst_n = 1'b1;
    wait_ingress_ready("readout reset release");

    // second reset just before a core_clk edge, then pixels resume in mid-row
    resumed = in_data.size();
    wait_accepted(resumed + 7 * ROW_WIDTH + 411);
    readout_reset_pulse(1'b1);
    push_pixels(2, 412, ROW_WIDTH - 412, 1'b0, ROW_WIDTH - 1);
    push_row(3, 1'b0);
    push_config(ADDR_PENALTY_V, 32'd25);
    push_pixels(4, 0, 90, 1'b0, -1);
    push_frame(5);
    push_frame(5);
    readout_rst_n = 1'b1;
    @(posedge readout_clk);
    if (!s_axis_tvalid)
      fail("no transfer offered in the first cycle after the second readout reset release");
    wait_ingress_ready("second readout reset release");

    // reset with the input idle after the fourth of five rows, which adds a
    // row of pad pixels as the last, then a full frame
    wait_sent();
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    wait_sent();
    repeat (200) @(posedge core_clk);
    readout_reset_pulse(1'b0);
    push_frame(5);
    readout_rst_n = 1'b1;
    wait_ingress_ready("third readout reset release");
  endtask

  task automatic run_reset_core();
    int started;
    int resumed;
    latency_checks = 1'b1;
    started = in_data.size();
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_config(ADDR_PENALTY_H, 32'd5);
    push_config(ADDR_PENALTY_V, 32'd30);
    push_config(ADDR_GRADE_MEDIUM, 32'd10);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_frame(5);
    push_frame(5);
    wait_accepted(started + 5 + 8 * ROW_WIDTH + 250);
    core_reset_pulse(1'b0, 1'b0);

    // the beat on offer stays there and is discarded after the release
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_config(ADDR_PENALTY_H, 32'd7);
    push_frame(5);
    push_frame(5);
    core_rst_n = 1'b1;
    @(posedge readout_clk);
    if (!s_axis_tvalid)
      fail("no transfer offered in the first cycle after the core reset release");
    wait_ingress_ready("core reset release");

    // second reset just before a readout_clk edge with traffic running, so
    // the rest of the cut row and two more rows come without a frame start
    resumed = in_data.size();
    wait_accepted(resumed + 7 * ROW_WIDTH + 300);
    core_reset_pulse(1'b1, 1'b1);
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_config(ADDR_PENALTY_V, 32'd18);
    push_config(ADDR_VOTE_MIN, 32'd1);
    push_frame(5);
    push_frame(5);
    core_rst_n = 1'b1;
    @(posedge readout_clk);
    if (!s_axis_tvalid)
      fail("no transfer offered in the first cycle after the second core reset release");
    wait_ingress_ready("second core reset release");

    // Test mode with scan_en low, where the raw reset ports drive the flops.
    // The run ends in it, so its frames must leave completely.
    wait_sent();
    wait_quiet();
    test_mode_reset();
    push_config(ADDR_FRAME_HEIGHT, 32'd4);
    push_config(ADDR_PENALTY_H, 32'd9);
    push_config(ADDR_GRADE_HIGH, 32'd36);
    push_pixels(3, 500, 20, 1'b0, 519);
    push_frame(4);
    push_frame(4);
    #3.7;
    readout_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.9;
    core_rst_n = 1'b1;
    @(posedge readout_clk);
    if (!s_axis_tvalid)
      fail("no transfer offered in the first cycle after the test mode release");
    wait_ingress_ready("test mode release");
    $display("%0d beats accepted in the first readout cycles of the core resets", beats_in_reset_window);
  endtask

  // The readout reset's cases come first, because its stale FIFO entries
  // rely on the pointers' state after the power-on reset. The core reset's
  // frames follow once the last of them has left.
  task automatic run_resets();
    run_reset_readout();
    wait_sent();
    wait_quiet();
    run_reset_core();
  endtask

  task automatic run_malformed();
    // before any frame start
    push_pixels(0, 0, 100, 1'b0, 99);
    push_pixels(1, 0, 50, 1'b0, -1);
    push_config(ADDR_FRAME_HEIGHT, 32'd5);

    // short, long and one-pixel rows, then rows beyond the height
    new_scene();
    push_row(0, 1'b1);
    push_pixels(1, 0, 400, 1'b0, 399);
    push_pixels(2, 0, 700, 1'b0, 699);
    push_row(3, 1'b0);
    push_pixels(4, 0, 1, 1'b0, 0);
    push_row(5, 1'b0);
    push_pixels(6, 0, 320, 1'b0, -1);

    // frame start after four complete rows
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);

    // frame start in mid-row
    new_scene();
    push_row(0, 1'b1);
    push_row(1, 1'b0);
    push_pixels(2, 0, 250, 1'b0, -1);

    // one-row frame
    new_scene();
    push_pixels(0, 0, 10, 1'b1, -1);

    // one-pixel first row, long last row
    new_scene();
    push_pixels(0, 0, 1, 1'b1, 0);
    for (int y = 1; y < 4; y++)
      push_row(y, 1'b0);
    push_pixels(4, 0, 670, 1'b0, 669);

    // frame start while a long row is being discarded
    new_scene();
    push_row(0, 1'b1);
    push_row(1, 1'b0);
    push_pixels(2, 0, 660, 1'b0, -1);

    // frame start in mid-row of the last row, then a full first row
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    push_pixels(4, 0, 300, 1'b0, -1);

    push_frame(5);

    // Row 4 of 12 long by 12,800 pixels, the only frame timed. The
    // discarded pixels are a pause before row 5, which only rows 2 to 4
    // wait for.
    wait_sent();
    wait_quiet();
    latency_start  = $realtime;
    latency_checks = 1'b1;
    push_config(ADDR_FRAME_HEIGHT, 32'd12);
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    push_pixels(4, 0, 21 * ROW_WIDTH, 1'b0, 21 * ROW_WIDTH - 1);
    for (int y = 5; y < 12; y++)
      push_row(y, 1'b0);
  endtask

  task automatic run_config();
    latency_checks = 1'b1;
    push_config(ADDR_FRAME_HEIGHT, 32'd4);
    push_config(ADDR_PENALTY_H, 32'd30);

    // set for the next frame, sent in mid-row
    new_scene();
    push_row(0, 1'b1);
    push_pixels(1, 0, 200, 1'b0, -1);
    push_config(ADDR_PENALTY_H, 32'd3);
    push_config(ADDR_PENALTY_V, 32'd40);
    push_config(ADDR_AMP_FLOOR, 32'd300);
    push_config(ADDR_GRADE_MEDIUM, 32'd8);
    push_config(ADDR_GRADE_HIGH, 32'd100);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_config(ADDR_FRAME_HEIGHT, 32'd6);
    push_config(8'h07, 32'd9);
    push_config(8'h08, 32'd77);
    push_config(8'h46, 32'd9);
    push_config(8'h85, 32'd7);
    push_config(8'hff, 32'hffff_ffff);
    push_beat({ADDR_GRADE_HIGH, 32'd90}, 1'b1, 2'b11);
    push_pixels(1, 200, 440, 1'b0, ROW_WIDTH - 1);
    push_row(2, 1'b0);
    push_row(3, 1'b0);

    // upper data bits set, heights and votes below their minimum
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    push_pixels(4, 0, 17, 1'b0, -1);
    push_config(ADDR_FRAME_HEIGHT, 32'hffff_fc02);
    push_config(ADDR_VOTE_MIN, 32'hffff_fff0);
    push_config(ADDR_AMP_FLOOR, 32'h000a_b014);
    push_config(ADDR_PENALTY_H, 32'hffff_ff85);
    push_pixels(4, 17, 623, 1'b0, ROW_WIDTH - 1);
    push_row(5, 1'b0);

    push_frame(4);

    // set between frames
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_config(ADDR_PENALTY_V, 32'h7f);
    push_config(ADDR_GRADE_MEDIUM, 32'd60);
    push_config(ADDR_GRADE_HIGH, 32'h1ff);
    push_config(ADDR_VOTE_MIN, 32'd4);
    push_frame(5);

    // Heights below the minimum, each frame opened by a frame start that also
    // carries tlast, then one opened by a full row. Row 0 must not be taken
    // for the last row, which would cut the vote window under it.
    push_config(ADDR_PENALTY_V, 32'd12);
    push_config(ADDR_GRADE_MEDIUM, 32'd16);
    push_config(ADDR_GRADE_HIGH, 32'd48);
    push_config(ADDR_VOTE_MIN, 32'd2);
    for (int height = 0; height < 4; height++) begin
      push_config(ADDR_FRAME_HEIGHT, 32'(height));
      new_scene();
      push_pixels(0, 0, 1, 1'b1, 0);
      for (int y = 1; y < 4; y++)
        push_row(y, 1'b0);
    end
    push_config(ADDR_FRAME_HEIGHT, 32'd1);
    push_frame(4);

    // Beats to the ignored addresses after row 4 of 12, back to back. They
    // are a pause before row 5, which only rows 2 to 4 wait for.
    push_config(ADDR_FRAME_HEIGHT, 32'd12);
    new_scene();
    for (int y = 0; y < 5; y++)
      push_row(y, y == 0);
    for (int beat = 0; beat < 20 * ROW_WIDTH; beat++)
      push_config(8'(8'h07 + beat % 249), random_next(stimulus_state));
    for (int y = 5; y < 12; y++)
      push_row(y, 1'b0);
  endtask

  // Every complete test runs the whole march, so each takes as long as the
  // first, also after a test that was ended early.
  int full_test_cycles = 0;

  task automatic mem_test_sequence();
    int cycles;
    @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b1;
    done_barred = 1'b0;
    record_event(EVENT_MEM_TEST);
    mem_test_start.push_back($realtime);
    cycles = 0;
    while (mem_test_done !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > TEST_TIMEOUT)
        fail("mem_test_done did not rise");
    end
    $display("SRAM test done after %0d core cycles, mem_test_fail = %b", cycles, mem_test_fail);
    if (mem_test_fail !== fail_allowed)
      fail($sformatf("mem_test_fail = %b when mem_test_done rose, expected %b", mem_test_fail,
                     fail_allowed));
    sram_fault_pkg::clear();
    if (cycles < TEST_MIN_CYCLES)
      fail($sformatf("mem_test_done rose %0d core cycles after mem_test_en, before the march could end",
                     cycles));
    if (full_test_cycles == 0)
      full_test_cycles = cycles;
    else if (cycles != full_test_cycles)
      fail($sformatf("SRAM test took %0d core cycles, the first complete one %0d", cycles,
                     full_test_cycles));
    repeat (20) begin
      @(posedge core_clk);
      if (mem_test_done !== 1'b1)
        fail("mem_test_done fell while mem_test_en was high");
    end
    #1.0;
    mem_test_en = 1'b0;
    mem_test_end.push_back($realtime);
    cycles = 0;
    while (mem_test_done !== 1'b0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 8)
        fail("mem_test_done still high 8 cycles after mem_test_en fell");
    end
  endtask

  // Macro of each mem_test_fail bit, after Samphire-PUE Interface, section 8,
  // as the end of its instance path
  function automatic string flag_macro_path(int flag);
    if (flag < 2)
      return $sformatf("u_row_buffer.u_bank%0d.u_macro", flag);
    if (flag < 4)
      return $sformatf("u_topdown.u_bank%0d.u_macro", flag - 2);
    return $sformatf("u_relabel[%0d].u_stage.u_bank%0d.u_macro", (flag - 4) / 2, flag % 2);
  endfunction

  // A complete test with one read bit stuck in the macro of flag fail_bit.
  // Only that flag may rise, and the test must take as long as a clean one.
  task automatic mem_fault_test(int fail_bit, int data_bit, bit value);
    string path;
    int    macro;
    path  = flag_macro_path(fail_bit);
    macro = sram_fault_pkg::find(path);
    if (macro < 0) begin
      foreach (sram_fault_pkg::macro_paths[m])
        $display("SRAM model %0d: %s", m, sram_fault_pkg::macro_paths[m]);
      if (macro == -1)
        fail($sformatf("no SRAM model of %0d ends in %s", sram_fault_pkg::macro_paths.size(), path));
      else
        fail($sformatf("several SRAM models end in %s", path));
      return;
    end
    sram_fault_pkg::stuck_bit   = data_bit;
    sram_fault_pkg::stuck_value = value;
    next_faulty_macro = macro;
    next_fail_allowed = '0;
    next_fail_allowed[fail_bit] = 1'b1;
    $display("SRAM test with read bit %0d of %s stuck at %b", data_bit,
             sram_fault_pkg::macro_paths[macro], value);
    mem_test_sequence();
    next_faulty_macro = -1;
    next_fail_allowed = '0;
  endtask

  // A complete test from idle, with pixels without a frame start offered
  // offer_delay core cycles after mem_test_en rises. The steps are held, so
  // no more than the FIFO holds may be taken before the test ends, and
  // s_axis_tready then stays low. mem_test_sequence returns a few core
  // cycles after the end, before a beat read after it can free a place.
  task automatic mem_test_full_fifo(int offer_delay, int pixels);
    int taken_before;
    int taken;
    fork
      mem_test_sequence();
      begin
        wait (mem_test_en);
        repeat (offer_delay) @(posedge core_clk);
        taken_before = in_data.size();
        new_scene();
        push_pixels(0, 0, pixels, 1'b0, -1);
      end
    join
    taken = in_data.size() - taken_before;
    $display("%0d of %0d pixels offered during an SRAM test taken before it ended", taken, pixels);
    if (taken > FIFO_DEPTH)
      miss($sformatf("%0d of %0d pixels offered %0d core cycles into an SRAM test were taken before it ended, at most the FIFO's %0d may be",
                     taken, pixels, offer_delay, FIFO_DEPTH));
  endtask

  // A complete test with no frame open, and frames of the given heights
  // offered offer_delay core cycles into it. The first starts during the
  // test, so it is neither the frame that the test ends nor one draining,
  // and none of these frames' rows may leave flagged. Their beats are
  // compared with the model at the end of the run.
  task automatic mem_test_new_frames(int offer_delay, int heights []);
    int    first_beat;
    int    rows;
    int    flagged;
    int    position;
    string first_flagged;
    string what;
    first_beat = out_data.size();
    rows = 0;
    foreach (heights[f])
      rows += heights[f];
    fork
      mem_test_sequence();
      begin
        wait (mem_test_en);
        repeat (offer_delay) @(posedge core_clk);
        foreach (heights[f])
          push_frame(heights[f]);
      end
    join
    wait_sent();
    wait_quiet();

    what = (heights.size() == 1) ? "the frame of" : "the frames of";
    foreach (heights[f]) begin
      if (f > 0 && f + 1 == heights.size())
        what = {what, " and"};
      else if (f > 0)
        what = {what, ","};
      what = {what, $sformatf(" %0d", heights[f])};
    end
    what = $sformatf("%s rows offered %0d core cycles into an SRAM test", what, offer_delay);
    flagged  = 0;
    position = first_beat;
    foreach (heights[f])
      for (int y = 0; y < heights[f]; y++) begin
        position += ROW_WIDTH;
        if (position > out_data.size()) begin
          miss($sformatf("%s: %0d of %0d rows left", what, (position - first_beat) / ROW_WIDTH - 1, rows));
          return;
        end
        if (out_user[position - 1][1] !== 1'b0) begin
          if (flagged == 0)
            first_flagged = $sformatf("row %0d of frame %0d of these", y, f);
          flagged++;
        end
      end
    if (flagged > 0)
      miss($sformatf("%s: %0d of their %0d rows left flagged (m_axis_tuser[1] on column 639), the first at %s",
                     what, flagged, rows, first_flagged));
  endtask

  // mem_test_en falls high_cycles after it rose, before mem_test_done. From
  // then until the next test starts mem_test_done must stay low. With traffic
  // running the FIFO must fill during the test.
  task automatic mem_test_cut(int high_cycles, bit traffic);
    bit ready_fell;
    @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b1;
    done_barred = 1'b1;
    record_event(EVENT_MEM_TEST);
    mem_test_start.push_back($realtime);
    ready_fell = 1'b0;
    repeat (high_cycles) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b1)
        ready_fell = 1'b1;
    end
    #1.0;
    mem_test_en = 1'b0;
    mem_test_end.push_back($realtime);
    $display("SRAM test ended early after %0d core cycles", high_cycles);
    if (traffic && !ready_fell)
      fail($sformatf("s_axis_tready stayed high in %0d core cycles of an SRAM test with traffic running",
                     high_cycles));
  endtask

  // mem_test_en falls 1 ns after edge fall_edge, counted as in a complete
  // test from the edge before its rise. A read just after an edge sees the
  // cycle before it, so a complete test's mem_test_done, first seen at edge
  // full_test_cycles, rises at the edge before, and the last cycle before
  // that rise begins at edge full_test_cycles - 2.
  task automatic mem_test_late_fall(int cycles_early, bit traffic);
    int fall_edge;
    bit ready_fell;
    if (full_test_cycles == 0)
      fail("no complete SRAM test measured before a late fall of mem_test_en");
    fall_edge = full_test_cycles - 2 - cycles_early;
    @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b1;
    done_barred = 1'b0;
    record_event(EVENT_MEM_TEST);
    mem_test_start.push_back($realtime);
    fork
      watch_late_fall(fall_edge, cycles_early == 0);
    join_none
    ready_fell = 1'b0;
    repeat (fall_edge) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b1)
        ready_fell = 1'b1;
    end
    #1.0;
    mem_test_en = 1'b0;
    mem_test_end.push_back($realtime);
    $display("mem_test_en fell after %0d core cycles, %0d before a complete test shows mem_test_done",
             fall_edge, full_test_cycles - fall_edge);
    if (traffic && !ready_fell)
      fail($sformatf("s_axis_tready stayed high in %0d core cycles of an SRAM test with traffic running",
                     fall_edge));
  endtask

  // A complete test shows mem_test_done for exactly one edge, the one of
  // the first complete test, and a test ended early shows it at none. The
  // egress monitor checks mem_test_fail on every edge.
  task automatic watch_late_fall(int fall_edge, bit complete);
    logic expected;
    for (int edge_count = 1; edge_count <= full_test_cycles + 8; edge_count++) begin
      @(posedge core_clk);
      expected = complete && edge_count == full_test_cycles;
      if (mem_test_done !== expected)
        fail($sformatf("mem_test_done %b at edge %0d of an SRAM test whose mem_test_en fell after edge %0d, expected %b",
                       mem_test_done, edge_count, fall_edge, expected));
    end
    done_barred = !complete;
  endtask

  // Model index of the macro behind flag, from the end of its instance path
  function automatic int flag_macro(int flag);
    string path;
    int    macro;
    path  = flag_macro_path(flag);
    macro = sram_fault_pkg::find(path);
    if (macro == -1)
      fail($sformatf("no SRAM model of %0d ends in %s", sram_fault_pkg::macro_paths.size(), path));
    else if (macro < 0)
      fail($sformatf("several SRAM models end in %s", path));
    return macro;
  endfunction

  // A cell of word in the macro of flag stuck at the value that the march
  // reads wrong only in read phase phase (1 or 3), and mem_test_en first low
  // at the edge at which that read is made, so that it is the march's last
  // access and its compare is still in flight when the test leaves. The flag
  // must show after edge fall + 5 and hold until the next test. The cell is
  // mended then, before the traffic after the test reads that memory.
  task automatic mem_test_early_fall(int flag, int phase, int word, int data_bit, bit traffic);
    stuck_cell_t           stuck;
    int                    fall_edge;
    bit                    ready_fell;
    logic [NUM_MACROS-1:0] expected;
    stuck.macro    = flag_macro(flag);
    stuck.word     = word;
    stuck.data_bit = data_bit;
    stuck.value    = ~(word[0] ^ (phase >= 2));
    if (stuck.macro < 0)
      return;
    fall_edge = MARCH_START + phase * MARCH_WORDS + word;
    expected  = '0;
    expected[flag] = 1'b1;
    next_cells.push_back(stuck);
    next_fail_allowed = expected;
    $display("SRAM test with bit %0d of word %0d of %s stuck at %b, mem_test_en first low at edge %0d, after the read of that word in read phase %0d",
             data_bit, word, sram_fault_pkg::macro_paths[stuck.macro], stuck.value, fall_edge, phase);
    @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b1;
    done_barred = 1'b1;
    record_event(EVENT_MEM_TEST);
    mem_test_start.push_back($realtime);
    ready_fell = 1'b0;
    repeat (fall_edge) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b1)
        ready_fell = 1'b1;
    end
    #1.0;
    mem_test_en = 1'b0;
    mem_test_end.push_back($realtime);
    next_fail_allowed = '0;
    repeat (MARCH_FLAG_DELAY + 1) @(posedge core_clk);
    #1.0;
    if (mem_test_fail !== expected)
      fail($sformatf("mem_test_fail = %b after edge %0d of an SRAM test cut at edge %0d after the read of a stuck cell, expected %b",
                     mem_test_fail, fall_edge + MARCH_FLAG_DELAY, fall_edge, expected));
    else
      $display("mem_test_fail[%0d] set after edge %0d, %0d edges after mem_test_en was first low",
               flag, fall_edge + MARCH_FLAG_DELAY, MARCH_FLAG_DELAY);
    sram_fault_pkg::clear();
    if (traffic && !ready_fell)
      fail($sformatf("s_axis_tready stayed high in %0d core cycles of an SRAM test with traffic running",
                     fall_edge));
  endtask

  // A complete test with a stuck cell in every macro, each at its own word
  // and bit. The values alternate, so half the flags rise in the first read
  // phase and half in the second, each at its own edge.
  task automatic mem_cell_test();
    stuck_cell_t stuck;
    next_fail_allowed = '0;
    for (int flag = 0; flag < NUM_MACROS; flag++) begin
      stuck.macro    = flag_macro(flag);
      stuck.word     = (flag * 53 + 17) % MARCH_WORDS;
      stuck.data_bit = (flag * 29 + 5) % ((flag < 2) ? 64 : 32);
      stuck.value    = ~(stuck.word[0] ^ (flag % 2 == 1));
      if (stuck.macro < 0)
        return;
      next_cells.push_back(stuck);
      next_fail_allowed[flag] = 1'b1;
    end
    $display("SRAM test with a stuck cell in each of the %0d macros", NUM_MACROS);
    mem_test_sequence();
    next_fail_allowed = '0;
  endtask

  // mem_test_en sampled low at fall_edge (2053 to 2057) alone, with a read
  // bit of the macro of flag stuck, so that the flag is up. The test ends at
  // edge 2058 without mem_test_done, and mem_test_en is high there, so a new
  // test starts at that edge. It clears the flag at its edge 2, sets it
  // again and raises mem_test_done at its own edge 2058. The march model
  // checks both outputs at every edge.
  task automatic mem_test_restart(int flag, int fall_edge);
    int macro;
    int cycles;
    macro = flag_macro(flag);
    if (macro < 0)
      return;
    sram_fault_pkg::stuck_bit   = (flag * 23 + 45) % ((flag < 2) ? 64 : 32);
    sram_fault_pkg::stuck_value = flag % 2 == 0;
    next_faulty_macro = macro;
    next_fail_allowed = '0;
    next_fail_allowed[flag] = 1'b1;
    $display("SRAM test with read bit %0d of %s stuck at %b, mem_test_en low at edge %0d alone",
             sram_fault_pkg::stuck_bit, sram_fault_pkg::macro_paths[macro], sram_fault_pkg::stuck_value,
             fall_edge);
    @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b1;
    done_barred = 1'b0;
    record_event(EVENT_MEM_TEST);
    mem_test_start.push_back($realtime);
    repeat (fall_edge) @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b0;
    @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b1;

    cycles = fall_edge + 1;
    while (mem_test_done !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > TEST_TIMEOUT)
        fail("mem_test_done did not rise in the test after a restart");
    end
    $display("restarted SRAM test done after %0d core cycles, mem_test_fail = %b", cycles, mem_test_fail);
    if (mem_test_fail !== fail_allowed)
      fail($sformatf("mem_test_fail = %b when mem_test_done rose, expected %b", mem_test_fail,
                     fail_allowed));
    repeat (20) @(posedge core_clk);
    #1.0;
    mem_test_en = 1'b0;
    mem_test_end.push_back($realtime);
    repeat (8) @(posedge core_clk);
    sram_fault_pkg::clear();
    next_faulty_macro = -1;
    next_fail_allowed = '0;
  endtask

  // Row P2 of Samphire-PUE Design Review: a stuck cell in the east-most pair
  // and a fall of mem_test_en just after its read, in each read phase, first
  // with traffic running and then with the input idle in mid-row. A cut as
  // A_BIST_EN rises and a complete test with a stuck cell in every macro
  // follow.
  task automatic run_memtest_early_fall();
    int flag;
    flag = 2 * RELABEL_STAGES + 3;
    push_config(ADDR_FRAME_HEIGHT, 32'd4);
    push_frame(4);
    wait_accepted(1 + 2 * ROW_WIDTH + 150);
    mem_test_early_fall(flag, 1, 165, 11, 1'b1);
    send_queue.delete();
    wait_ingress_ready("an SRAM test cut in its first read phase",
                       int'($ceil(ROW_WIDTH * core_period / readout_period)) + READY_TIMEOUT);
    push_config(ADDR_PENALTY_V, 32'd20);
    push_frame(4);

    wait_sent();
    new_scene();
    push_row(0, 1'b1);
    push_pixels(1, 0, 230, 1'b0, -1);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_early_fall(flag, 3, 338, 27, 1'b0);
    push_frame(4);
    wait_sent();
    wait_quiet();

    // cut at the edge at which A_BIST_EN rises, before the march
    mem_test_cut(MARCH_START - 1, 1'b0);

    mem_cell_test();
    push_frame(4);

    // mem_test_en low at one edge late in the march, and high again at
    // once, which starts a new test where the first one ends
    wait_sent();
    wait_quiet();
    for (int fall_edge = 2053; fall_edge <= 2056; fall_edge++)
      mem_test_restart(3 * (fall_edge - 2053), fall_edge);
    push_frame(4);
  endtask

  task automatic run_memtest();
    int started;
    int resumed;

    // from idle after reset, then frames that start during a test
    mem_test_full_fifo(300, 40);
    push_config(ADDR_FRAME_HEIGHT, 32'd4);
    wait_sent();
    wait_quiet();
    mem_test_new_frames(1000, '{4});
    push_config(ADDR_FRAME_HEIGHT, 32'd8);
    wait_sent();
    wait_quiet();
    mem_test_new_frames(200, '{5, 5, 5, 8});

    started = in_data.size();
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_frame(5);
    push_frame(5);
    wait_accepted(started + 1 + 7 * ROW_WIDTH + 300);
    mem_test_sequence();

    // the rest of the interrupted frame is dropped, the beat on offer stays
    send_queue.delete();
    push_config(ADDR_PENALTY_H, 32'd9);
    push_frame(5);
    push_frame(5);

    // Tests with the input idle, in mid-row of the last row and after the
    // row before it. The ending row is the frame's last, and every row of the
    // frame must leave in the silence after the test. A full frame follows
    // each, whose first row must not take the last tag.
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    push_pixels(4, 0, 300, 1'b0, -1);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_sequence();
    wait_quiet();
    check_drained("an SRAM test in the last row");
    push_frame(5);
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_sequence();
    wait_quiet();
    check_drained("an SRAM test after the fourth of five rows");
    push_frame(5);

    // Early end soon after the march starts, with traffic running. The steps
    // resume, the FIFO's pixels and the rest of the frame are discarded, and
    // the configuration beat before the next frame start still applies.
    wait_sent();
    resumed = in_data.size();
    push_frame(5);
    push_config(ADDR_PENALTY_H, 32'd10);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_frame(5);
    wait_accepted(resumed + 2 * ROW_WIDTH + 300);
    // The front end first pads the open row, up to 640 pixels at one per
    // core clock, and holds the FIFO meanwhile.
    mem_test_cut(60, 1'b1);
    wait_ingress_ready("an SRAM test ended early",
                       int'($ceil(ROW_WIDTH * core_period / readout_period)) + READY_TIMEOUT);

    // early end late in the march, input idle in mid-row of the last row
    wait_sent();
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    push_pixels(4, 0, 300, 1'b0, -1);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_cut(1950, 1'b0);
    wait_quiet();
    check_drained("an SRAM test ended late in its march");

    // early end in the first read pass, a frame start offered in the first
    // readout cycle after mem_test_en falls
    new_scene();
    push_row(0, 1'b1);
    push_row(1, 1'b0);
    push_pixels(2, 0, 200, 1'b0, -1);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_cut(700, 1'b0);
    push_frame(5);
    @(posedge readout_clk);
    #1.0;
    if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 2'b01)
      fail("no frame start offered in the first readout cycle after the early end of the SRAM test");
    wait_sent();
    wait_quiet();

    // early end before the march, input idle after the fourth of five rows
    new_scene();
    for (int y = 0; y < 4; y++)
      push_row(y, y == 0);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_cut(3, 1'b0);
    wait_quiet();
    check_drained("an SRAM test ended before its march");

    // Fall in the last cycle before mem_test_done would rise, with traffic
    // running. The test is complete, and the rest of the frame is discarded
    // up to the next frame start, as after every test.
    resumed = in_data.size();
    push_config(ADDR_GRADE_MEDIUM, 32'd12);
    push_frame(5);
    push_config(ADDR_PENALTY_V, 32'd25);
    push_config(ADDR_VOTE_MIN, 32'd3);
    push_frame(5);
    wait_accepted(resumed + 1 + 3 * ROW_WIDTH + 150);
    mem_test_late_fall(0, 1'b1);
    wait_ingress_ready("a fall of mem_test_en in the last cycle of an SRAM test",
                       int'($ceil(ROW_WIDTH * core_period / readout_period)) + READY_TIMEOUT);

    // fall one cycle earlier, input idle in mid-row, a frame start offered
    // in the first readout cycle after it
    wait_sent();
    new_scene();
    for (int y = 0; y < 3; y++)
      push_row(y, y == 0);
    push_pixels(3, 0, 420, 1'b0, -1);
    wait_sent();
    repeat (100) @(posedge core_clk);
    mem_test_late_fall(1, 1'b0);
    push_frame(5);
    @(posedge readout_clk);
    #1.0;
    if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 2'b01)
      fail("no frame start offered in the first readout cycle after mem_test_en fell a cycle early");
    wait_sent();
    wait_quiet();

    // A read bit stuck in each macro in turn, at 1 and 0 by turns and spread
    // over the word, the first with traffic running. Each flag must hold
    // through what follows until the next test clears it.
    resumed = in_data.size();
    push_frame(5);
    push_frame(5);
    wait_accepted(resumed + 1 + 2 * ROW_WIDTH + 200);
    for (int flag = 0; flag < NUM_MACROS; flag++) begin
      mem_fault_test(flag, (flag * 23 + 45) % ((flag < 2) ? 64 : 32), flag % 2 == 0);
      if (flag == 0) begin
        send_queue.delete();
        push_frame(5);
        wait_sent();
        wait_quiet();
      end
    end
    push_frame(5);
    wait_sent();
    wait_quiet();

    // a clean test after the early ends and the faults, then a frame
    mem_test_sequence();
    push_frame(5);
  endtask

  task automatic extreme_frame(int penalty_h, int penalty_v, int floor, int grade_medium,
                               int grade_high, int vote, bit first_row_invalid);
    push_config(ADDR_PENALTY_H, 32'(penalty_h));
    push_config(ADDR_PENALTY_V, 32'(penalty_v));
    push_config(ADDR_AMP_FLOOR, 32'(floor));
    push_config(ADDR_GRADE_MEDIUM, 32'(grade_medium));
    push_config(ADDR_GRADE_HIGH, 32'(grade_high));
    push_config(ADDR_VOTE_MIN, 32'(vote));
    extreme_floor     = floor;
    invalid_first_row = first_row_invalid;
    push_frame(4);
  endtask

  task automatic run_extremes();
    latency_checks = 1'b1;
    pixel_style = 1;
    push_config(ADDR_FRAME_HEIGHT, 32'd4);
    extreme_frame(0, 127, 64, 0, 381, 1, 1'b0);
    extreme_frame(127, 0, 64, 40, 381, 8, 1'b0);
    extreme_frame(0, 0, 0, 0, 0, 1, 1'b0);
    extreme_frame(127, 127, 64, 16, 48, 3, 1'b1);
    extreme_frame(5, 90, 1, 381, 381, 1, 1'b0);

    // grade medium above grade high comes last
    extreme_frame(12, 12, 4095, 381, 0, 8, 1'b0);
  endtask

  // Frames from reset with no configuration packet, so that every unit
  // works with its reset values. The default height is never reached, so
  // each frame is ended by the next frame start. A readout reset with the
  // input idle ends the last one, which adds a row of pad pixels as its last
  // row and lets every row leave.
  task automatic run_noconfig();
    latency_checks = 1'b1;
    pixel_style    = 3;
    for (int f = 0; f < 3; f++)
      push_frame(10);
    wait_sent();
    repeat (200) @(posedge core_clk);
    readout_reset_pulse(1'b0);
    readout_rst_n = 1'b1;
    wait_ingress_ready("the readout reset after the last frame");
  endtask

  // The run must have met the cases that tell the revisions' reset values
  // apart, in every relabel stage, with no configuration beat taken.
  function automatic void check_noconfig_cases();
    int    config_beats;
    string stages;
    config_beats = 0;
    foreach (in_user[i])
      config_beats += int'(in_user[i][1]);
    stages = "";
    for (int stage = 0; stage < RELABEL_STAGES; stage++)
      stages = {stages, $sformatf(" %0d", vote_band_pixels[stage])};
    $display("noconfig cases: %0d unsaturated pixels of amplitude %0d to %0d, votes with exactly %0d confident neighbours of one wrap by stage:%s",
             floor_band_pixels, AMP_FLOOR_BASE, AMP_FLOOR_A1 - 1, VOTE_MIN_BASE, stages);
    if (config_beats != 0)
      fail($sformatf("%0d configuration beats taken in the noconfig run", config_beats));
    if (floor_band_pixels == 0)
      fail($sformatf("no pixel of amplitude %0d to %0d in the noconfig run", AMP_FLOOR_BASE,
                     AMP_FLOOR_A1 - 1));
    for (int stage = 0; stage < RELABEL_STAGES; stage++)
      if (vote_band_pixels[stage] == 0)
        fail($sformatf("no vote with exactly %0d confident neighbours of one wrap in relabel stage %0d",
                       VOTE_MIN_BASE, stage));
  endfunction

  task automatic run_random();
    int frames;
    int height;
    int short_length;
    int address;
    int threshold;
    logic [31:0] data;
    stall_mode = (seed % 2 == 1) ? 1 : 2;
    gap_percent = (seed % 2 == 1) ? 2 : 0;
    frames = 4;
    height = random_range(stimulus_state, 4, 8);
    push_config(ADDR_FRAME_HEIGHT, 32'(height));
    for (int f = 0; f < frames; f++) begin
      new_scene();
      for (int y = 0; y < height; y++) begin
        short_length = random_range(stimulus_state, 1, 639);
        if (random_range(stimulus_state, 0, 99) < 8)
          push_pixels(y, 0, short_length, y == 0, short_length - 1);
        else
          push_row(y, y == 0);
        if (y < height - 1 && random_range(stimulus_state, 0, 99) < 30) begin
          address = random_range(stimulus_state, 0, 7);
          if (address >= 3)
            address = address + 2;
          data = random_next(stimulus_state) & 32'h0000_01ff;
          push_config(8'(address), data);
        end
      end

      // the grade thresholds keep medium at or below high
      height = random_range(stimulus_state, 4, 8);
      threshold = random_range(stimulus_state, 0, 60);
      push_config(ADDR_FRAME_HEIGHT, 32'(height));
      push_config(ADDR_PENALTY_H, 32'(random_range(stimulus_state, 0, 127)));
      push_config(ADDR_GRADE_MEDIUM, 32'(threshold));
      push_config(ADDR_GRADE_HIGH, 32'(random_range(stimulus_state, threshold, 200)));
    end
    wait_sent();
    stall_mode = 0;
  endtask

  // Whole frames back to back from a readout faster than the core, which
  // holds the input back with s_axis_tready. A configuration packet stands
  // between two of them.
  task automatic run_fast_readout();
    int gaps [8] = '{0, 60, 100, 130, 160, 190, 220, 300};
    latency_checks = 1'b1;
    push_config(ADDR_FRAME_HEIGHT, 32'd6);
    push_frame(6);
    push_frame(6);
    push_config(ADDR_PENALTY_V, 32'd40);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_frame(6);

    // Paced frames, each with an idle gap before the last pixel of row 5.
    // Every row of them is held to (3 + R) row periods and PACED_TAIL_CLOCKS
    // plus its pauses. Rows 2 to 4 wait for row 5 and take the gap as pause.
    // Row 1 has every row that it waits for before the gap, so its tail must
    // leave as under steady input while the back end drains.
    push_config(ADDR_FRAME_HEIGHT, 32'd12);
    paced_first_beat = sent_beats.size();
    foreach (gaps[g]) begin
      new_scene();
      for (int y = 0; y < 12; y++) begin
        if (y == 5) begin
          push_pixels(y, 0, ROW_WIDTH - 1, 1'b0, -1);
          push_pause(gaps[g]);
          push_pixels(y, ROW_WIDTH - 1, 1, 1'b0, ROW_WIDTH - 1);
        end else begin
          push_row(y, y == 0);
        end
      end
    end
  endtask

  // Every beat sent was taken once and in order. A difference is named by
  // the frame, row and column of the sent stream.
  function automatic void check_delivery();
    int frame;
    int row;
    int column;
    int frame_pixels [$];
    int taken;
    frame  = -1;
    row    = 0;
    column = 0;
    taken  = 0;
    foreach (sent_beats[i]) begin
      if (!sent_beats[i].user[1]) begin
        if (sent_beats[i].user[0]) begin
          frame++;
          row    = 0;
          column = 0;
          frame_pixels.push_back(0);
        end
        if (frame >= 0)
          frame_pixels[frame]++;
      end
      if (i >= in_data.size()) begin
        fail($sformatf("%0d of %0d beats sent were taken, first missing: frame %0d row %0d column %0d",
                       in_data.size(), sent_beats.size(), frame, row, column));
        return;
      end
      if ({in_data[i], in_last[i], in_user[i]} !== {sent_beats[i].data, sent_beats[i].last,
                                                    sent_beats[i].user}) begin
        fail($sformatf("beat %0d taken differs from the one sent at frame %0d row %0d column %0d: sent %h %b %b, taken %h %b %b",
                       i, frame, row, column, sent_beats[i].data, sent_beats[i].last, sent_beats[i].user,
                       in_data[i], in_last[i], in_user[i]));
        return;
      end
      if (!sent_beats[i].user[1]) begin
        taken++;
        column++;
        if (sent_beats[i].last) begin
          row++;
          column = 0;
        end
      end
    end
    if (in_data.size() != sent_beats.size()) begin
      fail($sformatf("%0d beats taken, %0d sent", in_data.size(), sent_beats.size()));
      return;
    end
    foreach (frame_pixels[f])
      $display("frame %0d: %0d pixels sent, each taken once and in order", f, frame_pixels[f]);
    $display("%0d beats sent and taken, %0d of them pixels", sent_beats.size(), taken);
  endfunction

  // The core's own row time, from the first pixels of the rows taken after
  // the first two, which fill the row buffer without waiting for the back end.
  // The paced frames wait for their idle gaps, so only the rows before them
  // are measured.
  function automatic void check_row_time();
    int     starts;
    int     rows;
    real    row_clocks;
    real    rate;
    longint shortest;
    longint longest;
    starts = row_start_cycle.size();
    if (paced_first_beat >= 0) begin
      starts = 0;
      for (int i = 0; i < paced_first_beat; i++)
        starts += int'(!sent_beats[i].user[1] && sent_beats[i].last);
    end
    rows = starts - 3;
    if (rows < 8) begin
      fail($sformatf("%0d rows taken, too few to measure the core row time", starts));
      return;
    end
    shortest = row_start_cycle[3] - row_start_cycle[2];
    longest  = shortest;
    for (int r = 3; r < starts; r++) begin
      if (row_start_cycle[r] - row_start_cycle[r - 1] < shortest)
        shortest = row_start_cycle[r] - row_start_cycle[r - 1];
      if (row_start_cycle[r] - row_start_cycle[r - 1] > longest)
        longest = row_start_cycle[r] - row_start_cycle[r - 1];
    end
    row_clocks = real'(row_start_cycle[starts - 1] - row_start_cycle[2]) / real'(rows);
    rate       = real'(ROW_WIDTH) / row_clocks;
    $display("core row time %0.2f core clocks over %0d rows (%0d to %0d), %0d expected, tolerance %0.1f%%",
             row_clocks, rows, shortest, longest, CORE_ROW_CLOCKS, ROW_TIME_TOLERANCE * 100.0);
    $display("FIGURE core_pixels_per_clock %0.4f", rate);
    $display("s_axis_tready refused %0d of %0d offers", refused_offers, refused_offers + in_data.size());
    if (refused_offers == 0)
      fail("s_axis_tready never held the input back");
    if (row_clocks > CORE_ROW_CLOCKS * (1.0 + ROW_TIME_TOLERANCE) ||
        row_clocks < CORE_ROW_CLOCKS * (1.0 - ROW_TIME_TOLERANCE))
      fail($sformatf("core row time %0.2f core clocks, expected %0d within %0.1f%%", row_clocks,
                     CORE_ROW_CLOCKS, ROW_TIME_TOLERANCE * 100.0));
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // A readout slower than the default stretches the traffic in proportion
  initial begin : watchdog
    real limit;
    limit = RUN_LIMIT;
    if (readout_period > 10.0)
      limit = RUN_LIMIT * readout_period / 10.0;
    #(limit);
    fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, limit));
  end

  initial begin : main
    string self_check;
    string simulation;
    string revision;
    real   throughput;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_beats = $test$plusargs("trace_beats");
    stimulus_state = stimulus_state ^ (32'(seed) * 32'h9e37_79b9);
    if (stimulus_state == 0)
      stimulus_state = 1;
    revision = "base";
    if (ECO_REVISION)
      revision = "ECO";
    if (A1_REVISION)
      revision = "A1";
    $display("run %s, seed %0d, core period %0.3f ns, %s revision", test_name, seed, core_period,
             revision);

    // A row period is the longer of the input's row and the core's own
    row_period = ROW_WIDTH * readout_period;
    if (CORE_ROW_CLOCKS * core_period > row_period)
      row_period = CORE_ROW_CLOCKS * core_period;
    latency_bound = (3 + RELABEL_STAGES) * row_period;

    // Where the core sets the pace, no row period has spare clocks for the
    // pipeline depth and the FIFO wait, so the last row of the bound keeps
    // the 768 clocks of the specified readout. +latency_bound=row_periods
    // holds every run to (3 + R) row periods alone.
    if (!$value$plusargs("latency_bound=%s", latency_rule))
      latency_rule = "specified";
    if (latency_rule == "specified") begin
      if ((2 + RELABEL_STAGES) * row_period + SPECIFIED_ROW_CLOCKS * core_period > latency_bound)
        latency_bound = (2 + RELABEL_STAGES) * row_period + SPECIFIED_ROW_CLOCKS * core_period;
    end else if (latency_rule != "row_periods") begin
      fail($sformatf("unknown latency bound %s", latency_rule));
    end
    paced_bound = (3 + RELABEL_STAGES) * row_period + PACED_TAIL_CLOCKS * core_period;
    $display("readout period %0.3f ns, row period %0.1f ns, latency bound %0.1f ns", readout_period,
             row_period, latency_bound);

    self_check = model_self_check();
    if (self_check != "")
      fail($sformatf("model known answer: %s", self_check));

    power_on_reset();
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "stalls":        run_stalls();
      "latency_stalls": run_latency_stalls();
      "fast_readout":  run_fast_readout();
      "resets":        run_resets();
      "reset_readout": run_reset_readout();
      "reset_core":    run_reset_core();
      "malformed":     run_malformed();
      "config":        run_config();
      "memtest_early_fall": run_memtest_early_fall();
      "memtest":       run_memtest();
      "extremes":      run_extremes();
      "random":        run_random();
      "noconfig":      run_noconfig();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_sent();
    stall_mode = 0;
    wait_quiet();
    $display("%0d beats accepted (%0d pixels) with %0d cycles of back-pressure, %0d beats out",
             in_data.size(), pixels_accepted, refused_offers, out_data.size());
    $display("s_axis_tready low for at most %0d readout cycles in a row after rising", longest_ready_low);
    if (test_name == "fast_readout") begin
      check_delivery();
      if (!finished)
        check_row_time();
    end
    if (!finished && misses.size() > 0)
      fail($sformatf("%s; %0d case checks missed in all", misses[0], misses.size()));
    if (!finished)
      check_results();
    if (!finished && test_name == "noconfig")
      check_noconfig_cases();

    if (!finished && test_name == "workload") begin
      throughput = real'(pixels_accepted) / real'(last_pixel_cycle - first_pixel_cycle);
      $display("FIGURE pixels_per_clock %0.4f", throughput);
      $display("FIGURE cycles %0d", core_cycles);
      if (throughput < MIN_THROUGHPUT)
        fail($sformatf("throughput %0.4f pixels per clock, below %0.2f", throughput, MIN_THROUGHPUT));
    end
    if (!finished) begin
      simulation = $isunknown(four_state_probe) ? "four-state" : "two-state";
      $display("X-CHECK %s simulation, control outputs checked for unknown bits in %0d core and %0d readout cycles",
               simulation, x_core_cycles, x_readout_cycles);
    end
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
