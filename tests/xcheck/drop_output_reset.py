#!/usr/bin/env python3
# ============================================================================
# drop_output_reset.py : netlist copy with one output flop unreset
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import read_instances  # noqa: E402

SCAN_FLOP   = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER      = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+|inv_\d+)$")
OUTPUT_PINS = ("Q", "X", "Y")
MAX_STEPS   = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port whose flop loses its reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if not re.search(rf"^\s*output\s+{re.escape(args.port)}\s*;", text, re.MULTILINE):
        print(f"drop: {args.port} is no scalar output of {args.netlist}")
        return 1

    # Drivers by net
    drivers = {}
    for cell, name, pins, start, end in read_instances(text):
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers.setdefault(pins[pin], []).append((cell, name, pins, start, end))

    # Back from the port through buffers and inverters to the flop
    net = args.port
    path = [args.port]
    for _ in range(MAX_STEPS):
        found = drivers.get(net, [])
        if len(found) != 1:
            print(f"drop: net {net} has {len(found)} drivers, path {' <- '.join(path)}")
            return 1
        cell, name, pins, start, end = found[0]
        path.append(f"{name} ({cell})")
        if SCAN_FLOP.match(cell):
            break
        if not BUFFER.match(cell) or "A" not in pins:
            print(f"drop: {name} ({cell}) is neither a buffer nor a flop, path {' <- '.join(path)}")
            return 1
        net = pins["A"]
    else:
        print(f"drop: no flop within {MAX_STEPS} cells of {args.port}, path {' <- '.join(path)}")
        return 1

    # Reset pin held inactive, so the flop keeps its start value
    body = text[start:end]
    cut, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", body)
    if count != 1:
        print(f"drop: {name} has {count} RESET_B connections")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"drop: {' <- '.join(path)}, RESET_B from {pins['RESET_B']} to 1'b1 in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
