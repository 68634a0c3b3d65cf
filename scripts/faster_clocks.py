#!/usr/bin/env python3
# ============================================================================
# faster_clocks.py : clock cases, their constraints and tables
# ============================================================================

import argparse
import filecmp
import json
import os
import re
import shutil
import sys

CLASSES = ("all", "outside", "loop_forward", "loop_reverse", "loop_topdown", "sram_read", "sram_input", "ingress",
           "egress", "crossing", "reset", "clock_gate", "scan_data")
SPLIT_PATHS = ("loop_forward", "loop_reverse", "loop_topdown", "sram_read")
PORT_PATHS = ("ingress_data", "ingress_ready", "egress_ready", "egress_data")
PATH_FIELDS = ("start", "end", "launch_clock", "capture_clock", "slack", "role", "exception", "launch_arrival",
               "launch_nominal", "capture_arrival", "capture_nominal", "launch_stage", "cell", "wire", "margin",
               "uncertainty", "credit", "ocv_clock", "ocv_left", "ocv_data", "distance", "hold_count", "hold_delay")
OUTSIDE_FIELDS = ("start", "end", "launch_clock", "capture_clock", "slack", "launch_stage", "cell", "wire", "margin",
                  "depth", "fanout", "hold_count", "hold_delay", "distance")
NAMES = {"all": "every endpoint", "outside": "failing outside the classes"}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CAUSES = ("short path", "skew between branches", "scan", "repair margin only", "untimed")
TOLERANCE_NS = 0.005
PERIODS = ("core_period", "readout_period")


def fail(message):
    print(f"faster_clocks: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing session report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    session = {"constraint": {}, "reference": {}, "class": {}, "path": {}, "outside": [], "buffer": {}, "tree": []}
    head = lines[0].split("\t")
    if len(head) != 6 or head[0] != "session":
        fail(f"{path}:1: no session header")
    session["case"], session["step"], session["corner"] = head[1:4]
    session["periods"] = (float(head[4]), float(head[5]))
    if lines[-1] != "end":
        fail(f"{path}: the session did not finish")
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "constraint" and len(fields) == 3:
                session["constraint"][fields[1]] = float(fields[2])
            elif kind == "reference" and len(fields) == 5:
                session["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif kind == "hold_buffers" and len(fields) == 2:
                session["hold_buffers"] = int(fields[1])
            elif kind == "class" and len(fields) == 6:
                worst = None if fields[3] in ("untimed", "met") else float(fields[3])
                session["class"][fields[1]] = (fields[2], worst, int(fields[4]), float(fields[5]))
            elif kind == "path" and len(fields) == 2 + len(PATH_FIELDS):
                values = dict(field.split("=", 1) for field in fields[2:])
                if tuple(values) != PATH_FIELDS:
                    raise ValueError("fields out of order")
                session["path"][fields[1]] = values
            elif kind == "outside" and len(fields) == 1 + len(OUTSIDE_FIELDS):
                values = dict(field.split("=", 1) for field in fields[1:])
                if tuple(values) != OUTSIDE_FIELDS:
                    raise ValueError("fields out of order")
                session["outside"].append(values)
            elif kind == "buffer" and len(fields) == 4 and fields[3] == "untimed":
                session["buffer"][fields[1]] = {"master": fields[2], "class": "untimed"}
            elif kind == "buffer" and len(fields) == 10:
                session["buffer"][fields[1]] = {"master": fields[2], "class": fields[3], "slack": float(fields[4]),
                                                "count": int(fields[5]), "delay": float(fields[6]),
                                                "skew": float(fields[7]), "start": fields[8], "end": fields[9]}
            elif kind == "tree" and len(fields) == 9:
                session["tree"].append((fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5]),
                                        float(fields[6]), int(fields[7]), int(fields[8])))
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            fail(f"{path}:{number}: unparsed line ({error}): {line!r}")
    if "hold_buffers" not in session or session["hold_buffers"] == 0:
        fail(f"{path}: no hold buffer count")
    return session


def signoff_periods(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"missing sign-off report {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    periods = []
    for key in ("period_core_clk_ns", "period_readout_clk_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
        periods.append(float(figures[key]))
    return periods


# ============================================================================
# Cases and their constraints
# ============================================================================
def period_lines(lines, source):
    """Line index and value of each period that the func constraints set."""
    found = {}
    for name in PERIODS:
        setting = [index for index, line in enumerate(lines) if re.match(rf"\s*set\s+{name}\b", line)]
        if len(setting) != 1:
            fail(f"{source}: {name} is set on {len(setting)} lines, not one")
        index = setting[0]
        match = re.fullmatch(rf"(\s*set\s+{name}\s+)(\d+(?:\.\d+)?)(\s*)", lines[index])
        if not match:
            fail(f"{source}:{index + 1}: unparsed {name} line {lines[index]!r}")
        found[name] = (index, match)
    return found


def case_name(core, readout):
    return f"core{round(core * 1000)}_readout{round(readout * 1000)}"


def same(one, other):
    return abs(one - other) < 5e-4


def write_cases(args):
    source = args.constraints
    if not os.path.isfile(source):
        fail(f"missing constraints {source}")
    with open(source) as handle:
        lines = handle.read().split("\n")
    found = period_lines(lines, source)
    signoff = tuple(float(found[name][1].group(2)) for name in PERIODS)
    timed = signoff_periods(args.signoff)
    if not all(same(one, other) for one, other in zip(timed, signoff)):
        fail(f"sign-off was timed at {timed[0]:.3f} / {timed[1]:.3f} ns, the constraints give "
             f"{signoff[0]:.3f} / {signoff[1]:.3f} ns")

    # Files that the constraints source from their own folder go beside
    # each copy unchanged
    folder = os.path.dirname(source)
    sourced = []
    for line in lines:
        for match in re.finditer(r"\[file dirname \[info script\]\]\s+([^\]\s]+)\]", line):
            sourced.append(match.group(1))
    for name in sourced:
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"{source} sources {name}, which is missing")

    # The sign-off case comes first; the periods given are the other cases
    cases = [(case_name(*signoff), signoff[0], signoff[1], "signoff", None)]
    for position, text in enumerate(args.cases):
        match = re.fullmatch(r"(\d+(?:\.\d+)?)/(\d+(?:\.\d+)?)", text)
        if not match:
            fail(f"case {text!r} is not CORE_NS/READOUT_NS")
        core, readout = float(match.group(1)), float(match.group(2))
        if core <= 0 or readout <= 0:
            fail(f"case {text!r} has a period of zero")
        if same(core, signoff[0]) and same(readout, signoff[1]):
            if position == 0:
                continue
            fail(f"case {text!r} has the sign-off periods, which are timed as the first case only")
        name = case_name(core, readout)
        if any(name == other[0] for other in cases):
            fail(f"case {text!r} is given twice")
        cases.append((name, core, readout, "other", (match.group(1), match.group(2))))

    os.makedirs(args.out, exist_ok=True)
    for name, core, readout, role, values in cases:
        copy = list(lines)
        expected = set()
        if values is not None:
            for period, value, wanted, original in zip(PERIODS, values, (core, readout), signoff):
                if not same(wanted, original):
                    index, match = found[period]
                    copy[index] = match.group(1) + value + match.group(3)
                    expected.add(index)
        case_folder = os.path.join(args.out, name)
        os.makedirs(case_folder, exist_ok=True)
        target = os.path.join(case_folder, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write("\n".join(copy))
        for one in sourced:
            shutil.copyfile(os.path.join(folder, one), os.path.join(case_folder, one))

        # The copy must differ from the original in the changed period lines
        # alone. A sourced file of the constraints' own name overwrites it
        # with the original, which this stops.
        with open(target) as handle:
            written = handle.read().split("\n")
        if len(written) != len(lines):
            fail(f"the {name} constraints have {len(written)} lines, the original {len(lines)}")
        changed = {index for index, (old, new) in enumerate(zip(lines, written)) if old != new}
        if changed != expected:
            fail(f"the {name} constraints change lines {sorted(index + 1 for index in changed)}, "
                 f"not {sorted(index + 1 for index in expected)}")
        check = period_lines(written, target)
        for period, wanted in zip(PERIODS, (core, readout)):
            if not same(float(check[period][1].group(2)), wanted):
                fail(f"the {name} constraints set {period} to {check[period][1].group(2)}, not {wanted}")
        for one in sourced:
            if not filecmp.cmp(os.path.join(folder, one), os.path.join(case_folder, one), shallow=False):
                fail(f"the {name} copy of {one} differs from the original")
        print(f"{name}: core_clk {core:.3f} ns, readout_clk {readout:.3f} ns, "
              f"{len(changed)} line{'' if len(changed) == 1 else 's'} changed{' (sign-off)' if role == 'signoff' else ''}")

    with open(os.path.join(args.out, "cases.tsv"), "w") as handle:
        for name, core, readout, role, _ in cases:
            handle.write(f"{name}\t{core:.4f}\t{readout:.4f}\t{role}\n")


def read_cases(path):
    if not os.path.isfile(path):
        fail(f"missing case list {path}")
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[3] not in ("signoff", "other"):
                fail(f"{path}:{number}: unparsed line {line!r}")
            cases.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
    roles = [case[3] for case in cases]
    if not cases or roles[0] != "signoff" or roles.count("signoff") != 1:
        fail(f"{path}: the sign-off case is not the first and only one")
    return cases


# ============================================================================
# Tables
# ============================================================================
def signoff_worst(signoff, corner, side):
    path = os.path.join(signoff, "timing", "func", CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        fail(f"missing sign-off timing table {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["worst", side]:
                return float(fields[2])
    fail(f"{path}: no worst {side} line")


def cause_of(record):
    if record["class"] == "untimed":
        return "untimed"
    if record["class"] == "scan_data":
        return "scan"
    without = record["slack"] - record["delay"]
    if without >= 0:
        return "repair margin only"
    if record["skew"] > 0 and without + record["skew"] >= 0:
        return "skew between branches"
    return "short path"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def write_tables(args):
    # ------------------------------------------------------------------------
    # Sessions
    # ------------------------------------------------------------------------
    cases = [case[:3] for case in read_cases(args.cases)]

    setup = {}
    hold = {}
    for name, core, readout in cases:
        for corner, store in (("slow", setup), ("fast", hold)):
            session = read_session(os.path.join(args.sessions, f"{name}.{corner}.rpt"))
            if session["case"] != name or session["step"] != "case" or session["corner"] != corner:
                fail(f"{name}.{corner}.rpt holds {session['case']} {session['step']} {session['corner']}")
            if abs(session["periods"][0] - core) > 1e-4 or abs(session["periods"][1] - readout) > 1e-4:
                fail(f"{name}.{corner}.rpt was timed at {session['periods']}, not {core}/{readout}")
            limits = session["constraint"]
            if abs(limits["core_period"] - core) > 1e-4 or abs(limits["readout_period"] - readout) > 1e-4 \
                    or abs(limits["test_max"] - core / 2) > 1e-4:
                fail(f"{name}.{corner}.rpt: the periods or the test-port budget do not follow the case")
            missing = [one for one in CLASSES if one not in session["class"]]
            if missing:
                fail(f"{name}.{corner}.rpt lacks the classes {', '.join(missing)}")
            if corner == "slow":
                missing = [one for one in SPLIT_PATHS + PORT_PATHS if one not in session["path"]]
                if missing:
                    fail(f"{name}.slow.rpt lacks the paths {', '.join(missing)}")
                if len(session["outside"]) != min(session["class"]["outside"][2], args.outside_listed):
                    fail(f"{name}.slow.rpt lists {len(session['outside'])} of "
                         f"{session['class']['outside'][2]} endpoints outside the classes")
            store[name] = session

    clock = {}
    for corner in CORNERS:
        session = read_session(os.path.join(args.sessions, f"clock.{corner}.rpt"))
        if session["step"] != "clock" or session["corner"] != corner or not session["tree"]:
            fail(f"clock.{corner}.rpt holds no clock tree of {corner}")
        if corner != "typ" and len(session["buffer"]) != session["hold_buffers"]:
            fail(f"clock.{corner}.rpt has {len(session['buffer'])} of {session['hold_buffers']} hold buffers")
        clock[corner] = session

    # The sign-off case must be timed at sign-off's periods and give its
    # worst setup and hold slack
    base, core, readout = cases[0]
    timed = signoff_periods(args.signoff)
    print(f"sign-off periods: {timed[0]:.3f} / {timed[1]:.3f} ns, constraints {core:.3f} / {readout:.3f} ns")
    if abs(timed[0] - core) > 1e-4 or abs(timed[1] - readout) > 1e-4:
        fail(f"sign-off was timed at {timed[0]:.3f} / {timed[1]:.3f} ns, the constraints give {core:.3f} / {readout:.3f} ns")
    for corner, side, store in (("slow", "max", setup), ("fast", "min", hold)):
        ours = store[base]["class"]["all"][1]
        theirs = signoff_worst(args.signoff, corner, side)
        if ours is None:
            fail(f"the sign-off case has no worst {side} slack at {corner}")
        print(f"{base} {corner} {side}: {ours:+.4f} ns here, {theirs:+.4f} ns at sign-off")
        if abs(ours - theirs) > TOLERANCE_NS:
            fail(f"the sign-off case differs from sign-off by {abs(ours - theirs) * 1000:.1f} ps at {corner} ({side})")

    out = []
    labels = {name: f"{core:g} / {readout:g}" for name, core, readout in cases}
    labels[base] += " (sign-off)"

    # ------------------------------------------------------------------------
    # Cases and derived bounds
    # ------------------------------------------------------------------------
    rows = []
    for name, core, readout in cases:
        limits = setup[name]["constraint"]
        rows.append([f"``{name}``", f"{core:.3f}", f"{readout:.3f}", f"{limits['test_max']:.4f}",
                     f"{readout / 2:.3f}", f"{core:.3f}", f"{limits['ingress_max']:.1f}", f"{limits['egress_max']:.1f}"])
    out.append(list_table("Cases and the bounds that follow from the periods (ns)",
                          ["Case", "core_clk", "readout_clk", "Test ports, 50%", "Readout scan ports, 50%",
                           "Crossing and reset max delay", "Ingress budget", "Egress budget"], rows))

    # ------------------------------------------------------------------------
    # Classes
    # ------------------------------------------------------------------------
    rows = []
    for one in CLASSES:
        row = [NAMES.get(one, one)]
        for name, core, readout in cases:
            _, worst, failing, tns = setup[name]["class"][one]
            cell = "met" if worst is None else signed(worst)
            row.append(f"{cell} ({failing}, {tns:.3f})" if failing else cell)
        rows.append(row)
    out.append(list_table("Worst setup slack at the slow corner by class, ns (failing endpoints, TNS in ns)",
                          ["Class"] + [labels[name] for name, _, _ in cases], rows))

    rows = []
    for one in CLASSES:
        row = [NAMES.get(one, one)]
        for name, core, readout in cases:
            _, worst, failing, tns = hold[name]["class"][one]
            cell = ("untimed" if one == "crossing" else "met") if worst is None else signed(worst)
            row.append(f"{cell} ({failing})" if failing else cell)
        rows.append(row)
    out.append(list_table("Worst hold slack at the fast corner by class, ns (failing endpoints)",
                          ["Class"] + [labels[name] for name, _, _ in cases], rows))

    # ------------------------------------------------------------------------
    # Loops and SRAM read, split
    # ------------------------------------------------------------------------
    rows = []
    for name, core, readout in cases:
        for label in SPLIT_PATHS:
            path = setup[name]["path"][label]
            skew = float(path["capture_arrival"]) - float(path["launch_arrival"])
            rows.append([labels[name], label, signed(float(path["slack"])), path["launch_stage"], path["cell"],
                         path["wire"], path["margin"], f"{skew:+.4f}", path["credit"], path["ocv_left"],
                         path["ocv_data"], path["distance"], f"{path['hold_count']}, {path['hold_delay']}"])
    out.append(list_table("Loop and SRAM read paths at the slow corner (ns, distance in um)",
                          ["Case", "Path", "Slack", "Clock to output or access", "Cells", "Wires", "Setup",
                           "Capture minus launch clock", "CRPR credit", "Clock OCV left", "Data OCV", "Distance",
                           "Hold buffers, delay"], rows))

    paths = {}
    for name, _, _ in cases:
        for label in SPLIT_PATHS + PORT_PATHS:
            path = setup[name]["path"][label]
            paths.setdefault(label, set()).add(f"``{path['start']}`` to ``{path['end']}``")
    rows = [[label, "; ".join(sorted(found))] for label, found in paths.items()]
    out.append(list_table("Start and end of each path over the cases", ["Path", "Start and end"], rows, [20, 80]))

    # ------------------------------------------------------------------------
    # Failing endpoints outside the classes
    # ------------------------------------------------------------------------
    rows = []
    for name, _, _ in cases:
        for path in setup[name]["outside"]:
            unit = path["end"].split(".", 1)[0] if "." in path["end"] else "top"
            rows.append([labels[name], f"``{unit}``", f"``{path['start']}``", f"``{path['end']}``",
                         signed(float(path["slack"]), 4), path["launch_stage"], f"{path['depth']}, {path['cell']}",
                         path["wire"], path["margin"], path["fanout"], path["distance"],
                         f"{path['hold_count']}, {path['hold_delay']}"])
    if rows:
        out.append(list_table(f"Failing setup endpoints outside the classes at the slow corner, the worst "
                              f"{args.outside_listed} of each case (ns, distance in um)",
                              ["Case", "Unit", "Start", "End", "Slack", "Clock to output", "Cells, delay", "Wires",
                               "Setup", "Largest fanout", "Distance", "Hold buffers, delay"], rows))
    else:
        print("no failing setup endpoint outside the classes in any case")

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------
    rows = []
    for name, core, readout in cases:
        session = setup[name]
        for label in PORT_PATHS:
            path = session["path"][label]
            clock_name = path["capture_clock"]
            reference = session["reference"][clock_name]
            if path["role"] == "output setup":
                external = float(path["margin"])
                launch = float(path["launch_arrival"])
                register = f"{launch:.4f} launch"
                data = float(path["launch_stage"]) + float(path["cell"]) + float(path["wire"])
            else:
                # An input's arrival is its external delay after the reference register's late clock
                external = float(path["launch_stage"]) - reference[1]
                register = f"{float(path['capture_arrival']):.4f} capture"
                data = float(path["cell"]) + float(path["wire"])
            rows.append([labels[name], label, signed(float(path["slack"])), f"{external:.3f}", register,
                         f"{reference[1]:.4f}", f"{data:.4f}", f"{path['hold_count']}, {path['hold_delay']}"])
    out.append(list_table("Port paths at the slow corner (ns)",
                          ["Case", "Path", "Slack", "External delay", "Clock at the port register",
                           "Clock at the budget's reference register", "Data path", "Hold buffers, delay"], rows))

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------
    rows = []
    for corner in CORNERS:
        for tree in clock[corner]["tree"]:
            name, kind, count, low, mean, high, shallow, deep = tree
            rows.append([corner, name, kind, str(count), f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}",
                         f"{(high - low) * 1000:.0f}", f"{shallow} to {deep}"])
    out.append(list_table("Clock insertion without derates and depth in cells from the port",
                          ["Corner", "Clock", "Sinks", "Count", "Min (ns)", "Mean (ns)", "Max (ns)", "Spread (ps)",
                           "Depth"], rows))

    # ------------------------------------------------------------------------
    # Hold buffers
    # ------------------------------------------------------------------------
    # Each buffer is judged at the corner where its worst hold path has the
    # least slack once the hold buffers on that path are taken away.
    slow_buffers = clock["slow"]["buffer"]
    fast_buffers = clock["fast"]["buffer"]
    if set(slow_buffers) != set(fast_buffers):
        fail("the slow and fast sessions list different hold buffers")
    table = {}
    masters = {}
    binding = {"slow": 0, "fast": 0}
    for name in slow_buffers:
        candidates = []
        for corner, buffers in (("slow", slow_buffers), ("fast", fast_buffers)):
            record = buffers[name]
            if record["class"] != "untimed":
                candidates.append((record["slack"] - record["delay"], corner, record))
        if candidates:
            _, corner, record = min(candidates, key=lambda item: item[0])
            binding[corner] += 1
        else:
            record = slow_buffers[name]
        cause = cause_of(record)
        table.setdefault(record["class"], {}).setdefault(cause, 0)
        table[record["class"]][cause] += 1
        masters[record["master"]] = masters.get(record["master"], 0) + 1
    rows = []
    totals = {cause: 0 for cause in CAUSES}
    for one in sorted(table, key=lambda key: -sum(table[key].values())):
        counts = table[one]
        for cause in CAUSES:
            totals[cause] += counts.get(cause, 0)
        rows.append([one] + [str(counts.get(cause, 0)) for cause in CAUSES] + [str(sum(counts.values()))])
    rows.append(["total"] + [str(totals[cause]) for cause in CAUSES] + [str(sum(totals.values()))])
    out.append(list_table("Hold buffers by class and cause", ["Class"] + list(CAUSES) + ["Total"], rows))
    print("hold buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"hold buffers judged at the slow corner: {binding['slow']}, at the fast corner: {binding['fast']}")

    with open(args.rst, "w") as handle:
        handle.write("\n".join(out))

    for name, core, readout in cases:
        classes = setup[name]["class"]
        first = min((one for one in CLASSES if classes[one][1] is not None and one != "all"),
                    key=lambda one: classes[one][1])
        _, worst, failing, tns = classes["all"]
        print(f"{name:12s} core {core:6.3f} readout {readout:6.3f}  setup {worst:+.4f} ns, {failing} failing, "
              f"TNS {tns:.3f} ns, worst class {first}; hold {hold[name]['class']['all'][1]:+.4f} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="constraints of each case from the func constraints")
    cases.add_argument("--constraints", required=True, help="func constraints, whose periods are sign-off's")
    cases.add_argument("--signoff", required=True, help="sign-off output folder of the base")
    cases.add_argument("--out", required=True, help="folder of the copies and the case list")
    cases.add_argument("cases", nargs="*", help="CORE_NS/READOUT_NS of each other case")
    tables = commands.add_parser("tables", help="session reports into tables")
    tables.add_argument("--sessions", required=True, help="folder of the session reports")
    tables.add_argument("--cases", required=True, help="case list written by the cases step")
    tables.add_argument("--signoff", required=True, help="sign-off output folder of the base")
    tables.add_argument("--outside-listed", type=int, required=True,
                        help="failing endpoints outside the classes that each session splits")
    tables.add_argument("--rst", required=True)
    args = parser.parse_args()
    if args.command == "cases":
        write_cases(args)
    else:
        write_tables(args)


if __name__ == "__main__":
    main()
