#!/usr/bin/env bash
# ============================================================================
# run_all.sh : port comparison and proofs of the surviving mutants
# ============================================================================
#
# Usage: tests/mutants/run_all.sh [stimulus seeds] [levels] [mutants]
# Levels and mutants are comma separated, every level and patch unless given.
# The levels' patched sources are made first. The comparison builds every
# mutated tree under build/mutants and fails only when the original design
# fails a bench run; what each mutant does is in its printed lines.

set -u
cd "$(dirname "$0")/../.."
seeds=${1:-60}
levels=${2:-base,eco,a1}
mutants=${3:-$(ls tests/mutants/patches | sed -n 's/\.patch$//p' | paste -sd,)}
out=$PWD/build/mutants
mkdir -p $out

make --no-print-directory eco-src a1-src > $out/sources.log 2>&1 || { cat $out/sources.log; exit 1; }

# Bench runs, more random seeds and the random port stimulus
python3 tests/mutants/compare_ports.py --levels "$levels" --mutants "$mutants" --stimulus-seeds "$seeds" --out $out | tee $out/compare_ports.txt
compare=${PIPESTATUS[0]}

# Cycles where the undecided mutants' changes act, on the original design
python3 tests/mutants/count_activations.py --levels "$levels" --stimulus-seeds "$seeds" --out $out | tee $out/activations.txt
activations=${PIPESTATUS[0]}

# Reset of the decision unit's step register
for level in ${levels//,/ }; do
  for variant in original step_no_reset; do
    echo "step reset proof, $level $variant:"
    tests/mutants/prove_step_reset.sh "$out/$level/$variant/tree" "$out/$level/$variant/step_reset"
  done
done | tee $out/step_reset.txt
proof=$(grep -c 'NOT proved\|NO$\|yosys failed' $out/step_reset.txt)

echo "port comparison exit $compare, activation counts exit $activations, step reset proofs failed: $proof"
[ "$compare" -eq 0 ] && [ "$activations" -eq 0 ] && [ "$proof" -eq 0 ]
