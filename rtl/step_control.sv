// ============================================================================
// step_control.sv : step enables, row assembly and row-buffer bookkeeping
// ============================================================================

module step_control
  import samphire_pkg::*;
#(
  parameter int DRAIN_STEPS = 768,
  parameter int DRAIN_FIRST = 64,
  parameter int WAIT_CLOCKS = 128,
  parameter int PAUSE_CLOCKS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Ingress FIFO read side
  input  logic [4:0]            beat_count,
  input  logic [BEAT_BITS-1:0]  beat_data,
  output logic                  beat_pop,
  input  logic                  readout_reset_seen,

  // Configuration
  output logic                  cfg_write,
  output logic [7:0]            cfg_addr,
  output config_data_t          cfg_data,
  output logic                  frame_load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               frame_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // Memory test
  input  logic                  test_hold,
  input  logic                  test_start,
  output logic                  test_drain,

  // Step enables, one cycle ahead
  output logic                  fe_step_early,
  output logic                  be_step_early,
  output logic                  be_read_early,

  // Pixel offered to the cost unit
  output logic [PHASE_BITS-1:0] pixel_p60,
  output logic [PHASE_BITS-1:0] pixel_p80,
  output logic [AMP_BITS-1:0]   pixel_amp,
  output logic                  pixel_sat,
  output logic                  pixel_pad,
  output fe_tag_t               pixel_tag,

  // Row buffer and egress status
  input  logic                  row_written,
  input  logic                  row_written_last,
  output logic                  frame_end_mark,
  input  logic                  egress_room,
  input  logic                  last_row_done
);

  localparam int           MIRROR_BITS = COST_LATENCY + 1;
  localparam int           CREDIT_BITS = 11;
  localparam logic [9:0]   LAST_COLUMN = 10'(ROW_WIDTH - 1);
  localparam int           DRAIN_BITS  = $clog2(DRAIN_STEPS + 1);
  localparam int           WAIT_BITS   = $clog2(WAIT_CLOCKS + 1);
  localparam int           PAUSE_BITS  = $clog2(PAUSE_CLOCKS + 1);

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_LOAD,
    MODE_FRAME,
    MODE_SKIP,
    MODE_PAD
  } mode_t;

  typedef enum logic [1:0] {
    FLAG_NONE,
    FLAG_ENDING,
    FLAG_COUNTING
  } flag_t;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat;
  logic                   spare_valid;
  logic [BEAT_BITS-1:0]   spare;

  mode_t                  mode;
  logic                   frame_open;
  logic                   pad_end;
  logic [9:0]             row_column;
  logic [ROW_BITS-1:0]    row_index;
  logic [ROW_BITS-1:0]    height;
  logic                   height_load;

  logic                   pixel_valid;
  logic                   inject;
  logic                   pixel_row_start;
  logic                   pixel_first_row;
  logic                   pixel_last_row;
  logic                   pixel_flag;

  logic [CREDIT_BITS-1:0] credit;
  logic [MIRROR_BITS-1:0] mirror;

  logic [9:0]             be_left;
  logic [DRAIN_BITS-1:0]  drain_left;
  logic [WAIT_BITS-1:0]   wait_count;
  logic [PAUSE_BITS-1:0]  pause_count;
  logic                   pause_seen;
  logic                   row_paused;
  logic                   ready;
  logic                   ready_last;
  logic [2:0]             last_pending;
  logic                   bubble_odd;
  logic                   row_unwritten;
  logic                   end_pending;

  logic [2:0]             last_inflight;
  flag_t                  flag_state;
  logic [2:0]             flag_count;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------
  logic                   beat_config;
  logic                   beat_start;
  logic                   beat_last;
  logic                   beat_pixel;

  assign beat_config = beat[BEAT_BITS-1];
  assign beat_start  = beat[BEAT_BITS-2];
  assign beat_last   = beat[TDATA_BITS];
  assign beat_pixel  = beat_valid & ~beat_config;

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------
  logic                   pixel_free;
  logic                   end_request;
  logic                   row_open;
  logic                   last_of_frame;
  logic                   column_last;

  logic                   take_config;
  logic                   drop_beat;
  logic                   assign_beat;
  logic                   assign_pad;
  logic                   start_load;
  mode_t                  mode_next;
  logic                   frame_open_next;
  logic                   pad_end_next;
  logic                   row_done;
  logic                   beat_taken;

  assign pixel_free    = ~pixel_valid | inject;
  assign end_request   = readout_reset_seen | test_start;
  assign row_open      = (row_column != '0);
  assign last_of_frame = (row_index == height - ROW_BITS'(1));
  assign column_last   = (row_column == LAST_COLUMN);

  always_comb begin
    take_config     = 1'b0;
    drop_beat       = 1'b0;
    assign_beat     = 1'b0;
    assign_pad      = 1'b0;
    start_load      = 1'b0;
    mode_next       = mode;
    frame_open_next = frame_open;
    pad_end_next    = pad_end;

    if (end_request) begin
      // End the open frame: finish its row, or add one pad row
      drop_beat = readout_reset_seen & beat_valid;
      if (row_open || mode == MODE_PAD) begin
        mode_next    = MODE_PAD;
        pad_end_next = 1'b1;
      end else if (frame_open) begin
        mode_next    = MODE_PAD;
        pad_end_next = 1'b1;
      end else begin
        mode_next = MODE_IDLE;
      end
    end else if (!test_hold) begin
      // Beats wait in the FIFO while the test holds the steps
      take_config = beat_valid & beat_config;
      case (mode)
        MODE_IDLE: begin
          if (beat_pixel && beat_start) begin
            start_load = pixel_free;
          end else begin
            drop_beat = beat_pixel;
          end
        end

        MODE_LOAD: begin
          assign_beat = 1'b1;
        end

        MODE_FRAME: begin
          if (beat_pixel && beat_start) begin
            if (row_open) begin
              mode_next    = MODE_PAD;
              pad_end_next = 1'b1;
            end else begin
              start_load = pixel_free;
            end
          end else if (beat_pixel) begin
            assign_beat = pixel_free;
          end
        end

        MODE_SKIP: begin
          if (beat_pixel && beat_start) begin
            start_load = pixel_free;
          end else if (beat_pixel) begin
            drop_beat = 1'b1;
            if (beat_last) begin
              mode_next = frame_open ? MODE_FRAME : MODE_IDLE;
            end
          end
        end

        MODE_PAD: begin
          assign_pad = pixel_free;
        end

        default: begin
          mode_next = MODE_IDLE;
        end
      endcase

      if (start_load) begin
        mode_next = MODE_LOAD;
      end

      // Row and frame ends of an assigned pixel
      if (assign_beat) begin
        if (mode == MODE_LOAD) begin
          frame_open_next = 1'b1;
          mode_next       = beat_last ? MODE_PAD : MODE_FRAME;
          pad_end_next    = 1'b0;
        end else if (column_last) begin
          if (last_of_frame) begin
            frame_open_next = 1'b0;
          end
          if (!beat_last) begin
            mode_next = MODE_SKIP;
          end else begin
            mode_next = last_of_frame ? MODE_IDLE : MODE_FRAME;
          end
        end else if (beat_last) begin
          mode_next    = MODE_PAD;
          pad_end_next = 1'b0;
        end
      end

      if (assign_pad && column_last) begin
        if (pad_end || last_of_frame) begin
          frame_open_next = 1'b0;
          mode_next       = MODE_IDLE;
        end else begin
          mode_next = MODE_FRAME;
        end
      end
    end
  end

  assign row_done   = (assign_beat | assign_pad) & column_last & (mode != MODE_LOAD);
  assign beat_taken = take_config | drop_beat | assign_beat;

  // A frame start with no row open ends a frame whose last row went in
  // without the last tag.
  logic frame_cut;

  assign frame_cut = start_load & frame_open;

  // --------------------------------------------------------------------------
  // Front-end step
  // --------------------------------------------------------------------------
  logic pixel_valid_next;
  logic inject_next;
  logic credit_ok;

  assign pixel_valid_next = (pixel_valid & ~inject) | assign_beat | assign_pad;
  assign credit_ok        = (credit > CREDIT_BITS'(inject));
  assign inject_next      = pixel_valid_next & credit_ok & ~test_hold;
  assign fe_step_early    = ~test_hold & (inject_next | (|mirror));

  // --------------------------------------------------------------------------
  // Back-end step
  // --------------------------------------------------------------------------
  logic row_active;
  logic can_step;
  logic flush;
  logic drain;
  logic drain_first;
  logic row_late;
  logic row_behind;
  logic row_begin;

  // The flush goes on while the front end writes the next row. If it
  // stopped there, the rows of a frame that ended before a short gap would
  // wait a whole row period for that row and miss the latency bound.
  assign flush         = (last_pending != '0);
  assign row_active    = (be_left != '0);
  assign can_step      = ~test_hold & egress_room;
  assign row_begin     = can_step & ~row_active & ready & ~bubble_odd;
  assign be_read_early = can_step & (row_active | (ready & ~bubble_odd));
  assign drain_first   = (drain_left > DRAIN_BITS'(DRAIN_STEPS - DRAIN_FIRST));
  assign row_late      = (wait_count == WAIT_BITS'(WAIT_CLOCKS));
  assign row_behind    = pause_seen | row_paused;
  assign drain         = (drain_left != '0) & (drain_first | row_late | row_behind);
  assign be_step_early = can_step & (row_active | ready | flush | drain);

  // --------------------------------------------------------------------------
  // FIFO pop
  // --------------------------------------------------------------------------
  // The pop depends on registers alone, because the FIFO's count logic
  // follows it in the same cycle. A spare register takes the popped beat
  // while the current one is still being decided.
  logic beat_free;
  logic spare_load;

  assign beat_pop   = ~readout_reset_seen & ~test_hold & (beat_count != '0) & ~spare_valid;
  assign beat_free  = ~beat_valid | beat_taken;
  assign spare_load = ~readout_reset_seen & ~beat_free & beat_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat        <= '0;
      spare_valid <= 1'b0;
    end else if (readout_reset_seen) begin
      beat_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (beat_free) begin
      beat_valid  <= spare_valid | beat_pop;
      beat        <= spare_valid ? spare : beat_data;
      spare_valid <= 1'b0;
    end else if (beat_pop) begin
      spare_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration beats and frame load
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write   <= 1'b0;
      frame_load  <= 1'b0;
      height_load <= 1'b0;
    end else begin
      cfg_write   <= take_config;
      frame_load  <= start_load;
      height_load <= frame_load;
    end
  end

  // --------------------------------------------------------------------------
  // Rarely loaded registers
  // --------------------------------------------------------------------------
  // The spare beat, the configuration beat and the frame height share one
  // clock gate, open when any of them loads, and keep their own load
  // conditions behind it. The enable is decoded from registers through the
  // row assembly logic, well inside the period.
  logic sparse_clk;

  clock_gate u_sparse_gate (
    .clk         (clk),
    .enable      (spare_load | take_config | height_load),
    .test_enable (scan_en),
    .gated_clk   (sparse_clk)
  );

  always_ff @(posedge sparse_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare    <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
      height   <= CONFIG_RESET.frame_height;
    end else begin
      if (spare_load) begin
        spare <= beat_data;
      end
      if (take_config) begin
        cfg_addr <= beat[39:32];
        cfg_data <= beat[CONFIG_DATA_BITS-1:0];
      end
      // The frame set changes one cycle after frame_load
      if (height_load) begin
        height <= frame_config.frame_height;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row assembly state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= MODE_IDLE;
      frame_open <= 1'b0;
      pad_end    <= 1'b0;
      row_column <= '0;
      row_index  <= '0;
    end else begin
      mode       <= mode_next;
      frame_open <= frame_open_next;
      pad_end    <= pad_end_next;
      if (assign_beat && mode == MODE_LOAD) begin
        row_index  <= '0;
        row_column <= 10'd1;
      end else if (row_done) begin
        row_index  <= row_index + ROW_BITS'(1);
        row_column <= '0;
      end else if (assign_beat || assign_pad) begin
        row_column <= row_column + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pixel register
  // --------------------------------------------------------------------------
  logic first_row_next;

  assign first_row_next = (mode == MODE_LOAD) | (row_index == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid     <= 1'b0;
      inject          <= 1'b0;
      pixel_p60       <= '0;
      pixel_p80       <= '0;
      pixel_amp       <= '0;
      pixel_sat       <= 1'b0;
      pixel_pad       <= 1'b0;
      pixel_row_start <= 1'b0;
      pixel_first_row <= 1'b0;
      pixel_last_row  <= 1'b0;
      pixel_flag      <= 1'b0;
    end else begin
      pixel_valid <= pixel_valid_next;
      inject      <= inject_next;
      if (assign_beat) begin
        pixel_p60       <= beat[11:0];
        pixel_p80       <= beat[23:12];
        pixel_amp       <= beat[35:24];
        pixel_sat       <= beat[36];
        pixel_pad       <= 1'b0;
        pixel_row_start <= (mode == MODE_LOAD) | ~row_open;
        pixel_first_row <= first_row_next;
        pixel_last_row  <= (mode != MODE_LOAD) & last_of_frame;
        pixel_flag      <= (mode != MODE_LOAD) & column_last & ~beat_last;
      end else if (assign_pad) begin
        pixel_p60       <= '0;
        pixel_p80       <= '0;
        pixel_amp       <= '0;
        pixel_sat       <= 1'b0;
        pixel_pad       <= 1'b1;
        pixel_row_start <= ~row_open;
        pixel_first_row <= first_row_next;
        pixel_last_row  <= pad_end | last_of_frame;
        pixel_flag      <= 1'b1;
      end
    end
  end

  assign pixel_tag.valid     = inject;
  assign pixel_tag.row_start = pixel_row_start;
  assign pixel_tag.first_row = pixel_first_row;
  assign pixel_tag.last_row  = pixel_last_row;
  assign pixel_tag.row_flag  = pixel_flag;

  // --------------------------------------------------------------------------
  // Slot credit and front-end occupancy
  // --------------------------------------------------------------------------
  // The credit counts the slots that the back end has read and the front end
  // has not yet refilled, so a pixel is injected only after its slot was read.
  // It takes each read and injection in the cycle after the decision, from
  // registers, and the check allows for the injection not yet taken.
  logic be_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_read <= 1'b0;
      credit  <= CREDIT_BITS'(ROW_WIDTH);
      mirror  <= '0;
    end else begin
      be_read <= be_read_early;
      credit  <= credit + CREDIT_BITS'(be_read) - CREDIT_BITS'(inject);
      if (fe_step_early) begin
        mirror <= {mirror[MIRROR_BITS-2:0], inject_next};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Back-end rows
  // --------------------------------------------------------------------------
  // Reads that follow bubbles come after an even number of them, which keeps
  // the top-down read and write in opposite banks.
  //
  // After the last read of a row the back end runs on with bubbles, so that
  // the row's tail passes the relabel stages within the latency bound
  // instead of waiting for the next row. The first DRAIN_FIRST bubbles run
  // at once. The rest run once the next row is behind the input's pace,
  // that is when the front end has waited PAUSE_CLOCKS clocks in a row for
  // a pixel of it, or else once the next row is WAIT_CLOCKS late, counted
  // from the last read. Under steady input the next row is ready before
  // either, and its steps carry the tail, so the bubbles in between would
  // only cost power.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left <= '0;
    end else if (be_read_early && be_left == 10'd1) begin
      drain_left <= DRAIN_BITS'(DRAIN_STEPS);
    end else if (be_step_early && !be_read_early && drain) begin
      drain_left <= drain_left - DRAIN_BITS'(1);
    end
  end

  // Pauses of the row taken in, and of the row taken but not yet written
  logic intake_idle;
  logic pause_now;

  assign intake_idle = frame_open & pixel_free & ~assign_beat & ~assign_pad & ~test_hold;
  assign pause_now   = (pause_count == PAUSE_BITS'(PAUSE_CLOCKS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_count <= '0;
      pause_seen  <= 1'b0;
      row_paused  <= 1'b0;
    end else begin
      if (!intake_idle) begin
        pause_count <= '0;
      end else if (!pause_now) begin
        pause_count <= pause_count + PAUSE_BITS'(1);
      end

      if (row_done) begin
        pause_seen <= 1'b0;
        row_paused <= pause_seen | pause_now;
      end else begin
        if (pause_now) begin
          pause_seen <= 1'b1;
        end
        if (row_written) begin
          row_paused <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (be_read_early) begin
      wait_count <= '0;
    end else if (!row_late) begin
      wait_count <= wait_count + WAIT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      be_left      <= '0;
      ready        <= 1'b0;
      ready_last   <= 1'b0;
      last_pending <= '0;
      bubble_odd   <= 1'b0;
    end else begin
      if (be_read_early) begin
        bubble_odd <= 1'b0;
        if (row_begin) begin
          be_left <= LAST_COLUMN;
        end else begin
          be_left <= be_left - 10'd1;
        end
      end else if (be_step_early) begin
        bubble_odd <= ~bubble_odd;
      end

      if (row_written) begin
        ready      <= 1'b1;
        ready_last <= row_written_last;
      end else if (row_begin) begin
        ready <= 1'b0;
      end

      last_pending <= last_pending + 3'(row_begin & ready_last) + 3'(frame_end_mark) - 3'(last_row_done);
    end
  end

  // --------------------------------------------------------------------------
  // Frame end without a last tag
  // --------------------------------------------------------------------------
  // The last row of a frame cut by a frame start is marked last once the back
  // end has begun it: the row buffer then sends the tag with the row's
  // remaining reads and the bubbles after it, and the flush carries the row
  // out. Before that the row is still being written or waits as ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_unwritten <= 1'b0;
      end_pending   <= 1'b0;
    end else begin
      if (row_done) begin
        row_unwritten <= 1'b1;
      end else if (row_written) begin
        row_unwritten <= 1'b0;
      end
      if (frame_cut) begin
        end_pending <= 1'b1;
      end else if (frame_end_mark) begin
        end_pending <= 1'b0;
      end
    end
  end

  assign frame_end_mark = end_pending & ~row_unwritten & ~ready;

  // --------------------------------------------------------------------------
  // Memory-test flagging
  // --------------------------------------------------------------------------
  // Rows leave flagged from a test start until the frame that was open has
  // been ended and every last-tagged row then in flight has left the egress.
  logic       assigned_last;
  logic [2:0] last_inflight_next;

  assign assigned_last      = assign_pad ? (pad_end | last_of_frame) : last_of_frame;
  assign last_inflight_next = last_inflight + 3'(row_done & assigned_last) + 3'(frame_cut) - 3'(last_row_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_inflight <= '0;
      flag_state   <= FLAG_NONE;
      flag_count   <= '0;
      test_drain    <= 1'b0;
    end else begin
      last_inflight <= last_inflight_next;
      if (test_start) begin
        flag_state <= FLAG_ENDING;
      end else begin
        case (flag_state)
          FLAG_ENDING: begin
            if (!test_hold && !frame_open && mode != MODE_PAD) begin
              flag_count <= last_inflight_next;
              flag_state <= (last_inflight_next == '0) ? FLAG_NONE : FLAG_COUNTING;
            end
          end
          FLAG_COUNTING: begin
            flag_count <= flag_count - 3'(last_row_done);
            if (flag_count == 3'(last_row_done)) begin
              flag_state <= FLAG_NONE;
            end
          end
          default: begin
            flag_state <= FLAG_NONE;
          end
        endcase
      end
      test_drain <= (flag_state != FLAG_NONE) | test_start;
    end
  end

endmodule
