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
  localparam real READOUT_PERIOD  = 10.0;
  localparam real LATENCY_BOUND   = (3 + RELABEL_STAGES) * ROW_WIDTH * READOUT_PERIOD;
  localparam real RUN_LIMIT       = 2.5e6;
  localparam int  QUIET_CYCLES    = 2000;
  localparam int  READY_TIMEOUT   = 40;
  localparam int  TEST_TIMEOUT    = 40000;
  localparam int  TEST_MIN_CYCLES = 2055;
  localparam int  FAIL_CLEAR_AT   = 4;
  localparam int  FAULT_ARM_AT    = 16;
  localparam int  WINDOW_BEFORE   = 24;
  localparam int  WINDOW_AFTER    = 8;
  localparam real MIN_THROUGHPUT  = 0.83;
  localparam int  READY_LOW_LIMIT = 4;
  localparam real EDGE_LEAD       = 0.1;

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
  real         core_period      = 8.333;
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

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
      $finish;
    end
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
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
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
      #(READOUT_PERIOD / 2.0);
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
    logic [15:0] pause;
  } beat_t;

  beat_t       send_queue [$];
  beat_t       offer       = '0;
  bit          offer_busy  = 1'b0;
  bit          offer_abort = 1'b0;

  logic [39:0] in_data  [$];
  logic        in_last  [$];
  logic [1:0]  in_user  [$];
  real         in_time  [$];
  bit          in_lost  [$];
  int          pixels_accepted   = 0;
  longint      first_pixel_cycle = 0;
  longint      last_pixel_cycle  = 0;
  real         pause_end    [$];
  real         pause_length [$];

  always @(posedge readout_clk) begin : ingress_driver
    beat_t head;
    head = '0;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      in_data.push_back(s_axis_tdata);
      in_last.push_back(s_axis_tlast);
      in_user.push_back(s_axis_tuser);
      in_time.push_back($realtime);
      in_lost.push_back(!core_rst_n);
      if (offer.pause > 0) begin
        pause_end.push_back($realtime);
        pause_length.push_back(real'(offer.pause) * READOUT_PERIOD);
      end
      if (!s_axis_tuser[1]) begin
        if (pixels_accepted == 0)
          first_pixel_cycle = core_cycles;
        pixels_accepted++;
        last_pixel_cycle = core_cycles;
      end
      offer_busy = 1'b0;
    end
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

  // Fail flags. A test start clears them by its cycle FAIL_CLEAR_AT, from
  // when the bits of next_fail_allowed may rise. A risen bit must hold until
  // the next test start or core reset. The stuck bit is applied once both
  // steps are held, long before the march's first read.
  int                    test_busy         = 0;
  logic [NUM_MACROS-1:0] fail_allowed      = '0;
  logic [NUM_MACROS-1:0] fail_required     = '0;
  logic [NUM_MACROS-1:0] next_fail_allowed = '0;
  int                    next_faulty_macro = -1;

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
    if (x_armed_core && (mem_test_fail & ~fail_allowed) !== '0)
      fail($sformatf("mem_test_fail = %b, where only %b may be set", mem_test_fail, fail_allowed));
    if (x_armed_core && (fail_required & ~mem_test_fail) !== '0)
      fail($sformatf("mem_test_fail = %b, a bit of %b fell before the next test", mem_test_fail,
                     fail_required));
    test_busy = mem_test_en ? test_busy + 1 : 0;
    if (!core_rst_n || test_busy == 1)
      fail_required = '0;
    if (test_busy == FAIL_CLEAR_AT) begin
      if (x_armed_core && core_rst_n && mem_test_fail !== '0)
        fail($sformatf("mem_test_fail = %b %0d core cycles after mem_test_en rose", mem_test_fail,
                       test_busy));
      fail_allowed = next_fail_allowed;
    end
    if (test_busy == FAULT_ARM_AT)
      sram_fault_pkg::faulty_macro = next_faulty_macro;
    if (x_armed_core && core_rst_n && (test_busy == 0 || test_busy > FAIL_CLEAR_AT))
      fail_required = fail_required | (mem_test_fail & fail_allowed);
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

  function automatic void push_beat(logic [39:0] data, logic last, logic [1:0] user);
    beat_t beat;
    beat.data  = data;
    beat.last  = last;
    beat.user  = user;
    beat.gap   = '0;
    beat.pause = '0;
    if (gap_percent > 0 && random_range(stimulus_state, 1, 100) <= gap_percent)
      beat.gap = 16'(random_range(stimulus_state, 1, 6));
    if (pending_pause > 0) begin
      beat.gap      = 16'(pending_pause);
      beat.pause    = 16'(pending_pause);
      pending_pause = 0;
    end
    send_queue.push_back(beat);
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

  function automatic logic [39:0] make_pixel(int y, int x);
    if (pixel_style == 1)
      return extreme_pixel(y, x);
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
    model = new();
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

      // beats still in the FIFO when the readout reset's clear arrives, and
      // beats taken while the core is in reset
      if (i < in_data.size() && i >= dropped_until && !in_lost[i])
        model.take_beat(in_data[i], in_last[i], in_user[i], in_time[i]);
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

  // The last relabel stage sends row y only when rows y + 1 to y + R have
  // arrived, so a pause in the input before one of those rows delays row y by
  // design. Only such rows get the pause's length on top of the bound. The
  // window stops at the frame's last row, so a frame followed by a gap keeps
  // the plain bound.
  function automatic real pause_allowance(samphire_model model, int r);
    real window_end;
    real allowance;
    window_end = model.out[r].stamp;
    for (int below = r + 1; below <= r + RELABEL_STAGES && below < model.out.size(); below++) begin
      if (model.out[below].segment != model.out[r].segment || model.out[below].frame != model.out[r].frame)
        break;
      if (model.out[below].stamp > window_end)
        window_end = model.out[below].stamp;
    end
    allowance = 0.0;
    foreach (pause_end[p])
      if (pause_end[p] > model.out[r].stamp && pause_end[p] <= window_end)
        allowance += pause_length[p];
    return allowance;
  endfunction

  int test_flagged_rows = 0;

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
    real             allowance;
    real             waiting;
    real             latency;
    model_output_row row;
    position = 0;
    r        = 0;
    matched  = 0;
    message  = "";
    test_flagged_rows = 0;
    latency_notes.delete();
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
        if (stopped) begin
          if (timing && latency_checks && row.stamp >= 0.0 &&
              row.stamp + LATENCY_BOUND + allowance < core_reset_time[segment]) begin
            message = $sformatf("frame %0d row %0d had not left when the core reset came %0.1f ns after its first pixel",
                                row.frame, row.row, core_reset_time[segment] - row.stamp);
            return 1'b0;
          end
        end else if (timing && latency_checks && row.stamp >= 0.0) begin
          latency = out_time[position - 1] - row.stamp;
          if (latency > LATENCY_BOUND + allowance) begin
            message = $sformatf("frame %0d row %0d latency %0.1f ns, bound %0.1f ns plus %0.1f ns for %0d pad pixels and %0.1f ns of pause",
                                row.frame, row.row, latency, LATENCY_BOUND, allowance - waiting,
                                row.held_pads, waiting);
            return 1'b0;
          end
          if (waiting > 0.0)
            latency_notes.push_back($sformatf(
              "frame %0d row %0d waits across a pause: latency %0.1f ns, %0.1f ns over the bound of %0.1f ns, allowance %0.1f ns",
              row.frame, row.row, latency, latency - LATENCY_BOUND, LATENCY_BOUND, allowance));
          if (row.held_pads > 0)
            latency_notes.push_back($sformatf(
              "frame %0d row %0d after %0d pad pixels: latency %0.1f ns, %0.1f ns over the bound of %0.1f ns, allowance %0.1f ns",
              row.frame, row.row, row.held_pads, latency, latency - LATENCY_BOUND, LATENCY_BOUND, allowance));
        end
        r++;
      end
      if (position < segment_end) begin
        message = $sformatf("extra beat %0d after the last expected row of segment %0d: %s", position,
                            segment, beat_text(out_data[position], out_last[position], out_user[position]));
        return 1'b0;
      end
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
    string         message;
    placement = new[event_kind.size()];
    foreach (event_kind[e])
      placement[e] = event_index[e];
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
      placed        = 1'b0;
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

    model = run_model(placement);
    if (!compare_output(model, 1'b1, matched, message)) begin
      print_context(message);
      fail(message);
    end
    if (!finished) begin
      foreach (latency_notes[n])
        $display("%s", latency_notes[n]);
      $display("checked %0d output beats against the model, %0d rows flagged by SRAM tests without their pixel fields",
               out_data.size(), test_flagged_rows);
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
      #(READOUT_PERIOD - EDGE_LEAD);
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
    latency_checks  = 1'b1;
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
    int resumed;
    latency_checks = 1'b1;
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_config(ADDR_PENALTY_H, 32'd5);
    push_config(ADDR_PENALTY_V, 32'd30);
    push_config(ADDR_GRADE_MEDIUM, 32'd10);
    push_config(ADDR_VOTE_MIN, 32'd2);
    push_frame(5);
    push_frame(5);
    wait_accepted(5 + 8 * ROW_WIDTH + 250);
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

  task automatic run_memtest();
    int resumed;
    push_config(ADDR_FRAME_HEIGHT, 32'd5);
    push_frame(5);
    push_frame(5);
    wait_accepted(1 + 7 * ROW_WIDTH + 300);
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
                       int'($ceil(ROW_WIDTH * core_period / READOUT_PERIOD)) + READY_TIMEOUT);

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
                       int'($ceil(ROW_WIDTH * core_period / READOUT_PERIOD)) + READY_TIMEOUT);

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

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin : watchdog
    #(RUN_LIMIT);
    fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, RUN_LIMIT));
  end

  initial begin : main
    string self_check;
    string simulation;
    real   throughput;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_beats = $test$plusargs("trace_beats");
    stimulus_state = stimulus_state ^ (32'(seed) * 32'h9e37_79b9);
    if (stimulus_state == 0)
      stimulus_state = 1;
    $display("run %s, seed %0d, core period %0.3f ns, %s revision", test_name, seed, core_period,
             ECO_REVISION ? "ECO" : "base");

    self_check = model_self_check();
    if (self_check != "")
      fail($sformatf("model known answer: %s", self_check));

    power_on_reset();
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "stalls":        run_stalls();
      "reset_readout": run_reset_readout();
      "reset_core":    run_reset_core();
      "malformed":     run_malformed();
      "config":        run_config();
      "memtest":       run_memtest();
      "extremes":      run_extremes();
      "random":        run_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_sent();
    stall_mode = 0;
    wait_quiet();
    $display("%0d beats accepted (%0d pixels) with %0d cycles of back-pressure, %0d beats out",
             in_data.size(), pixels_accepted, refused_offers, out_data.size());
    $display("s_axis_tready low for at most %0d readout cycles in a row after rising", longest_ready_low);
    check_results();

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
