#!/usr/bin/env python3
# ============================================================================
# row_latency.py : per-row latency table of bench runs
# ============================================================================

import argparse
import os
import re
import sys

HEADER = re.compile(r"^ROWS run (\S+), core_clk ([\d.]+) ns, readout_clk ([\d.]+) ns, row period ([\d.]+) ns, "
                    r"bound ([\d.]+) ns, \(3 \+ R\) row periods ([\d.]+) ns$")
ROW = re.compile(r"^ROW frame (\d+) row (\d+) first ([\d.]+) last ([\d.]+) latency ([\d.]+) allowance ([\d.]+)$")
SUMMARY = re.compile(r"^ROWS (\d+) timed, worst ([\d.]+) ns without allowances$")
BENCH_LATENCY = re.compile(r"^latency of (\d+) rows checked, worst ([\d.]+) ns without allowances, bound ([\d.]+) ns$")
BENCH_LATE = re.compile(r"^BENCH FAIL frame (\d+) row (\d+) latency ([\d.]+) ns, bound ")
TOLERANCE_NS = 0.05


def fail(message):
    print(f"row_latency: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder, run):
    log = os.path.join(folder, run + ".log")
    status = os.path.join(folder, run + ".status")
    if not os.path.isfile(log) or not os.path.isfile(status):
        fail(f"{run}: no log or exit status in {folder}")
    with open(status) as handle:
        code = handle.read().strip()
    result = {"run": run, "rows": [], "header": None, "summary": None, "bench": None, "verdict": None,
              "exit": code}
    with open(log, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("ROW"):
                for pattern, key in ((HEADER, "header"), (ROW, "rows"), (SUMMARY, "summary")):
                    match = pattern.match(line)
                    if match:
                        break
                else:
                    fail(f"{log}:{number}: unparsed line {line!r}")
                if key == "rows":
                    frame, row = int(match.group(1)), int(match.group(2))
                    first, last, latency, allowance = (float(value) for value in match.groups()[2:])
                    result["rows"].append({"frame": frame, "row": row, "first": first, "last": last,
                                           "latency": latency, "allowance": allowance})
                elif result[key] is not None:
                    fail(f"{log}:{number}: a second {key} line")
                else:
                    result[key] = match
            elif BENCH_LATENCY.match(line):
                result["bench"] = BENCH_LATENCY.match(line)
            elif re.match(r"^BENCH (PASS|FAIL)", line):
                result["verdict"] = line
    return result


def check_run(result):
    run = result["run"]
    if result["exit"] != "0":
        fail(f"{run}: the simulation exited with {result['exit']}")
    if result["verdict"] is None:
        fail(f"{run}: no bench verdict")
    if result["header"] is None or result["summary"] is None:
        fail(f"{run}: no row report from the wrapper")
    late = None
    if result["verdict"] != "BENCH PASS":
        late = BENCH_LATE.match(result["verdict"])
        if late is None:
            fail(f"{run}: the bench failed on another check than latency: {result['verdict']}")

    # The wrapper's rows must be the bench's own
    rows = result["rows"]
    bound = float(result["header"].group(5))
    count, worst = int(result["summary"].group(1)), float(result["summary"].group(2))
    if count != len(rows):
        fail(f"{run}: the wrapper counts {count} rows and lists {len(rows)}")
    if rows:
        listed = max(row["latency"] - row["allowance"] for row in rows)
        if abs(listed - worst) > TOLERANCE_NS:
            fail(f"{run}: the wrapper's worst row is {listed:.1f} ns and its summary {worst:.1f} ns")
    bench = result["bench"]
    bench_count = int(bench.group(1)) if bench else 0
    bench_worst = float(bench.group(2)) if bench else 0.0
    if bench and abs(float(bench.group(3)) - bound) > TOLERANCE_NS:
        fail(f"{run}: bound {bound:.1f} ns here, {float(bench.group(3)):.1f} ns in the bench")
    first_late = next((row for row in rows if row["latency"] > bound + row["allowance"] + 1e-6), None)
    if late:
        named = (int(late.group(1)), int(late.group(2)), float(late.group(3)))
    if bench_count != count or abs(bench_worst - worst) > TOLERANCE_NS \
            or (late is None and first_late is not None) or (late is not None and first_late is None) \
            or (late is not None and ((first_late["frame"], first_late["row"]) != named[:2]
                                      or abs(first_late["latency"] - named[2]) > TOLERANCE_NS)):
        fail(f"{run}: the wrapper's rows disagree with the bench: {count} rows, worst {worst:.1f} ns, first late "
             f"{'none' if first_late is None else 'frame %d row %d' % (first_late['frame'], first_late['row'])}; "
             f"the bench checked {bench_count} rows, worst {bench_worst:.1f} ns, "
             f"{result['verdict']}")
    return first_late


def table(results, readout):
    lines = [".. list-table:: Rows over (3 + R) row periods, allowances taken off (ns)", "   :header-rows: 1", "",
             "   * - Run, frame, row", "     - First pixel", "     - Last beat", "     - Latency",
             "     - Allowance", "     - Over the bench's bound", "     - Over (3 + R) row periods"]
    for result in results:
        if abs(float(result["header"].group(3)) - readout) > 1e-6:
            continue
        bound = float(result["header"].group(5))
        plain = float(result["header"].group(6))
        for row in result["rows"]:
            net = row["latency"] - row["allowance"]
            if net <= plain:
                continue
            lines += [f"   * - ``{result['run']}`` {row['frame']}, {row['row']}",
                      f"     - {row['first']:,.1f}", f"     - {row['last']:,.1f}", f"     - {row['latency']:,.1f}",
                      f"     - {row['allowance']:,.1f}",
                      f"     - {net - bound:,.1f}" if net > bound else "     - within",
                      f"     - {net - plain:,.1f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--readout", type=float, required=True)
    args = parser.parse_args()

    results = []
    for run in args.runs.split(","):
        result = read_run(args.logs, run)
        first_late = check_run(result)
        header = result["header"]
        plain = float(header.group(6))
        worst = max((row["latency"] - row["allowance"] for row in result["rows"]), default=0.0)
        over = sum(1 for row in result["rows"] if row["latency"] - row["allowance"] > float(header.group(5)) + 1e-6)
        over_plain = sum(1 for row in result["rows"] if row["latency"] - row["allowance"] > plain + 1e-6)
        print(f"{run}: core_clk {header.group(2)} ns, readout_clk {header.group(3)} ns, {len(result['rows'])} rows, "
              f"worst {worst:.1f} ns without allowances, bound {float(header.group(5)):.1f} ns, {over} over it, "
              f"{over_plain} over {plain:.1f} ns; "
              f"{result['verdict']}")
        results.append(result)

    with open(args.rst, "w") as handle:
        handle.write(table(results, args.readout))
    print(f"row_latency: {len(results)} runs agree with the bench, table of the runs at {args.readout:g} ns in {args.rst}")


if __name__ == "__main__":
    main()
