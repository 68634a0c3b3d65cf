// ============================================================================
// relabel_stage.sv : relabel of low-confidence pixels by neighbour vote
// ============================================================================

module relabel_stage
  import samphire_pkg::*;
#(
  parameter bit LAST = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       step_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t    frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  be_record_t in_record,
  output be_record_t out_record,

  // SRAM test
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [8:0] bist_addr,
  input  logic       bist_pattern,
  input  logic       bist_clear,
  input  logic       bist_active,
  output logic [1:0] bist_fail
);

  // A stored record is {p80, wrap, grade}, two to a word, the even column in
  // the low half. A label is {confident, wrap}, ten to a word, column 10k+i
  // in bits [3i+2:3i].
  localparam int         RECORD_BITS     = 16;
  localparam int         LABEL_BITS      = 3;
  localparam int         WORD_LABELS     = 10;
  localparam int         LABEL_WORD_BITS = LABEL_BITS * WORD_LABELS;
  localparam int         STREAMS         = LAST ? 2 : 1;
  localparam int         PAIR_DEPTH      = LAST ? 5 : 4;
  localparam int         PAIR_INDEX_BITS = LAST ? 3 : 2;
  localparam int         WORD_DEPTH      = 2;
  localparam int         FETCH_LEAD      = 10;
  localparam logic [9:0] LAST_COL        = COL_BITS'(ROW_WIDTH - 1);
  localparam logic [8:0] LAST_PAIR       = 9'(ROW_WIDTH / 2 - 1);
  localparam logic [5:0] LAST_WORD       = 6'(ROW_WIDTH / WORD_LABELS - 1);

  typedef logic [RECORD_BITS-1:0]     record_t;
  typedef logic [2*RECORD_BITS-1:0]   pair_t;
  typedef logic [LABEL_BITS-1:0]      label_t;
  typedef logic [LABEL_WORD_BITS-1:0] label_word_t;

  function automatic label_t label_of(input logic [3:0] wrap_grade);
    return {wrap_grade[1] ^ wrap_grade[0], wrap_grade[3:2]};
  endfunction

  // Window indexes past the twenty labels never occur. The explicit select
  // gives them zero, where an indexed read would give an undefined value.
  function automatic label_t label_at(input logic [2*LABEL_WORD_BITS-1:0] labels, input logic [4:0] index);
    label_t label;
    label = '0;
    for (int i = 0; i < 2 * WORD_LABELS; i++) begin
      if (index == 5'(i)) begin
        label = labels[LABEL_BITS*i +: LABEL_BITS];
      end
    end
    return label;
  endfunction

  // --------------------------------------------------------------------------
  // Step and clock gate
  // --------------------------------------------------------------------------
  logic step;
  logic step_clk;
  logic step_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= step_early;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // Reads are issued on even steps and writes on odd steps, so a read and a
  // write never meet in one bank.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_odd <= 1'b0;
    end else begin
      step_odd <= ~step_odd;
    end
  end

  // --------------------------------------------------------------------------
  // Arrival
  // --------------------------------------------------------------------------
  logic        row_start;
  logic [2:0]  in_row;
  logic [3:0]  in_digit;
  logic [5:0]  in_word;
  record_t     in_payload;
  label_t      in_label;
  logic        pair_done;
  logic        word_done;

  logic [2:0]  arrival_row;
  logic [3:0]  arrival_digit;
  logic [5:0]  arrival_word;
  record_t     pair_high;
  logic [26:0] label_shift;

  assign row_start  = in_record.valid & (in_record.col == LAST_COL);
  assign in_row     = row_start ? arrival_row + 3'd1 : arrival_row;
  assign in_digit   = (row_start | (arrival_digit == 4'd0)) ? 4'd9 : arrival_digit - 4'd1;
  assign in_word    = row_start ? LAST_WORD : arrival_word - 6'(arrival_digit == 4'd0);
  assign in_payload = {in_record.p80, in_record.wrap, in_record.grade};
  assign in_label   = label_of(in_payload[3:0]);
  assign pair_done  = in_record.valid & ~in_record.col[0];
  assign word_done  = in_record.valid & (in_digit == 4'd0);

  // Arrival bank, 56 bits here and 19 more in the next-stage kind
  logic arrival_clk;

  clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (step & in_record.valid),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_row   <= 3'd7;
      arrival_digit <= '0;
      arrival_word  <= '0;
      pair_high     <= '0;
      label_shift   <= '0;
    end else begin
      arrival_row   <= in_row;
      arrival_digit <= in_digit;
      arrival_word  <= in_word;
      pair_high     <= in_payload;
      label_shift   <= {label_shift[23:0], in_label};
    end
  end

  // --------------------------------------------------------------------------
  // Row tags, one entry per row in flight
  // --------------------------------------------------------------------------
  // A row also ends its frame when the next row opens a frame. The vote
  // threshold is kept with each row, because a stage may still be emitting
  // one frame when the next frame's first row arrives.
  logic [3:0] ring_first;
  logic [3:0] ring_last;
  logic [3:0] ring_learned;
  logic [3:0] ring_flag;
  logic [3:0] ring_threshold [4];
  logic [3:0] frame_vote_min;
  logic [3:0] row_vote_min;
  logic [3:0] row_threshold;

  assign row_vote_min  = in_record.first_row ? frame_config.vote_min : frame_vote_min;
  assign row_threshold = (row_vote_min == 4'd0) ? 4'd1 : row_vote_min;

  // Ring bank, 32 bits, clocked at row starts only
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (step & row_start),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_first     <= '0;
      ring_learned   <= '0;
      ring_flag      <= '0;
      frame_vote_min <= CONFIG_RESET.vote_min;
      for (int i = 0; i < 4; i++) begin
        ring_threshold[i] <= 4'd1;
      end
    end else begin
      if (in_record.first_row) begin
        frame_vote_min <= frame_config.vote_min;
      end
      for (int i = 0; i < 4; i++) begin
        if (in_row[1:0] == 2'(i)) begin
          ring_first[i]     <= in_record.first_row;
          ring_flag[i]      <= in_record.row_flag;
          ring_learned[i]   <= 1'b0;
          ring_threshold[i] <= row_threshold;
        end
        if (in_record.first_row & (in_row[1:0] == 2'(i + 1))) begin
          ring_learned[i] <= 1'b1;
        end
      end
    end
  end

  // The last tag of a frame cut by a frame start can come after the row's
  // first record, on its later records or the bubbles behind it, so these
  // bits are taken on any step that carries it.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_last <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if ((row_start | in_record.last_row) & (in_row[1:0] == 2'(i))) begin
          ring_last[i] <= in_record.last_row;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write buffers
  // --------------------------------------------------------------------------
  // A record pair is written on the first odd step after its even column
  // arrives, together with the label word that the same column completes.
  logic        record_write_pending;
  pair_t       record_write_word;
  logic [8:0]  record_write_address;
  logic        record_write_bank;
  logic [2:0]  record_write_row;
  logic        record_write_issue;
  logic        label_write_pending;
  label_word_t label_write_word;
  logic [8:0]  label_write_address;
  logic        label_write_bank;
  logic        label_write_last;
  logic        label_write_issue;
  logic [8:0]  pair_address;
  logic        pair_bank;
  logic [8:0]  word_address;
  logic        word_bank;

  assign record_write_issue = step_odd & record_write_pending;
  assign label_write_issue  = step_odd & label_write_pending;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write_pending <= 1'b0;
      label_write_pending  <= 1'b0;
    end else begin
      if (pair_done) begin
        record_write_pending <= 1'b1;
      end else if (record_write_issue) begin
        record_write_pending <= 1'b0;
      end
      if (word_done) begin
        label_write_pending <= 1'b1;
      end else if (label_write_issue) begin
        label_write_pending <= 1'b0;
      end
    end
  end

  // Record write bank, 45 bits (46 in the last stage)
  logic record_write_clk;

  clock_gate u_record_write_gate (
    .clk         (clk),
    .enable      (step & pair_done),
    .test_enable (scan_en),
    .gated_clk   (record_write_clk)
  );

  always_ff @(posedge record_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write_word    <= '0;
      record_write_address <= '0;
      record_write_bank    <= 1'b0;
      record_write_row     <= '0;
    end else begin
      record_write_word    <= {pair_high, in_payload};
      record_write_address <= pair_address;
      record_write_bank    <= pair_bank;
      record_write_row     <= in_row;
    end
  end

  // Label write bank, 41 bits
  logic label_write_clk;

  clock_gate u_label_write_gate (
    .clk         (clk),
    .enable      (step & word_done),
    .test_enable (scan_en),
    .gated_clk   (label_write_clk)
  );

  always_ff @(posedge label_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      label_write_word    <= '0;
      label_write_address <= '0;
      label_write_bank    <= 1'b0;
      label_write_last    <= 1'b0;
    end else begin
      label_write_word    <= {label_shift, in_label};
      label_write_address <= word_address;
      label_write_bank    <= word_bank;
      label_write_last    <= in_record.last_row;
    end
  end

  // --------------------------------------------------------------------------
  // Read requests and compute pointer, per kind of stage
  // --------------------------------------------------------------------------
  logic                 record_read_issue;
  logic                 record_read_bank;
  logic [8:0]           record_read_address;
  logic [STREAMS-1:0]   word_read_issue;
  logic [STREAMS-1:0]   word_read_bank;
  logic [STREAMS-1:0]   word_read_used;
  logic [8:0]           word_read_address [STREAMS];

  logic                    decide;
  logic [1:0]              compute_row;
  logic [9:0]              compute_col;
  logic                    compute_last;
  logic                    pair_shift;
  logic                    pair_pop;
  logic                    word_shift;
  logic                    word_pop;
  logic [4:0]              word_base;

  logic [2:0]              pair_count;
  logic [1:0]              word_count [STREAMS];
  logic [1:0]              record_return;
  logic [1:0]              word_return [STREAMS];

  // Window stage bank, 27 bits (36 in the next-stage kind), clocked only for
  // a column computed. The vote, the following stage and egress read a
  // record's fields only when it is valid, so the window, count and output
  // data of a step without a column are never used.
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step & decide),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  if (LAST) begin : g_last

    // ------------------------------------------------------------------------
    // Memory map of each bank
    // ------------------------------------------------------------------------
    // Records of rows with an even and an odd row count lie in two regions
    // of 160 words per bank, 0-159 and 256-415. Slot s of a region holds the
    // pair of columns 2p and 2p+1, with s = p when bit 1 of the row count is
    // 0 and s = 319 - p when it is 1, in bank s[0]. A row is read from pair 0
    // up while the row two later arrives from pair 319 down, so each arriving
    // pair lands in a slot that has already been read.
    //
    // Label words of four rows by row count modulo 4 (q) lie at
    // {q[1], 2'b11, q[0], k[5:1]}, 192-255 and 448-511, in bank
    // ~(k[0] ^ q[1]), the bank opposite to the record pair written with them.
    logic [8:0] arrival_slot;
    logic       record_write_row_end;

    assign arrival_slot = in_row[1] ? LAST_PAIR - 9'(in_record.col[9:1]) : 9'(in_record.col[9:1]);
    assign pair_address = {in_row[0], arrival_slot[8:1]};
    assign pair_bank    = arrival_slot[0];
    assign word_address = {in_row[1], 2'b11, in_row[0], in_word[5:1]};
    assign word_bank    = ~(in_word[0] ^ in_row[1]);

    always_ff @(posedge record_write_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_write_row_end <= 1'b0;
      end else begin
        record_write_row_end <= (in_record.col == '0);
      end
    end

    // ------------------------------------------------------------------------
    // Complete rows
    // ------------------------------------------------------------------------
    logic [2:0] written_row;
    logic [2:0] written_now;

    assign written_now = (record_write_issue & record_write_row_end) ? record_write_row : written_row;

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_row <= 3'd7;
      end else begin
        written_row <= written_now;
      end
    end

    // ------------------------------------------------------------------------
    // Row fetch
    // ------------------------------------------------------------------------
    // Row y is fetched once row y+1 is in memory, or once row y is when it
    // ends its frame. The fetch starts on the even step right after the last
    // write, which the slot reuse above needs: a later start lets the row two
    // later overwrite pairs that were not read yet.
    //
    // Each group of ten steps reads five record pairs on its even steps, in
    // banks alternating from pair to pair, and one label word of the upper
    // and of the lower row on even steps whose record pair lies in the other
    // bank: steps 0 and 6 when the row count is odd, 2 and 4 when it is even.
    logic       fetch_active;
    logic [1:0] fetch_row;
    logic [2:0] fetch_next;
    logic [9:0] fetch_phase;
    logic [3:0] fetch_digit;
    logic [5:0] fetch_group;
    logic [8:0] fetch_slot;
    logic [2:0] fetch_distance;
    logic       fetch_row_last;
    logic       fetch_ready;
    logic       fetch_free;
    logic       fetch_start;
    logic [1:0] upper_region;
    logic [1:0] lower_region;

    assign fetch_distance = written_now - fetch_next;
    assign fetch_row_last = ring_last[fetch_next[1:0]] | ring_learned[fetch_next[1:0]];
    assign fetch_ready    = ((fetch_distance != 3'd0) & ~fetch_distance[2]) | ((fetch_distance == 3'd0) & fetch_row_last);
    assign fetch_free     = ~fetch_active | (fetch_phase == LAST_COL);
    assign fetch_start    = step_odd & fetch_free & fetch_ready;

    assign upper_region = fetch_row - 2'd1;
    assign lower_region = fetch_row + 2'd1;

    assign record_read_issue    = fetch_active & ~fetch_phase[0];
    assign record_read_bank     = fetch_slot[0];
    assign record_read_address  = {fetch_row[0], fetch_slot[8:1]};
    assign word_read_issue[0]   = fetch_active & (fetch_digit == (fetch_row[0] ? 4'd0 : 4'd2));
    assign word_read_issue[1]   = fetch_active & (fetch_digit == (fetch_row[0] ? 4'd6 : 4'd4));
    assign word_read_bank[0]    = ~(fetch_group[0] ^ upper_region[1]);
    assign word_read_bank[1]    = ~(fetch_group[0] ^ lower_region[1]);
    assign word_read_address[0] = {upper_region[1], 2'b11, upper_region[0], fetch_group[5:1]};
    assign word_read_address[1] = {lower_region[1], 2'b11, lower_region[0], fetch_group[5:1]};

    // The vote masks the upper labels of a frame's first row and the lower
    // labels of its last row, so those words are not read from the banks.
    // The queues still take a word for each, which is never counted. Both
    // row tags are final when the fetch starts, since the fetch waits for
    // the row below unless the row ends its frame.
    assign word_read_used[0] = ~ring_first[fetch_row];
    assign word_read_used[1] = ~(ring_last[fetch_row] | ring_learned[fetch_row]);

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_active <= 1'b0;
        fetch_row    <= '0;
        fetch_next   <= '0;
        fetch_phase  <= '0;
        fetch_digit  <= '0;
        fetch_group  <= '0;
        fetch_slot   <= '0;
      end else if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_row    <= fetch_next[1:0];
        fetch_next   <= fetch_next + 3'd1;
        fetch_phase  <= '0;
        fetch_digit  <= '0;
        fetch_group  <= '0;
        fetch_slot   <= fetch_next[1] ? LAST_PAIR : 9'd0;
      end else if (fetch_active) begin
        fetch_active <= (fetch_phase != LAST_COL);
        fetch_phase  <= fetch_phase + 10'd1;
        fetch_digit  <= (fetch_digit == 4'd9) ? 4'd0 : fetch_digit + 4'd1;
        fetch_group  <= fetch_group + 6'(fetch_digit == 4'd9);
        if (~fetch_phase[0]) begin
          fetch_slot <= fetch_row[1] ? fetch_slot - 9'd1 : fetch_slot + 9'd1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Compute pointer
    // ------------------------------------------------------------------------
    // The row is computed from left to right, one column per step, starting
    // eleven steps after its fetch so that the label words are in.
    logic       compute_active;
    logic       compute_start;
    logic [1:0] row_count;
    logic [9:0] col_count;
    logic [3:0] digit_count;

    assign compute_start = fetch_active & (fetch_phase == 10'(FETCH_LEAD));

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        compute_active <= 1'b0;
        row_count      <= '0;
        col_count      <= '0;
        digit_count    <= '0;
      end else if (compute_start) begin
        compute_active <= 1'b1;
        row_count      <= fetch_row;
        col_count      <= '0;
        digit_count    <= '0;
      end else if (compute_active) begin
        compute_active <= (col_count != LAST_COL);
        col_count      <= col_count + 10'd1;
        digit_count    <= (digit_count == 4'd9) ? 4'd0 : digit_count + 4'd1;
      end
    end

    assign decide        = compute_active;
    assign compute_row   = row_count;
    assign compute_col   = col_count;
    assign compute_last  = ring_last[row_count] | ring_learned[row_count];
    assign pair_shift    = col_count[0] | (col_count == '0);
    assign pair_pop      = pair_shift & (col_count != LAST_COL);
    assign word_shift    = (digit_count == 4'd9) | (col_count == '0);
    assign word_pop      = word_shift & (col_count != LAST_COL);
    assign word_base     = (digit_count == 4'd9) ? 5'd8 : 5'd9 + 5'(digit_count);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // In this kind of stage the queue counts serve only these checks, so
    // synthesis removes them.
    /* verilator lint_off SYNCASYNCNET */
    no_early_compute : assert property (@(posedge step_clk) disable iff (!rst_n)
      compute_start |-> ~compute_active | (col_count == LAST_COL));
    pair_in_time : assert property (@(posedge step_clk) disable iff (!rst_n)
      decide & pair_pop |-> (pair_count != '0));
    upper_word_in_time : assert property (@(posedge step_clk) disable iff (!rst_n)
      decide & word_pop |-> (word_count[0] != '0));
    lower_word_in_time : assert property (@(posedge step_clk) disable iff (!rst_n)
      decide & word_pop |-> (word_count[1] != '0));
    pair_room : assert property (@(posedge step_clk) disable iff (!rst_n)
      record_return[1] & ~(decide & pair_pop) |-> (pair_count < 3'(PAIR_DEPTH)));
    /* verilator lint_on SYNCASYNCNET */

  end else begin : g_next

    // ------------------------------------------------------------------------
    // Memory map
    // ------------------------------------------------------------------------
    // Bank 0 holds one row of record pairs, pair p at address p. Bank 1 holds
    // the label words of four rows by row count modulo 4 (q), word k at
    // {q, k}. A pair is read on an even step before the next row's pair
    // overwrites it on an odd step.
    assign pair_address = 9'(in_record.col[9:1]);
    assign pair_bank    = 1'b0;
    assign word_address = {1'b0, in_row[1:0], in_word};
    assign word_bank    = 1'b1;

    // ------------------------------------------------------------------------
    // Arrival position and lower-row labels
    // ------------------------------------------------------------------------
    logic [9:0]              arrival_col;
    logic [3*LABEL_BITS-1:0] history;

    always_ff @(posedge arrival_clk or negedge rst_n) begin
      if (!rst_n) begin
        arrival_col <= '0;
        history     <= '0;
      end else begin
        arrival_col <= in_record.col;
        history     <= {history[2*LABEL_BITS-1:0], in_label};
      end
    end

    // ------------------------------------------------------------------------
    // Record and label prefetch
    // ------------------------------------------------------------------------
    logic [2:0] written_row;
    logic [8:0] written_pair;
    logic [2:0] read_row;
    logic [8:0] read_pair;
    logic       pair_written;
    logic [2:0] pair_outstanding;
    logic [1:0] word_row;
    logic [5:0] word_index;
    logic [1:0] word_region;
    logic [1:0] word_outstanding;

    assign pair_written     = (read_row == written_row) ? (read_pair >= written_pair) : (read_row != written_row + 3'd1);
    assign pair_outstanding = pair_count + 3'(record_return[0]) + 3'(record_return[1]);
    assign word_region      = word_row - 2'd1;
    assign word_outstanding = word_count[0] + 2'(word_return[0][0]) + 2'(word_return[0][1]);

    assign record_read_issue    = ~step_odd & pair_written & (pair_outstanding < 3'(PAIR_DEPTH));
    assign record_read_bank     = 1'b0;
    assign record_read_address  = read_pair;
    assign word_read_issue[0]   = ~step_odd & (word_outstanding < 2'(WORD_DEPTH));
    assign word_read_bank[0]    = 1'b1;
    assign word_read_address[0] = {1'b0, word_region, word_index};

    // The vote masks the upper labels of a frame's first row, so those words
    // are not read from the bank. A row's tag is in the ring before its upper
    // words are fetched, unless the row above ends its frame, and then the
    // row is a first row whatever the older entry says. A frame's last row
    // has no row below it in this kind of stage, so its label words are
    // never read and not written either.
    assign word_read_used[0] = ~ring_first[word_row];

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        written_row  <= 3'd7;
        written_pair <= '0;
        read_row     <= '0;
        read_pair    <= LAST_PAIR;
        word_row     <= '0;
        word_index   <= LAST_WORD;
      end else begin
        if (record_write_issue) begin
          written_row  <= record_write_row;
          written_pair <= record_write_address;
        end
        if (record_read_issue) begin
          read_row  <= read_row + 3'(read_pair == '0);
          read_pair <= (read_pair == '0) ? LAST_PAIR : read_pair - 9'd1;
        end
        if (word_read_issue[0]) begin
          word_row   <= word_row + 2'(word_index == '0);
          word_index <= (word_index == '0) ? LAST_WORD : word_index - 6'd1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Compute pointer
    // ------------------------------------------------------------------------
    // Pixel (x, y) is computed as soon as (x-1, y+1) has arrived, or (x-1, y)
    // when row y ends its frame, from right to left.
    logic [2:0]              row_count;
    logic [9:0]              col_count;
    logic [3:0]              digit_count;
    logic [2:0]              distance;
    logic                    row_last;
    logic                    col_reached;
    logic                    ready;
    logic                    available;
    logic                    newest_below;
    logic [3*LABEL_BITS-1:0] lower_history;
    logic [3*LABEL_BITS-1:0] window_history;

    assign distance    = arrival_row - row_count;
    assign row_last    = ring_last[row_count[1:0]] | ring_learned[row_count[1:0]];
    assign col_reached = (col_count == '0) ? (arrival_col == '0) : (arrival_col < col_count);
    assign ready       = row_last ? (((distance != 3'd0) & ~distance[2]) | ((distance == 3'd0) & col_reached))
                                  : ((distance[1] & ~distance[2]) | ((distance == 3'd1) & col_reached));
    assign available   = (~pair_pop | (pair_count != '0)) & (~word_pop | (word_count[0] != '0));

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_count   <= '0;
        col_count   <= LAST_COL;
        digit_count <= 4'd9;
      end else if (decide) begin
        row_count   <= row_count + 3'(col_count == '0);
        col_count   <= (col_count == '0) ? LAST_COL : col_count - 10'd1;
        digit_count <= (digit_count == 4'd0) ? 4'd9 : digit_count - 4'd1;
      end
    end

    // The newest arrival is (x-1, y+1) for every column but 0, which may be
    // computed a step late, after (639, y+2) has come in.
    assign newest_below = (arrival_row == row_count + 3'd1);

    assign decide        = ready & available;
    assign compute_row   = row_count[1:0];
    assign compute_col   = col_count;
    assign compute_last  = row_last;
    assign pair_shift    = ~col_count[0] | (col_count == LAST_COL);
    assign pair_pop      = pair_shift & (col_count != '0);
    assign word_shift    = (digit_count == 4'd0) | (col_count == LAST_COL);
    assign word_pop      = word_shift & (col_count != '0);
    assign word_base     = (digit_count == 4'd0) ? 5'd9 : 5'(digit_count) - 5'd1;
    assign lower_history = ((col_count == '0) & newest_below) ? {history[5:0], 3'b000} : history;

    // Window stage copy of the lower row's labels
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_history <= '0;
      end else begin
        window_history <= lower_history;
      end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // A last row that follows its own arrival, as a one-row frame does,
    // waits for its record reads, so only the other rows are held to this.
    /* verilator lint_off SYNCASYNCNET */
    data_in_time : assert property (@(posedge step_clk) disable iff (!rst_n)
      ready & ~(row_last & (distance == 3'd0)) |-> available);
    no_backlog : assert property (@(posedge step_clk) disable iff (!rst_n)
      decide & ~row_last & (col_count != '0) |-> (distance == 3'd1) & (arrival_col == col_count - 10'd1));
    read_before_overwrite : assert property (@(posedge step_clk) disable iff (!rst_n)
      record_write_issue & (record_write_row != read_row) |-> (record_write_address > read_pair));
    /* verilator lint_on SYNCASYNCNET */

  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic        bank_enable [2];
  logic        bank_write  [2];
  logic [8:0]  bank_address [2];
  logic [31:0] bank_wdata [2];
  logic [31:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                record_read_here;
    logic [STREAMS-1:0]  word_read_here;
    logic                record_write_here;
    logic                label_write_here;
    logic [8:0]          word_read_address_here;

    assign record_read_here  = record_read_issue & (record_read_bank == 1'(b));
    assign record_write_here = record_write_issue & (record_write_bank == 1'(b));
    assign label_write_here  = label_write_issue & (label_write_bank == 1'(b)) & (LAST | ~label_write_last);

    always_comb begin
      word_read_address_here = '0;
      for (int s = 0; s < STREAMS; s++) begin
        word_read_here[s] = word_read_issue[s] & word_read_used[s] & (word_read_bank[s] == 1'(b));
        if (word_read_here[s]) begin
          word_read_address_here = word_read_address[s];
        end
      end
    end

    assign bank_enable[b]  = step & (record_read_here | (|word_read_here) | record_write_here | label_write_here);
    assign bank_write[b]   = record_write_here | label_write_here;
    assign bank_address[b] = record_read_here  ? record_read_address
                           : record_write_here ? record_write_address
                           : label_write_here  ? label_write_address
                           :                     word_read_address_here;
    assign bank_wdata[b]   = record_write_here ? record_write_word : {2'b00, label_write_word};

    /* verilator lint_off SYNCASYNCNET */
    one_access : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({record_read_here, word_read_here, record_write_here, label_write_here}));
    /* verilator lint_on SYNCASYNCNET */
  end

  sram_512x32 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[0]),
    .write        (bank_write[0]),
    .addr         (bank_address[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail[0])
  );

  sram_512x32 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bank_enable[1]),
    .write        (bank_write[1]),
    .addr         (bank_address[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1]),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_active  (bist_active),
    .bist_fail    (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Read capture and return
  // --------------------------------------------------------------------------
  // The macro holds a read word until its next read, so the capture register
  // takes it on the next step however long the step is stalled, and it is
  // moved on one step later. A bank's capture register is clocked only at
  // the step after a read of that bank, the one step whose word is moved on.
  logic [31:0] capture [2];
  logic [1:0]  record_return_bank;
  logic [1:0]  word_return_bank [STREAMS];

  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic capture_due;
    logic capture_clk;

    always_comb begin
      capture_due = record_return[0] & (record_return_bank[0] == 1'(b));
      for (int s = 0; s < STREAMS; s++) begin
        capture_due = capture_due | (word_return[s][0] & (word_return_bank[s][0] == 1'(b)));
      end
    end

    // Capture bank, 32 bits
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (step & capture_due),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[b] <= '0;
      end else begin
        capture[b] <= bank_rdata[b];
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_return      <= '0;
      record_return_bank <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        word_return[s]      <= '0;
        word_return_bank[s] <= '0;
      end
    end else begin
      record_return      <= {record_return[0], record_read_issue};
      record_return_bank <= {record_return_bank[0], record_read_bank};
      for (int s = 0; s < STREAMS; s++) begin
        word_return[s]      <= {word_return[s][0], word_read_issue[s]};
        word_return_bank[s] <= {word_return_bank[s][0], word_read_bank[s]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record pair queue and window
  // --------------------------------------------------------------------------
  // The window holds the two pairs around the column computed next. It takes
  // a zero pair at a row's last column so that every column finds its
  // neighbours at the same place. Of the older pair it keeps the record next
  // to the newest pair and only the wrap and grade of the other record,
  // since the centre is never the outer record of the older pair.
  pair_t                      pair_queue [PAIR_DEPTH];
  logic [PAIR_INDEX_BITS-1:0] pair_head;
  logic [PAIR_INDEX_BITS-1:0] pair_tail;
  logic                       pair_push;
  pair_t                      pair_incoming;
  pair_t                      pair_newest;
  record_t                    pair_near;
  logic [3:0]                 pair_far;

  assign pair_push = record_return[1];

  // Head values past the last entry never occur. The explicit select gives
  // them zero, where an indexed read would give an undefined value.
  always_comb begin
    pair_incoming = '0;
    for (int i = 0; i < PAIR_DEPTH; i++) begin
      if (pair_pop && (pair_head == PAIR_INDEX_BITS'(i))) begin
        pair_incoming = pair_queue[i];
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_head  <= '0;
      pair_tail  <= '0;
      pair_count <= '0;
    end else begin
      if (pair_push) begin
        pair_tail <= (pair_tail == PAIR_INDEX_BITS'(PAIR_DEPTH - 1)) ? '0 : pair_tail + 1'b1;
      end
      if (decide & pair_pop) begin
        pair_head <= (pair_head == PAIR_INDEX_BITS'(PAIR_DEPTH - 1)) ? '0 : pair_head + 1'b1;
      end
      pair_count <= pair_count + 3'(pair_push) - 3'(decide & pair_pop);
    end
  end

  // One 32-bit bank per queue entry
  for (genvar i = 0; i < PAIR_DEPTH; i++) begin : g_pair_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (step & pair_push & (pair_tail == PAIR_INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_queue[i] <= '0;
      end else begin
        pair_queue[i] <= capture[record_return_bank[1]];
      end
    end
  end

  // Record window bank, 52 bits
  logic pair_window_clk;

  clock_gate u_pair_window_gate (
    .clk         (clk),
    .enable      (step & decide & pair_shift),
    .test_enable (scan_en),
    .gated_clk   (pair_window_clk)
  );

  always_ff @(posedge pair_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_newest <= '0;
      pair_near   <= '0;
      pair_far    <= '0;
    end else begin
      pair_newest <= pair_incoming;
      if (LAST) begin
        pair_near <= pair_newest[2*RECORD_BITS-1:RECORD_BITS];
        pair_far  <= pair_newest[3:0];
      end else begin
        pair_near <= pair_newest[RECORD_BITS-1:0];
        pair_far  <= pair_newest[RECORD_BITS+3:RECORD_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Label word queues and windows (0 upper row, 1 lower row)
  // --------------------------------------------------------------------------
  label_word_t word_queue [STREAMS][WORD_DEPTH];
  logic        word_head [STREAMS];
  logic        word_tail [STREAMS];
  label_word_t word_window [STREAMS][2];

  // Label window bank, 60 bits a stream, one gate for every stream
  logic word_window_clk;

  clock_gate u_word_window_gate (
    .clk         (clk),
    .enable      (step & decide & word_shift),
    .test_enable (scan_en),
    .gated_clk   (word_window_clk)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic        word_push;
    label_word_t word_incoming;

    assign word_push     = word_return[s][1];
    assign word_incoming = word_pop ? word_queue[s][word_head[s]] : '0;

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_head[s]  <= 1'b0;
        word_tail[s]  <= 1'b0;
        word_count[s] <= '0;
      end else begin
        if (word_push) begin
          word_tail[s] <= ~word_tail[s];
        end
        if (decide & word_pop) begin
          word_head[s] <= ~word_head[s];
        end
        word_count[s] <= word_count[s] + 2'(word_push) - 2'(decide & word_pop);
      end
    end

    // One 30-bit bank per queue entry
    for (genvar i = 0; i < WORD_DEPTH; i++) begin : g_word_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (step & word_push & (word_tail[s] == 1'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_queue[s][i] <= '0;
        end else begin
          word_queue[s][i] <= capture[word_return_bank[s][1]][LABEL_WORD_BITS-1:0];
        end
      end
    end

    always_ff @(posedge word_window_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_window[s][0] <= '0;
        word_window[s][1] <= '0;
      end else begin
        if (LAST) begin
          word_window[s][0] <= word_window[s][1];
          word_window[s][1] <= word_incoming;
        end else begin
          word_window[s][1] <= word_window[s][0];
          word_window[s][0] <= word_incoming;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------
  logic                    window_valid;
  logic [9:0]              window_col;
  logic                    window_pair_base;
  logic [4:0]              window_word_base;
  logic                    window_left;
  logic                    window_right;
  logic                    window_upper;
  logic                    window_lower;
  logic                    window_first;
  logic                    window_last;
  logic                    window_flag;
  logic [3:0]              window_threshold;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= decide;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_col       <= '0;
      window_pair_base <= 1'b0;
      window_word_base <= '0;
      window_left      <= 1'b0;
      window_right     <= 1'b0;
      window_upper     <= 1'b0;
      window_lower     <= 1'b0;
      window_first     <= 1'b0;
      window_last      <= 1'b0;
      window_flag      <= 1'b0;
      window_threshold <= 4'd1;
    end else begin
      window_col       <= compute_col;
      window_pair_base <= ~compute_col[0];
      window_word_base <= word_base;
      window_left      <= (compute_col != '0);
      window_right     <= (compute_col != LAST_COL);
      window_upper     <= ~ring_first[compute_row];
      window_lower     <= ~compute_last;
      window_first     <= ring_first[compute_row];
      window_last      <= ring_last[compute_row];
      window_flag      <= ring_flag[compute_row];
      window_threshold <= ring_threshold[compute_row];
    end
  end

  // --------------------------------------------------------------------------
  // Neighbours
  // --------------------------------------------------------------------------
  record_t                      window_records [4];
  logic [2*LABEL_WORD_BITS-1:0] window_labels [STREAMS];
  record_t                      center;
  label_t                       same_left;
  label_t                       same_right;
  label_t                       upper [3];
  label_t                       lower [3];
  logic [23:0]                  neighbour_labels;
  logic [7:0]                   neighbour_valid;

  // Columns rise from record 0 to record 3
  if (LAST) begin : g_records_rising
    assign window_records[0] = {(RECORD_BITS - 4)'(0), pair_far};
    assign window_records[1] = pair_near;
    assign window_records[2] = pair_newest[RECORD_BITS-1:0];
    assign window_records[3] = pair_newest[2*RECORD_BITS-1:RECORD_BITS];
  end else begin : g_records_falling
    assign window_records[0] = pair_newest[RECORD_BITS-1:0];
    assign window_records[1] = pair_newest[2*RECORD_BITS-1:RECORD_BITS];
    assign window_records[2] = pair_near;
    assign window_records[3] = {(RECORD_BITS - 4)'(0), pair_far};
  end

  // Label i of a stream's window lies in bits [3i+2:3i]
  for (genvar s = 0; s < STREAMS; s++) begin : g_window_labels
    assign window_labels[s] = {word_window[s][1], word_window[s][0]};
  end

  assign center     = window_records[2'(window_pair_base) + 2'd1];
  assign same_left  = label_of(window_records[2'(window_pair_base)][3:0]);
  assign same_right = label_of(window_records[2'(window_pair_base) + 2'd2][3:0]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      upper[k] = label_at(window_labels[0], window_word_base + 5'(k));
    end
  end

  if (LAST) begin : g_lower_window
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        lower[k] = label_at(window_labels[STREAMS-1], window_word_base + 5'(k));
      end
    end
  end else begin : g_lower_history
    for (genvar k = 0; k < 3; k++) begin : g_label
      assign lower[k] = g_next.window_history[LABEL_BITS*k +: LABEL_BITS];
    end
  end

  assign neighbour_labels = {lower[2], lower[1], lower[0], same_right, same_left, upper[2], upper[1], upper[0]};
  assign neighbour_valid  = {window_lower & window_right,
                             window_lower,
                             window_lower & window_left,
                             window_right,
                             window_left,
                             window_upper & window_right,
                             window_upper,
                             window_upper & window_left};

  // --------------------------------------------------------------------------
  // Vote and output
  // --------------------------------------------------------------------------
  logic                  count_valid;
  logic [9:0]            count_col;
  logic                  count_first;
  logic                  count_last;
  logic                  count_flag;
  logic [PHASE_BITS-1:0] count_p80;
  logic                  out_valid;
  logic [9:0]            out_col;
  logic                  out_first;
  logic                  out_last;
  logic                  out_flag;
  logic [PHASE_BITS-1:0] out_p80;
  logic [1:0]            vote_wrap;
  logic [1:0]            vote_grade;

  relabel_vote u_vote (
    .clk              (step_clk),
    .rst_n            (rst_n),
    .neighbour_labels (neighbour_labels),
    .neighbour_valid  (neighbour_valid),
    .center_wrap      (center[3:2]),
    .center_grade     (center[1:0]),
    .vote_threshold   (window_threshold),
    .vote_wrap        (vote_wrap),
    .vote_grade       (vote_grade)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      count_valid <= window_valid;
      out_valid   <= count_valid;
    end
  end

  // Count bank, 25 bits
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (step & window_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_col   <= '0;
      count_first <= 1'b0;
      count_last  <= 1'b0;
      count_flag  <= 1'b0;
      count_p80   <= '0;
    end else begin
      count_col   <= window_col;
      count_first <= window_first;
      count_last  <= window_last;
      count_flag  <= window_flag;
      count_p80   <= center[RECORD_BITS-1:4];
    end
  end

  // Output bank, 25 bits
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (step & count_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_col   <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_flag  <= 1'b0;
      out_p80   <= '0;
    end else begin
      out_col   <= count_col;
      out_first <= count_first;
      out_last  <= count_last;
      out_flag  <= count_flag;
      out_p80   <= count_p80;
    end
  end

  assign out_record.valid     = out_valid;
  assign out_record.col       = out_col;
  assign out_record.first_row = out_first;
  assign out_record.last_row  = out_last;
  assign out_record.row_flag  = out_flag;
  assign out_record.p80       = out_p80;
  assign out_record.wrap      = vote_wrap;
  assign out_record.grade     = vote_grade;

endmodule
