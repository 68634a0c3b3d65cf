#!/usr/bin/env bash
# ============================================================================
# prove_step_reset.sh : decision unit step reset, equivalence from reset
# ============================================================================
#
# The mutant's step register has no reset. It is equivalent from reset once
# three facts hold: the step enable is 0 for every register state while
# core_reset_n is low (proved below), core_reset_n stays low over at least one
# rising core_clk edge after each assertion while test_mode is 0 (the two
# flops of reset_sync), and step is the only register of the decision unit
# without an asynchronous reset, so every other one, and the clock gate's
# enable, is equal once that edge has passed.

set -u
tree=${1:?source tree with rtl/}
out=${2:?output folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

files=""
for name in samphire_pkg clock_gate sync_cell reset_sync sram_512x64 sram_512x32 ingress_fifo config_regs \
            step_control cost_unit recurrence_step forward_pass row_buffer reverse_pass topdown_pass \
            decision_unit relabel_vote relabel_stage egress mem_test samphire_pue; do
  files="$files $tree/rtl/$name.sv"
done

cat > "$out/step_reset.ys" <<SCRIPT
read_verilog -lib $root/tests/mutants/formal_boxes.v
read_slang --top samphire_pue --single-unit --ignore-timing --ignore-assertions -I$tree/rtl $files
hierarchy -top samphire_pue
proc
setattr -set keep 1 w:be_step_early w:core_reset_n w:u_decision_unit.step
opt_clean
tee -o $out/plain_registers.txt select -list t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dlatch %u n:\$driver\$u_decision_unit.* %i
async2sync
delete t:\$dff t:\$dffe t:sg13g2_* t:RM_IHPSG13_*
opt_clean
tee -o $out/enable_in_reset.txt sat -prove be_step_early 0 -set core_reset_n 0
tee -o $out/enable_out_of_reset.txt sat -prove be_step_early 0 -set core_reset_n 1
SCRIPT

yosys -q -s "$out/step_reset.ys" > "$out/yosys.log" 2>&1 || { tail -n 5 "$out/yosys.log"; echo "step reset proof: yosys failed"; exit 2; }

plain=$(sed 's#^samphire_pue/##' "$out/plain_registers.txt" | tr '\n' ' ')
in_reset=$(grep -c 'no model found: SUCCESS' "$out/enable_in_reset.txt")
out_of_reset=$(grep -c 'model found: FAIL' "$out/enable_out_of_reset.txt")
echo "decision unit registers without reset: ${plain:-none}"
echo "step enable 0 for every state in core reset: $([ "$in_reset" -eq 1 ] && echo proved || echo NOT proved)"
echo "step enable 1 reachable out of reset (the lemma is not vacuous): $([ "$out_of_reset" -eq 1 ] && echo yes || echo NO)"
[ "$in_reset" -eq 1 ] && [ "$out_of_reset" -eq 1 ]
