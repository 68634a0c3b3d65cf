// ============================================================================
// samphire_model_pkg.sv : reference model of the unwrapping engine
// ============================================================================

`timescale 1ns / 1ps

package samphire_model_pkg;

  // --------------------------------------------------------------------------
  // Revision and geometry
  // --------------------------------------------------------------------------
  localparam bit ECO_REVISION = 1'b0;
  localparam bit A1_REVISION  = 1'b0;

  localparam int ROW_WIDTH      = 640;
  localparam int MIN_HEIGHT     = 4;
  localparam int RELABEL_STAGES = 3;
  localparam int WRAPS          = 4;
  localparam int COST_INVALID   = 63;
  localparam int COST_VALID_MAX = 62;
  localparam int AGG_MAX        = 127;
  localparam int DIST_SCALE     = 7495;

  typedef logic [WRAPS-1:0][5:0] cost_vec_t;
  typedef logic [WRAPS-1:0][6:0] agg_vec_t;

  // --------------------------------------------------------------------------
  // Configuration set
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]  penalty_h;
    logic [6:0]  penalty_v;
    logic [11:0] amp_floor;
    logic [8:0]  grade_medium;
    logic [8:0]  grade_high;
    logic [3:0]  vote_min;
    logic [9:0]  frame_height;
  } model_config_t;

  // AMP_FLOOR and VOTE_MIN from reset, base revision and A1
  localparam logic [11:0] AMP_FLOOR_BASE = 12'd64;
  localparam logic [11:0] AMP_FLOOR_A1   = 12'd96;
  localparam logic [3:0]  VOTE_MIN_BASE  = 4'd3;
  localparam logic [3:0]  VOTE_MIN_A1    = 4'd4;

  localparam model_config_t MODEL_CONFIG_RESET = '{
    penalty_h:    7'd12,
    penalty_v:    7'd12,
    amp_floor:    A1_REVISION ? AMP_FLOOR_A1 : AMP_FLOOR_BASE,
    grade_medium: 9'd16,
    grade_high:   9'd48,
    vote_min:     A1_REVISION ? VOTE_MIN_A1 : VOTE_MIN_BASE,
    frame_height: 10'd480
  };

  // Cases where the two revisions' reset values decide, counted by
  // compute_frame over the rows that leave in the last model run: pixels
  // that only one floor makes invalid, and votes of one stage that only one
  // threshold passes.
  int floor_band_pixels;
  int vote_band_pixels [RELABEL_STAGES];

  function automatic void clear_case_counts();
    floor_band_pixels = 0;
    for (int stage = 0; stage < RELABEL_STAGES; stage++)
      vote_band_pixels[stage] = 0;
  endfunction

  function automatic model_config_t config_write(model_config_t current, logic [7:0] address,
                                                 logic [31:0] data);
    model_config_t next;
    next = current;
    case (address)
      8'h00:   next.penalty_h    = data[6:0];
      8'h01:   next.penalty_v    = data[6:0];
      8'h02:   next.amp_floor    = data[11:0];
      8'h03:   next.grade_medium = data[8:0];
      8'h04:   next.grade_high   = data[8:0];
      8'h05:   next.vote_min     = data[3:0];
      8'h06:   next.frame_height = data[9:0];
      default: next = current;
    endcase
    return next;
  endfunction

  function automatic int effective_height(model_config_t set);
    return (int'(set.frame_height) < MIN_HEIGHT) ? MIN_HEIGHT : int'(set.frame_height);
  endfunction

  // --------------------------------------------------------------------------
  // Pixel arithmetic
  // --------------------------------------------------------------------------
  function automatic cost_vec_t pixel_costs(logic [11:0] p60, logic [11:0] p80, logic [11:0] amp,
                                            logic invalid);
    cost_vec_t costs;
    int        value;
    int        magnitude;
    int        cost;
    for (int k = 0; k < WRAPS; k++) begin
      value = (4 * int'(p60) - 3 * int'(p80) - 12288 * k) & 16383;
      if (value >= 8192)
        value = value - 16384;
      magnitude = (value < 0) ? -value : value;
      cost = (magnitude * int'(amp[11:4])) >> 13;
      if (cost > COST_VALID_MAX)
        cost = COST_VALID_MAX;
      costs[k] = invalid ? 6'(COST_INVALID) : 6'(cost);
    end
    return costs;
  endfunction

  function automatic agg_vec_t pass_step(agg_vec_t previous, cost_vec_t costs, int penalty);
    agg_vec_t next;
    int       low;
    int       carry;
    int       value;
    low = int'(previous[0]);
    for (int k = 1; k < WRAPS; k++)
      if (int'(previous[k]) < low)
        low = int'(previous[k]);
    for (int k = 0; k < WRAPS; k++) begin
      carry = int'(previous[k]) - low;
      if (carry > penalty)
        carry = penalty;
      value = int'(costs[k]) + carry;
      if (value > AGG_MAX)
        value = AGG_MAX;
      next[k] = 7'(value);
    end
    return next;
  endfunction

  function automatic logic [3:0] decide(agg_vec_t forward, agg_vec_t reverse, agg_vec_t topdown,
                                        int grade_medium, int grade_high, logic invalid);
    int         sum [WRAPS];
    int         best;
    int         second;
    int         margin;
    logic [1:0] grade;
    for (int k = 0; k < WRAPS; k++)
      sum[k] = int'(forward[k]) + int'(reverse[k]) + int'(topdown[k]);
    best = 0;
    for (int k = 1; k < WRAPS; k++)
      if (sum[k] < sum[best])
        best = k;
    second = 1 << 20;
    for (int k = 0; k < WRAPS; k++)
      if (k != best && sum[k] < second)
        second = sum[k];
    margin = second - sum[best];
    if (margin < grade_medium)
      grade = 2'd0;
    else if (margin < grade_high)
      grade = 2'd1;
    else
      grade = 2'd2;
    if (ECO_REVISION && invalid)
      grade = 2'd3;
    return {grade, 2'(best)};
  endfunction

  function automatic logic [13:0] distance_mm(logic [1:0] wrap, logic [11:0] p80);
    int unsigned phase;
    phase = {18'd0, wrap, p80};
    return 14'((phase * DIST_SCALE) >> 14);
  endfunction

  function automatic logic [31:0] output_word(logic [1:0] wrap, logic [1:0] grade,
                                              logic [11:0] p80);
    return {14'd0, grade, wrap, distance_mm(wrap, p80)};
  endfunction

  // --------------------------------------------------------------------------
  // Input row as taken by the front end
  // --------------------------------------------------------------------------
  class model_input_row;
    logic [11:0] p60 [ROW_WIDTH];
    logic [11:0] p80 [ROW_WIDTH];
    logic [11:0] amp [ROW_WIDTH];
    logic        sat [ROW_WIDTH];
    logic        pad [ROW_WIDTH];
    int          taken;
    int          held_pads;
    bit          flag;
    bit          last;
    real         stamp;
    real         last_stamp;

    function new(real first_stamp);
      for (int x = 0; x < ROW_WIDTH; x++) begin
        p60[x] = '0;
        p80[x] = '0;
        amp[x] = '0;
        sat[x] = 1'b0;
        pad[x] = 1'b1;
      end
      taken      = 0;
      held_pads  = 0;
      flag       = 1'b0;
      last       = 1'b0;
      stamp      = first_stamp;
      last_stamp = first_stamp;
    endfunction

    function void add(logic [39:0] data);
      p60[taken] = data[11:0];
      p80[taken] = data[23:12];
      amp[taken] = data[35:24];
      sat[taken] = data[36];
      pad[taken] = 1'b0;
      taken++;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expected output row
  // --------------------------------------------------------------------------
  class model_output_row;
    int          segment;
    int          frame;
    int          row;
    bit          first;
    bit          flag;
    real         stamp;
    real         last_stamp;
    int          held_pads;
    int          mem_test;
    model_config_t set;
    logic [31:0] data [ROW_WIDTH];

    function new();
      segment  = 0;
      frame    = 0;
      row      = 0;
      first    = 1'b0;
      flag     = 1'b0;
      stamp      = -1.0;
      last_stamp = -1.0;
      held_pads  = 0;
      mem_test   = -1;
      set      = MODEL_CONFIG_RESET;
      for (int x = 0; x < ROW_WIDTH; x++)
        data[x] = '0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Frame computation
  // --------------------------------------------------------------------------
  function automatic void compute_frame(model_input_row rows[$], model_config_t set, int keep_rows,
                                        int segment, int frame, ref model_output_row out[$]);
    int              height;
    int              size;
    int              index;
    int              vote_min;
    int              count [WRAPS];
    int              best;
    int              nx;
    int              ny;
    logic            invalid [];
    cost_vec_t       costs [];
    agg_vec_t        forward [];
    agg_vec_t        reverse [];
    agg_vec_t        topdown [];
    logic [1:0]      wrap [];
    logic [1:0]      grade [];
    logic [1:0]      next_wrap [];
    logic [1:0]      next_grade [];
    agg_vec_t        previous;
    logic [3:0]      label;
    model_output_row row_out;

    height = rows.size();
    size   = height * ROW_WIDTH;
    invalid    = new[size];
    costs      = new[size];
    forward    = new[size];
    reverse    = new[size];
    topdown    = new[size];
    wrap       = new[size];
    grade      = new[size];
    next_wrap  = new[size];
    next_grade = new[size];

    // costs
    for (int y = 0; y < height; y++)
      for (int x = 0; x < ROW_WIDTH; x++) begin
        index = y * ROW_WIDTH + x;
        invalid[index] = rows[y].pad[x] || rows[y].sat[x] || (rows[y].amp[x] < set.amp_floor);
        if (y < keep_rows && !rows[y].pad[x] && !rows[y].sat[x] && rows[y].amp[x] >= AMP_FLOOR_BASE &&
            rows[y].amp[x] < AMP_FLOOR_A1)
          floor_band_pixels++;
        costs[index] = pixel_costs(rows[y].p60[x], rows[y].p80[x], rows[y].amp[x], invalid[index]);
      end

    // forward and reverse passes
    for (int y = 0; y < height; y++) begin
      previous = '0;
      for (int x = 0; x < ROW_WIDTH; x++) begin
        index = y * ROW_WIDTH + x;
        if (!(ECO_REVISION && invalid[index]))
          previous = pass_step(previous, costs[index], int'(set.penalty_h));
        forward[index] = previous;
      end
      previous = '0;
      for (int x = ROW_WIDTH - 1; x >= 0; x--) begin
        index = y * ROW_WIDTH + x;
        if (!(ECO_REVISION && invalid[index]))
          previous = pass_step(previous, costs[index], int'(set.penalty_h));
        reverse[index] = previous;
      end
    end

    // top-down pass
    for (int x = 0; x < ROW_WIDTH; x++) begin
      previous = '0;
      for (int y = 0; y < height; y++) begin
        index = y * ROW_WIDTH + x;
        if (!(ECO_REVISION && invalid[index]))
          previous = pass_step(previous, costs[index], int'(set.penalty_v));
        topdown[index] = previous;
      end
    end

    // decision
    for (int i = 0; i < size; i++) begin
      label = decide(forward[i], reverse[i], topdown[i], int'(set.grade_medium),
                     int'(set.grade_high), invalid[i]);
      wrap[i]  = label[1:0];
      grade[i] = label[3:2];
    end

    // relabel stages
    vote_min = (set.vote_min == 4'd0) ? 1 : int'(set.vote_min);
    for (int stage = 0; stage < RELABEL_STAGES; stage++) begin
      for (int y = 0; y < height; y++)
        for (int x = 0; x < ROW_WIDTH; x++) begin
          index = y * ROW_WIDTH + x;
          next_wrap[index]  = wrap[index];
          next_grade[index] = grade[index];
          if (grade[index] == 2'd0) begin
            for (int k = 0; k < WRAPS; k++)
              count[k] = 0;
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++) begin
                ny = y + dy;
                nx = x + dx;
                if ((dx != 0 || dy != 0) && ny >= 0 && ny < height && nx >= 0 && nx < ROW_WIDTH)
                  if (grade[ny * ROW_WIDTH + nx] == 2'd1 || grade[ny * ROW_WIDTH + nx] == 2'd2)
                    count[wrap[ny * ROW_WIDTH + nx]]++;
              end
            best = 0;
            for (int k = 1; k < WRAPS; k++)
              if (count[k] > count[best])
                best = k;
            if (y < keep_rows && count[best] >= int'(VOTE_MIN_BASE) && count[best] < int'(VOTE_MIN_A1))
              vote_band_pixels[stage]++;
            if (count[best] >= vote_min) begin
              next_wrap[index]  = 2'(best);
              next_grade[index] = 2'd1;
            end
          end
        end
      wrap  = next_wrap;
      grade = next_grade;
    end

    // output beats
    for (int y = 0; y < keep_rows && y < height; y++) begin
      row_out = new();
      row_out.segment    = segment;
      row_out.frame      = frame;
      row_out.row        = y;
      row_out.first      = (y == 0);
      row_out.flag       = rows[y].flag;
      row_out.stamp      = rows[y].stamp;
      row_out.last_stamp = rows[y].last_stamp;
      row_out.held_pads  = rows[y].held_pads;
      row_out.set        = set;
      for (int x = 0; x < ROW_WIDTH; x++) begin
        index = y * ROW_WIDTH + x;
        row_out.data[x] = output_word(wrap[index], grade[index], rows[y].p80[x]);
      end
      out.push_back(row_out);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stream model: front end rules and frame bookkeeping
  // --------------------------------------------------------------------------
  class samphire_model;
    model_config_t   staging;
    model_config_t   frame_set;
    bit              discarding;
    bit              overlong;
    int              height;
    int              segment;
    int              frame_count;
    int              mem_test_count;
    int              pending_pads;
    int              kept_pixels;
    model_input_row  frame_rows [$];
    model_input_row  open_row;
    model_output_row out [$];
    real             open_pause;
    real             pause_end [$];
    real             pause_length [$];

    function new();
      staging        = MODEL_CONFIG_RESET;
      frame_set      = MODEL_CONFIG_RESET;
      discarding     = 1'b1;
      overlong       = 1'b0;
      height         = MIN_HEIGHT;
      segment        = 0;
      frame_count    = 0;
      mem_test_count = 0;
      pending_pads   = 0;
      kept_pixels    = 0;
      open_row       = null;
      open_pause     = 0.0;
    endfunction

    // Input time in which no pixel is kept, as the bench measures it. The
    // next kept pixel ends the pause and gives its end time.
    function void pause(real length);
      open_pause += length;
    endfunction

    // frame close
    function void close_frame(bit cut);
      int keep;
      keep = frame_rows.size();
      if (cut)
        keep = frame_rows.size() - RELABEL_STAGES;
      if (frame_rows.size() > 0)
        compute_frame(frame_rows, frame_set, keep, segment, frame_count, out);
      frame_count++;
      frame_rows.delete();
      open_row   = null;
      discarding = 1'b1;
      overlong   = 1'b0;
    endfunction

    function void complete_row();
      frame_rows.push_back(open_row);
      open_row = null;
      if (frame_rows.size() == height) begin
        frame_rows[$].last = 1'b1;
        close_frame(1'b0);
      end
    endfunction

    function void add_pixel(logic [39:0] data, logic last, real stamp);
      // The first row taken after a padding may leave late by the padding
      // time, so it carries the pad count for its latency bound. Paddings
      // that meet before one row (a short row, then a pad row) add up.
      if (open_row == null) begin
        open_row = new(stamp);
        open_row.held_pads = pending_pads;
        pending_pads = 0;
      end
      open_row.add(data);
      open_row.last_stamp = stamp;
      kept_pixels++;
      if (open_pause > 0.0) begin
        pause_end.push_back(stamp);
        pause_length.push_back(open_pause);
        open_pause = 0.0;
      end
      if (last) begin
        if (open_row.taken < ROW_WIDTH) begin
          pending_pads += ROW_WIDTH - open_row.taken;
          open_row.flag = 1'b1;
        end
        complete_row();
      end else if (open_row.taken == ROW_WIDTH) begin
        open_row.flag = 1'b1;
        complete_row();
        overlong = !discarding;
      end
    endfunction

    // an open frame ended by a readout reset or a memory test
    function void end_open_frame();
      model_input_row pad_row;
      if (discarding)
        return;
      if (open_row != null) begin
        pending_pads += ROW_WIDTH - open_row.taken;
        open_row.flag = 1'b1;
        open_row.last = 1'b1;
        frame_rows.push_back(open_row);
        open_row = null;
      end else if (frame_rows.size() > 0 && !frame_rows[$].last) begin
        pad_row = new(-1.0);
        pending_pads += ROW_WIDTH;
        pad_row.flag = 1'b1;
        pad_row.last = 1'b1;
        frame_rows.push_back(pad_row);
      end
      close_frame(1'b0);
    endfunction

    function void take_beat(logic [39:0] data, logic last, logic [1:0] user, real stamp);
      if (user[1]) begin
        staging = config_write(staging, data[39:32], data[31:0]);
        return;
      end
      if (user[0]) begin
        if (!discarding) begin
          if (open_row != null) begin
            pending_pads += ROW_WIDTH - open_row.taken;
            open_row.flag = 1'b1;
            open_row.last = 1'b1;
            frame_rows.push_back(open_row);
            open_row = null;
          end
          close_frame(1'b0);
        end
        frame_set  = staging;
        height     = effective_height(frame_set);
        discarding = 1'b0;
        overlong   = 1'b0;
        add_pixel(data, last, stamp);
        return;
      end
      if (discarding)
        return;
      if (overlong) begin
        if (last)
          overlong = 1'b0;
        return;
      end
      add_pixel(data, last, stamp);
    endfunction

    function void readout_reset();
      end_open_frame();
    endfunction

    // every row of the frames opened so far may leave after the test
    function void mem_test();
      end_open_frame();
      foreach (out[i])
        if (out[i].segment == segment && out[i].mem_test < 0)
          out[i].mem_test = mem_test_count;
      mem_test_count++;
    endfunction

    // rows that cannot have left before the reset are dropped
    function void core_reset();
      if (!discarding)
        close_frame(1'b1);
      staging      = MODEL_CONFIG_RESET;
      frame_set    = MODEL_CONFIG_RESET;
      discarding   = 1'b1;
      overlong     = 1'b0;
      pending_pads = 0;
      segment++;
    endfunction

    function void finish();
      if (!discarding)
        close_frame(1'b1);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Known answers
  // --------------------------------------------------------------------------
  function automatic string model_self_check();
    cost_vec_t       costs;
    agg_vec_t        step;
    logic [3:0]      label;
    model_config_t   set;
    model_input_row  rows [$];
    model_input_row  row;
    model_output_row out [$];
    logic [11:0]     p60;
    logic [11:0]     p80;

    // costs of a pixel whose true wrap is 2
    costs = pixel_costs(12'd2798, 12'd1000, 12'd4095, 1'b0);
    if (costs != {6'd62, 6'd0, 6'd62, 6'd62})
      return $sformatf("costs at full amplitude %h", costs);
    costs = pixel_costs(12'd2798, 12'd1000, 12'd256, 1'b0);
    if (costs != {6'd8, 6'd0, 6'd8, 6'd16})
      return $sformatf("costs at amplitude 256 %h", costs);
    costs = pixel_costs(12'd512, 12'd0, 12'd4095, 1'b0);
    if (costs != {6'd62, 6'd62, 6'd62, 6'd62})
      return $sformatf("costs at the largest residual %h", costs);
    costs = pixel_costs(12'd2798, 12'd1000, 12'd4095, 1'b1);
    if (costs != {6'd63, 6'd63, 6'd63, 6'd63})
      return $sformatf("costs of an invalid pixel %h", costs);

    // distance
    if (distance_mm(2'd3, 12'd4095) != 14'd7494)
      return "distance of wrap 3, p80 4095";
    if (distance_mm(2'd1, 12'd0) != 14'd1873)
      return "distance of wrap 1, p80 0";
    if (distance_mm(2'd2, 12'd1000) != 14'd4204)
      return "distance of wrap 2, p80 1000";

    // pass step
    step = pass_step({7'd127, 7'd50, 7'd3, 7'd10}, {6'd1, 6'd62, 6'd0, 6'd5}, 12);
    if (step != {7'd13, 7'd74, 7'd0, 7'd12})
      return $sformatf("step with penalty 12 %h", step);
    step = pass_step({7'd127, 7'd50, 7'd3, 7'd10}, {6'd1, 6'd62, 6'd0, 6'd5}, 0);
    if (step != {7'd1, 7'd62, 7'd0, 7'd5})
      return $sformatf("step with penalty 0 %h", step);
    step = pass_step({7'd0, 7'd127, 7'd0, 7'd0}, {6'd62, 6'd62, 6'd62, 6'd62}, 127);
    if (step != {7'd62, 7'd127, 7'd62, 7'd62})
      return $sformatf("step saturation %h", step);

    // decision: ties and grades
    label = decide({7'd40, 7'd12, 7'd12, 7'd30}, '0, '0, 16, 48, 1'b0);
    if (label != {2'd0, 2'd1})
      return $sformatf("decision on a tie %h", label);
    label = decide({7'd90, 7'd60, 7'd20, 7'd100}, '0, '0, 16, 48, 1'b0);
    if (label != {2'd1, 2'd1})
      return $sformatf("decision with margin 40 %h", label);
    label = decide({7'd90, 7'd60, 7'd20, 7'd100}, '0, '0, 16, 40, 1'b0);
    if (label != {2'd2, 2'd1})
      return $sformatf("decision with margin 40 at grade high 40 %h", label);

    // vote: one weak pixel among strong ones, penalties 0
    set = MODEL_CONFIG_RESET;
    set.penalty_h    = 7'd0;
    set.penalty_v    = 7'd0;
    set.amp_floor    = 12'd0;
    set.vote_min     = 4'd8;
    set.frame_height = 10'd4;
    for (int y = 0; y < 4; y++) begin
      row = new(0.0);
      for (int x = 0; x < ROW_WIDTH; x++) begin
        p80 = 12'(8 * x);
        p60 = 12'((3 * (8192 + int'(p80))) / 4);
        if ((x == 5 && y == 1) || (x == 0 && y == 0))
          row.add({4'd0, 12'd24, p80, 12'((3 * int'(p80)) / 4)});
        else
          row.add({4'd0, 12'd4095, p80, p60});
      end
      rows.push_back(row);
    end
    compute_frame(rows, set, 4, 0, 0, out);
    if (out[1].data[5] != output_word(2'd2, 2'd1, 12'd40))
      return $sformatf("relabel of an inner pixel %h", out[1].data[5]);
    if (out[0].data[0] != output_word(2'd0, 2'd0, 12'd0))
      return $sformatf("corner pixel below the vote %h", out[0].data[0]);
    if (out[2].data[6] != output_word(2'd2, 2'd2, 12'd48))
      return $sformatf("strong pixel %h", out[2].data[6]);
    out.delete();
    set.vote_min = 4'd3;
    compute_frame(rows, set, 4, 0, 0, out);
    if (out[0].data[0] != output_word(2'd2, 2'd1, 12'd0))
      return $sformatf("relabel of a corner pixel %h", out[0].data[0]);
    out.delete();
    set.vote_min = 4'd9;
    compute_frame(rows, set, 4, 0, 0, out);
    if (out[1].data[5] != output_word(2'd0, 2'd0, 12'd40))
      return $sformatf("vote above eight neighbours %h", out[1].data[5]);
    return "";
  endfunction

endpackage
