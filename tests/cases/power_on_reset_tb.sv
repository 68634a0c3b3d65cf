// ============================================================================
// power_on_reset_tb.sv : full frames after a reset held from time zero
// ============================================================================

`timescale 1ns / 1ps

module power_on_reset_tb;
  import samphire_pkg::TDATA_BITS;
  import samphire_pkg::TUSER_BITS;
  import samphire_model_pkg::*;

  localparam int NUM_MACROS = 10;
  localparam int ROWS       = 9;

  logic                  core_clk      = 1'b0;
  logic                  readout_clk   = 1'b0;
  logic                  core_rst_n    = 1'b0;
  logic                  readout_rst_n = 1'b0;
  logic                  s_axis_tvalid = 1'b0;
  logic                  s_axis_tready;
  logic [TDATA_BITS-1:0] s_axis_tdata  = '0;
  logic                  s_axis_tlast  = 1'b0;
  logic [TUSER_BITS-1:0] s_axis_tuser  = '0;
  logic                  m_axis_tvalid;
  logic [31:0]           m_axis_tdata;
  logic                  m_axis_tlast;
  logic [1:0]            m_axis_tuser;
  logic [7:0]            scan_out;
  logic                  mem_test_done;
  logic [NUM_MACROS-1:0] mem_test_fail;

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
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .mem_test_en   (1'b0),
    .mem_test_done (mem_test_done),
    .mem_test_fail (mem_test_fail)
  );

  initial forever begin
    #4.166 core_clk = 1'b1;
    #4.167 core_clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #5.0 readout_clk = ~readout_clk;
  end

  // --------------------------------------------------------------------------
  // Ingress and model
  // --------------------------------------------------------------------------
  samphire_model model = new();
  int unsigned   state = 1;
  int            frames = 3;
  bit            constant_data;
  bit            ingress_done = 1'b0;

  function automatic logic [TDATA_BITS-1:0] pixel();
    if (constant_data)
      return {4'd0, 12'd2000, 12'd1000, 12'd750};
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return {4'd0, 12'd64 + 12'(state[31:20] % 12'd4032), state[23:12], state[11:0]};
  endfunction

  task automatic offer(logic [TDATA_BITS-1:0] data, logic last, logic [TUSER_BITS-1:0] user);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= data;
    s_axis_tlast  <= last;
    s_axis_tuser  <= user;
    do @(posedge readout_clk); while (!s_axis_tready);
    model.take_beat(data, last, user, $realtime);
    s_axis_tvalid <= 1'b0;
  endtask

  // The reset is held from time zero, as at power-up. With +reset_edge it is
  // released once and asserted again first, which gives every synchronized
  // reset net a falling edge.
  initial begin : ingress
    void'($value$plusargs("frames=%d", frames));
    constant_data = $test$plusargs("constant");
    repeat (5) @(posedge readout_clk);
    if ($test$plusargs("reset_edge")) begin
      core_rst_n    = 1'b1;
      readout_rst_n = 1'b1;
      repeat (4) @(posedge readout_clk);
      core_rst_n    = 1'b0;
      readout_rst_n = 1'b0;
      repeat (5) @(posedge readout_clk);
    end
    #1.3 core_rst_n = 1'b1;
    #2.9 readout_rst_n = 1'b1;
    repeat (20) @(posedge readout_clk);

    // Frames of nine full rows back to back, each ended by the next start.
    // The last frame stays open. Its rows wait for the rows below them, as
    // after a pause, so only a prefix of them is checked.
    for (int frame = 0; frame <= frames; frame++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < ROW_WIDTH; column++) begin
          offer(pixel(), column == ROW_WIDTH - 1, {1'b0, row == 0 && column == 0});
        end
      end
    end
    ingress_done = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  logic [31:0] out_data [$];
  logic        out_last [$];
  logic [1:0]  out_user [$];

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1) begin
      out_data.push_back(m_axis_tdata);
      out_last.push_back(m_axis_tlast);
      out_user.push_back(m_axis_tuser);
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin : verdict
    int position;
    int errors;
    logic       want_last;
    logic [1:0] want_user;
    wait (ingress_done);
    repeat (40000) @(posedge core_clk);
    model.finish();
    position = 0;
    errors   = 0;
    foreach (model.out[r]) begin
      for (int x = 0; x < ROW_WIDTH; x++) begin
        want_last    = (x == ROW_WIDTH - 1);
        want_user[0] = model.out[r].first && x == 0;
        want_user[1] = model.out[r].flag && x == ROW_WIDTH - 1;
        if (position >= out_data.size()) begin
          if (model.out[r].frame < frames && errors++ == 0)
            $display("CASE missing beat %0d: frame %0d row %0d column %0d", position,
                     model.out[r].frame, model.out[r].row, x);
        end else if (out_data[position] !== model.out[r].data[x] || out_last[position] !== want_last ||
                     out_user[position] !== want_user) begin
          if (errors++ == 0)
            $display("CASE first differing beat %0d: frame %0d row %0d column %0d: expected %h last %b user %0d, got %h last %b user %0d",
                     position, model.out[r].frame, model.out[r].row, x, model.out[r].data[x], want_last,
                     want_user, out_data[position], out_last[position], out_user[position]);
        end
        position++;
      end
    end
    if (out_data.size() > position) begin
      $display("CASE %0d beats out, at most %0d expected", out_data.size(), position);
      errors++;
    end
    if (errors == 0) begin
      $display("CASE PASS: %0d beats equal to the model, %0d frames complete", out_data.size(), frames);
    end else begin
      $display("CASE FAIL: %0d differing beats", errors);
      $error("output differs from the model");
    end
    $finish;
  end

endmodule
