// ============================================================================
// port_trace.sv : output port change trace for mutant comparison
// ============================================================================

module port_trace #(
  parameter int NUM_MACROS = 10
) (
  input logic                  core_clk,
  input logic                  readout_clk,
  input logic                  s_axis_tready,
  input logic                  m_axis_tvalid,
  input logic [31:0]           m_axis_tdata,
  input logic                  m_axis_tlast,
  input logic [1:0]            m_axis_tuser,
  input logic [7:0]            scan_out,
  input logic                  mem_test_done,
  input logic [NUM_MACROS-1:0] mem_test_fail
);

  // Core outputs
  logic [63:0] core_cycle = '0;
  logic [63:0] core_last;
  logic [63:0] core_now;

  assign core_now = 64'({m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser, scan_out, mem_test_done, mem_test_fail});

  always @(posedge core_clk) begin
    if (core_cycle == 0 || core_now != core_last) begin
      $display("PORT core %0d valid=%b data=%08h last=%b user=%0d scan=%02h done=%b fail=%0h",
               core_cycle, m_axis_tvalid, m_axis_tdata, m_axis_tlast, m_axis_tuser, scan_out,
               mem_test_done, mem_test_fail);
    end
    core_last  <= core_now;
    core_cycle <= core_cycle + 1;
  end

  // Readout output
  logic [63:0] readout_cycle = '0;
  logic        ready_last;

  always @(posedge readout_clk) begin
    if (readout_cycle == 0 || s_axis_tready != ready_last) begin
      $display("PORT readout %0d ready=%b", readout_cycle, s_axis_tready);
    end
    ready_last    <= s_axis_tready;
    readout_cycle <= readout_cycle + 1;
  end

endmodule

bind samphire_pue port_trace #(.NUM_MACROS(NUM_MACROS)) u_port_trace (.*);
