#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order along each edge of a routed DEF
# ============================================================================

import argparse
import re
import sys

EDGES = ("north", "south", "west", "east")

# Pins of the west edge are summarized by interface in the tables.
WEST_GROUPS = (
    ("clocks and resets", re.compile(r"^(core_clk|readout_clk|core_rst_n|readout_rst_n)$")),
    ("scan",              re.compile(r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")),
    ("SRAM test",         re.compile(r"^mem_test_\w+(\[\d+\])?$")),
)

# DEF orientation as a map of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"pin_order: unreadable pin statement: {statement.strip()[:80]}")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "special": False, "shapes": []}
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                numbers = []
                cursor = index + 2
                while len(numbers) < 4 and cursor < len(words):
                    if re.fullmatch(r"-?\d+", words[cursor]):
                        numbers.append(int(words[cursor]))
                    cursor += 1
                pending.append((words[index + 1], numbers))
                index = cursor - 1
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = ORIENTATIONS[words[index + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = orient(x1, y1)
                    bx, by = orient(x2, y2)
                    pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                pending = []
                index += 5
            index += 1
        if pending:
            sys.exit(f"pin_order: pin {pin['name']} is not placed")
        pins.append(pin)

    if len(pins) != int(section.group(1)):
        sys.exit(f"pin_order: PINS states {section.group(1)} pins, {len(pins)} read")
    return scale, die, pins


def edge_of(shape, die):
    layer, x1, y1, x2, y2 = shape
    xmin, ymin, xmax, ymax = die
    if y2 == ymax:
        return "north"
    if y1 == ymin:
        return "south"
    if x1 == xmin:
        return "west"
    if x2 == xmax:
        return "east"
    return None


# ----------------------------------------------------------------------------
# Order along the edges
# ----------------------------------------------------------------------------
def order_pins(scale, die, pins):
    edges = {edge: [] for edge in EDGES}
    faults = []
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{pin['name']} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            faults.append(f"{pin['name']} lies on no edge")
            continue
        layer, x1, y1, x2, y2 = shape
        edges[edge].append({
            "name":      pin["name"],
            "direction": pin["direction"].lower(),
            "layer":     layer,
            "x":         (x1 + x2) / 2 / scale,
            "y":         (y1 + y2) / 2 / scale,
            "width":     (x2 - x1) / scale,
            "height":    (y2 - y1) / scale,
        })
    if faults:
        sys.exit("pin_order: " + "; ".join(faults))

    # West to east on the long edges, south to north on the short ones
    for edge, entries in edges.items():
        key = "x" if edge in ("north", "south") else "y"
        entries.sort(key=lambda entry: (entry[key], entry["name"]))
    return edges


def write_list(edges, path):
    with open(path, "w") as out:
        out.write("edge,position,pin,direction,layer,x_um,y_um\n")
        for edge in EDGES:
            for position, entry in enumerate(edges[edge], 1):
                out.write(f"{edge},{position},{entry['name']},{entry['direction']},{entry['layer']},"
                          f"{entry['x']:.3f},{entry['y']:.3f}\n")


# ----------------------------------------------------------------------------
# reStructuredText tables
# ----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def edge_table(entries, blocks=3):
    length = -(-len(entries) // blocks)
    header = []
    for _ in range(blocks):
        header += ["No.", "Pin", "x (um)"]
    rows = []
    for row in range(length):
        cells = []
        for block in range(blocks):
            index = block * length + row
            if index < len(entries):
                entry = entries[index]
                cells += [str(index + 1), f"``{entry['name']}``", f"{entry['x']:.2f}"]
            else:
                cells += ["", "", ""]
        rows.append(cells)
    return simple_table(header, rows)


def compact_names(names):
    # Neighbouring bits of one bus in order are written as a range
    parts = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and parts and parts[-1][0] == match.group(1):
            base, first, last = parts[-1]
            bit = int(match.group(2))
            if (first == last or (last - first > 0) == (bit - last > 0)) and abs(bit - last) == 1:
                parts[-1] = (base, first, bit)
                continue
        if match:
            parts.append((match.group(1), int(match.group(2)), int(match.group(2))))
        else:
            parts.append((name, None, None))
    words = []
    for base, first, last in parts:
        if first is None:
            words.append(f"``{base}``")
        elif first == last:
            words.append(f"``{base}[{first}]``")
        else:
            words.append(f"``{base}[{first}:{last}]``")
    return words


def wrap(words, width):
    lines = [""]
    for word in words:
        candidate = f"{lines[-1]}, {word}" if lines[-1] else word
        if len(candidate) > width and lines[-1]:
            lines[-1] += ","
            lines.append(word)
        else:
            lines[-1] = candidate
    return lines


def west_table(entries, width=56):
    runs = []
    for position, entry in enumerate(entries, 1):
        group = next((label for label, pattern in WEST_GROUPS if pattern.match(entry["name"])), None)
        if group is None:
            sys.exit(f"pin_order: west pin {entry['name']} belongs to no interface group")
        if runs and runs[-1]["group"] == group:
            runs[-1]["entries"].append((position, entry))
        else:
            runs.append({"group": group, "entries": [(position, entry)]})

    header = ["No.", "y (um)", "Group", "Pins, south to north"]
    rows = []
    for run in runs:
        first, last = run["entries"][0], run["entries"][-1]
        numbers = str(first[0]) if first is last else f"{first[0]} to {last[0]}"
        span = f"{first[1]['y']:.2f}" if first is last else f"{first[1]['y']:.2f} to {last[1]['y']:.2f}"
        lines = wrap(compact_names([entry["name"] for _, entry in run["entries"]]), width)
        rows.append([numbers, span, run["group"], lines[0]])
        for line in lines[1:]:
            rows.append(["", "", "", line])
    return simple_table(header, rows)


def describe(edge, entries):
    if not entries:
        return f"{edge}: no pins"
    layers = ", ".join(sorted({entry["layer"] for entry in entries}))
    sizes = ", ".join(sorted({f"{entry['width']:g} x {entry['height']:g} um" for entry in entries}))
    across = "y" if edge in ("north", "south") else "x"
    places = ", ".join(sorted({f"{entry[across]:.2f}" for entry in entries}))
    return f"{edge}: {len(entries)} pins on {layers}, {sizes}, centres at {across} = {places} um"


def write_rst(edges):
    tables = []
    for edge in ("north", "south"):
        if edges[edge]:
            tables.append(edge_table(edges[edge]))
    if edges["west"]:
        tables.append(west_table(edges["west"]))
    return "\n\n".join(tables) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin order along each edge of a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", help="comma-separated list of every signal pin by edge")
    parser.add_argument("--rst", action="store_true", help="print the tables of the integration notes")
    args = parser.parse_args()

    scale, die, pins = read_def(args.def_path)
    edges = order_pins(scale, die, pins)
    if args.out:
        write_list(edges, args.out)
    if args.rst:
        sys.stdout.write(write_rst(edges))
    report = sys.stderr if args.rst else sys.stdout
    for edge in EDGES:
        print(f"pin_order: {describe(edge, edges[edge])}", file=report)


if __name__ == "__main__":
    main()
