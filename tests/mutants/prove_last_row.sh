#!/usr/bin/env bash
# ============================================================================
# prove_last_row.sh : last-row tag mutant, equivalence from reset
# ============================================================================
#
# Usage: tests/mutants/prove_last_row.sh TREE PATCH OUT
# TREE holds a level's rtl/, PATCH mutates a copy of it. The slice of the top
# that holds the change (step control, cost unit, forward pass and row
# buffer) is proved to give the same outputs and macro pins in both copies
# in every cycle, under free shared inputs with scan_en at 0. The rest of the
# top is the same in both copies and sees only those outputs, so every port
# of the top is then equal from reset. The script checks that premise too:
# the patch may touch only the slice's files, and the slice must be wired
# as the top wires it.

set -u
tree=$(cd "${1:?source tree with rtl/}" && pwd)
patch_file=$(cd "$(dirname "${2:?patch}")" && pwd)/$(basename "$2")
out=${3:?output folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
formal=$root/tests/formal
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd)

slice_modules="samphire_pkg clock_gate sram_512x64 step_control cost_unit recurrence_step forward_pass row_buffer"
top_modules="samphire_pkg clock_gate sync_cell reset_sync sram_512x64 sram_512x32 ingress_fifo config_regs
             step_control cost_unit recurrence_step forward_pass row_buffer reverse_pass topdown_pass
             decision_unit relabel_vote relabel_stage egress mem_test samphire_pue"

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
mkdir -p "$out/original" "$out/mutant"
cp -r "$tree/rtl" "$out/original/"
cp -r "$tree/rtl" "$out/mutant/"
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
  -d "$out/mutant" -i "$patch_file" > "$out/patch.log" 2>&1 \
  || { cat "$out/patch.log"; echo "last row proof: the patch does not apply"; exit 2; }

changed=$(diff -rq "$out/original/rtl" "$out/mutant/rtl" | sed -n 's#^Files .*/rtl/\([a-z0-9_]*\)\.sv and .*#\1#p' | tr '\n' ' ')
others=$(diff -rq "$out/original/rtl" "$out/mutant/rtl" | grep -vc '^Files .*\.sv and .* differ$')
outside=""
for name in $changed; do
  case " step_control cost_unit forward_pass row_buffer " in
    *" $name "*) ;;
    *) outside="$outside $name" ;;
  esac
done
echo "changed files: ${changed:-none}"
if [ -z "$changed" ] || [ -n "$outside" ] || [ "$others" -ne 0 ]; then
  echo "last row proof: the patch must change only step_control, cost_unit, forward_pass or row_buffer"
  exit 2
fi

# ----------------------------------------------------------------------------
# Slice wiring against the top
# ----------------------------------------------------------------------------
top_files=""
for name in $top_modules; do
  top_files="$top_files $out/original/rtl/$name.sv"
done
slice_files=""
for name in $slice_modules; do
  slice_files="$slice_files $out/original/rtl/$name.sv"
done

cat > "$out/wiring.ys" <<SCRIPT
read_verilog -lib $root/tests/mutants/formal_boxes.v
read_slang --top samphire_pue --keep-hierarchy --single-unit --ignore-timing --ignore-assertions $top_files
hierarchy -top samphire_pue
proc
opt_clean
write_json $out/top.json
design -reset
read_verilog -lib $root/tests/mutants/formal_boxes.v
read_slang --top last_row_slice --keep-hierarchy --single-unit --ignore-timing --ignore-assertions $slice_files $formal/last_row_slice.sv
hierarchy -top last_row_slice
proc
opt_clean
write_json $out/slice.json
SCRIPT
yosys -q -s "$out/wiring.ys" > "$out/wiring.log" 2>&1 \
  || { tail -n 5 "$out/wiring.log"; echo "last row proof: yosys failed on the wiring"; exit 2; }
python3 "$root/tests/mutants/slice_wiring.py" --top "$out/top.json" --top-module samphire_pue \
  --slice "$out/slice.json" --slice-module last_row_slice \
  --instances u_step_control u_cost_unit u_forward_pass u_row_buffer \
  || { echo "last row proof: the slice is not wired as the top"; exit 2; }

# ----------------------------------------------------------------------------
# Copies for the proof
# ----------------------------------------------------------------------------
mkdir -p "$out/proof/src"
cp $slice_files "$formal/last_row_slice.sv" "$formal/last_row_cells.sv" "$formal/last_row_miter.sv" "$out/proof/src/"
mutant_files=""
for name in $slice_modules; do
  mutant_files="$mutant_files $out/mutant/rtl/$name.sv"
done
python3 "$root/tests/lockstep/rename_modules.py" --out "$out/proof/src/mutant" --prefix mutant_ \
  --list "$out/proof/src/mutant/files.f" $mutant_files "$formal/last_row_slice.sv" > "$out/rename.log" \
  || { cat "$out/rename.log"; echo "last row proof: the mutated copy was not renamed"; exit 2; }

# ----------------------------------------------------------------------------
# State assertions
# ----------------------------------------------------------------------------
# Every register and latch of the original slice is asserted equal to its
# twin, except the last-row bit of each tag register on the path from the
# pixel register to the row buffer, which the miter's own invariants bound.
cat > "$out/registers.ys" <<SCRIPT
read_slang --top last_row_slice --single-unit --ignore-timing --ignore-assertions $slice_files $formal/last_row_cells.sv $formal/last_row_slice.sv
hierarchy -top last_row_slice
proc
flatten
tee -q -o $out/registers.txt select -list t:\$adff t:\$dff t:\$dlatch t:\$adlatch t:\$aldff t:\$dffsr %u %u %u %u %u %co:+[Q] w:* %i
SCRIPT
yosys -q -s "$out/registers.ys" > "$out/registers.log" 2>&1 \
  || { tail -n 5 "$out/registers.log"; echo "last row proof: yosys failed on the register list"; exit 2; }

tag_bits="u_step_control.pixel_last_row=all u_cost_unit.tag_q=1 u_cost_unit.tag_out=1 u_forward_pass.tag_q=1
          u_forward_pass.out_tag=1 u_row_buffer.buffer_tag=1 u_row_buffer.row_written_last=all"
sed 's#^last_row_slice/##' "$out/registers.txt" | sort > "$out/registers.sorted"
: > "$out/proof/src/last_row_state.svh"
masked=0
while read -r name; do
  case "$name" in
    \$*|*\$*) echo "last row proof: unnamed register $name"; exit 2 ;;
  esac
  rule=""
  for entry in $tag_bits; do
    [ "${entry%%=*}" = "$name" ] && rule=${entry#*=}
  done
  label=$(echo "$name" | tr '.[]' '___')
  if [ "$rule" = all ]; then
    masked=$((masked + 1))
  elif [ -n "$rule" ]; then
    masked=$((masked + 1))
    echo "  always_comb state_$label : assert (((u_original.$name ^ u_mutant.$name) & ~(1 << $rule)) == 0);" \
      >> "$out/proof/src/last_row_state.svh"
  elif [ "${name##*.}" = open_latch ]; then
    echo "  always_comb state_$label : assert (start || u_original.$name == u_mutant.$name);" \
      >> "$out/proof/src/last_row_state.svh"
  else
    echo "  always_comb state_$label : assert (u_original.$name == u_mutant.$name);" >> "$out/proof/src/last_row_state.svh"
  fi
done < "$out/registers.sorted"
registers=$(wc -l < "$out/registers.sorted")
if [ "$masked" -ne 7 ]; then
  echo "last row proof: $masked of the 7 tag registers found"
  exit 2
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Every register starts at 0 in both copies and the reset is asserted from
# the start, so each flop holds its reset value until the first rising
# edge, after a low clock phase in which each gate latch has followed its
# enable. The start values of the latches thus do not matter.
mutant_sources=$(sed 's#.*/#mutant/#' "$out/proof/src/mutant/files.f" | tr '\n' ' ')
original_sources=""
for name in $slice_modules; do
  original_sources="$original_sources $name.sv"
done
cat > "$out/proof/last_row.sby" <<SBY
[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_slang --top last_row_miter --single-unit --ignore-timing -I. last_row_cells.sv $original_sources last_row_slice.sv $mutant_sources last_row_miter.sv
prep -flatten -top last_row_miter
chformal -remove c:u_original.* c:u_mutant.*
setundef -init -zero

[files]
src/last_row_cells.sv
src/last_row_slice.sv
src/last_row_miter.sv
src/last_row_state.svh
$(for name in $slice_modules; do echo "src/$name.sv"; done)
mutant src/mutant
SBY

cd "$out/proof"
limit=${LAST_ROW_TIMEOUT:-900}
start=$(date +%s)
timeout "$limit" sby -f last_row.sby > prove.log 2>&1
prove_rc=$?
prove_time=$(( $(date +%s) - start ))

echo "slice registers: $registers, $((registers - masked)) asserted equal, $masked tag registers bounded by the invariants"
if [ "$prove_rc" -eq 0 ] && grep -q 'DONE (PASS' prove.log; then
  echo "slice outputs and macro pins equal in every cycle from reset: proved ($prove_time s)"
  exit 0
fi
grep 'failed assertion' prove.log | sed 's/.*summary: *//' | head -n 3
echo "slice outputs and macro pins equal in every cycle from reset: NOT proved ($prove_time s, exit $prove_rc)"
exit 1
