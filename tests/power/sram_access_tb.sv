// ============================================================================
// sram_access_tb.sv : SRAM access counts over a testbench run
// ============================================================================

`timescale 1ns / 1ps

module sram_access_tb;

  import samphire_model_pkg::RELABEL_STAGES;

  localparam int MACROS = 4 + 2 * RELABEL_STAGES;

  samphire_pue_tb bench ();

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic [MACROS-1:0] read;
  logic [MACROS-1:0] bist_enable;
  string             macro_name [MACROS];

  assign enable[0]      = bench.dut.u_row_buffer.u_bank0.u_macro.A_MEN;
  assign enable[1]      = bench.dut.u_row_buffer.u_bank1.u_macro.A_MEN;
  assign enable[2]      = bench.dut.u_topdown.u_bank0.u_macro.A_MEN;
  assign enable[3]      = bench.dut.u_topdown.u_bank1.u_macro.A_MEN;
  assign write[0]       = bench.dut.u_row_buffer.u_bank0.u_macro.A_WEN;
  assign write[1]       = bench.dut.u_row_buffer.u_bank1.u_macro.A_WEN;
  assign write[2]       = bench.dut.u_topdown.u_bank0.u_macro.A_WEN;
  assign write[3]       = bench.dut.u_topdown.u_bank1.u_macro.A_WEN;
  assign read[0]        = bench.dut.u_row_buffer.u_bank0.u_macro.A_REN;
  assign read[1]        = bench.dut.u_row_buffer.u_bank1.u_macro.A_REN;
  assign read[2]        = bench.dut.u_topdown.u_bank0.u_macro.A_REN;
  assign read[3]        = bench.dut.u_topdown.u_bank1.u_macro.A_REN;
  assign bist_enable[0] = bench.dut.u_row_buffer.u_bank0.u_macro.A_BIST_MEN;
  assign bist_enable[1] = bench.dut.u_row_buffer.u_bank1.u_macro.A_BIST_MEN;
  assign bist_enable[2] = bench.dut.u_topdown.u_bank0.u_macro.A_BIST_MEN;
  assign bist_enable[3] = bench.dut.u_topdown.u_bank1.u_macro.A_BIST_MEN;

  for (genvar s = 0; s < RELABEL_STAGES; s++) begin : g_stage_pins
    assign enable[4 + 2 * s]      = bench.dut.u_relabel[s].u_stage.u_bank0.u_macro.A_MEN;
    assign enable[5 + 2 * s]      = bench.dut.u_relabel[s].u_stage.u_bank1.u_macro.A_MEN;
    assign write[4 + 2 * s]       = bench.dut.u_relabel[s].u_stage.u_bank0.u_macro.A_WEN;
    assign write[5 + 2 * s]       = bench.dut.u_relabel[s].u_stage.u_bank1.u_macro.A_WEN;
    assign read[4 + 2 * s]        = bench.dut.u_relabel[s].u_stage.u_bank0.u_macro.A_REN;
    assign read[5 + 2 * s]        = bench.dut.u_relabel[s].u_stage.u_bank1.u_macro.A_REN;
    assign bist_enable[4 + 2 * s] = bench.dut.u_relabel[s].u_stage.u_bank0.u_macro.A_BIST_MEN;
    assign bist_enable[5 + 2 * s] = bench.dut.u_relabel[s].u_stage.u_bank1.u_macro.A_BIST_MEN;
  end

  initial begin
    macro_name[0] = "u_row_buffer.u_bank0";
    macro_name[1] = "u_row_buffer.u_bank1";
    macro_name[2] = "u_topdown.u_bank0";
    macro_name[3] = "u_topdown.u_bank1";
    for (int s = 0; s < RELABEL_STAGES; s++) begin
      macro_name[4 + 2 * s] = $sformatf("u_relabel[%0d].u_stage.u_bank0", s);
      macro_name[5 + 2 * s] = $sformatf("u_relabel[%0d].u_stage.u_bank1", s);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  longint cycles;
  longint enabled     [MACROS];
  longint writes      [MACROS];
  longint reads       [MACROS];
  longint bist_cycles [MACROS];
  longint used        [MACROS];
  longint first_row   [MACROS];
  longint frame_edge  [MACROS];
  longint last_write  [MACROS];

  initial begin
    cycles = 0;
    for (int m = 0; m < MACROS; m++) begin
      enabled[m]     = 0;
      writes[m]      = 0;
      reads[m]       = 0;
      bist_cycles[m] = 0;
      used[m]        = 0;
      first_row[m]   = 0;
      frame_edge[m]  = 0;
      last_write[m]  = 0;
    end
  end

  // The counters sample before the edge's updates, as the macros do.
  always @(posedge bench.core_clk) begin
    cycles <= cycles + 1;
    for (int m = 0; m < MACROS; m++) begin
      if (enable[m]) begin
        enabled[m] = enabled[m] + 1;
        if (write[m])
          writes[m] = writes[m] + 1;
        if (read[m])
          reads[m] = reads[m] + 1;
      end
      if (bist_enable[m])
        bist_cycles[m] = bist_cycles[m] + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Row buffer reads
  // --------------------------------------------------------------------------
  // A read is used when its word is captured with a valid tag, at the step
  // after the read.
  always @(posedge bench.core_clk) begin
    if (bench.dut.u_row_buffer.step && bench.dut.u_row_buffer.issue_tag.valid) begin
      used[int'(bench.dut.u_row_buffer.issue_bank)] = used[int'(bench.dut.u_row_buffer.issue_bank)] + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Top-down reads and writes
  // --------------------------------------------------------------------------
  // A read is used when the input stage takes it as the previous vector of a
  // valid pixel. On a frame's first row the vector is zeroed instead. A
  // write of a frame's last row is read back only by the next frame's first
  // row, which zeroes it.
  logic topdown_last_input;
  logic topdown_last_stage;

  always @(posedge bench.core_clk) begin
    if (bench.dut.u_topdown.step) begin
      if (bench.dut.u_topdown.read_tag.valid) begin
        if (bench.dut.u_topdown.read_tag.first_row)
          first_row[2 + int'(bench.dut.u_topdown.read_tag.col[0])] = first_row[2 + int'(bench.dut.u_topdown.read_tag.col[0])] + 1;
        else
          used[2 + int'(bench.dut.u_topdown.read_tag.col[0])] = used[2 + int'(bench.dut.u_topdown.read_tag.col[0])] + 1;
      end
      for (int b = 0; b < 2; b++) begin
        if (bench.dut.u_topdown.bank_write[b] && topdown_last_stage)
          last_write[2 + b] = last_write[2 + b] + 1;
      end
      topdown_last_input <= bench.dut.u_topdown.read_tag.last_row;
      topdown_last_stage <= topdown_last_input;
    end
  end

  // --------------------------------------------------------------------------
  // Relabel reads
  // --------------------------------------------------------------------------
  // Returned words enter the pair and label queues in read order, so the
  // bank of each is queued here beside them. A record pair is used when a
  // decision pops it. An upper-row label word is used unless the row opens
  // its frame, and a lower-row word unless the row ends it, since the vote
  // masks those neighbours.
  for (genvar s = 0; s < RELABEL_STAGES; s++) begin : g_stage_use
    localparam int STREAMS = (s == RELABEL_STAGES - 1) ? 2 : 1;
    int pair_banks [$];
    int word_banks [STREAMS][$];

    always @(posedge bench.core_clk) begin
      int bank;
      if (bench.dut.u_relabel[s].u_stage.step) begin
        if (bench.dut.u_relabel[s].u_stage.decide && bench.dut.u_relabel[s].u_stage.pair_pop && pair_banks.size() > 0) begin
          bank = pair_banks.pop_front();
          used[4 + 2 * s + bank] = used[4 + 2 * s + bank] + 1;
        end
        if (bench.dut.u_relabel[s].u_stage.record_return[1])
          pair_banks.push_back(int'(bench.dut.u_relabel[s].u_stage.record_return_bank[1]));
        for (int w = 0; w < STREAMS; w++) begin
          if (bench.dut.u_relabel[s].u_stage.decide && bench.dut.u_relabel[s].u_stage.word_pop && word_banks[w].size() > 0) begin
            bank = word_banks[w].pop_front();
            if (w == 0 && bench.dut.u_relabel[s].u_stage.ring_first[bench.dut.u_relabel[s].u_stage.compute_row])
              first_row[4 + 2 * s + bank] = first_row[4 + 2 * s + bank] + 1;
            else if (w == 1 && bench.dut.u_relabel[s].u_stage.compute_last)
              frame_edge[4 + 2 * s + bank] = frame_edge[4 + 2 * s + bank] + 1;
            else
              used[4 + 2 * s + bank] = used[4 + 2 * s + bank] + 1;
          end
          if (bench.dut.u_relabel[s].u_stage.word_return[w][1])
            word_banks[w].push_back(int'(bench.dut.u_relabel[s].u_stage.word_return_bank[w][1]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  final begin
    $display("SRAM core cycles %0d", cycles);
    // first and edge count the words that a step masks, read or not
    $display("SRAM %-32s %8s %8s %8s %8s %8s %8s %8s %8s", "macro", "enabled", "writes", "reads", "used",
             "unused", "first", "edge", "bist");
    for (int m = 0; m < MACROS; m++) begin
      $display("SRAM %-32s %8d %8d %8d %8d %8d %8d %8d %8d", macro_name[m], enabled[m], writes[m], reads[m], used[m],
               reads[m] - used[m], first_row[m], frame_edge[m], bist_cycles[m]);
    end
    for (int m = 2; m < 4; m++)
      $display("SRAM %-32s last-row writes %0d", macro_name[m], last_write[m]);
  end

endmodule
