#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare cell islands of a layout, by place
# ============================================================================

import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rst", action="store_true", help="print the table of the integration notes")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
        nets = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    except (OSError, AttributeError) as error:
        print(f"spare_table: could not read the DEF: {error}")
        return 1

    places, macros = {}, []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components, re.M):
        if master.startswith("RM_IHPSG13"):
            macros.append((name.replace("\\", ""), int(x) / scale, int(y) / scale, master))
        match = SPARE_NAME.match(name)
        if match:
            places.setdefault(match.group(1), []).append((match.group(2), master, int(x) / scale, int(y) / scale))
    if not places or not macros:
        print("spare_table: the DEF has no spare cells or no macros")
        return 1

    # Macro pairs by owner, with their x span and the channel between banks
    widths = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34)}
    pairs = {}
    for name, x, y, master in macros:
        owner = name.rsplit(".", 2)[0].replace(".u_stage", "")
        width, height = widths[master]
        pairs.setdefault(owner, []).append((x, y, x + width, y + height))
    spans = sorted((min(box[0] for box in boxes), max(box[2] for box in boxes),
                    min(box[3] for box in boxes), max(box[1] for box in boxes), owner,
                    min(box[1] for box in boxes), max(box[3] for box in boxes))
                   for owner, boxes in pairs.items())

    # Tiers are rows of pairs whose heights overlap, from north to south
    tiers = []
    for span in sorted(spans, key=lambda span: -span[6]):
        if tiers and span[6] > tiers[-1][0]:
            low, high, members = tiers[-1]
            tiers[-1] = (min(low, span[5]), high, members + [span])
        else:
            tiers.append((span[5], span[6], [span]))
    tier_names = ["upper", "lower"] if len(tiers) == 2 else [f"tier {index}" for index in range(len(tiers))]

    # Clock port of each island's flop, traced back through the tree's
    # buffers and clock gates
    net_of, driver_of, port_of = {}, {}, {}
    for statement in re.split(r"\n\s*-\s", nets.split(";", 1)[1]):
        words = statement.split()
        if not words:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if inst == "PIN":
                port_of[words[0]] = pin
            else:
                net_of[(inst, pin)] = words[0]
                if pin in ("X", "Y", "GCLK", "Q"):
                    driver_of[words[0]] = inst

    def clock_port(net):
        for _ in range(32):
            if net in port_of:
                return port_of[net]
            inst = driver_of.get(net)
            if inst is None:
                return "open"
            net = net_of.get((inst, "A"), net_of.get((inst, "CLK")))
        return "open"

    clocks = {island: clock_port(net_of.get((f"spare_{island}_sdfrbpq_1", "CLK"))) for island in places}

    def where_in(spans, x, y):
        for index, (x0, x1, channel_low, channel_high, owner, low, high) in enumerate(spans):
            if x < x0:
                west = "west of " + owner if index == 0 else f"between {spans[index - 1][4]} and {owner}"
                return west
            if x <= x1:
                if channel_low <= y <= channel_high:
                    return owner + " channel"
                return owner + (" north band" if y > channel_high else " south band")
        return "east of " + spans[-1][4]

    def where(x, y):
        if len(tiers) == 1:
            return where_in(spans, x, y)
        distance = [max(low - y, y - high, 0.0) for low, high, members in tiers]
        index = distance.index(min(distance))
        return f"{tier_names[index]}, " + where_in(sorted(tiers[index][2]), x, y)

    rows = []
    for island, cells in sorted(places.items(), key=lambda item: int(item[0])):
        xs = [cell[2] for cell in cells]
        ys = [cell[3] for cell in cells]
        x, y = (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0
        ties = sum(1 for cell in cells if cell[0].startswith("tie_"))
        rows.append((island, x, y, where(x, y), len(cells) - ties, ties, clocks.get(island, "open")))

    if arguments.rst:
        header = ("Island", "x (um)", "y (um)", "Place", "Cells", "Tie cells", "Flop clock")
        table = [header] + [(f"spare_{row[0]}", f"{row[1]:.1f}", f"{row[2]:.1f}", row[3], str(row[4]), str(row[5]), row[6])
                            for row in rows]
        widths = [max(len(line[column]) for line in table) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for line in table[1:]:
            print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        print(rule)
    else:
        for row in rows:
            print(f"spare_{row[0]} {row[1]:8.1f} {row[2]:7.1f}  {row[3]:40s} {row[4]:3d} cells {row[5]} ties  {row[6]}")
    print(f"{len(rows)} islands, {sum(row[4] for row in rows)} spare cells and {sum(row[5] for row in rows)} tie cells",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
