#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chains traced back through a gate netlist
# ============================================================================

import argparse
import re
import sys

from netlist import read_chain_table, read_instances

SCAN_FLOP   = re.compile(r"sg13g2_sdfrbpq_\d+$")
BUFFER      = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER    = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE  = re.compile(r"sg13g2_slgcp_\d+$")
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")

# Spare flops of the islands hold no state and join no chain until a change
# uses one.
SPARE       = re.compile(r"^\\?spare_\d+_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        stitched = read_chain_table(args.chains, args.count)
    except (OSError, ValueError) as error:
        print(f"trace: ERROR {error}")
        return 1

    # ------------------------------------------------------------------------
    # Drivers of every net
    # ------------------------------------------------------------------------
    driver = {}
    flop_clock = {}
    spares = 0
    for cell, name, pins, _, _ in read_instances(text):
        if SCAN_FLOP.match(cell) and SPARE.match(name):
            spares += 1
        elif SCAN_FLOP.match(cell):
            flop_clock[name] = pins.get("CLK", "")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pins)

    # Walks back over buffers and inverters to the first other driver
    def source(net):
        inverted = False
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell, name, pins = driver[net]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return driver[net], net, inverted
            inverted ^= bool(INVERTER.match(cell))
            net = pins["A"]
        return None, net, inverted

    # Walks back over buffers, inverters and clock gates to a port
    def clock_root(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            cell, name, pins = driver[net]
            if CLOCK_GATE.match(cell):
                net = pins["CLK"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            else:
                return f"{cell}:{name}"
        return net

    # ------------------------------------------------------------------------
    # Chains, from each scan output back to its scan input
    # ------------------------------------------------------------------------
    errors = []
    chained = set()
    rows = []
    for index in range(args.count):
        members = []
        problem = None
        found, net, inverted = source(f"scan_out[{index}]")
        while found is not None:
            cell, name, pins = found
            if not SCAN_FLOP.match(cell) or net != pins.get("Q"):
                problem = f"stops at {cell} {name}"
                break
            if name in chained or name in members:
                problem = f"meets {name} a second time"
                break
            members.append(name)
            found, net, inversion = source(pins["SCD"])
            inverted ^= inversion
        if problem is None and net != f"scan_in[{index}]":
            problem = f"ends on net {net}"
        members.reverse()
        chained.update(members)

        clocks = sorted({clock_root(flop_clock[name]) for name in members})
        clock = clocks[0] if len(clocks) == 1 else "mixed"
        first = members[0] if members else "-"
        last = members[-1] if members else "-"
        rows.append((index, clock, len(members), first, last))

        if problem:
            errors.append(f"chain {index} is broken: {problem}, {len(members)} flops traced from scan_out[{index}]")
        if len(clocks) > 1:
            errors.append(f"chain {index} mixes clocks {', '.join(clocks)}")
        if inverted:
            errors.append(f"chain {index} inverts between scan_in[{index}] and scan_out[{index}]")
        if (clock, len(members), first, last) != stitched[index]:
            errors.append(f"chain {index} is {clock} {len(members)} {first} {last} in the netlist, "
                          f"{' '.join(str(field) for field in stitched[index])} in the stitching report")

    unchained = sorted(set(flop_clock) - chained)
    if unchained:
        errors.append(f"{len(unchained)} of {len(flop_clock)} scan flops are on no chain, first {unchained[0]}")

    # ------------------------------------------------------------------------
    # Traced table, in the stitching report's columns
    # ------------------------------------------------------------------------
    with open(args.out, "w") as handle:
        handle.write(f"{'chain':<6} {'clock':<12} {'length':>6}  {'first':<40} last\n")
        for index, clock, length, first, last in rows:
            handle.write(f"{index:<6} {clock:<12} {length:>6}  {first:<40} {last}\n")

    print(f"trace: {len(flop_clock)} scan flops, {len(chained)} on {args.count} chains of "
          f"{', '.join(str(row[2]) for row in rows)}, and {spares} spare flops on none")
    for line in errors:
        print(f"trace: ERROR {line}")
    if not errors:
        print("trace: every chain runs from its scan_in to its scan_out on one clock, as stitched")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
