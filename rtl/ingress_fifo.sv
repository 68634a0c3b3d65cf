// ============================================================================
// ingress_fifo.sv : asynchronous ingress FIFO, 16 beats
// ============================================================================

module ingress_fifo
  import samphire_pkg::*;
(
  input  logic                  readout_clk,
  input  logic                  readout_rst_n,
  input  logic                  scan_en,
  input  logic                  core_reset_seen,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [TDATA_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [TUSER_BITS-1:0] s_axis_tuser,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  readout_reset_seen,
  input  logic                  beat_pop,
  output logic [4:0]            beat_count,
  output logic [BEAT_BITS-1:0]  beat_data
);

  localparam int DEPTH        = 16;
  localparam int POINTER_BITS = 5;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Storage is a packed array, because its entries have clocks of their own
  // and an unpacked one would be read as a memory with 16 write clocks.
  logic [DEPTH-1:0][BEAT_BITS-1:0] storage;
  pointer_t             write_gray;
  pointer_t             read_gray;

  // The top bit of a Gray pointer equals the top bit of the binary pointer,
  // so only the lower Gray bits have flops of their own.
  logic [POINTER_BITS-2:0] write_gray_low;
  logic [POINTER_BITS-2:0] read_gray_low;
  logic [POINTER_BITS-2:0] write_gray_next;
  logic [POINTER_BITS-2:0] read_gray_next;

  // --------------------------------------------------------------------------
  // Write side (readout_clk)
  // --------------------------------------------------------------------------
  pointer_t write_pointer;
  pointer_t read_gray_synced;
  pointer_t read_pointer_seen;
  pointer_t write_pointer_next;
  pointer_t write_fill_next;
  logic     push;

  assign push                   = s_axis_tvalid & s_axis_tready;
  assign write_pointer_next     = write_pointer + pointer_t'(push);
  assign write_fill_next        = write_pointer_next - read_pointer_seen;
  assign write_gray_next        = write_pointer_next[POINTER_BITS-2:0] ^ write_pointer_next[POINTER_BITS-1:1];
  assign write_gray             = {write_pointer[POINTER_BITS-1], write_gray_low};

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk   (readout_clk),
    .rst_n (readout_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // The third pointer stage is cleared with the rest, so a pointer that jumped
  // in the other domain's reset is held off until the clear has taken effect.
  always_ff @(posedge readout_clk or negedge readout_rst_n) begin
    if (!readout_rst_n) begin
      write_pointer     <= '0;
      write_gray_low    <= '0;
      read_pointer_seen <= '0;
      s_axis_tready     <= 1'b0;
    end else if (core_reset_seen) begin
      write_pointer     <= '0;
      write_gray_low    <= '0;
      read_pointer_seen <= '0;
      s_axis_tready     <= 1'b0;
    end else begin
      write_pointer     <= write_pointer_next;
      write_gray_low    <= write_gray_next;
      read_pointer_seen <= from_gray(read_gray_synced);
      s_axis_tready     <= (write_fill_next != pointer_t'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate an entry
  // --------------------------------------------------------------------------
  // An entry is clocked only on the beat that writes it. s_axis_tvalid meets
  // the entry's open flag, decoded from registers, in one gate ahead of the
  // clock gate, to keep the port within its two-gate input budget.
  //
  // The write data reaches only the group of four entries that holds the
  // write pointer and is forced low at the others. A stopped entry still
  // spends power on every change at its data pins, so this keeps the beats
  // from toggling the other twelve.
  localparam int GROUPS      = 4;
  localparam int GROUP_BITS  = 2;

  logic [BEAT_BITS-1:0] write_beat;
  logic [BEAT_BITS-1:0] group_beat [GROUPS];
  logic [GROUPS-1:0]    group_open;
  logic [DEPTH-1:0]     entry_open;
  logic [DEPTH-1:0]     entry_write;
  logic [DEPTH-1:0]     entry_clk;

  assign write_beat = {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_open[g] = s_axis_tready & (write_pointer[POINTER_BITS-2 -: GROUP_BITS] == GROUP_BITS'(g));
    assign group_beat[g] = write_beat & {BEAT_BITS{group_open[g]}};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_open[i]  = s_axis_tready & (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(i));
    assign entry_write[i] = s_axis_tvalid & entry_open[i];

    clock_gate u_entry_gate (
      .clk         (readout_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      storage[i] <= group_beat[i / (DEPTH / GROUPS)];
    end
  end

  // --------------------------------------------------------------------------
  // Read side (core_clk)
  // --------------------------------------------------------------------------
  pointer_t read_pointer;
  pointer_t write_gray_synced;
  pointer_t write_pointer_seen;
  pointer_t read_pointer_next;
  logic     pop;

  assign pop                     = beat_pop & (beat_count != '0);
  assign read_pointer_next       = read_pointer + pointer_t'(pop);
  assign read_gray_next          = read_pointer_next[POINTER_BITS-2:0] ^ read_pointer_next[POINTER_BITS-1:1];
  assign read_gray               = {read_pointer[POINTER_BITS-1], read_gray_low};

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer       <= '0;
      read_gray_low      <= '0;
      write_pointer_seen <= '0;
      beat_count         <= '0;
    end else if (readout_reset_seen) begin
      read_pointer       <= '0;
      read_gray_low      <= '0;
      write_pointer_seen <= '0;
      beat_count         <= '0;
    end else begin
      read_pointer       <= read_pointer_next;
      read_gray_low      <= read_gray_next;
      write_pointer_seen <= from_gray(write_gray_synced);
      beat_count         <= write_pointer_seen - read_pointer_next;
    end
  end

  // Storage to core read path, bounded by a maximum-delay constraint
  assign beat_data = storage[read_pointer[POINTER_BITS-2:0]];

endmodule
