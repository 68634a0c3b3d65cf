#!/usr/bin/env python3
# ============================================================================
# path_classes.py : path class reports into one report and a table
# ============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^mode (\w+) corner (\w+) check (setup|hold)$")
CLASS = re.compile(r"^class +(\w+) +(setup|hold) +(?:slack (-?\d+\.\d+)|(untimed))$")
FIELD = re.compile(r"^  (start|end|launch|capture|data|stages|check) +(.*)$")
FIELDS = ("start", "end", "launch", "capture", "data", "stages", "check")


def fail(message):
    print(f"path_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = HEADER.match(lines[0])
    if not header:
        fail(f"{path}:1: no session header: {lines[0]!r}")
    mode, corner, check = header.groups()

    records = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        match = CLASS.match(line)
        if match:
            name, line_check, slack, untimed = match.groups()
            if line_check != check:
                fail(f"{path}:{number}: a {line_check} record in a {check} session")
            if name in records:
                fail(f"{path}:{number}: class {name} given twice")
            current = {"slack": None if untimed else float(slack)}
            records[name] = current
            continue
        match = FIELD.match(line)
        if match and current is not None and current["slack"] is not None:
            current[match.group(1)] = match.group(2)
            continue
        fail(f"{path}:{number}: unparsed line: {line!r}")

    if not records:
        fail(f"{path}: no class")
    for name, record in records.items():
        if record["slack"] is not None:
            missing = [field for field in FIELDS if field not in record]
            if missing:
                fail(f"{path}: class {name} lacks {', '.join(missing)}")
    return mode, corner, check, records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="combined report")
    parser.add_argument("--rst", required=True, help="reStructuredText table")
    parser.add_argument("sessions", nargs="+", help="one report per mode and corner")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------
    table = {}
    order = []
    texts = []
    for path in args.sessions:
        mode, corner, check, records = read_session(path)
        for name, record in records.items():
            key = (name, mode)
            if key not in table:
                table[key] = {}
                order.append(key)
            if check in table[key]:
                fail(f"{path}: {check} of {name} in {mode} given by two sessions")
            table[key][check] = (corner, record)
        with open(path) as handle:
            texts.append(handle.read().rstrip("\n"))

    for (name, mode), checks in table.items():
        for check in ("setup", "hold"):
            if check not in checks:
                fail(f"class {name} in mode {mode} has no {check} session")

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(texts) + "\n")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    def slack_cell(entry):
        corner, record = entry
        if record["slack"] is None:
            return "untimed"
        return f"{record['slack']:+.3f}"

    def path_cell(entry):
        corner, record = entry
        if record["slack"] is None:
            return ""
        start = re.sub(r" \(.*\)$", "", record["start"])
        end = re.sub(r" \(.*\)$", "", record["end"])
        return f"``{start}`` to ``{end}``"

    rows = [("Class", "Mode", "Setup, slow (ns)", "Worst setup path", "Hold, fast (ns)", "Worst hold path")]
    for name, mode in order:
        checks = table[(name, mode)]
        rows.append((name, mode, slack_cell(checks["setup"]), path_cell(checks["setup"]),
                     slack_cell(checks["hold"]), path_cell(checks["hold"])))

    lines = [".. list-table:: Worst path of each class", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for name, mode in order:
        checks = table[(name, mode)]
        print(f"{name:14s} {mode:6s} setup {slack_cell(checks['setup']):>8s}   hold {slack_cell(checks['hold']):>8s}")
    for check in ("setup", "hold"):
        slacks = [checks[check][1]["slack"] for (name, mode), checks in table.items()
                  if mode == "func" and checks[check][1]["slack"] is not None]
        print(f"worst func {check}: {min(slacks):+.4f} ns")


if __name__ == "__main__":
    main()
