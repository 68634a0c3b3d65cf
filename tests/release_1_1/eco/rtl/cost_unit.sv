// ============================================================================
// cost_unit.sv : wrap hypothesis costs from phase and amplitude
// ============================================================================

module cost_unit
  import samphire_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  step_early,
  input  logic [PHASE_BITS-1:0] p60,
  input  logic [PHASE_BITS-1:0] p80,
  input  logic [AMP_BITS-1:0]   amp,
  input  logic                  sat,
  input  logic                  pad,
  input  logic [AMP_BITS-1:0]   amp_floor,
  input  logic [TAG_BITS-1:0]   tag_in,
  output cost_vec_t             costs,
  output logic [PHASE_BITS-1:0] p80_out,
  output logic [TAG_BITS-1:0]   tag_out
);

  localparam int RESIDUAL_BITS = 14;
  localparam int WEIGHT_BITS   = 8;
  localparam int PRODUCT_BITS  = RESIDUAL_BITS + WEIGHT_BITS;
  localparam int SCALE_SHIFT   = 13;
  localparam int WRAP_OFFSET   = 12288;

  typedef logic [RESIDUAL_BITS-1:0] residual_t;

  // --------------------------------------------------------------------------
  // Step and clock gate
  // --------------------------------------------------------------------------
  logic step;
  logic step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= step_early;
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: residual magnitudes and validity
  // --------------------------------------------------------------------------
  residual_t             phase_difference;
  residual_t [WRAPS-1:0] residual;
  residual_t [WRAPS-1:0] magnitude;
  logic                  valid;

  assign phase_difference = {p60, 2'b00} - ({2'b00, p80} + {1'b0, p80, 1'b0});
  assign valid            = !sat && !pad && (amp >= amp_floor);

  for (genvar k = 0; k < WRAPS; k++) begin : g_residual
    assign residual[k]  = phase_difference - residual_t'(k * WRAP_OFFSET);
    assign magnitude[k] = residual[k][RESIDUAL_BITS-1] ? -residual[k] : residual[k];
  end

  // The residuals of the four wraps differ by multiples of 4096, so their
  // magnitudes share the lowest bit, which is registered once.
  logic [WRAPS-1:0][RESIDUAL_BITS-1:1] magnitude_high_q;
  logic                                magnitude_low_q;
  logic [WEIGHT_BITS-1:0]              weight_q;
  logic                                valid_q;
  logic [PHASE_BITS-1:0]               p80_q;
  logic [TAG_BITS-1:0]                 tag_q;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_high_q <= '0;
      magnitude_low_q  <= 1'b0;
      weight_q         <= '0;
      valid_q          <= 1'b0;
      p80_q            <= '0;
      tag_q            <= '0;
    end else begin
      for (int k = 0; k < WRAPS; k++) begin
        magnitude_high_q[k] <= magnitude[k][RESIDUAL_BITS-1:1];
      end
      magnitude_low_q  <= magnitude[0][0];
      weight_q         <= amp[AMP_BITS-1 -: WEIGHT_BITS];
      valid_q          <= valid;
      p80_q            <= pad ? '0 : p80;
      tag_q            <= tag_in;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: weighting, scaling and saturation
  // --------------------------------------------------------------------------
  cost_vec_t cost;

  // A scaled product above 62 starts at this product
  localparam logic [PRODUCT_BITS-1:0] SATURATION_PRODUCT = PRODUCT_BITS'(COST_MAX) << SCALE_SHIFT;

  for (genvar k = 0; k < WRAPS; k++) begin : g_cost
    logic [PRODUCT_BITS-1:0] product;

    assign product = {magnitude_high_q[k], magnitude_low_q} * weight_q;

    always_comb begin
      if (!valid_q) begin
        cost[k*COST_BITS +: COST_BITS] = COST_BITS'(COST_MAX);
      end else if (product >= SATURATION_PRODUCT) begin
        cost[k*COST_BITS +: COST_BITS] = COST_BITS'(COST_VALID_MAX);
      end else begin
        cost[k*COST_BITS +: COST_BITS] = product[SCALE_SHIFT +: COST_BITS];
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      costs   <= '0;
      p80_out <= '0;
      tag_out <= '0;
    end else begin
      costs   <= cost;
      p80_out <= p80_q;
      tag_out <= tag_q;
    end
  end

endmodule
