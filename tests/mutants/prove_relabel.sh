#!/usr/bin/env bash
# ============================================================================
# prove_relabel.sh : relabel stage mutant, equivalence from reset
# ============================================================================
#
# Usage: tests/mutants/prove_relabel.sh TREE PATCH OUT
# TREE holds a level's rtl/, PATCH mutates a copy of it. The patch may change
# the relabel stage and the parameters that the top gives it, nothing else.
# Two kinds of proof follow, all under free inputs with scan_en and
# test_mode at 0 and free macro read words. The whole top shows two input
# rules: the first stage takes a record on every step while a label word is
# open, and the last stage takes its records in column order. Each stage is
# then proved to give the same outputs and macro pins in both copies, the
# first and the last under their rule and the middle one under any input.

set -u
tree=$(cd "${1:?source tree with rtl/}" && pwd)
patch_file=$(cd "$(dirname "${2:?patch}")" && pwd)/$(basename "$2")
out=${3:?output folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)

top_modules="samphire_pkg clock_gate sync_cell reset_sync sram_512x64 sram_512x32 ingress_fifo config_regs
             step_control cost_unit recurrence_step forward_pass row_buffer reverse_pass topdown_pass
             decision_unit relabel_vote relabel_stage egress mem_test samphire_pue"
stage_modules="samphire_pkg clock_gate sram_512x32 relabel_vote relabel_stage"

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
mkdir -p "$out/original" "$out/mutant"
cp -r "$tree/rtl" "$out/original/"
cp -r "$tree/rtl" "$out/mutant/"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  -d "$out/mutant" -i "$patch_file" > "$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; echo "relabel proof: the patch does not apply"; exit 2; }

changed=$(diff -rq "$out/original/rtl" "$out/mutant/rtl" | sed -n 's#^Files .*/rtl/\([a-z0-9_]*\)\.sv and .*#\1#p' | tr '\n' ' ')
others=$(diff -rq "$out/original/rtl" "$out/mutant/rtl" | grep -vc '^Files .*\.sv and .* differ$')
outside=""
for name in $changed; do
  case " relabel_stage samphire_pue " in
    *" $name "*) ;;
    *) outside="$outside $name" ;;
  esac
done
echo "changed files: ${changed:-none}"
if [ -z "$changed" ] || [ -n "$outside" ] || [ "$others" -ne 0 ]; then
  echo "relabel proof: the patch must change only relabel_stage and samphire_pue"
  exit 2
fi

# ----------------------------------------------------------------------------
# Stage parameters as each top gives them
# ----------------------------------------------------------------------------
# Outside the parameter list of the relabel stages the two tops must be
# equal, so each stage of the mutated top is the mutated stage under the
# parameters read here.
stage_parameters() {
  awk '/^ *relabel_stage #\(/ { inside = 1; next } /^ *\) u_stage \(/ { inside = 0 } inside' "$1" | tr -s ' \n' ' '
}
without_parameters() {
  awk '/^ *relabel_stage #\(/ { inside = 1 } /^ *\) u_stage \(/ { inside = 0; next } !inside' "$1"
}
if ! cmp -s <(without_parameters "$out/original/rtl/samphire_pue.sv") <(without_parameters "$out/mutant/rtl/samphire_pue.sv"); then
  echo "relabel proof: the tops differ outside the relabel stage parameters"
  exit 2
fi
original_parameters=$(stage_parameters "$out/original/rtl/samphire_pue.sv")
mutant_parameters=$(stage_parameters "$out/mutant/rtl/samphire_pue.sv")
stages=$(sed -n 's/^ *parameter int RELABEL_STAGES *= *\([0-9]*\).*/\1/p' "$out/original/rtl/samphire_pue.sv")
if [ -z "$original_parameters" ] || [ -z "$mutant_parameters" ] || [ -z "$stages" ]; then
  echo "relabel proof: no relabel stage parameters found in the tops"
  exit 2
fi
# The record rules are stated on the three stages of the top
if [ "$stages" -ne 3 ]; then
  echo "relabel proof: the top has $stages relabel stages, the record proof is written for 3"
  exit 2
fi
echo "stage parameters: original ($original_parameters), mutant ($mutant_parameters), $stages stages"

# ----------------------------------------------------------------------------
# Copies for the proofs
# ----------------------------------------------------------------------------
# The design's own assertions are taken out, as the sign-off mutant check
# reads the RTL without them, and the reader takes no implication.
mkdir -p "$out/proof/src"
for name in $top_modules; do
  perl -0pe 's/^[ \t]*\w+[ \t]*:[ \t]*assert property\b.*?\);[ \t]*$//gms' \
    "$out/original/rtl/$name.sv" > "$out/proof/src/$name.sv"
done
mutant_files=""
for name in $stage_modules; do
  perl -0pe 's/^[ \t]*\w+[ \t]*:[ \t]*assert property\b.*?\);[ \t]*$//gms' \
    "$out/mutant/rtl/$name.sv" > "$out/mutant/$name.stripped.sv"
  mutant_files="$mutant_files $out/mutant/$name.stripped.sv"
done
if grep -q 'assert property' "$out/proof/src/"*.sv $mutant_files; then
  echo "relabel proof: a design assertion was not taken out"
  exit 2
fi
python3 "$root/tests/lockstep/rename_modules.py" --out "$out/proof/src/mutant" --prefix mutant_ \
  --list "$out/proof/src/mutant/files.f" $mutant_files > "$out/rename.log" \
  || { cat "$out/rename.log"; echo "relabel proof: the mutated copy was not renamed"; exit 2; }
cp "$formal/last_row_cells.sv" "$formal/proof_cells.sv" "$formal/relabel_records.sv" \
  "$formal/relabel_miter.sv" "$out/proof/src/"
{
  echo "localparam int RELABEL_STAGES = $stages;"
  echo "\`define ORIGINAL_STAGE_PARAMETERS $original_parameters"
  echo "\`define MUTANT_STAGE_PARAMETERS $mutant_parameters"
} > "$out/proof/src/relabel_parameters.svh"

top_sources=""
for name in $top_modules; do
  top_sources="$top_sources $name.sv"
done
stage_sources=""
for name in $stage_modules; do
  stage_sources="$stage_sources $name.sv"
done
mutant_sources=$(sed 's#.*/#mutant/#' "$out/proof/src/mutant/files.f" | tr '\n' ' ')

# ----------------------------------------------------------------------------
# Proof jobs
# ----------------------------------------------------------------------------
# Every register starts at 0 and the reset is asserted from the start, by
# the reset synchronizer in the top and by assumption in the stage miter.
cat > "$out/proof/records.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang --top relabel_records --single-unit --ignore-timing last_row_cells.sv proof_cells.sv $top_sources relabel_records.sv
prep -flatten -top relabel_records
setundef -init -zero

[files]
$(for name in last_row_cells proof_cells relabel_records $top_modules; do echo "src/$name.sv"; done)
SBY

# Every register of the original stage is asserted equal to its twin,
# except the label shift register and the label word, which the miter's
# own invariants bound.
: > "$out/proof/src/relabel_state.svh"
for stage in $(seq 0 $((stages - 1))); do
  whole_words=$([ "$stage" -eq 0 ] && echo 1 || echo 0)
  column_order=$([ "$stage" -eq $((stages - 1)) ] && echo 1 || echo 0)
  options="-G STAGE_INDEX=$stage -G WHOLE_WORDS=$whole_words -G COLUMN_ORDER=$column_order"
  (
    cd "$out/proof/src"
    yosys -q -p "read_slang --top relabel_miter --single-unit --ignore-timing -I. $options last_row_cells.sv proof_cells.sv $stage_sources $mutant_sources relabel_miter.sv; hierarchy -top relabel_miter; proc; flatten; tee -q -o ../registers$stage.txt select -list t:\$aldff t:\$adff t:\$dff t:\$dlatch t:\$adlatch t:\$dffsr %u %u %u %u %u %co:+[Q] w:u_original.* %i"
  ) > "$out/registers$stage.log" 2>&1 \
    || { tail -n 5 "$out/registers$stage.log"; echo "relabel proof: yosys failed on the register list of stage $stage"; exit 2; }
  : > "$out/proof/src/relabel_state$stage.svh"
  while read -r name; do
    name=${name#relabel_miter/u_original.}
    case "$name" in
      \$*|*\$*) echo "relabel proof: unnamed register $name"; exit 2 ;;
      label_shift|label_write_word|*.open_latch) continue ;;
    esac
    label=$(echo "$name" | tr '.[]' '___')
    echo "  always_comb state_$label : assert (u_original.$name == u_mutant.$name);" >> "$out/proof/src/relabel_state$stage.svh"
  done < "$out/proof/registers$stage.txt"
  echo "stage $stage: $(wc -l < "$out/proof/src/relabel_state$stage.svh") registers asserted equal"
  cat > "$out/proof/stage$stage.sby" <<SBY
[options]
mode prove
depth 8
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top relabel_miter --single-unit --ignore-timing -I. $options last_row_cells.sv proof_cells.sv $stage_sources $mutant_sources relabel_miter.sv
prep -flatten -top relabel_miter
setundef -init -zero

[files]
$(for name in last_row_cells proof_cells relabel_miter $stage_modules; do echo "src/$name.sv"; done)
src/relabel_parameters.svh
relabel_state.svh src/relabel_state$stage.svh
mutant src/mutant
SBY
done

# ----------------------------------------------------------------------------
# Proofs, side by side
# ----------------------------------------------------------------------------
cd "$out/proof"
limit=${RELABEL_PROOF_TIMEOUT:-900}
jobs="records $(for stage in $(seq 0 $((stages - 1))); do printf 'stage%s ' "$stage"; done)"
for job in $jobs; do
  (
    start=$(date +%s)
    timeout "$limit" sby -f "$job.sby" > "$job.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" > "$job.result"
  ) &
done
wait

failed=0
for job in $jobs; do
  read -r rc seconds < "$job.result"
  case $job in
    records)                  goal="whole label words into the first stage and column order into the last" ;;
    stage0)                   goal="stage 0 outputs and macro pins equal in every cycle from reset, with whole words" ;;
    "stage$((stages - 1))")   goal="stage ${job#stage} outputs and macro pins equal in every cycle from reset, in column order" ;;
    *)                        goal="stage ${job#stage} outputs and macro pins equal in every cycle from reset" ;;
  esac
  if [ "$rc" -eq 0 ] && grep -q 'DONE (PASS' "$job.log"; then
    echo "$goal: proved ($seconds s)"
  else
    grep 'failed assertion' "$job.log" | sed 's/.*summary: *//' | head -n 3
    echo "$goal: NOT proved ($seconds s, exit $rc)"
    failed=1
  fi
done
exit $failed
