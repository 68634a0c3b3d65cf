// ============================================================================
// config_regs.sv : staging and frame configuration registers
// ============================================================================

module config_regs
  import samphire_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  config_data_t cfg_data,
  input  logic         frame_load,
  output config_t      frame_config
);

  config_t staged;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // Both banks share one gate, open on a configuration write or a frame load,
  // and keep their own load conditions behind it. One gate rather than two
  // leaves a root free on the clock spine of the west column.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_write | frame_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= CONFIG_RESET;
    end else if (cfg_write) begin
      case (cfg_addr)
        ADDR_PENALTY_H:    staged.penalty_h    <= cfg_data[6:0];
        ADDR_PENALTY_V:    staged.penalty_v    <= cfg_data[6:0];
        ADDR_AMP_FLOOR:    staged.amp_floor    <= cfg_data[11:0];
        ADDR_GRADE_MEDIUM: staged.grade_medium <= cfg_data[8:0];
        ADDR_GRADE_HIGH:   staged.grade_high   <= cfg_data[8:0];
        ADDR_VOTE_MIN:     staged.vote_min     <= cfg_data[3:0];
        ADDR_FRAME_HEIGHT: staged.frame_height <= cfg_data[9:0];
        default:           ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Frame set
  // --------------------------------------------------------------------------
  config_t loaded;

  // Clamp here so that every unit sees only usable values
  always_comb begin
    loaded = staged;
    if (staged.frame_height < 10'(MIN_HEIGHT)) begin
      loaded.frame_height = 10'(MIN_HEIGHT);
    end
    if (staged.vote_min == '0) begin
      loaded.vote_min = 4'd1;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_config <= CONFIG_RESET;
    end else if (frame_load) begin
      frame_config <= loaded;
    end
  end

endmodule
