#!/usr/bin/env python3
# ============================================================================
# power_sources.py : supply feed points on the block's top straps
# ============================================================================

import argparse
import re
import sys

TITLE = "# Supply feed points"
RULE = "# " + "-" * 76

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, required=True, help="chip strap pitch of each net, um")
parser.add_argument("--layer", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--nets", default="VDD VSS")
args = parser.parse_args()

nets = args.nets.split()

# ----------------------------------------------------------------------------
# Straps of the DEF
# ----------------------------------------------------------------------------
with open(args.def_file) as handle:
    text = handle.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    sys.exit("power_sources: the DEF gives no distance units")
dbu = float(units.group(1))

section = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", text, re.M | re.S)
if not section:
    sys.exit("power_sources: the DEF has no SPECIALNETS")

stripe = re.compile(
    rf"{re.escape(args.layer)} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
straps = {net: [] for net in nets}
net = None
for line in section.group(0).splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
        continue
    found = stripe.search(line)
    if not found or net not in straps:
        continue
    width, x0, y0, x1, y1 = found.groups()
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    if x0 != x1:
        sys.exit(f"power_sources: a {args.layer} strap of {net} is not upright")
    straps[net].append((int(x0) / dbu, min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu))

for net in nets:
    if not straps[net]:
        sys.exit(f"power_sources: no {args.layer} strap of {net} in the DEF")

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip's straps of the nets alternate at half the pitch, the first net
# half a pitch above the die's lower edge. A point lies where a chip strap
# crosses a block strap of its own net.
points = {}
for index, net in enumerate(nets):
    first = args.pitch / 2 + index * args.pitch / len(nets)
    points[net] = []
    for x, y0, y1 in sorted(straps[net]):
        y = first
        while y <= y1:
            if y >= y0:
                points[net].append((x, y))
            y += args.pitch

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
block = [
    RULE,
    TITLE,
    RULE,
    "",
    f"# Written by scripts/power_sources.py from {args.def_file}.",
    f"# The chip's TopMetal2 straps of each net are assumed every {args.pitch:g} um, and",
    f"# each feed point lies where one crosses a {args.layer} strap of the block.",
    "# Rewrite this table with the script, not by hand.",
    "",
    "[power]",
]
for net in nets:
    entries = [f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in points[net]]
    block.append(f"sources.{net} = [")
    for start in range(0, len(entries), 4):
        block.append("    " + ", ".join(entries[start:start + 4]) + ",")
    block.append("]")

with open(args.config) as handle:
    lines = handle.read().splitlines()

# The block replaces an earlier one, from its ruled title up to the next
# ruled title or the end of the file.
if TITLE in lines:
    start = lines.index(TITLE) - 1
    end = start + 3
    while end < len(lines) and not (lines[end] == RULE and end + 1 < len(lines) and lines[end + 1].startswith("# ")):
        end += 1
    lines = lines[:start] + block + lines[end:]
else:
    while lines and not lines[-1].strip():
        lines.pop()
    lines += [""] + block

with open(args.config, "w") as handle:
    handle.write("\n".join(lines) + "\n")

print("power_sources: " + ", ".join(f"{net} {len(points[net])} points on {len(straps[net])} straps" for net in nets))
