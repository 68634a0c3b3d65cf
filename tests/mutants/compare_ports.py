#!/usr/bin/env python3
# ============================================================================
# compare_ports.py : bench runs of surviving mutants against the original
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
PATCHES = os.path.join(ROOT, 'tests', 'mutants', 'patches')
LEVELS = {
    'base': ('.', 'design.json'),
    'eco': ('build/eco/src', 'eco/design.json'),
    'a1': ('build/a1/src', 'a1/design.json'),
}

# Stimuli beyond the bench's own runs: other seeds of its random run, at the
# readout period of the speed grade
EXTRA_RUNS = ['+test=random +seed=%d +readout_period_ns=9' % seed for seed in range(3, 13)]


def core_period(design):
    with open(os.path.join(ROOT, design)) as handle:
        return json.load(handle)['clocks'][0]['period_ns']


def stimulus_runs(design, seeds, cycles):
    with open(os.path.join(ROOT, design)) as handle:
        clocks = {clock['port']: clock['period_ns'] for clock in json.load(handle)['clocks']}
    if 'readout_clk' not in clocks:
        sys.exit('%s gives no readout_clk period' % design)
    return ['+seed=%d +cycles=%d +readout_period_ns=%g' % (seed, cycles, clocks['readout_clk'])
            for seed in range(1, seeds + 1)]


def run_name(plusargs):
    return '_'.join(part.lstrip('+').replace('test=', '').replace('seed=', '') for part in plusargs.split()
                    if not part.startswith('+readout_period_ns='))


def make_tree(source, target, patch):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for folder in ('rtl', 'tb'):
        shutil.copytree(os.path.join(ROOT, source, folder), os.path.join(target, folder))
    if patch:
        result = subprocess.run(['patch', '-p1', '--batch', '--forward', '--fuzz=0', '--no-backup-if-mismatch',
                                 '-d', target, '-i', patch], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit('%s does not apply to %s:\n%s' % (patch, source, result.stdout + result.stderr))


STIMULUS_BENCH = os.path.join(ROOT, 'tests', 'mutants', 'stimulus_tb.sv')


def build(tree, design, out, threads, assertions, stimulus=False):
    command = ['make', '--no-print-directory', '-C', ROOT, 'mutant-build',
               'MUTANT_TREE=' + tree, 'MUTANT_DESIGN=' + os.path.join(ROOT, design),
               'MUTANT_OUT=' + out, 'MUTANT_THREADS=%d' % threads, 'MUTANT_ASSERT=' + assertions]
    if stimulus:
        command += ['MUTANT_BENCH=' + STIMULUS_BENCH, 'MUTANT_TOP=stimulus_tb']
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit('build of %s failed:\n%s' % (tree, result.stdout + result.stderr))
    return os.path.join(out, 'Vstimulus_tb' if stimulus else 'Vsamphire_pue_tb')


def simulate(binary, plusargs, log, period_ns):
    with open(log, 'w') as handle:
        status = subprocess.run([binary] + plusargs.split() + ['+period_ns=%g' % period_ns], cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
    verdict = 'none'
    trace = []
    with open(log, errors='replace') as handle:
        for line in handle:
            if line.startswith('PORT '):
                trace.append(line.rstrip('\n'))
            elif re.match(r'^BENCH (PASS|FAIL)', line):
                verdict = line.strip()
    passed = status == 0 and verdict == 'BENCH PASS'
    if verdict == 'none' and any(line.startswith('STIMULUS END') for line in open(log, errors='replace')):
        passed = status == 0
    return passed, verdict, status, trace


def first_difference(original, mutant):
    for index in range(max(len(original), len(mutant))):
        left = original[index] if index < len(original) else '(none)'
        right = mutant[index] if index < len(mutant) else '(none)'
        if left != right:
            return left, right
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--levels', default='base,eco,a1')
    parser.add_argument('--mutants', default=','.join(sorted(p[:-6] for p in os.listdir(PATCHES) if p.endswith('.patch'))))
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'mutants'))
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--stimulus-seeds', type=int, default=60)
    parser.add_argument('--stimulus-cycles', type=int, default=150000)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    results = []
    for level in args.levels.split(','):
        source, design = LEVELS[level]
        with open(os.path.join(ROOT, design)) as handle:
            bench_runs = json.load(handle)['bench']['plusargs']
        runs = bench_runs + [run for run in EXTRA_RUNS if run not in bench_runs]
        random_stimulus = stimulus_runs(design, args.stimulus_seeds, args.stimulus_cycles)

        # Original and mutated trees of this level
        variants = ['original'] + args.mutants.split(',')
        binaries = {}
        for variant in variants:
            folder = os.path.join(args.out, level, variant)
            patch = None if variant == 'original' else os.path.join(PATCHES, variant + '.patch')
            make_tree(source, os.path.join(folder, 'tree'), patch)
            binaries[variant] = build(os.path.join(folder, 'tree'), design, os.path.join(folder, 'obj'), args.jobs, 'on')
            os.makedirs(os.path.join(folder, 'logs'), exist_ok=True)
            if variant != 'original':
                binaries[variant + ':ports'] = build(os.path.join(folder, 'tree'), design,
                                                     os.path.join(folder, 'obj_ports'), args.jobs, 'off')
                os.makedirs(os.path.join(folder, 'logs_ports'), exist_ok=True)
            if random_stimulus:
                binaries[variant + ':stimulus'] = build(os.path.join(folder, 'tree'), design,
                                                        os.path.join(folder, 'obj_stimulus'), args.jobs, 'off', True)
                os.makedirs(os.path.join(folder, 'logs_stimulus'), exist_ok=True)

        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for variant in binaries:
                name, _, kind = variant.partition(':')
                for run in (random_stimulus if kind == 'stimulus' else runs):
                    log = os.path.join(args.out, level, name, 'logs_' + kind if kind else 'logs', run_name(run) + '.log')
                    jobs[(variant, run)] = pool.submit(simulate, binaries[variant], run, log, core_period(design))
        outcome = {key: job.result() for key, job in jobs.items()}

        for variant in variants[1:]:
            for run in runs:
                # The verdict comes from the bench with the design's
                # assertions, the port trace from a build without them.
                passed, verdict, status, _ = outcome[(variant, run)]
                trace = outcome[(variant + ':ports', run)][3]
                reference = outcome[('original', run)]
                difference = first_difference(reference[3], trace)
                results.append({
                    'level': level, 'mutant': variant, 'run': run, 'bench_run': run in bench_runs,
                    'passed': passed, 'verdict': verdict, 'exit': status,
                    'original_passed': reference[0], 'port_changes': len(trace),
                    'difference': difference,
                })
                line = '%-5s %-18s %-22s %-4s %s' % (level, variant, run_name(run), 'PASS' if passed else 'FAIL',
                                                      'ports equal' if difference is None else
                                                      'ports differ: original "%s", mutant "%s"' % difference)
                print(line, flush=True)
            # Random port stimulus, without a bench verdict
            for run in random_stimulus:
                trace = outcome[(variant + ':stimulus', run)][3]
                reference = outcome[('original:stimulus', run)][3]
                difference = first_difference(reference, trace)
                results.append({
                    'level': level, 'mutant': variant, 'run': 'stimulus ' + run, 'bench_run': False,
                    'passed': None, 'verdict': None, 'exit': outcome[(variant + ':stimulus', run)][2],
                    'original_passed': True, 'port_changes': len(trace), 'difference': difference,
                })
                if difference is not None:
                    print('%-5s %-18s stimulus %-13s ports differ: original "%s", mutant "%s"'
                          % ((level, variant, run_name(run)) + difference), flush=True)

    with open(os.path.join(args.out, 'compare_ports.json'), 'w') as handle:
        json.dump(results, handle, indent=1)

    # Summary per level and mutant
    print()
    failed_originals = [r for r in results if not r['original_passed']]
    for level in args.levels.split(','):
        for variant in args.mutants.split(','):
            rows = [r for r in results if r['level'] == level and r['mutant'] == variant]
            bench = [r for r in rows if r['bench_run']]
            caught = [r for r in bench if not r['passed']]
            differing = [r for r in rows if r['difference'] is not None]
            print('%-5s %-18s bench %d of %d runs pass; ports differ in %d of %d runs' %
                  (level, variant, len(bench) - len(caught), len(bench), len(differing), len(rows)))
    if failed_originals:
        print('original failed in %d runs' % len(failed_originals))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
