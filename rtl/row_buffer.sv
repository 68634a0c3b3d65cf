// ============================================================================
// row_buffer.sv : one row of costs, forward vectors and phase
// ============================================================================

module row_buffer
  import samphire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Write side, from the forward pass
  input  logic                  write_fresh,
  input  cost_vec_t             write_cost,
  input  agg_vec_t              write_agg,
  input  logic [PHASE_BITS-1:0] write_p80,
  input  row_tag_t              write_tag,
  output logic                  row_written,
  output logic                  row_written_last,
  input  logic                  frame_end_mark,

  // Read side, on back-end steps
  input  logic                  step_early,
  input  logic                  read_early,
  output cost_vec_t             read_cost,
  output agg_vec_t              read_agg,
  output logic [PHASE_BITS-1:0] read_p80,
  output be_tag_t               read_tag,

  // SRAM test
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_pattern,
  input  logic                  bist_clear,
  input  logic                  bist_active,
  output logic [1:0]            bist_fail
);

  localparam int                  WORD_BITS    = 64;
  localparam int                  COST_VEC_BITS = WRAPS * COST_BITS;
  localparam int                  AGG_VEC_BITS  = WRAPS * AGG_BITS;
  localparam logic [COL_BITS-1:0] LAST_SLOT    = COL_BITS'(ROW_WIDTH - 1);

  // Word layout, west to east along the macro's data pins: p80 [11:0] by the
  // forward pass, costs [35:12] under the reverse pass in the channel, and
  // forward vectors [63:36] toward the decision unit.
  localparam int P80_LSB  = 0;
  localparam int COST_LSB = P80_LSB + PHASE_BITS;
  localparam int AGG_LSB  = COST_LSB + COST_VEC_BITS;

  typedef logic [WORD_BITS-1:0] word_t;

  // --------------------------------------------------------------------------
  // Steps and clock gate
  // --------------------------------------------------------------------------
  logic step;
  logic read;
  logic step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      read <= 1'b0;
    end else begin
      step <= step_early;
      read <= read_early;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------
  // A row is read from column 639 down to 0. Its slots run up or down by the
  // direction it was written in, and the next row starts on the slot that
  // this one ends on.
  logic [COL_BITS-1:0] read_slot;
  logic                read_direction;
  logic [COL_BITS-1:0] read_column;
  logic                read_row_end;

  assign read_row_end = (read_column == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot      <= LAST_SLOT;
      read_direction <= 1'b0;
      read_column    <= LAST_SLOT;
    end else if (read) begin
      if (read_row_end) begin
        read_direction <= ~read_direction;
        read_column    <= LAST_SLOT;
      end else begin
        read_slot   <= read_direction ? read_slot + COL_BITS'(1) : read_slot - COL_BITS'(1);
        read_column <= read_column - COL_BITS'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer and write buffer
  // --------------------------------------------------------------------------
  // A fresh word is written in the cycle after the forward pass produced it.
  // When its bank is being read, it waits one cycle in the write buffer, and
  // the next read is then in the other bank. The buffer has a clock gate of
  // its own, open only for such a word.
  logic [COL_BITS-1:0] write_slot;
  logic                write_direction;
  logic                write_row_end;
  word_t               fresh_word;
  logic                fresh_conflict;
  logic                fresh_direct;

  logic                buffer_valid;
  logic [COL_BITS-1:0] buffer_slot;
  word_t               buffer_word;
  logic                buffer_row_end;
  logic [2:0]          buffer_tag;
  logic [2:0]          fresh_tag;

  assign write_row_end  = write_direction ? (write_slot == '0) : (write_slot == LAST_SLOT);
  assign fresh_word     = {write_agg, write_cost, write_p80};
  assign fresh_tag      = write_tag;
  assign fresh_conflict = read & (read_slot[0] == write_slot[0]);
  assign fresh_direct   = write_fresh & ~fresh_conflict;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= '0;
      write_direction <= 1'b0;
    end else if (write_fresh) begin
      if (write_row_end) begin
        write_direction <= ~write_direction;
      end else begin
        write_slot <= write_direction ? write_slot - COL_BITS'(1) : write_slot + COL_BITS'(1);
      end
    end
  end

  logic buffer_load;
  logic buffer_clk;

  assign buffer_load = write_fresh & fresh_conflict;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load;
    end
  end

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_slot    <= '0;
      buffer_word    <= '0;
      buffer_row_end <= 1'b0;
      buffer_tag     <= '0;
    end else begin
      buffer_slot    <= write_slot;
      buffer_word    <= fresh_word;
      buffer_row_end <= write_row_end;
      buffer_tag     <= fresh_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------
  logic [1:0] bank_read;
  logic [1:0] bank_buffer;
  logic [1:0] bank_fresh;
  word_t      read_word [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_select
    assign bank_read[b]   = read & (read_slot[0] == 1'(b));
    assign bank_buffer[b] = buffer_valid & (buffer_slot[0] == 1'(b));
    assign bank_fresh[b]  = fresh_direct & (write_slot[0] == 1'(b));
  end

  sram_512x64 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bank_read[0] | bank_buffer[0] | bank_fresh[0]),
    .write        (~bank_read[0]),
    .addr         (bank_read[0] ? read_slot[9:1] : (bank_buffer[0] ? buffer_slot[9:1] : write_slot[9:1])),
    .wdata        (bank_buffer[0] ? buffer_word : fresh_word),
    .rdata        (read_word[0]),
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

  sram_512x64 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (bank_read[1] | bank_buffer[1] | bank_fresh[1]),
    .write        (~bank_read[1]),
    .addr         (bank_read[1] ? read_slot[9:1] : (bank_buffer[1] ? buffer_slot[9:1] : write_slot[9:1])),
    .wdata        (bank_buffer[1] ? buffer_word : fresh_word),
    .rdata        (read_word[1]),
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
  // Completed rows
  // --------------------------------------------------------------------------
  // Row tags {first, last, flag} are kept from the row's last write and taken
  // over at its first read, after which the next row may complete. A frame
  // end mark sets the last tag of the row already begun, for its remaining
  // reads and the bubbles after it.
  logic       written_end;
  logic [2:0] written_tag;
  logic [2:0] ready_tag;
  logic [2:0] row_tag;
  logic [2:0] read_row_tag;

  assign written_end = (buffer_valid & buffer_row_end) | (fresh_direct & write_row_end);
  assign written_tag = (buffer_valid & buffer_row_end) ? buffer_tag : fresh_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_written      <= 1'b0;
      row_written_last <= 1'b0;
      ready_tag        <= '0;
    end else begin
      row_written      <= written_end;
      row_written_last <= written_tag[1];
      if (written_end) begin
        ready_tag <= written_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------
  be_tag_t issue_tag;
  logic    issue_bank;
  be_tag_t capture_tag;
  logic    capture_bank;
  logic    read_row_begin;

  assign read_row_begin = (read_column == LAST_SLOT);
  assign read_row_tag   = (read & read_row_begin) ? ready_tag : row_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag <= '0;
    end else if (read && read_row_begin) begin
      row_tag <= ready_tag | {1'b0, frame_end_mark, 1'b0};
    end else if (frame_end_mark) begin
      row_tag[1] <= 1'b1;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tag    <= '0;
      issue_bank   <= 1'b0;
      capture_tag  <= '0;
      capture_bank <= 1'b0;
    end else begin
      issue_tag.valid     <= read;
      issue_tag.col       <= read_column;
      issue_tag.first_row <= read_row_tag[2];
      issue_tag.last_row  <= read_row_tag[1];
      issue_tag.row_flag  <= read_row_tag[0];
      issue_bank          <= read_slot[0];
      capture_tag         <= issue_tag;
      capture_bank        <= issue_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // Both banks are captured at every step with no logic in front; the bank
  // of the word is chosen after the capture.
  word_t capture [2];
  word_t selected;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture[0] <= '0;
      capture[1] <= '0;
    end else begin
      capture[0] <= read_word[0];
      capture[1] <= read_word[1];
    end
  end

  assign selected  = capture_bank ? capture[1] : capture[0];
  assign read_p80  = selected[P80_LSB +: PHASE_BITS];
  assign read_cost = selected[COST_LSB +: COST_VEC_BITS];
  assign read_agg  = selected[AGG_LSB +: AGG_VEC_BITS];
  assign read_tag  = capture_tag;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    bank_single_access : assert property (@(posedge clk) disable iff (!rst_n)
      32'(bank_read[b]) + 32'(bank_buffer[b]) + 32'(bank_fresh[b]) <= 1);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
