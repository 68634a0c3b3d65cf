#!/usr/bin/env python3
# ============================================================================
# count_activations.py : cycles where an undecided mutant's change acts
# ============================================================================

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
from compare_ports import EXTRA_RUNS, LEVELS, ROOT, STIMULUS_BENCH, core_period, make_tree, run_name, stimulus_runs

ACTIVATION = os.path.join(ROOT, 'tests', 'mutants', 'activation.sv')


def build(tree, design, out, bench, top, threads):
    result = subprocess.run(['make', '--no-print-directory', '-C', ROOT, 'mutant-build',
                             'MUTANT_TREE=' + tree, 'MUTANT_DESIGN=' + os.path.join(ROOT, design),
                             'MUTANT_OUT=' + out, 'MUTANT_THREADS=%d' % threads,
                             'MUTANT_BENCH=' + ' '.join(bench + [ACTIVATION]), 'MUTANT_TOP=' + top,
                             'MUTANT_ASSERT=off'],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit('build of %s failed:\n%s' % (tree, result.stdout + result.stderr))
    return os.path.join(out, 'V' + top)


def run(binary, plusargs, log, period_ns):
    with open(log, 'w') as handle:
        status = subprocess.run([binary] + plusargs.split() + ['+period_ns=%g' % period_ns], cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    counts = {}
    with open(log, errors='replace') as handle:
        for line in handle:
            match = re.match(r'^ACTIVATION (\w+) (?:(\S+) )?(\d+) of (\d+)', line)
            if match:
                name, where, count, total = match.groups()
                key = name if where is None else name + ' ' + re.sub(r'^.*?dut\.', '', where).replace('.u_activation', '')
                counts[key] = (int(count), int(total))
    return status, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--levels', default='base,eco,a1')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'mutants'))
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--stimulus-seeds', type=int, default=60)
    parser.add_argument('--stimulus-cycles', type=int, default=150000)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    summary = {}
    for level in args.levels.split(','):
        source, design = LEVELS[level]
        with open(os.path.join(ROOT, design)) as handle:
            bench_runs = json.load(handle)['bench']['plusargs']
        runs = bench_runs + [r for r in EXTRA_RUNS if r not in bench_runs]
        random_stimulus = stimulus_runs(design, args.stimulus_seeds, args.stimulus_cycles)

        folder = os.path.join(args.out, level, 'activation')
        tree = os.path.join(folder, 'tree')
        make_tree(source, tree, None)
        bench_files = [os.path.join(tree, 'tb', 'samphire_model_pkg.sv'), os.path.join(tree, 'tb', 'samphire_pue_tb.sv')]
        bench_binary = build(tree, design, os.path.join(folder, 'obj'), bench_files, 'samphire_pue_tb', args.jobs)
        stimulus_binary = build(tree, design, os.path.join(folder, 'obj_stimulus'), [STIMULUS_BENCH], 'stimulus_tb',
                                args.jobs)
        os.makedirs(os.path.join(folder, 'logs'), exist_ok=True)

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            period_ns = core_period(design)
            jobs = [pool.submit(run, bench_binary, r, os.path.join(folder, 'logs', run_name(r) + '.log'), period_ns)
                    for r in runs]
            jobs += [pool.submit(run, stimulus_binary, r, os.path.join(folder, 'logs', 'stimulus_' + run_name(r) + '.log'),
                                 period_ns)
                     for r in random_stimulus]
        totals = collections.defaultdict(lambda: [0, 0, 0])
        for job in jobs:
            status, counts = job.result()
            for key, (count, total) in counts.items():
                totals[key][0] += count
                totals[key][1] += total
                totals[key][2] += 1 if count else 0
        for key in sorted(totals):
            count, total, active_runs = totals[key]
            print('%-5s %-52s %8d of %8d, in %d of %d runs' % (level, key, count, total, active_runs, len(jobs)))
        summary[level] = {key: value for key, value in totals.items()}

    with open(os.path.join(args.out, 'activations.json'), 'w') as handle:
        json.dump(summary, handle, indent=1)
    return 0


if __name__ == '__main__':
    sys.exit(main())
