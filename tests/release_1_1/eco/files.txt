rtl/samphire_pkg.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/sram_512x64.sv
rtl/sram_512x32.sv
rtl/ingress_fifo.sv
rtl/config_regs.sv
rtl/step_control.sv
rtl/cost_unit.sv
rtl/recurrence_step.sv
rtl/forward_pass.sv
rtl/row_buffer.sv
rtl/reverse_pass.sv
rtl/topdown_pass.sv
rtl/decision_unit.sv
rtl/relabel_vote.sv
rtl/relabel_stage.sv
rtl/egress.sv
rtl/mem_test.sv
rtl/samphire_pue.sv
