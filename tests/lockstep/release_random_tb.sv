// ============================================================================
// release_random_tb.sv : random port stimulus for the release 1.1 lockstep
// ============================================================================

`timescale 1ns / 1ps

// The design under test is the lockstep wrapper, which holds the current RTL
// beside its release 1.1 copy and counts every port difference. This bench
// only drives legal port traffic and judges the wrapper's counts at the end.
module release_random_tb;

  // --------------------------------------------------------------------------
  // Bench constants
  // --------------------------------------------------------------------------
  localparam int  RELABEL_STAGES  = 3;
  localparam int  NUM_MACROS      = 4 + 2 * RELABEL_STAGES;
  localparam int  ROW_WIDTH       = 640;
  localparam real RESET_MIN_NS    = 40.0;
  localparam real EDGE_CLEARANCE  = 0.1;
  localparam int  QUEUE_LOW       = 48;
  localparam int  QUIET_CYCLES    = 12000;
  localparam int  TEST_TIMEOUT    = 40000;
  localparam int  TEST_CYCLES     = 2061;
  localparam int  EDGE_COLUMNS    = 8;
  localparam int  EDGE_THROTTLE   = 600;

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

  samphire_pue #(
    .RELABEL_STAGES (RELABEL_STAGES),
    .NUM_MACROS     (NUM_MACROS)
  ) dut (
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
  // Random numbers
  // --------------------------------------------------------------------------
  // Each activity draws from its own xorshift state, so that a change in one
  // (a longer stall, say) leaves the others' sequences as they were.
  int unsigned seed          = 1;
  int unsigned stream_state  = 1;
  int unsigned gap_state     = 1;
  int unsigned ready_state   = 1;
  int unsigned event_state   = 1;

  function automatic int unsigned draw(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(draw(state) % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(draw(state) % 100) < percent;
  endfunction

  function automatic int unsigned seed_state(int unsigned value, int unsigned salt);
    int unsigned state;
    state = (value * 32'h9e37_79b9) ^ salt;
    if (state == 0)
      state = salt;
    repeat (8) void'(draw(state));
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Both clocks run at their func periods, each started at a random phase.
  real    core_period       = 8.333;
  real    readout_period    = 10.0;
  real    core_phase        = 0.0;
  real    readout_phase     = 0.0;
  real    last_core_edge    = 0.0;
  real    last_readout_edge = 0.0;
  longint core_cycles       = 0;
  longint readout_cycles    = 0;

  task automatic run_core_clock();
    real high;
    high = real'($rtoi(core_period * 500.0)) / 1000.0;
    #(core_phase);
    forever begin
      #(high);
      core_clk = 1'b1;
      #(core_period - high);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_readout_clock();
    #(readout_phase);
    forever begin
      #(readout_period / 2.0);
      readout_clk = 1'b1;
      #(readout_period / 2.0);
      readout_clk = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycles++;
  end

  always @(posedge readout_clk) begin
    last_readout_edge = $realtime;
    readout_cycles++;
  end

  // An asynchronous input changes at least EDGE_CLEARANCE away from every
  // edge of both clocks, because a change on an edge is a race whose order
  // may differ between the two designs.
  function automatic bit clear_of_edges();
    real since_core;
    real since_readout;
    since_core    = $realtime - last_core_edge;
    since_readout = $realtime - last_readout_edge;
    return since_core > EDGE_CLEARANCE && since_core < core_period - EDGE_CLEARANCE &&
           since_readout > EDGE_CLEARANCE && since_readout < readout_period - EDGE_CLEARANCE;
  endfunction

  task automatic settle_off_edges();
    while (!clear_of_edges())
      #0.23;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Ingress stream
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [39:0] data;
    logic        last;
    logic [1:0]  user;
    logic [15:0] gap;
    logic        throttle;
  } beat_t;

  localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h06;
  localparam int         HEIGHT_RESET      = 480;

  beat_t  send_queue [$];
  beat_t  offer        = '0;
  bit     offer_busy   = 1'b0;
  bit     stream_done  = 1'b0;
  int     frames_wanted = 16;

  // Generator's view of the staged FRAME_HEIGHT, unknown after a core reset
  int     staged_height = HEIGHT_RESET;
  bit     height_known  = 1'b0;

  // Frame traffic: gap style and scene of the frame being written
  int     gap_style     = 0;
  int     scene         = 0;
  int     scene_base    = 0;
  int     scene_slope_x = 0;
  int     scene_slope_y = 0;
  int     scene_noise   = 0;
  int     scene_floor   = 64;

  // A top-down edge frame gives the first columns of every row random phases
  // and saturates its last row. Those columns are the top-down words that a
  // row writes last, and a last row of flat costs decides them by the word
  // above alone, so a word lost there shows at the egress.
  bit     edge_frame    = 1'b0;
  int     edge_last_row = -1;
  int     edge_row      = -1;
  int     edge_frames   = 0;
  int     edge_throttle_left = 0;

  // Stimulus counts
  int     frames_made         = 0;
  int     frames_complete     = 0;
  int     frames_short        = 0;
  int     frames_cut_mid_row  = 0;
  int     frames_surplus      = 0;
  int     config_packets      = 0;
  int     config_mid_frame    = 0;
  int     rows_made           = 0;
  int     rows_short          = 0;
  int     rows_long           = 0;
  int     stray_runs          = 0;
  int     height_counts [17];
  longint beats_taken         = 0;
  longint pixels_taken        = 0;
  longint frame_starts_taken  = 0;

  function automatic int gap_before();
    case (gap_style)
      1: return chance(gap_state, 12) ? pick(gap_state, 1, 3) : 0;
      2: return (pick(gap_state, 0, 1999) == 0) ? pick(gap_state, 20, 2500) : 0;
      3: return chance(gap_state, 50) ? pick(gap_state, 1, 6) : 0;
      default: return 0;
    endcase
  endfunction

  function automatic void push_beat(logic [39:0] data, logic last, logic [1:0] user, int gap);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.gap  = 16'(gap);
    beat.throttle = edge_frame && edge_last_row >= 0 && edge_row >= edge_last_row - 1;
    send_queue.push_back(beat);
  endfunction

  function automatic void push_config(logic [7:0] address, logic [31:0] value);
    // TLAST and TUSER[0] are ignored on a configuration beat
    push_beat({address, value}, chance(stream_state, 10), {1'b1, chance(stream_state, 10)},
              gap_before());
    if (address == ADDR_FRAME_HEIGHT)
      staged_height = int'(value[9:0]);
  endfunction

  function automatic logic [31:0] config_value(int value, int bits);
    logic [31:0] word;
    word = 32'(value);
    // bits above the register's width are ignored
    if (chance(stream_state, 15))
      word = word | (32'(draw(stream_state)) << bits);
    return word;
  endfunction

  function automatic int frame_height_draw();
    int draw_percent;
    draw_percent = pick(stream_state, 0, 99);
    if (draw_percent < 12)
      return 0;
    if (draw_percent < 50)
      return pick(stream_state, 1, 4);
    if (draw_percent < 85)
      return pick(stream_state, 5, 8);
    return pick(stream_state, 9, 16);
  endfunction

  function automatic void push_config_packet(bit force_height);
    if (chance(stream_state, 40))
      push_config(8'h00, config_value(pick(stream_state, 0, 127), 7));
    // A large vertical penalty lets more of the word above through the
    // top-down clamp, so that a stale word there reaches the decision.
    if (chance(stream_state, 60))
      push_config(8'h01, config_value(chance(stream_state, 60) ? pick(stream_state, 40, 127)
                                                              : pick(stream_state, 0, 127), 7));
    if (chance(stream_state, 40))
      push_config(8'h02, config_value(chance(stream_state, 4) ? pick(stream_state, 0, 4095)
                                                             : pick(stream_state, 0, 150), 12));
    if (chance(stream_state, 30))
      push_config(8'h03, config_value(pick(stream_state, 0, 381), 9));
    if (chance(stream_state, 30))
      push_config(8'h04, config_value(pick(stream_state, 0, 381), 9));
    if (chance(stream_state, 30))
      push_config(8'h05, config_value(pick(stream_state, 0, 15), 4));
    if (chance(stream_state, 10))
      push_config(8'(pick(stream_state, 7, 255)), draw(stream_state));
    if (force_height || chance(stream_state, 60)) begin
      if (chance(stream_state, 10))
        push_config(ADDR_FRAME_HEIGHT, config_value(frame_height_draw(), 10));
      push_config(ADDR_FRAME_HEIGHT, config_value(frame_height_draw(), 10));
      height_known = 1'b1;
    end
    config_packets++;
  endfunction

  // Phases follow an unwrapped 80 MHz phase u over four turns, so that the
  // 60 MHz phase 3u/4 agrees with one wrap count; noise and the scene's
  // slopes decide how clear that agreement is.
  function automatic logic [39:0] pixel_word(int column, int row);
    int          unwrapped;
    logic [11:0] p60;
    logic [11:0] p80;
    logic [11:0] amplitude;
    logic        saturated;
    case ((edge_frame && column < EDGE_COLUMNS) ? 0 : scene)
      0: begin
        p60       = 12'(draw(stream_state));
        p80       = 12'(draw(stream_state));
        amplitude = 12'(draw(stream_state));
      end
      1: begin
        unwrapped = (scene_base + scene_slope_x * column + scene_slope_y * row
                     + pick(stream_state, -scene_noise, scene_noise)) & 16'h3fff;
        p80       = 12'(unwrapped + pick(stream_state, -scene_noise, scene_noise));
        p60       = 12'((3 * unwrapped) / 4 + pick(stream_state, -scene_noise, scene_noise));
        amplitude = 12'(scene_floor + pick(stream_state, -60, 1500));
      end
      default: begin
        unwrapped = (scene_base + ((column / 32) % 2) * 4096 + row * scene_slope_y) & 16'h3fff;
        p80       = 12'(unwrapped);
        p60       = 12'((3 * unwrapped) / 4);
        amplitude = 12'(scene_floor + 200);
      end
    endcase
    saturated = chance(stream_state, 2) || (edge_frame && row == edge_last_row);
    return {3'(draw(stream_state)), saturated, amplitude, p80, p60};
  endfunction

  function automatic void push_row(int row, int pixels, bit tlast_at_end, bit frame_start);
    int config_column;
    config_column = chance(stream_state, 10) ? pick(stream_state, 0, pixels - 1) : -1;
    for (int column = 0; column < pixels; column++) begin
      if (column == config_column) begin
        repeat (pick(stream_state, 1, 3))
          push_config(8'(pick(stream_state, 0, 8)), draw(stream_state));
        config_mid_frame++;
      end
      push_beat(pixel_word(column, row), tlast_at_end && (column == pixels - 1),
                {1'b0, frame_start && (row == 0) && (column == 0)},
                (column == 0 && gap_style == 4) ? pick(gap_state, 0, 800) : gap_before());
    end
    rows_made++;
  endfunction

  // One row of 640 pixels, now and then short (TLAST early) or long (no
  // TLAST on the 640th pixel)
  function automatic void push_frame_row(int row, bit frame_start);
    int kind;
    kind = pick(stream_state, 0, 99);
    if (kind < 3) begin
      push_row(row, pick(stream_state, 1, ROW_WIDTH - 1), 1'b1, frame_start);
      rows_short++;
    end else if (kind < 5) begin
      push_row(row, pick(stream_state, ROW_WIDTH + 1, ROW_WIDTH + 80), 1'b1, frame_start);
      rows_long++;
    end else begin
      push_row(row, ROW_WIDTH, 1'b1, frame_start);
    end
  endfunction

  function automatic void make_frame(bit final_frame);
    int height;
    int rows;
    int ending;

    // Traffic style and scene of this frame
    gap_style     = chance(gap_state, 55) ? 0 : pick(gap_state, 1, 4);
    scene         = chance(stream_state, 50) ? 0 : pick(stream_state, 1, 2);
    scene_base    = pick(stream_state, 0, 16383);
    scene_slope_x = pick(stream_state, -24, 24);
    scene_slope_y = pick(stream_state, -60, 60);
    scene_noise   = pick(stream_state, 0, 300);
    scene_floor   = pick(stream_state, 60, 200);

    if (!height_known || staged_height > 16 || chance(stream_state, 50))
      push_config_packet(!height_known || staged_height > 16);
    edge_frame = chance(stream_state, 40);
    if (edge_frame) begin
      push_config(8'h01, config_value(pick(stream_state, 64, 127), 7));
      gap_style = 0;
      edge_frames++;
    end
    height = (staged_height < 4) ? 4 : staged_height;
    height_counts[(staged_height > 16) ? 16 : staged_height]++;

    // How the frame ends
    ending = (final_frame || edge_frame) ? 0 : pick(stream_state, 0, 99);
    if (ending < 55) begin
      rows = height;
      frames_complete++;
    end else if (ending < 70) begin
      rows = pick(stream_state, 1, height - 1);
      frames_short++;
    end else if (ending < 88) begin
      rows = pick(stream_state, 0, height - 1);
      frames_cut_mid_row++;
    end else begin
      rows = height + pick(stream_state, 1, 2);
      frames_surplus++;
    end

    edge_last_row = rows - 1;
    for (int row = 0; row < rows; row++) begin
      edge_row = row;
      push_frame_row(row, 1'b1);
    end
    edge_last_row = -1;

    // An open row cut by the next frame start, mostly early enough that the
    // padded row ends right behind the row before it
    if (ending >= 70 && ending < 88)
      push_row(rows, chance(stream_state, 70) ? pick(stream_state, 1, 500) : pick(stream_state, 1, ROW_WIDTH - 1),
               1'b0, 1'b1);

    // Pixels without a frame start, discarded by the core
    if (!final_frame && chance(stream_state, 5)) begin
      push_row(0, pick(stream_state, 1, 700), chance(stream_state, 50), 1'b0);
      stray_runs++;
    end
    frames_made++;
  endfunction

  task automatic run_stream();
    while (frames_made < frames_wanted) begin
      while (send_queue.size() >= QUEUE_LOW)
        @(posedge readout_clk);
      make_frame(frames_made == frames_wanted - 1);
    end
    stream_done = 1'b1;
  endtask

  // The master holds each beat until it is taken. A readout reset resets the
  // master too, which drops the beat that it offers.
  always @(posedge readout_clk) begin : ingress_driver
    beat_t head;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      beats_taken++;
      if (offer.throttle)
        edge_throttle_left = EDGE_THROTTLE;
      if (!s_axis_tuser[1]) begin
        pixels_taken++;
        if (s_axis_tuser[0])
          frame_starts_taken++;
      end
      offer_busy = 1'b0;
    end
    if (!readout_rst_n) begin
      offer_busy = 1'b0;
    end else if (!offer_busy && send_queue.size() > 0) begin
      head = send_queue[0];
      if (head.gap > 0) begin
        head.gap = head.gap - 16'd1;
        send_queue[0] = head;
      end else begin
        offer      = send_queue.pop_front();
        offer_busy = 1'b1;
      end
    end
    s_axis_tvalid <= offer_busy;
    s_axis_tdata  <= offer.data;
    s_axis_tlast  <= offer.last;
    s_axis_tuser  <= offer.user;
  end

  // --------------------------------------------------------------------------
  // Egress back-pressure
  // --------------------------------------------------------------------------
  int     ready_mode      = 0;
  int     ready_left      = 0;
  int     ready_percent   = 100;
  int     burst_left      = 0;
  bit     burst_level     = 1'b1;
  bit     ready_free      = 1'b0;
  int     forced_percent  = 0;
  int     long_stalls     = 0;
  int     stall_run       = 0;
  int     longest_stall   = 0;
  longint output_beats    = 0;
  longint output_rows     = 0;
  longint flagged_rows    = 0;
  longint quiet_cycles    = 0;

  // The egress is held to a low rate while an edge frame's last two rows
  // come in and for a while after, so that the back end stops at the end of
  // the row before the last and starts the last row within a few steps of
  // its last read.
  function automatic logic next_ready();
    if (ready_free)
      return 1'b1;
    if (edge_throttle_left > 0) begin
      edge_throttle_left--;
      return chance(ready_state, 12);
    end
    if (forced_percent > 0)
      return chance(ready_state, forced_percent);
    if (ready_left == 0) begin
      ready_mode = pick(ready_state, 0, 99);
      if (ready_mode < 10) begin
        ready_mode = 0;
        ready_left = pick(ready_state, 200, 8000);
      end else if (ready_mode < 55) begin
        // Mostly below the input rate, so that the FIFO stays full and the
        // front end runs right behind the back end
        ready_mode    = 1;
        ready_left    = pick(ready_state, 1000, 15000);
        ready_percent = chance(ready_state, 80) ? pick(ready_state, 10, 40) : pick(ready_state, 40, 95);
      end else if (ready_mode < 70) begin
        ready_mode = 2;
        ready_left = pick(ready_state, 300, 6000);
        long_stalls++;
      end else begin
        ready_mode = 3;
        ready_left = pick(ready_state, 1000, 10000);
        burst_left = 0;
      end
    end
    ready_left--;
    case (ready_mode)
      1: return chance(ready_state, ready_percent);
      2: return 1'b0;
      3: begin
        if (burst_left == 0) begin
          burst_level = ~burst_level;
          burst_left  = burst_level ? pick(ready_state, 1, 12) : pick(ready_state, 1, 40);
        end
        burst_left--;
        return burst_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin : egress_monitor
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_beats++;
      quiet_cycles = 0;
      if (m_axis_tlast === 1'b1)
        output_rows++;
      if (m_axis_tlast === 1'b1 && m_axis_tuser[1] === 1'b1)
        flagged_rows++;
    end else begin
      quiet_cycles++;
    end
    if (m_axis_tready === 1'b0) begin
      stall_run++;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
    end else begin
      stall_run = 0;
    end
    m_axis_tready <= next_ready();
  end

  // --------------------------------------------------------------------------
  // Resets and the SRAM test
  // --------------------------------------------------------------------------
  bit events_stop    = 1'b0;
  bit events_idle    = 1'b1;
  int core_resets    = 0;
  int readout_resets = 0;
  int close_events   = 0;
  int tests_started  = 0;
  int tests_complete = 0;
  int tests_pulse    = 0;
  int tests_cut      = 0;
  int tests_late_cut = 0;
  int test_length    = 0;

  // A reset lasts at least RESET_MIN_NS, mostly close to it, and is placed at
  // a random point of both clock cycles.
  function automatic real reset_width();
    if (chance(event_state, 70))
      return RESET_MIN_NS + real'(pick(event_state, 0, 2000)) / 100.0;
    return RESET_MIN_NS + real'(pick(event_state, 0, 200000)) / 10.0;
  endfunction

  task automatic reset_pulse(bit core);
    real width;
    real start;
    width = reset_width();
    #(real'(pick(event_state, 0, 9999)) / 1000.0);
    settle_off_edges();
    start = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      core_resets++;
      height_known = 1'b0;
    end else begin
      readout_rst_n = 1'b0;
      s_axis_tvalid = 1'b0;
      readout_resets++;
    end
    // The traffic after the reset either goes on in mid-frame, so that its
    // pixels are discarded until a frame start, or starts afresh.
    if (chance(event_state, 50))
      send_queue.delete();
    #(width);
    settle_off_edges();
    if ($realtime - start < RESET_MIN_NS)
      $fatal(1, "RANDOM LOCKSTEP FAIL bench reset pulse of %0.3f ns", $realtime - start);
    if (core)
      core_rst_n = 1'b1;
    else
      readout_rst_n = 1'b1;
  endtask

  // mem_test_en is held for a random number of cycles: a pulse of a few
  // cycles, any point of the sequence, the cycles around the rise of
  // mem_test_done, or until mem_test_done and a little after.
  task automatic mem_test_pulse();
    int kind;
    int hold;
    int waited;
    kind = pick(event_state, 0, 99);
    @(posedge core_clk);
    mem_test_en <= 1'b1;
    tests_started++;
    if (kind < 20) begin
      hold = pick(event_state, 1, 8);
      tests_pulse++;
    end else if (kind < 45) begin
      hold = pick(event_state, 1, (test_length > 0 ? test_length : TEST_CYCLES) + 10);
      tests_cut++;
    end else if (kind < 65) begin
      hold = (test_length > 0 ? test_length : TEST_CYCLES) + pick(event_state, -12, 4);
      tests_late_cut++;
    end else begin
      hold = 0;
    end
    if (hold > 0) begin
      core_wait(hold);
    end else begin
      waited = 0;
      @(posedge core_clk);
      while (mem_test_done !== 1'b1) begin
        @(posedge core_clk);
        waited++;
        if (waited > TEST_TIMEOUT)
          $fatal(1, "RANDOM LOCKSTEP FAIL mem_test_done did not rise within %0d cycles", TEST_TIMEOUT);
      end
      if (test_length == 0)
        test_length = waited + 1;
      tests_complete++;
      core_wait(pick(event_state, 0, 60));
    end
    mem_test_en <= 1'b0;
    if (chance(event_state, 50))
      send_queue.delete();
  endtask

  task automatic run_events();
    int kind;
    forever begin
      // Events come mostly far apart, now and then in the first cycles
      // after the previous one
      if (chance(event_state, 25)) begin
        core_wait(pick(event_state, 0, 20));
        close_events++;
      end else begin
        core_wait(pick(event_state, 8000, 60000));
      end
      if (events_stop)
        break;
      events_idle = 1'b0;
      kind = pick(event_state, 0, 99);
      if (kind < 30)
        reset_pulse(1'b0);
      else if (kind < 55)
        reset_pulse(1'b1);
      else
        mem_test_pulse();
      events_idle = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Coverage probes
  // --------------------------------------------------------------------------
  // Top-down writes of a row made after the next row's first read, and the
  // writes of a row that is not last-tagged made while the read capture
  // already holds a last-tagged row's tag (a bubble's tag included): the new
  // row started within a few steps of the previous row's last read.
  longint close_writes = 0;
  longint late_writes  = 0;

  always @(posedge core_clk) begin : probes
    if (dut.u_design.u_topdown.step && dut.u_design.u_topdown.write_valid) begin
      if (dut.u_design.u_topdown.read_tag.valid &&
          dut.u_design.u_topdown.write_column < dut.u_design.u_topdown.read_tag.col)
        close_writes++;
      if (!dut.u_design.u_topdown.write_last && dut.u_design.u_topdown.read_tag.last_row)
        late_writes++;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  real run_limit_ns = 0.0;

  // Both resets are asserted twice, so that every synchronized reset net
  // falls once after time zero and the flops behind closed clock gates are
  // reset in a two-state simulator.
  task automatic power_on_reset();
    repeat (6) @(posedge readout_clk);
    #3.7;
    core_rst_n    = 1'b1;
    readout_rst_n = 1'b1;
    repeat (6) @(posedge readout_clk);
    settle_off_edges();
    core_rst_n    = 1'b0;
    readout_rst_n = 1'b0;
    #(RESET_MIN_NS + real'(pick(event_state, 0, 5000)) / 100.0);
    settle_off_edges();
    if (chance(event_state, 50)) begin
      readout_rst_n = 1'b1;
      #(real'(pick(event_state, 0, 3000)) / 100.0);
      settle_off_edges();
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(real'(pick(event_state, 0, 3000)) / 100.0);
      settle_off_edges();
      readout_rst_n = 1'b1;
    end
  endtask

  function automatic void report_stimulus();
    string heights;
    heights = "";
    for (int h = 0; h <= 16; h++)
      if (height_counts[h] > 0)
        heights = {heights, $sformatf(" %0d:%0d", h, height_counts[h])};
    $display("STIMULUS frames %0d (complete %0d, ended early %0d, cut in mid-row %0d, surplus rows %0d, top-down edge %0d), rows %0d (short %0d, long %0d), stray runs %0d",
             frames_made, frames_complete, frames_short, frames_cut_mid_row, frames_surplus, edge_frames,
             rows_made, rows_short, rows_long, stray_runs);
    $display("STIMULUS FRAME_HEIGHT staged per frame (16 for above 16):%s", heights);
    $display("STIMULUS configuration packets %0d, mid-frame groups %0d; ingress beats %0d, pixels %0d, frame starts %0d",
             config_packets, config_mid_frame, beats_taken, pixels_taken, frame_starts_taken);
    $display("STIMULUS readout resets %0d, core resets %0d, close events %0d; SRAM tests %0d (complete %0d, pulses %0d, cut %0d, cut near done %0d), test length %0d",
             readout_resets, core_resets, close_events, tests_started, tests_complete, tests_pulse,
             tests_cut, tests_late_cut, test_length);
    $display("STIMULUS egress long stalls %0d, longest stall %0d cycles; output rows %0d, flagged %0d; top-down writes under the next row's read %0d, under a last row's read %0d",
             long_stalls, longest_stall, output_rows, flagged_rows, close_writes, late_writes);
  endfunction

  task automatic judge();
    longint differences;
    differences = dut.core_differences + dut.readout_differences;
    report_stimulus();
    $display("RANDOM LOCKSTEP seed %0d: core_clk %0d cycles %0d beats, readout_clk %0d cycles %0d beats, %0d differences",
             seed, dut.core_cycles, dut.core_beats, dut.readout_cycles, dut.readout_beats, differences);
    if (differences != 0)
      $fatal(1, "RANDOM LOCKSTEP FAIL seed %0d: %0d differences", seed, differences);
    if (dut.core_beats == 0)
      $fatal(1, "RANDOM LOCKSTEP FAIL seed %0d: no output beat was compared", seed);
    $display("RANDOM LOCKSTEP PASS");
    $finish;
  endtask

  initial begin : main
    int unsigned value;
    real         phase_ps;

    if ($value$plusargs("seed=%d", value))
      seed = value;
    stream_state = seed_state(seed, 32'h5eed_0001);
    gap_state    = seed_state(seed, 32'h5eed_0002);
    ready_state  = seed_state(seed, 32'h5eed_0003);
    event_state  = seed_state(seed, 32'h5eed_0004);
    if ($value$plusargs("ready_seed=%d", value))
      ready_state = seed_state(value, 32'h5eed_0003);
    if ($value$plusargs("event_seed=%d", value))
      event_state = seed_state(value, 32'h5eed_0004);
    if ($value$plusargs("ready_percent=%d", value))
      forced_percent = int'(value);
    if ($value$plusargs("frames=%d", value))
      frames_wanted = int'(value);
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (!$value$plusargs("readout_period_ns=%f", readout_period))
      readout_period = 10.0;
    core_phase    = real'(pick(event_state, 0, $rtoi(core_period * 1000.0) - 1)) / 1000.0;
    readout_phase = real'(pick(event_state, 0, $rtoi(readout_period * 1000.0) - 1)) / 1000.0;
    if ($value$plusargs("core_phase_ns=%f", phase_ps))
      core_phase = phase_ps;
    if ($value$plusargs("readout_phase_ns=%f", phase_ps))
      readout_phase = phase_ps;
    run_limit_ns = 1.0e6 + real'(frames_wanted) * 4.0e5;
    $display("RANDOM LOCKSTEP seed %0d, %0d frames, core_clk %0.3f ns from %0.3f ns, readout_clk %0.3f ns from %0.3f ns",
             seed, frames_wanted, core_period, core_phase, readout_period, readout_phase);

    fork
      run_core_clock();
      run_readout_clock();
    join_none

    power_on_reset();
    fork
      run_stream();
      run_events();
    join_none

    // Drain: the stream has been taken, the events stop, the egress runs
    // free, and the run ends once the outputs have been quiet for a while.
    wait (stream_done);
    while (send_queue.size() > 0 || offer_busy)
      @(posedge readout_clk);
    events_stop = 1'b1;
    while (!events_idle)
      @(posedge core_clk);
    ready_free   = 1'b1;
    quiet_cycles = 0;
    while (quiet_cycles < QUIET_CYCLES)
      @(posedge core_clk);
    judge();
  end

  initial begin : watchdog
    #1.0;
    #(run_limit_ns);
    report_stimulus();
    $fatal(1, "RANDOM LOCKSTEP FAIL seed %0d: the run did not end within %0.0f ns", seed, run_limit_ns);
  end

endmodule
