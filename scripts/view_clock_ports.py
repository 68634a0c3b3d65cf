#!/usr/bin/env python3
# ============================================================================
# view_clock_ports.py : clock arcs of a model as the chip drives them
# ============================================================================

import argparse
import bisect
import csv
import os
import re
import sys

from check_views import liberty_tree

MARK = "/* Clock arcs as driven at the pin: view_clock_ports.py */"

# Each table of a clock's timing groups by what it holds. A clock that comes
# later in the model by delta gives later outputs and larger hold needs, and
# asks less setup of the inputs.
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
CHECKS = {
    "setup_rising": ("rise", "min", +1), "setup_falling": ("fall", "min", +1),
    "recovery_rising": ("rise", "min", +1), "recovery_falling": ("fall", "min", +1),
    "hold_rising": ("rise", "max", -1), "hold_falling": ("fall", "max", -1),
    "removal_rising": ("rise", "max", -1), "removal_falling": ("fall", "max", -1),
}
TREES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}
KEPT = {"min_pulse_width", "minimum_period"}
CLOCK_AXES = {"input_net_transition", "related_pin_transition"}


def fail(message):
    print(f"view_clock_ports: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Differences from the boundary sessions
# ----------------------------------------------------------------------------

# The difference is taken at each driving cell's slew and interpolated
# between them. Beyond the strongest and the weakest cell it keeps their
# values: no chip drives a clock pin with an ideal edge.
def read_deltas(path):
    if not os.path.isfile(path):
        fail(f"missing boundary table {path}")
    points = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                key = (row["port"], row["derate"], row["edge"], row["side"])
                slew, delta = float(row["slew_ns"]), float(row["delta_ns"])
                spread = float(row["delta_max_ns"]) - float(row["delta_min_ns"])
                registers = int(row["registers"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed row {row}")
            if registers == 0:
                fail(f"{path}: {row['port']} {row['driver']} timed no register")
            points.setdefault(key, []).append((slew, delta, spread, row["driver"]))
    if not points:
        fail(f"{path}: no row")
    for key, values in points.items():
        values.sort()
    return points


def delta_at(points, slew):
    slews = [point[0] for point in points]
    if slew <= slews[0]:
        return points[0][1]
    if slew >= slews[-1]:
        return points[-1][1]
    upper = bisect.bisect_right(slews, slew)
    (s0, d0), (s1, d1) = points[upper - 1][:2], points[upper][:2]
    return d0 + (d1 - d0) * (slew - s0) / (s1 - s0)


# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------
def group_end(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group is not closed")


def numbers(text):
    return [float(value) for value in re.sub(r'["\\\s]', "", text).split(",") if value]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():group_end(text, match.end() - 1)]
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {number: numbers(values) for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def format_value(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# Shifts the rows or columns of one table along the clock's slew
def shift_table(body, template, shift, where):
    variables, indices = template
    axis = [number for number, variable in variables.items() if variable in CLOCK_AXES]
    if len(axis) != 1:
        fail(f"{where}: no clock slew among {sorted(variables.values())}")
    axis = axis[0]
    own = dict(re.findall(r'index_(\d)\("([^"]*)"\)', body))
    index = numbers(own[axis]) if axis in own else indices[axis]
    values = re.search(r"values\((.*?)\);", body, re.S)
    if not values:
        fail(f"{where}: no values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    along = len(rows) if len(variables) > 1 and axis == "1" else len(rows[0])
    if along != len(index):
        fail(f"{where}: {along} values along the clock slew against {len(index)} slews")
    if len(variables) == 1:
        rows = [[value + shift(index[i]) for i, value in enumerate(rows[0])]]
    elif axis == "1":
        rows = [[value + shift(index[i]) for value in row] for i, row in enumerate(rows)]
    else:
        rows = [[value + shift(index[j]) for j, value in enumerate(row)] for row in rows]
    text = ",\\\n ".join('"' + ",".join(format_value(value) for value in row) + '"' for row in rows)
    return body[:values.start()] + f"values({text});" + body[values.end():]


def correct(text, deltas, clocks):
    table_templates = templates(text)
    changed = {}
    out = []
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        body = text[match.start():end]
        related = re.search(r'related_pin : "([^"]+)";', body)
        timing_type = re.search(r"timing_type : (\w+);", body)
        timing_type = timing_type.group(1) if timing_type else "combinational"
        pin = re.findall(r'\b(?:pin|bus)\("([^"]+)"\)\s*\{', text[:match.start()])
        owner = pin[-1] if pin else "?"
        if timing_type in TREES:
            clock = owner
        elif related:
            clock = related.group(1)
        else:
            clock = None
        if clock not in clocks or timing_type in KEPT:
            continue

        early = "sdf_cond" in body
        if timing_type in DELAYS:
            edge, side, derate, sign = DELAYS[timing_type], "min" if early else "max", "underated", -1
            tables = {"cell_rise": edge, "cell_fall": edge}
        elif timing_type in CHECKS:
            edge, side, sign = CHECKS[timing_type]
            derate = "derated"
            tables = {"rise_constraint": edge, "fall_constraint": edge}
        elif timing_type in TREES:
            side, derate, sign = TREES[timing_type], "underated", -1
            tables = {"cell_rise": "rise", "cell_fall": "fall"}
        else:
            fail(f"pin {owner}: no rule for a {timing_type} arc of {clock}")

        new_body = body
        for table, table_edge in tables.items():
            table_match = re.search(r"\b" + table + r"\((\w+)\)\s*\{", new_body)
            if not table_match:
                continue
            key = (clock, derate, table_edge, side)
            if key not in deltas:
                fail(f"no difference for {clock} {derate} {table_edge} {side}")
            if table_match.group(1) not in table_templates:
                fail(f"pin {owner}: no template {table_match.group(1)}")
            table_end = group_end(new_body, table_match.end() - 1)
            points = deltas[key]
            shifted = shift_table(new_body[table_match.start():table_end], table_templates[table_match.group(1)],
                                  lambda slew: sign * delta_at(points, slew), f"pin {owner} {timing_type} {table}")
            new_body = new_body[:table_match.start()] + shifted + new_body[table_end:]
            changed[(clock, timing_type)] = changed.get((clock, timing_type), 0) + 1
        out.append(text[position:match.start()])
        out.append(new_body)
        position = end
    out.append(text[position:])
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser(description="Clock arcs of a timing model as driven at the pin")
    parser.add_argument("--liberty", required=True, help="model, rewritten in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--boundary", required=True, help="table of clock_port_boundary.tcl")
    args = parser.parse_args()

    if not os.path.isfile(args.liberty):
        fail(f"missing model {args.liberty}")
    text = open(args.liberty).read()
    if MARK in text:
        fail(f"{args.liberty}: clock arcs already corrected")
    deltas = read_deltas(args.boundary)
    clocks = {key[0] for key in deltas}
    for clock in sorted(clocks):
        if not re.search(r'\bpin\("' + re.escape(clock) + r'"\)', text):
            fail(f"{args.liberty}: no pin {clock}")

    text, changed = correct(text, {key: [point[:2] for point in points] for key, points in deltas.items()}, clocks)
    for clock in sorted(clocks):
        if not any(key[0] == clock for key in changed):
            fail(f"{args.liberty}: no arc of {clock} was corrected")
    first_line = text.index("\n") + 1
    text = text[:first_line] + MARK + "\n" + text[first_line:]

    # The rewritten model must still parse
    temporary = args.liberty + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    try:
        library = liberty_tree(temporary)
    except (ValueError, IndexError) as error:
        os.remove(temporary)
        fail(f"{args.liberty}: unreadable after the change, {error}")
    if not any(child["kind"] == "cell" and child["arguments"][0] == args.top for child in library["groups"]):
        os.remove(temporary)
        fail(f"{args.liberty}: no cell {args.top}")
    os.replace(temporary, args.liberty)

    for clock in sorted(clocks):
        late = deltas[(clock, "derated", "rise", "max")]
        spread = max(point[2] for key, points in deltas.items() if key[0] == clock for point in points)
        tables = sum(count for key, count in changed.items() if key[0] == clock)
        print(f"view_clock_ports: {args.liberty}: {clock} {tables} tables, late rise "
              + ", ".join(f"{point[3]} {point[1] * 1000:+.1f} ps at {point[0]:.3f} ns" for point in late)
              + f", spread over the registers {spread * 1000:.2f} ps")


if __name__ == "__main__":
    main()
