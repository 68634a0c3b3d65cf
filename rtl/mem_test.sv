// ============================================================================
// mem_test.sv : SRAM test controller on the macros' BIST ports
// ============================================================================

module mem_test #(
  parameter int NUM_MACROS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  mem_test_en,
  output logic                  mem_test_done,
  output logic [NUM_MACROS-1:0] mem_test_fail,

  output logic                  test_hold,
  output logic                  test_start,

  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic                  bist_pattern,
  output logic                  bist_clear,
  output logic                  bist_active,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // Idle cycles with both steps held before A_BIST_EN rises
  localparam int SETTLE_CYCLES = 4;

  // A read on this bus reaches the sticky flag of its wrapper four cycles
  // later: pair register, macro access, group compare and the flag itself.
  localparam int FAIL_LATENCY  = 4;

  // The exit needs three cycles (idle, A_BIST_EN low, idle) and must also
  // cover the last read's compare.
  localparam int LEAVE_CYCLES  = (FAIL_LATENCY > 3) ? FAIL_LATENCY : 3;

  localparam logic [8:0] LAST_ADDRESS = 9'h1ff;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    LEAVE,
    DONE
  } state_t;

  state_t     state;
  logic       enable_q;
  logic       enable_fell;
  logic [2:0] wait_count;
  logic [1:0] march_phase;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= mem_test_en;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // In IDLE with enable_q low every sequence register keeps its value (the
  // start pulse is already low there), so their clock stops until a test is
  // requested. The fail flags stay on the ungated clock, because they are
  // placed beside the macros along the whole block and a tree spanning them
  // would arrive late against the rest.
  logic active;
  logic test_clk;

  assign active = enable_q | (state != IDLE);

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // --------------------------------------------------------------------------
  // Pair register window
  // --------------------------------------------------------------------------
  // The bus above changes only on an edge of test_clk, and bist_active opens
  // the clock gates at the pairs one cycle after each such edge. A test that
  // has issued a command ends through LEAVE, which lasts until the last read
  // has reached the fail flags, so the pairs have drained before test_clk
  // stops. It runs on the free clock, because it must fall after test_clk
  // has stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= active;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // March phases: 0 write, 1 read, 2 write inverted, 3 read inverted
  logic [1:0] next_phase;
  logic [8:0] next_address;
  logic       march_last;

  assign march_last   = (march_phase == 2'd3) && (bist_addr == LAST_ADDRESS);
  assign next_address = bist_addr + 9'd1;
  assign next_phase   = (bist_addr == LAST_ADDRESS) ? march_phase + 2'd1 : march_phase;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      wait_count    <= '0;
      enable_fell   <= 1'b0;
      march_phase   <= '0;
      test_hold     <= 1'b0;
      test_start    <= 1'b0;
      mem_test_done <= 1'b0;
      bist_en       <= 1'b0;
      bist_men      <= 1'b0;
      bist_wen      <= 1'b0;
      bist_ren      <= 1'b0;
      bist_addr     <= '0;
      bist_pattern  <= 1'b0;
    end else begin
      test_start <= 1'b0;

      case (state)
        IDLE: begin
          if (enable_q) begin
            state       <= SETTLE;
            wait_count  <= '0;
            enable_fell <= 1'b0;
            march_phase <= '0;
            bist_addr   <= '0;
            test_hold   <= 1'b1;
            test_start  <= 1'b1;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (!enable_q) begin
            state     <= IDLE;
            test_hold <= 1'b0;
          end else if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            state   <= ENTER;
            bist_en <= 1'b1;
          end
        end

        ENTER: begin
          if (!enable_q) begin
            state      <= LEAVE;
            wait_count <= '0;
          end else begin
            state        <= MARCH;
            march_phase  <= '0;
            bist_men     <= 1'b1;
            bist_wen     <= 1'b1;
            bist_ren     <= 1'b0;
            bist_addr    <= '0;
            bist_pattern <= 1'b0;
          end
        end

        MARCH: begin
          if (!enable_q) begin
            enable_fell <= 1'b1;
          end
          if (march_last || !enable_q) begin
            state      <= LEAVE;
            wait_count <= '0;
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
          end else begin
            march_phase  <= next_phase;
            bist_addr    <= next_address;
            bist_wen     <= ~next_phase[0];
            bist_ren     <= next_phase[0];
            bist_pattern <= next_address[0] ^ next_phase[1];
          end
        end

        LEAVE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd0) begin
            bist_en <= 1'b0;
          end
          if (!enable_q) begin
            enable_fell <= 1'b1;
          end
          // A test cut short by a fall of mem_test_en ends without done, even
          // where the enable has risen again by the last cycle
          if (wait_count == 3'(LEAVE_CYCLES - 1)) begin
            if (enable_q && march_last && !enable_fell) begin
              state         <= DONE;
              mem_test_done <= 1'b1;
            end else begin
              state     <= IDLE;
              test_hold <= 1'b0;
            end
          end
        end

        DONE: begin
          if (!enable_q) begin
            state         <= IDLE;
            test_hold     <= 1'b0;
            mem_test_done <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Wrapper flags are cleared with the start pulse
  assign bist_clear = test_start;

  // --------------------------------------------------------------------------
  // Fail flags
  // --------------------------------------------------------------------------
  // Collected only from the march on, because a wrapper's flag from the last
  // test is still set until the clear has passed its register stage.
  logic collecting;

  assign collecting = (state == MARCH) || (state == LEAVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_test_fail <= '0;
    end else if (test_start) begin
      mem_test_fail <= '0;
    end else if (collecting) begin
      mem_test_fail <= mem_test_fail | bist_fail;
    end
  end

endmodule
