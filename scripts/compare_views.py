#!/usr/bin/env python3
# ============================================================================
# compare_views.py : hand-off timing views against sign-off port timing
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

from check_views import read_liberty

# Port classes, in the order of the table; every port that is not a clock
# falls in exactly one
CLASSES = (
    ("ingress inputs", "input", ("s_axis_tvalid", "s_axis_tdata*", "s_axis_tlast", "s_axis_tuser*")),
    ("s_axis_tready", "output", ("s_axis_tready",)),
    ("egress outputs", "output", ("m_axis_tvalid", "m_axis_tdata*", "m_axis_tlast", "m_axis_tuser*")),
    ("m_axis_tready", "input", ("m_axis_tready",)),
    ("scan and test inputs", "input", ("scan_in*", "scan_en", "test_mode", "mem_test_*")),
    ("scan and test outputs", "output", ("scan_out*", "mem_test_*")),
    ("resets", "input", ("core_rst_n", "readout_rst_n")),
)

# What each figure is, and the sign of a view that is optimistic against
# sign-off
FIGURES = {
    ("input", "setup"): ("latest arrival allowed", +1),
    ("input", "hold"): ("earliest arrival allowed", -1),
    ("output", "setup"): ("latest arrival", -1),
    ("output", "hold"): ("earliest arrival", +1),
    ("input", "recovery"): ("latest release allowed", +1),
    ("input", "removal"): ("earliest release allowed", -1),
}

HEADER = re.compile(r"^step (layout|view) mode (\w+) corner (\w+)$")
PORT = re.compile(r"^port (\S+) (input|output) ((?:setup|hold|recovery|removal)(?:/\w+)?) "
                  r"(?:(-?\d+\.\d+) slack (-?\d+\.\d+)|(untimed))$")


def fail(message):
    print(f"compare_views: {message}", file=sys.stderr)
    sys.exit(1)


def pairs(values, option):
    found = {}
    for value in values:
        if "=" not in value:
            fail(f"{option} takes NAME=VALUE, not {value}")
        name, text = value.split("=", 1)
        found[name] = text
    return found


# ----------------------------------------------------------------------------
# Wrapper of the view
# ----------------------------------------------------------------------------
def write_wrapper(netlist, top, path):
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{netlist}: no module {top}")
    declarations = re.findall(r"^\s*((?:input|output)\s+(?:\[\d+:\d+\]\s*)?[^;]+);", module.group(2), re.M)
    names = []
    for declaration in declarations:
        body = re.sub(r"^(input|output)\s+(\[\d+:\d+\]\s*)?", "", declaration)
        names.extend(name.strip() for name in body.split(","))
    if not names:
        fail(f"{netlist}: module {top} has no ports")
    lines = [f"module {top}_view ({', '.join(names)});"]
    lines.extend(f"  {declaration};" for declaration in declarations)
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines.append(f"  {top} u_view (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Session reports
# ----------------------------------------------------------------------------
def read_session(path, step, mode, corner):
    if not os.path.isfile(path):
        fail(f"missing session report {path}")
    lines = open(path).read().splitlines()
    if not lines or HEADER.match(lines[0]) is None or HEADER.match(lines[0]).groups() != (step, mode, corner):
        fail(f"{path}:1: expected the header of {step} {mode} {corner}")
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        match = PORT.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        name, direction, check, figure, slack, untimed = match.groups()
        if (name, check) in ports:
            fail(f"{path}:{number}: {name} {check} given twice")
        ports[(name, check)] = (direction, None if untimed else float(figure), None if untimed else float(slack))
    if not ports:
        fail(f"{path}: no port")
    return ports


def port_class(name, direction):
    found = [label for label, kind, patterns in CLASSES
             if kind == direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if len(found) != 1:
        fail(f"port {name} ({direction}) falls in {len(found)} classes")
    return found[0]


# ----------------------------------------------------------------------------
# Sign-off command's own port slacks
# ----------------------------------------------------------------------------
def signoff_slacks(path):
    if not os.path.isfile(path):
        fail(f"missing sign-off timing table {path}")
    outputs = {}
    inputs = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, role, at_port, slack, end, start = fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6]
        check = "setup" if side == "max" else "hold"
        if at_port == "1" and role.startswith("output"):
            outputs[(end, check)] = min(slack, outputs.get((end, check), math.inf))
        elif "/" not in start:
            inputs[(start, check)] = min(slack, inputs.get((start, check), math.inf))
    return inputs, outputs


# ----------------------------------------------------------------------------
# Hand-off SPEF against the sign-off command's
# ----------------------------------------------------------------------------
def same_spef(first, second):
    for path in (first, second):
        if not os.path.isfile(path):
            return f"missing {path}"
    with open(first) as one, open(second) as other:
        for number, (line, line_other) in enumerate(zip(one, other), start=1):
            if line != line_other and not line.startswith("*DATE"):
                return f"line {number} differs: {line.strip()[:60]!r} against {line_other.strip()[:60]!r}"
        if one.readline() or other.readline():
            return "one file is longer"
    return None


# ----------------------------------------------------------------------------
# Reset pulse width in the view
# ----------------------------------------------------------------------------
def reset_pulses(path, corner, args, faults):
    if not args.resets:
        return
    if path is None:
        faults.append(f"{corner}: no view Liberty given for the resets' pulse width")
        return
    try:
        pins = read_liberty(path, args.top)
    except (OSError, ValueError, KeyError, IndexError) as error:
        faults.append(f"{corner}: {path} unreadable, {error}")
        return
    for name in args.resets:
        value = pins.get(name, {"attributes": {}})["attributes"].get("min_pulse_width_low")
        try:
            value = float(value)
        except (TypeError, ValueError):
            faults.append(f"{corner}: {name} in {path} has no minimum pulse width")
            continue
        if abs(value - args.min_pulse_ns) > 1e-6:
            faults.append(f"{corner}: {name} in {path} has a minimum pulse width of {value:g} ns, "
                          f"not {args.min_pulse_ns:g} ns")


# ----------------------------------------------------------------------------
# Listed miss
# ----------------------------------------------------------------------------
def listed_row(pending, key):
    if not pending or not os.path.isfile(pending):
        return None, None
    for line in open(pending):
        words = line.split()
        if words and words[0] == key:
            text = line.strip()[len(key):].strip()
            figure = re.search(r"(\d+(?:\.\d+)?) ps", text)
            if not figure:
                fail(f"{pending}: the row {key} gives no figure in ps")
            return float(figure.group(1)), text
    return None, None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(args):
    corners = pairs(args.corners, "--corners")
    spefs = pairs(args.spef, "--spef") if args.spef else {}
    libraries = pairs(args.liberty, "--liberty")
    faults = []
    untimed = []
    rows = []
    worst = {}
    reset_checks = {(reset, f"{check}/{clock}") for reset in args.resets
                    for check in ("recovery", "removal") for clock in args.reset_clocks}

    for corner, signoff_corner in corners.items():
        reset_pulses(libraries.get(corner), corner, args, faults)
        reset_timed = set()
        if args.signoff:
            spef = spefs.get(corner)
            if spef is None:
                faults.append(f"no hand-off SPEF given for {corner}")
            else:
                difference = same_spef(spef, os.path.join(args.signoff, "parasitics", f"{signoff_corner}.spef"))
                if difference:
                    faults.append(f"{corner}: hand-off SPEF and the sign-off command's differ, {difference}")
        for mode in args.modes:
            layout = read_session(os.path.join(args.sessions, f"layout.{mode}.{corner}.rpt"), "layout", mode, corner)
            view = read_session(os.path.join(args.sessions, f"view.{mode}.{corner}.rpt"), "view", mode, corner)

            # The layout session must be the sign-off command's timing
            if args.signoff:
                inputs, outputs = signoff_slacks(os.path.join(args.signoff, "timing", mode, signoff_corner, "sta.tsv"))
                for (name, check), (direction, figure, slack) in layout.items():
                    if slack is None:
                        continue
                    if direction == "output" and (name, check) in outputs:
                        if abs(outputs[(name, check)] - slack) > 0.001:
                            faults.append(f"{mode} {corner} {name} {check}: slack {slack:+.4f} ns, "
                                          f"the sign-off command's {outputs[(name, check)]:+.4f} ns")
                    elif direction == "input" and (name, check) in inputs:
                        if slack > inputs[(name, check)] + 0.001:
                            faults.append(f"{mode} {corner} {name} {check}: slack {slack:+.4f} ns, above "
                                          f"the sign-off command's {inputs[(name, check)]:+.4f} ns")
                    elif direction == "output":
                        faults.append(f"{mode} {corner} {name} {check}: not among the sign-off command's port items")

            reset_timed |= {key for key in reset_checks if key in layout and layout[key][1] is not None}
            if set(layout) != set(view):
                faults.append(f"{mode} {corner}: the sessions time different ports, "
                              f"{sorted(set(layout) ^ set(view))[:6]}")
            for key in sorted(set(layout) & set(view)):
                name, check = key
                direction, figure, slack = layout[key]
                view_direction, view_figure, view_slack = view[key]
                label = port_class(name, direction)
                if figure is None and view_figure is None:
                    continue
                if figure is None:
                    faults.append(f"{mode} {corner} {name} {check}: untimed in the layout alone")
                    continue
                if view_figure is None:
                    untimed.append((mode, corner, name, check))
                    continue
                difference = (view_figure - figure) * 1000.0
                meaning, optimistic = FIGURES[(direction, check.split("/")[0])]
                rows.append((label, mode, corner, check, name, figure, view_figure, difference))
                group = (label, mode, corner, check)
                if group not in worst or abs(difference) > abs(worst[group][1]):
                    worst[group] = (name, difference, difference * optimistic > 0)

        # Each reset's checks at both synchronizers must be timed in some mode
        for name, check in sorted(reset_checks - reset_timed):
            faults.append(f"{corner}: the layout times no {check} of {name} in any mode")

    # ------------------------------------------------------------------------
    # Report and table
    # ------------------------------------------------------------------------
    with open(args.out, "w") as handle:
        handle.write("class\tmode\tcorner\tcheck\tport\tlayout_ns\tview_ns\tdifference_ps\n")
        for row in rows:
            handle.write("{}\t{}\t{}\t{}\t{}\t{:.4f}\t{:.4f}\t{:+.1f}\n".format(*row))

    order = {label: index for index, (label, kind, patterns) in enumerate(CLASSES)}
    table = [".. list-table:: Largest difference of the views from sign-off, by port class",
             "   :header-rows: 1", "",
             "   * - Class", "     - Mode", "     - Corner", "     - Check", "     - Port",
             "     - Difference (ps)", "     - Side"]
    print(f"{'class':22s} {'mode':5s} {'corner':6s} {'check':20s} {'difference':>10s}  port")
    for group in sorted(worst, key=lambda group: (order[group[0]], group[1], list(corners).index(group[2]), group[3])):
        name, difference, optimistic = worst[group]
        side = "optimistic" if optimistic else "pessimistic"
        mark = "  miss" if abs(difference) > args.limit_ps else ""
        print(f"{group[0]:22s} {group[1]:5s} {group[2]:6s} {group[3]:20s} {difference:+8.1f} ps  {name} ({side}){mark}")
        table.extend([f"   * - {group[0]}", f"     - {group[1]}", f"     - {group[2]}", f"     - {group[3]}",
                      f"     - ``{name}``", f"     - {difference:+.1f}", f"     - {side}"])
    with open(args.rst, "w") as handle:
        handle.write("\n".join(table) + "\n")

    if not rows:
        faults.append("no port was timed in both sessions")
    for fault in faults:
        print(f"FAULT {fault}")
    largest = max((abs(row[7]) for row in rows), default=0.0)
    misses = [row for row in rows if abs(row[7]) > args.limit_ps]
    print(f"largest difference {largest:.1f} ps over {len(rows)} port figures; "
          f"{len(misses)} over {args.limit_ps:g} ps; {len(untimed)} timed in the layout and not by the view")

    # A miss stays listed: the level's row in the open items gives the
    # largest difference that it allows and names every port that the view
    # leaves untimed.
    listed, text = listed_row(args.pending, args.key)
    failed = bool(faults)
    for mode, corner, name, check in untimed:
        if text is None or name not in text.split():
            print(f"MISS {mode} {corner} {name} {check}: timed in the layout, untimed by the view")
            failed = True
    if misses:
        summary = f"{len(misses)} figures differ by more than {args.limit_ps:g} ps, up to {largest:.1f} ps"
        if listed is not None and round(largest, 1) <= listed:
            print(f"listed miss: {summary}, and {args.key} in {args.pending} allows {listed:g} ps")
        else:
            print(f"compare_views: {summary}" + ("" if listed is None else f", where {args.key} allows {listed:g} ps"))
            failed = True
    if (untimed or misses) and not failed and text is not None:
        print(f"listed miss: {text}")
    if not misses and not untimed and text is not None:
        print(f"compare_views: nothing misses, so the row {args.key} in {args.pending} must be removed")
        failed = True
    if failed:
        print("compare_views: FAIL")
        sys.exit(1)
    print("compare_views: OPEN, every miss is listed" if misses or untimed else "compare_views: PASS")


def main():
    parser = argparse.ArgumentParser(description="Hand-off timing views against sign-off port timing")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a netlist that holds the view as one instance")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="port figures of the layout and the view sessions")
    check.add_argument("--sessions", required=True, help="folder of layout.MODE.CORNER.rpt and view.MODE.CORNER.rpt")
    check.add_argument("--corners", nargs="+", required=True, help="CORNER=SIGNOFF_CORNER")
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--signoff", help="the sign-off command's output folder")
    check.add_argument("--spef", nargs="*", help="CORNER=PATH of the hand-off SPEF")
    check.add_argument("--liberty", nargs="*", default=[], help="CORNER=PATH of the view's Liberty")
    check.add_argument("--top", help="the view's cell")
    check.add_argument("--resets", nargs="*", default=[], help="reset ports, timed by recovery and removal")
    check.add_argument("--reset-clocks", nargs="*", default=[], help="clocks of the reset synchronizers")
    check.add_argument("--min-pulse-ns", type=float, help="low pulse that each reset's view must carry")
    check.add_argument("--limit-ps", type=float, default=10.0)
    check.add_argument("--pending", help="list of open items")
    check.add_argument("--key", default="handoff_views")
    check.add_argument("--out", required=True, help="every port figure, tab separated")
    check.add_argument("--rst", required=True, help="table of the largest difference by class")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.out)
    else:
        if args.resets and (not args.reset_clocks or args.min_pulse_ns is None or not args.top):
            parser.error("--resets needs --reset-clocks, --min-pulse-ns and --top")
        compare(args)


if __name__ == "__main__":
    main()
