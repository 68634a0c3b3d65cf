#!/usr/bin/env python3
# ============================================================================
# chain_table.py : chain report as a testbench include
# ============================================================================

import argparse
import sys

from netlist import read_chain_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        table = read_chain_table(args.chains, args.count)
    except (OSError, ValueError) as error:
        print(f"chain_table: {error}")
        return 1

    lengths = ", ".join(str(table[index][1]) for index in range(args.count))
    clocks  = ", ".join(f'"{table[index][0]}"' for index in range(args.count))
    with open(args.out, "w") as handle:
        handle.write(f"// chain lengths and clocks from {args.chains}\n")
        handle.write(f"localparam int    CHAIN_COUNT               = {args.count};\n")
        handle.write(f"localparam int    CHAIN_LENGTH[CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam string CHAIN_CLOCK[CHAIN_COUNT]  = '{{{clocks}}};\n")
    print(f"chain_table: {args.count} chains of {lengths} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
