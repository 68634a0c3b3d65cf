// ============================================================================
// activation.sv : counts of the cycles where a mutant's change acts
// ============================================================================

// Last tag of a beat assigned in the idle or load mode (last_row_constant)
module activation_last_row (
  input logic       clk,
  input logic       rst_n,
  input logic       assign_beat,
  input logic [2:0] mode,
  input logic       last_of_frame
);
  int count = 0;
  int last_beats = 0;

  always @(posedge clk) begin
    if (rst_n && assign_beat && last_of_frame) last_beats++;
    if (rst_n && assign_beat && last_of_frame && (mode == 3'd0 || mode == 3'd1)) begin
      if (count == 0) $display("ACTIVATION last_row_constant first at %0t, mode %0d", $time, mode);
      count++;
    end
  end

  final $display("ACTIVATION last_row_constant %0d of %0d beats of a last row", count, last_beats);
endmodule

// Relabel stage: a step without a record inside a label word
// (label_shift_gap), and a label write to bank 1 without a record write to
// bank 0 in the last stage (label_bank_stuck)
module activation_relabel #(
  parameter bit LAST = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       step,
  input logic       record_valid,
  input logic [3:0] arrival_digit,
  input logic       label_write_issue,
  input logic       label_write_bank,
  input logic       record_write_issue,
  input logic       record_write_bank
);
  int gaps = 0;
  int idle_steps = 0;
  int lone_writes = 0;
  int bank_writes = 0;

  always @(posedge clk) begin
    if (rst_n && step && !record_valid) idle_steps++;
    if (LAST && rst_n && step && label_write_issue && label_write_bank) bank_writes++;
    if (rst_n && step && !record_valid && arrival_digit != 4'd0) begin
      if (gaps == 0) $display("ACTIVATION label_shift_gap first at %0t in %m, digit %0d", $time, arrival_digit);
      gaps++;
    end
    if (LAST && rst_n && step && label_write_issue && label_write_bank &&
        !(record_write_issue && !record_write_bank)) begin
      if (lone_writes == 0) $display("ACTIVATION label_bank_stuck first at %0t in %m", $time);
      lone_writes++;
    end
  end

  final begin
    $display("ACTIVATION label_shift_gap %m %0d of %0d steps without a record", gaps, idle_steps);
    if (LAST) $display("ACTIVATION label_bank_stuck %m %0d of %0d label writes to bank 1", lone_writes, bank_writes);
  end
endmodule

bind step_control activation_last_row u_activation (
  .clk           (clk),
  .rst_n         (rst_n),
  .assign_beat   (assign_beat),
  .mode          (3'(mode)),
  .last_of_frame (last_of_frame)
);

bind relabel_stage activation_relabel #(.LAST(LAST)) u_activation (
  .clk                (clk),
  .rst_n              (rst_n),
  .step               (step),
  .record_valid       (in_record.valid),
  .arrival_digit      (arrival_digit),
  .label_write_issue  (label_write_issue),
  .label_write_bank   (label_write_bank),
  .record_write_issue (record_write_issue),
  .record_write_bank  (record_write_bank)
);
