#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views agree with each other
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

# Corners from slow to fast; clock-to-output and the minimum period must
# fall along this order.
CORNER_ORDER = ("slow", "typ", "fast")


class Faults:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.items.append(message)
        return condition


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def require_files(paths, faults):
    present = True
    for path in paths:
        if not faults.check(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path}: missing or empty"):
            present = False
    return present


def pairs(values, option):
    found = {}
    for value in values:
        if "=" not in value:
            sys.exit(f"check_views: {option} takes NAME=PATH, not {value}")
        name, path = value.split("=", 1)
        found[name] = path
    return found


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module or module.group(1) != top:
        return None, 0
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(3), re.M):
        direction = match.group(1)
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for name in match.group(4).split(","):
            for bit in bits(name.strip(), msb, lsb):
                ports[bit] = direction
    return ports, module.group(3)


# ----------------------------------------------------------------------------
# DEF pins and outline
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        name = words[1]
        layers = {words[index + 1] for index, word in enumerate(words) if word == "LAYER"}
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pins[name] = {"layers": layers, "direction": direction, "use": use, "edge": None}
        # Signal pins are single shapes placed in orientation N
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if use == "SIGNAL" and placed:
            at = placed[0]
            index = words.index("LAYER")
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            x, y = int(words[at + 1]), int(words[at + 2])
            if words[at + 3] != "N":
                pins[name]["edge"] = "orientation " + words[at + 3]
            else:
                box = ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
                pins[name]["edge"] = edge_of(box, die)
    return die, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if abs(y2 - die[3]) < 1e-6:
        return "north"
    if abs(y1 - die[1]) < 1e-6:
        return "south"
    if abs(x1 - die[0]) < 1e-6:
        return "west"
    if abs(x2 - die[2]) < 1e-6:
        return "east"
    return "inside"


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
def read_lef(path, top):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "layers": set(), "boxes": []}
            pins[words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.add(layer)
            elif pin is not None:
                pin["layers"].add(layer)
        elif words[0] == "RECT" and pin is not None and not in_obs:
            pin["boxes"].append(tuple(float(value) for value in words[1:5]))
    return macro, size, pins, obstructions


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_tree(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                node["attributes"][name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    node["attributes"].setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected token {tokens[position]!r} after {name}")
        return node

    root = group()
    libraries = [child for child in root["groups"] if child["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


def first_value(table):
    values = table["attributes"].get("values")
    if not values:
        return None
    return float(values[0][0].split(",")[0])


def read_liberty(path, top):
    library = liberty_tree(path)
    types = {}
    for child in library["groups"]:
        if child["kind"] == "type":
            attributes = child["attributes"]
            types[child["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [child for child in library["groups"] if child["kind"] == "cell" and child["arguments"][0] == top]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {top}")

    # A bus's own timing serves every bit that has none of its own
    pins = {}
    for child in cells[0]["groups"]:
        if child["kind"] == "pin":
            pins[child["arguments"][0]] = child
        elif child["kind"] == "bus":
            name = child["arguments"][0]
            msb, lsb = types[child["attributes"]["bus_type"]]
            members = {member["arguments"][0]: member for member in child["groups"] if member["kind"] == "pin"}
            for bit in bits(name, msb, lsb):
                pin = members.get(bit)
                if pin is None:
                    pin = {"attributes": dict(child["attributes"]), "groups": []}
                if not any(group["kind"] == "timing" for group in pin["groups"]):
                    pin = {"attributes": {**child["attributes"], **pin["attributes"]},
                           "groups": pin["groups"] + [group for group in child["groups"] if group["kind"] == "timing"]}
                elif "direction" not in pin["attributes"]:
                    pin["attributes"]["direction"] = child["attributes"].get("direction", "")
                pins[bit] = pin
    return pins


def arcs(pin, timing_type, related, late_only=False):
    found = []
    for timing in pin["groups"]:
        if timing["kind"] != "timing":
            continue
        attributes = timing["attributes"]
        if attributes.get("timing_type") != timing_type or attributes.get("related_pin") != related:
            continue
        # Early tables of a model stand in the groups with an sdf_cond
        if late_only and "sdf_cond" in attributes:
            continue
        found.append(timing)
    return found


def arc_value(arcs_found, tables):
    values = []
    for timing in arcs_found:
        for table in timing["groups"]:
            if table["kind"] in tables:
                value = first_value(table)
                if value is not None:
                    values.append(value)
    return max(values) if values else None


# ----------------------------------------------------------------------------
# SPEF ports
# ----------------------------------------------------------------------------
def read_spef(path):
    names = {}
    ports = set()
    design = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*D_NET"):
                return design, ports, True
            elif words[0].startswith("*") and not re.fullmatch(r"\*\d+", words[0]):
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports, False


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off views agree with each other")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--setup-ports", required=True, help="inputs whose setup and hold span a window, a pattern")
    parser.add_argument("--setup-clock", required=True)
    parser.add_argument("--output-ports", required=True, help="outputs that need a positive clock-to-output")
    parser.add_argument("--output-clock", required=True)
    parser.add_argument("--absent-cells", default="", help="cells that the netlist must not hold, patterns")
    args = parser.parse_args()

    faults = Faults()
    libraries = pairs(args.liberty, "--liberty")
    parasitics = pairs(args.spef, "--spef")
    modes = pairs(args.sdc, "--sdc")
    files = [args.def_path, args.lef, args.netlist, args.gds] + list(libraries.values()) \
        + list(parasitics.values()) + list(modes.values())
    if not require_files(files, faults):
        report(faults)

    # Netlist
    ports, body = read_netlist(args.netlist, args.top)
    if not faults.check(ports, f"{args.netlist}: no module {args.top} with ports"):
        report(faults)
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", body, re.M)
    for pattern in args.absent_cells.split():
        count = sum(1 for master in masters if fnmatch.fnmatchcase(master, pattern))
        faults.check(count == 0, f"{args.netlist}: {count} instances of {pattern}")

    # DEF against netlist
    die, def_pins = read_def(args.def_path)
    def_signals = {name for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    faults.check(def_signals == set(ports),
                 f"DEF pins and netlist ports differ: {sorted(def_signals ^ set(ports))[:8]}")

    # Abstract against netlist and DEF
    macro, size, lef_pins, obstructions = read_lef(args.lef, args.top)
    faults.check(macro == args.top, f"{args.lef}: no macro {args.top}")
    faults.check(size is not None and abs(size[0] - (die[2] - die[0])) < 1e-3 and abs(size[1] - (die[3] - die[1])) < 1e-3,
                 f"{args.lef}: size {size} differs from the DEF's outline {die}")
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    faults.check(lef_signals == set(ports), f"LEF pins and netlist ports differ: {sorted(lef_signals ^ set(ports))[:8]}")
    for name in sorted(lef_signals & set(ports)):
        pin = lef_pins[name]
        faults.check(pin["direction"] == ports[name], f"LEF pin {name} is {pin['direction']}, netlist port {ports[name]}")
        if name in def_pins:
            faults.check(pin["layers"] == def_pins[name]["layers"],
                         f"LEF pin {name} on {sorted(pin['layers'])}, DEF on {sorted(def_pins[name]['layers'])}")
            edges = {edge_of(box, [0.0, 0.0, size[0], size[1]]) for box in pin["boxes"]} if size else set()
            faults.check(edges == {def_pins[name]["edge"]},
                         f"LEF pin {name} on edge {sorted(edges)}, DEF on {def_pins[name]['edge']}")
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    faults.check(sorted(pin["use"] for pin in supplies.values()) == ["GROUND", "POWER"],
                 f"{args.lef}: supply pins {sorted(supplies)}, expected one power and one ground")
    for name, pin in supplies.items():
        faults.check(pin["layers"] == {args.supply_layer}, f"LEF supply pin {name} on {sorted(pin['layers'])}")
        faults.check(name in def_pins and def_pins[name]["layers"] == pin["layers"],
                     f"LEF supply pin {name} differs from the DEF's")
    faults.check(len(obstructions) > 0, f"{args.lef}: no obstructions")

    # Timing models
    outputs = {}
    periods = {}
    setup_ports = sorted(name for name in ports if fnmatch.fnmatchcase(name, args.setup_ports))
    output_ports = sorted(name for name in ports if fnmatch.fnmatchcase(name, args.output_ports))
    faults.check(setup_ports and output_ports, "no port matches --setup-ports or --output-ports")
    for corner, path in libraries.items():
        try:
            pins = read_liberty(path, args.top)
        except (ValueError, KeyError, IndexError) as error:
            faults.check(False, f"{path}: unreadable, {error}")
            continue
        faults.check(set(pins) == set(ports), f"{path}: pins and netlist ports differ: {sorted(set(pins) ^ set(ports))[:8]}")
        for name in sorted(set(pins) & set(ports)):
            faults.check(pins[name]["attributes"].get("direction") == ports[name],
                         f"{path}: pin {name} is {pins[name]['attributes'].get('direction')}, netlist port {ports[name]}")
        # The ingress data reach their FIFO entries through one gate, behind a
        # gated clock, so their setup can be negative. Their setup and hold
        # must still span a window of positive width.
        for name in setup_ports:
            pin = pins.get(name, {"groups": []})
            setup = arc_value(arcs(pin, "setup_rising", args.setup_clock), ("rise_constraint", "fall_constraint"))
            hold = arc_value(arcs(pin, "hold_rising", args.setup_clock), ("rise_constraint", "fall_constraint"))
            faults.check(setup is not None and hold is not None and setup + hold > 0,
                         f"{path}: setup {setup} and hold {hold} of {name} to {args.setup_clock} span no window")
        outputs[corner] = {}
        for name in output_ports:
            value = arc_value(arcs(pins.get(name, {"groups": []}), "rising_edge", args.output_clock, late_only=True),
                              ("cell_rise", "cell_fall"))
            faults.check(value is not None and value > 0,
                         f"{path}: clock-to-output of {name} from {args.output_clock} is {value}")
            outputs[corner][name] = value
        periods[corner] = {}
        for clock in (args.setup_clock, args.output_clock):
            periods[corner][clock] = arc_value(arcs(pins.get(clock, {"groups": []}), "minimum_period", clock),
                                               ("rise_constraint", "fall_constraint"))

    # A model written with other corners loaded keeps the slow figures
    ordered = [corner for corner in CORNER_ORDER if corner in outputs]
    for slower, faster in zip(ordered, ordered[1:]):
        for name in output_ports:
            late, early = outputs[slower].get(name), outputs[faster].get(name)
            faults.check(late is not None and early is not None and early < late,
                         f"clock-to-output of {name}: {faster} {early} ns is not below {slower} {late} ns")
        for clock in periods[slower]:
            late, early = periods[slower][clock], periods[faster][clock]
            faults.check(late is not None and early is not None and early < late,
                         f"minimum period of {clock}: {faster} {early} ns is not below {slower} {late} ns")

    # Parasitics
    for corner, path in parasitics.items():
        design, spef_ports, has_nets = read_spef(path)
        faults.check(design == args.top, f"{path}: design {design}")
        faults.check(spef_ports == set(ports), f"{path}: ports and netlist ports differ: {sorted(spef_ports ^ set(ports))[:8]}")
        faults.check(has_nets, f"{path}: no nets")

    # Constraints
    clocks = {args.setup_clock, args.output_clock}
    for mode, path in modes.items():
        text = open(path).read()
        created = set(re.findall(r"^\s*create_clock\s+.*?-name\s+(\S+)", text, re.M))
        faults.check(clocks <= created, f"{path}: creates {sorted(created)}, expected {sorted(clocks)}")
        # A driving cell bound to one corner's library would mix corners
        named = re.findall(r"^\s*set_driving_cell\s+.*-library\s+(\S+)", text, re.M)
        faults.check(not named, f"{path}: driving cells name the library {sorted(set(named))}")

    # GDS
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(args.gds)
        tops = [cell.name for cell in layout.top_cells()]
        faults.check(tops == [args.top], f"{args.gds}: top cells {tops}")
        if tops == [args.top]:
            box = layout.top_cells()[0].dbbox()
            faults.check(all(abs(a - b) < 1e-3 for a, b in zip((box.left, box.bottom, box.right, box.top), die)),
                         f"{args.gds}: extent {box} differs from the DEF's outline {die}")
    except ImportError:
        faults.check(False, "the klayout module is missing, so the GDS is unchecked")

    report(faults)


def report(faults):
    for item in faults.items:
        print(f"check_views: FAIL {item}")
    if faults.items:
        print(f"check_views: {len(faults.items)} failed, {faults.passed} passed")
        sys.exit(1)
    print(f"check_views: {faults.passed} checks passed")
    sys.exit(0)


if __name__ == "__main__":
    main()
