#!/usr/bin/env python3
# ============================================================================
# cut_chain_link.py : netlist copy with one scan link tied low
# ============================================================================

import argparse
import re
import sys

from netlist import read_chain_table, read_instances

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Last flop of the chosen chain
    try:
        table = read_chain_table(args.chains, args.count)
    except (OSError, ValueError) as error:
        print(f"cut: {error}")
        return 1
    if args.chain not in table:
        print(f"cut: chain {args.chain} is not in {args.chains}")
        return 1
    last = table[args.chain][3]

    with open(args.netlist) as handle:
        text = handle.read()

    # Its scan data input is tied low, so the chain's last link is open.
    for cell, name, pins, start, end in read_instances(text):
        if name != last:
            continue
        if not SCAN_FLOP.match(cell) or "SCD" not in pins:
            print(f"cut: {name} is no scan flop")
            return 1
        body = text[start:end]
        cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", body)
        if count != 1:
            print(f"cut: {name} has {count} SCD connections")
            return 1
        with open(args.out, "w") as handle:
            handle.write(text[:start] + cut + text[end:])
        print(f"cut: chain {args.chain}, {name} SCD from {pins['SCD']} to 1'b0 in {args.out}")
        return 0

    print(f"cut: {last} not found in {args.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
