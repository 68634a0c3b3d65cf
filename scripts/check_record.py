#!/usr/bin/env python3
# ============================================================================
# check_record.py : recorded figures against the runs that wrote them
# ============================================================================
"""Each level's rows in the record must exist and equal, to the record's six
significant digits, the figures of that level's report from the run."""

import argparse
import csv
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--signoff", required=True, help="folder holding LEVEL/report.json")
    parser.add_argument("--levels", nargs="+", required=True)
    args = parser.parse_args()

    try:
        with open(args.csv, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        print(f"check_record: cannot read {args.csv}: {error}")
        return 1
    if not rows or set(rows[0]) != {"name", "figure", "value"}:
        print(f"check_record: {args.csv} has no name, figure and value columns")
        return 1

    faults = []
    for level in args.levels:
        report_path = Path(args.signoff) / level / "report.json"
        try:
            figures = json.loads(report_path.read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{level}: no figures in {report_path} ({error})")
            continue
        recorded = [row for row in rows if row["name"] == level]
        if not recorded:
            faults.append(f"{level}: no rows in {args.csv}")
            continue
        for row in recorded:
            figure = row["figure"]
            if figure not in figures:
                faults.append(f"{level}: {figure} is recorded but the run has no such figure")
                continue
            try:
                value = float(row["value"])
            except ValueError:
                faults.append(f"{level}: {figure} has the unparsed value {row['value']!r}")
                continue
            expected = float(f"{float(figures[figure]):.6g}")
            if value != expected:
                faults.append(f"{level}: {figure} recorded {row['value']}, the run gave {figures[figure]}")
        print(f"check_record: {level} {len(recorded)} rows read")

    for fault in faults:
        print(f"check_record: FAULT {fault}")
    if faults:
        print(f"check_record: FAIL, {len(faults)} faults")
        return 1
    print(f"check_record: every row of {len(args.levels)} levels equals its run's figure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
