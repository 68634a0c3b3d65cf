// ============================================================================
// row_latency_tb.sv : latency of every output row of a bench run
// ============================================================================

`timescale 1ns / 1ps

module row_latency_tb;

  import samphire_model_pkg::*;

  samphire_pue_tb bench ();

  // --------------------------------------------------------------------------
  // Frame ends
  // --------------------------------------------------------------------------
  // Each readout reset with the last pixel taken before it, and each run of
  // pad pixels that the step control assigns, which the rows of a frame
  // ended without its last-row tag wait for.
  realtime last_taken = 0.0;
  realtime pad_first  = 0.0;
  realtime pad_last   = 0.0;
  int      pad_count  = 0;

  always @(posedge bench.readout_clk)
    if (bench.s_axis_tvalid && bench.s_axis_tready)
      last_taken = $realtime;

  always @(negedge bench.readout_rst_n)
    $display("EVENT readout reset at %0.1f ns, last pixel taken at %0.1f ns", $realtime, last_taken);

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_step_control.assign_pad) begin
      if (pad_count == 0)
        pad_first = $realtime;
      pad_last = $realtime;
      pad_count++;
    end else if (pad_count > 0) begin
      $display("EVENT %0d pad pixels assigned from %0.1f to %0.1f ns", pad_count, pad_first, pad_last);
      pad_count = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Event placement
  // --------------------------------------------------------------------------
  // The bench keeps its final placement of the readout resets and memory
  // tests local, so it is searched again here by the bench's own functions,
  // in the bench's order.
  function automatic void place_events(ref int placement []);
    samphire_model model;
    int            low;
    int            high;
    int            matched;
    int            best_matched;
    int            best_position;
    int            position;
    bit            placed;
    string         message;
    placement = new[bench.event_kind.size()];
    foreach (bench.event_kind[e])
      placement[e] = bench.event_index[e];
    foreach (bench.event_kind[e]) begin
      if (bench.event_kind[e] == bench.EVENT_CORE_RESET)
        continue;
      low  = bench.event_index[e] - bench.WINDOW_BEFORE;
      high = bench.event_index[e] + bench.WINDOW_AFTER;
      if (e > 0 && low < bench.event_index[e - 1])
        low = bench.event_index[e - 1];
      if (e + 1 < bench.event_kind.size() && high > bench.event_index[e + 1])
        high = bench.event_index[e + 1];
      if (low < 0)
        low = 0;
      if (high > bench.in_data.size())
        high = bench.in_data.size();
      best_matched  = -1;
      best_position = bench.event_index[e];
      placed        = 1'b0;
      for (int distance = 0; distance <= bench.WINDOW_BEFORE + bench.WINDOW_AFTER && !placed; distance++)
        for (int side = 0; side < 2 && !placed; side++) begin
          position = (side == 0) ? bench.event_index[e] - distance : bench.event_index[e] + distance;
          if (position < low || position > high || (side == 1 && distance == 0))
            continue;
          placement[e] = position;
          model = bench.run_model(placement);
          if (bench.compare_output(model, 1'b0, matched, message)) begin
            placed        = 1'b1;
            best_position = position;
          end else if (matched > best_matched) begin
            best_matched  = matched;
            best_position = position;
          end
        end
      placement[e] = best_position;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------
  // Rows are walked as the bench compares them: the model's rows of each
  // core reset segment against that segment's beats. A row is timed under
  // the bench's own rule, from its first pixel to its last beat.
  final begin : report
    samphire_model   model;
    model_output_row row;
    int              placement [];
    int              position;
    int              segment_end;
    int              r;
    int              rows;
    bit              stopped;
    real             latency;
    real             allowance;
    real             worst;
    real             plain_bound;

    place_events(placement);
    model = bench.run_model(placement);
    plain_bound = (3 + RELABEL_STAGES) * bench.row_period;
    $display("ROWS run %s, core_clk %0.3f ns, readout_clk %0.3f ns, row period %0.1f ns, bound %0.1f ns, (3 + R) row periods %0.1f ns",
             bench.test_name, bench.core_period, bench.readout_period, bench.row_period, bench.latency_bound,
             plain_bound);

    position = 0;
    r        = 0;
    rows     = 0;
    worst    = 0.0;
    for (int segment = 0; segment <= bench.core_resets; segment++) begin
      segment_end = position;
      while (segment_end < bench.out_data.size() && bench.out_segment[segment_end] == segment)
        segment_end++;
      while (r < model.out.size() && model.out[r].segment == segment) begin
        row     = model.out[r];
        stopped = 1'b0;
        for (int x = 0; x < ROW_WIDTH && !stopped; x++) begin
          if (position == segment_end)
            stopped = 1'b1;
          else
            position++;
        end
        if (!stopped && bench.latency_checks && row.stamp >= 0.0 && row.stamp >= bench.latency_start &&
            row.stamp < bench.latency_end) begin
          latency   = bench.out_time[position - 1] - row.stamp;
          allowance = real'(row.held_pads) * bench.core_period + bench.pause_allowance(model, r);
          if (latency - allowance > worst)
            worst = latency - allowance;
          rows++;
          $display("ROW frame %0d row %0d first %0.1f last %0.1f latency %0.1f allowance %0.1f",
                   row.frame, row.row, row.stamp, bench.out_time[position - 1], latency, allowance);
        end
        r++;
      end
    end
    $display("ROWS %0d timed, worst %0.1f ns without allowances", rows, worst);
  end

endmodule
