// ============================================================================
// egress.sv : distance conversion, output buffer and AXI4-Stream master
// ============================================================================

module egress
  import samphire_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_early,
  input  be_record_t  in_record,
  input  logic        test_drain,

  // To step control
  output logic        egress_room,
  output logic        last_row_done,

  // AXI4-Stream master
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser
);

  localparam int                  DEPTH        = 8;
  localparam int                  INDEX_BITS   = 3;
  localparam int                  SCALE_SHIFT  = 14;
  localparam int                  SCALED_BITS  = DIST_BITS + SCALE_SHIFT;
  localparam int                  ROOM_NEEDED  = 2;
  localparam logic [COL_BITS-1:0] LAST_COLUMN  = COL_BITS'(ROW_WIDTH - 1);

  typedef struct packed {
    logic [DIST_BITS-1:0] distance;
    logic [1:0]           wrap;
    logic [1:0]           grade;
    logic                 last;
    logic [1:0]           user;
  } entry_t;

  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [INDEX_BITS:0]   count_t;

  // --------------------------------------------------------------------------
  // Step and clock gates
  // --------------------------------------------------------------------------
  logic step;
  logic push;
  logic converted;
  logic push_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= 1'b0;
      converted <= 1'b0;
    end else begin
      step      <= step_early;
      converted <= push;
    end
  end

  assign push = step & in_record.valid;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  // --------------------------------------------------------------------------
  // Distance conversion
  // --------------------------------------------------------------------------
  // The product by 7495 is split as 7 x 1024 + 327 over two cycles, because
  // a single-cycle constant multiplier does not settle in the period. The
  // rest is kept from bit 10 up, because its lower bits meet only the zero
  // bits of the first term and never carry into the distance.
  logic [DIST_BITS-1:0]   unwrapped;
  logic [DIST_BITS+2:0]   times_seven;
  logic [DIST_BITS-2:0]   times_rest;
  logic                   row_end;
  logic [1:0]             pending_wrap;
  logic [1:0]             pending_grade;
  logic                   pending_last;
  logic [1:0]             pending_user;

  assign unwrapped = {in_record.wrap, in_record.p80};
  assign row_end   = (in_record.col == LAST_COLUMN);

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      times_seven   <= '0;
      times_rest    <= '0;
      pending_wrap  <= '0;
      pending_grade <= '0;
      pending_last  <= 1'b0;
      pending_user  <= '0;
    end else begin
      times_seven     <= (DIST_BITS+3)'(unwrapped) * (DIST_BITS+3)'(7);
      times_rest      <= (DIST_BITS-1)'(((DIST_BITS+9)'(unwrapped) * (DIST_BITS+9)'(DIST_SCALE - 7 * 1024)) >> 10);
      pending_wrap    <= in_record.wrap;
      pending_grade   <= in_record.grade;
      pending_last    <= row_end;
      pending_user[0] <= in_record.first_row & (in_record.col == '0);
      pending_user[1] <= row_end & (in_record.row_flag | test_drain);
    end
  end

  logic [SCALED_BITS-1:0] scaled;
  entry_t                 entry_in;

  assign scaled = {times_seven, 10'b0} + SCALED_BITS'({times_rest, 10'b0});

  assign entry_in.distance = DIST_BITS'(scaled >> SCALE_SHIFT);
  assign entry_in.wrap     = pending_wrap;
  assign entry_in.grade    = pending_grade;
  assign entry_in.last     = pending_last;
  assign entry_in.user     = pending_user;

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  // The count covers the conversion stage; a word becomes available the cycle
  // after its conversion. m_axis_tready reaches only the load enable of the
  // port registers and the pop flag. The read index and count take that pop
  // one cycle later, and the index in use adds the pending pop back in.
  entry_t entries [DEPTH];
  index_t write_index;
  index_t read_index;
  count_t count;
  logic   popped;
  index_t next_index;
  count_t available;
  logic   load;
  count_t count_next;

  assign next_index = read_index + index_t'(popped);
  assign available  = count - count_t'(popped) - count_t'(converted);
  assign load       = m_axis_tready | ~m_axis_tvalid;
  assign count_next = count + count_t'(push) - count_t'(popped);

  // Entries are clocked in pairs, each pair through its own gate, which is
  // open when the conversion stage delivers a word to one of the two.
  localparam int PAIRS = DEPTH / 2;

  logic [PAIRS-1:0] pair_clk;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (converted & (write_index[INDEX_BITS-1:1] == (INDEX_BITS-1)'(p))),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        entries[2*p]   <= '0;
        entries[2*p+1] <= '0;
      end else if (write_index[0]) begin
        entries[2*p+1] <= entry_in;
      end else begin
        entries[2*p] <= entry_in;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index   <= '0;
      read_index    <= '0;
      count         <= '0;
      popped        <= 1'b0;
      egress_room   <= 1'b0;
      last_row_done <= 1'b0;
    end else begin
      write_index   <= write_index + index_t'(converted);
      read_index    <= next_index;
      count         <= count_next;
      popped        <= load & (available != '0);
      egress_room   <= (count_t'(DEPTH) - count_next) >= count_t'(ROOM_NEEDED);
      last_row_done <= push & row_end & in_record.last_row;
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  entry_t head;

  assign head = entries[next_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= '0;
    end else if (load) begin
      m_axis_tvalid <= (available != '0);
      m_axis_tdata  <= {14'b0, head.grade, head.wrap, head.distance};
      m_axis_tlast  <= head.last;
      m_axis_tuser  <= head.user;
    end
  end

endmodule
