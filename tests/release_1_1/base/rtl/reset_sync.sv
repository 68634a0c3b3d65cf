// ============================================================================
// reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Test bypass as one mux cell, so that synthesis cannot split the reset
  // path into gates that could glitch
  sg13g2_mux2_1 u_bypass (
    .X  (rst_out_n),
    .A0 (released),
    .A1 (rst_in_n),
    .S  (test_mode)
  );

endmodule
