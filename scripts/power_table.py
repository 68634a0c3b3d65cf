#!/usr/bin/env python3
# ============================================================================
# power_table.py : workload power by unit, class and register bank
# ============================================================================

import argparse
import collections
import re
import sys

UNITS = ["u_ingress_fifo", "u_config_regs", "u_step_control", "u_cost_unit", "u_forward_pass", "u_row_buffer",
         "u_reverse_pass", "u_topdown", "u_decision_unit", "u_relabel[0]", "u_relabel[1]", "u_relabel[2]",
         "u_egress", "u_mem_test"]
CLOCK_TREE = "clock tree"
SPARE = "spare cells"
OTHER = "other"

# Partner of each input in the cell's first AND (or OR) term, for the cells
# that synthesis builds hold multiplexers from.
PAIRS = {
    "a22oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "a21oi": {"A1": "A2", "A2": "A1"},
    "a21o": {"A1": "A2", "A2": "A1"},
    "a221oi": {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"},
    "nand2": {"A": "B", "B": "A"},
    "and2": {"A": "B", "B": "A"},
    "nor2": {"A": "B", "B": "A"},
    "or2": {"A": "B", "B": "A"},
    "o21ai": {"A1": "B1", "A2": "B1", "B1": "A1"},
    "mux2": {"A0": "S", "A1": "S"},
}
AND_TERMS = {"a22oi", "a21oi", "a21o", "a221oi", "nand2", "and2"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "A_DOUT"}


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header in {path}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {path} line {number} has {len(fields)} fields")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
    return power


def read_pins(path):
    cells = {}
    pins = collections.defaultdict(dict)
    drivers = {}
    sinks = collections.defaultdict(list)
    with open(path) as table:
        table.readline()
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"power_table: {path} line {number} has {len(fields)} fields")
            inst, cell, pin, direction, net = fields
            if inst == "PORT":
                inst = "PORT:" + pin
                direction = "OUTPUT" if direction == "INPUT" else "INPUT"
            cells[inst] = cell
            pins[inst][pin] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    return cells, pins, drivers, sinks


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as tcl:
        for line in tcl:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\[", "[").replace("\\]", "]")] = (float(match.group(2)),
                                                                                  float(match.group(3)))
    if not activity:
        sys.exit(f"power_table: no activity read from {path}")
    return activity


def kind(cell):
    return re.sub(r"^sg13g2_|_\d+$", "", cell)


def unit_of_name(inst):
    head = inst.split(".")[0]
    return head if head in UNITS else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--annotated", required=True)
    parser.add_argument("--min-bank", type=int, default=4)
    args = parser.parse_args()

    power = read_instances(args.instances)
    still = read_instances(args.clock_pins)
    session = read_instances(args.annotated)
    cells, pins, drivers, sinks = read_pins(args.pins)

    # The split is valid only if this session reproduces the run's own figures
    signed = sum(sum(row[1:]) for row in power.values())
    rerun = sum(sum(row[1:]) for row in session.values())
    if abs(rerun - signed) > 1e-3 * signed:
        sys.exit(f"power_table: the session gives {rerun * 1e3:.3f} mW against the run's {signed * 1e3:.3f} mW")
    activity = read_activity(args.activity)

    missing = [inst for inst in cells if not inst.startswith("PORT:") and inst not in power]
    if missing:
        sys.exit(f"power_table: {len(missing)} connected instances have no power, first {missing[0]}")

    def is_register(inst):
        return cells.get(inst, "").startswith("sg13g2_sdfrbpq")

    def is_macro(inst):
        return cells.get(inst, "").startswith("RM_IHPSG13")

    def is_buffer(inst):
        return kind(cells.get(inst, "")) in {"buf", "inv", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"}

    def output_net(inst):
        for pin, net in pins[inst].items():
            if pin in OUTPUTS and drivers.get(net) == (inst, pin):
                return net
        return None

    # ------------------------------------------------------------------------
    # Clock network, traced from the clock ports
    # ------------------------------------------------------------------------
    clock_cells = {}
    clock_level = {}
    leaf_nets = {}
    gate_of = {}
    frontier = []
    for port in ("core_clk", "readout_clk"):
        net = pins.get("PORT:" + port, {}).get(port)
        if net is None:
            sys.exit(f"power_table: clock port {port} not found")
        frontier.append((net, 0, None))
    seen = set()
    while frontier:
        net, level, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in sinks[net]:
            if is_register(inst) or is_macro(inst):
                leaf_nets[net] = drivers.get(net, (None,))[0]
                if is_register(inst):
                    gate_of[inst] = gate
                continue
            cell_kind = kind(cells[inst])
            # Delay gates serve as trim cells of the clock roots
            if is_buffer(inst) or (cell_kind == "slgcp" and pin == "CLK"):
                clock_cells[inst] = cell_kind
                clock_level[inst] = level + 1
                following = output_net(inst)
                if following:
                    frontier.append((following, level + 1, inst if cell_kind == "slgcp" else gate))

    # ------------------------------------------------------------------------
    # Units of the cells outside the units' hierarchy
    # ------------------------------------------------------------------------
    def forward_units(inst, depth=0):
        found = set()
        net = output_net(inst)
        if net is None or depth > 12:
            return found
        for sink, _ in sinks[net]:
            if sink.startswith("PORT:"):
                found.add(OTHER)
            elif unit_of_name(sink):
                found.add(unit_of_name(sink))
            elif is_buffer(sink):
                found |= forward_units(sink, depth + 1)
            else:
                found.add(OTHER)
        return found

    def backward_unit(inst, depth=0):
        for pin, net in pins[inst].items():
            if pin in OUTPUTS:
                continue
            driver = drivers.get(net, (None,))[0]
            if driver is None or driver.startswith("PORT:"):
                return OTHER
            if unit_of_name(driver):
                return unit_of_name(driver)
            if is_buffer(driver) and depth < 12:
                return backward_unit(driver, depth + 1)
            return OTHER
        return OTHER

    unit = {}
    for inst in power:
        if inst in clock_cells and not unit_of_name(inst):
            unit[inst] = CLOCK_TREE
        elif unit_of_name(inst):
            unit[inst] = unit_of_name(inst)
        elif inst.startswith("spare_"):
            unit[inst] = SPARE
        elif inst not in cells:
            unit[inst] = OTHER
        else:
            ahead = forward_units(inst)
            unit[inst] = ahead.pop() if len(ahead) == 1 else backward_unit(inst)

    # ------------------------------------------------------------------------
    # Classes
    # ------------------------------------------------------------------------
    classes = collections.OrderedDict((name, 0.0) for name in
                                      ["clock network", "register clock pins", "register data"])
    macro_names = sorted(inst for inst in power if power[inst][0].startswith("RM_IHPSG13"))
    for inst in macro_names:
        classes[inst] = 0.0
    classes["combinational"] = 0.0
    classes["leakage"] = 0.0
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0.0, 0])
    unit_order = UNITS + [CLOCK_TREE, SPARE, OTHER]
    total = 0.0
    for inst, (cell, internal, switching, leakage) in power.items():
        dynamic = internal + switching
        total += dynamic + leakage
        classes["leakage"] += leakage
        row = by_unit[unit[inst]]
        row[5] += 0 if cell.startswith(("sg13g2_fill", "sg13g2_decap")) else 1
        row[4] += leakage
        if inst in clock_cells:
            classes["clock network"] += dynamic
            row[0] += dynamic
        elif cell.startswith("sg13g2_sdfrbpq"):
            clock_part = still[inst][1] + still[inst][2]
            classes["register clock pins"] += clock_part
            classes["register data"] += dynamic - clock_part
            row[1] += dynamic
        elif cell.startswith("RM_IHPSG13"):
            classes[inst] += dynamic
            row[2] += dynamic
        else:
            classes["combinational"] += dynamic
            row[3] += dynamic

    out = open(args.out, "w")

    def emit(text=""):
        print(text)
        out.write(text + "\n")

    def mw(value):
        return f"{value * 1e3:.3f}"

    emit(f"Power of {args.run}, {mw(total)} mW in total")
    emit()
    emit("By unit (mW): clock network, registers, SRAM, combinational, leakage, total, cells")
    for name in unit_order:
        row = by_unit.get(name)
        if row is None:
            continue
        emit(f"  {name:18s} {mw(row[0]):>8s} {mw(row[1]):>8s} {mw(row[2]):>8s} {mw(row[3]):>8s} "
             f"{mw(row[4]):>8s} {mw(sum(row[:5])):>8s} {row[5]:>7d}")
    emit()
    emit("By class (mW)")
    for name, value in classes.items():
        emit(f"  {name:40s} {mw(value):>8s} {100 * value / total:6.1f}%")
    emit(f"  {'total':40s} {mw(sum(classes.values())):>8s}")

    # ------------------------------------------------------------------------
    # Clock tree by level and leaf fan-out
    # ------------------------------------------------------------------------
    emit()
    emit("Clock network by level from the port (mW, cells)")
    levels = collections.defaultdict(lambda: [0.0, 0.0, 0, collections.Counter()])
    for inst, level in clock_level.items():
        cell, internal, switching, _ = power[inst]
        levels[level][0] += internal
        levels[level][1] += switching
        levels[level][2] += 1
        levels[level][3][cell.replace("sg13g2_", "")] += 1
    for level in sorted(levels):
        internal, switching, count, mix = levels[level]
        emit(f"  level {level:2d} internal {mw(internal):>7s} switching {mw(switching):>7s} cells {count:5d} "
             + ", ".join(f"{c} {n}" for c, n in mix.most_common(4)))
    fanouts = [len(sinks[net]) for net in leaf_nets]
    emit(f"  leaf nets {len(fanouts)}, sinks per leaf net: mean {sum(fanouts) / max(1, len(fanouts)):.1f}, "
         f"max {max(fanouts) if fanouts else 0}")

    # ------------------------------------------------------------------------
    # Step gates
    # ------------------------------------------------------------------------
    emit()
    emit("Clock gates: GATE duty, registers behind, gate power (mW)")
    gated = collections.Counter(gate for gate in gate_of.values() if gate)
    ungated = collections.Counter(unit[inst] for inst, gate in gate_of.items() if gate is None)
    for inst in sorted(inst for inst in clock_cells if clock_cells[inst] == "slgcp"):
        duty = activity.get(inst + ".GATE")
        if duty is None:
            sys.exit(f"power_table: no activity on {inst}.GATE")
        emit(f"  {inst:40s} {duty[1]:.3f} {gated[inst]:5d} {mw(sum(power[inst][1:3])):>7s}")
    emit("Registers on no clock gate, by unit: " + ", ".join(f"{u} {n}" for u, n in ungated.most_common()))

    # ------------------------------------------------------------------------
    # Registers that hold through their own data input
    # ------------------------------------------------------------------------
    def root(net, depth=0):
        driver = drivers.get(net, (None,))[0]
        if driver and is_buffer(driver) and depth < 12 and "A" in pins[driver]:
            return root(pins[driver]["A"], depth + 1)
        return net

    def net_duty(net):
        driver = drivers.get(net)
        if driver is None:
            return None
        value = activity.get(f"{driver[0]}.{driver[1]}") if not driver[0].startswith("PORT:") \
            else activity.get(driver[0][5:])
        return value[1] if value else None

    def hold_gate(register):
        q = pins[register].get("Q")
        d = pins[register].get("D")
        frontier = [(d, 0)]
        while frontier:
            net, depth = frontier.pop()
            driver = drivers.get(net, (None,))[0]
            if driver is None or driver.startswith("PORT:") or is_register(driver) or is_macro(driver):
                continue
            for pin, source in pins[driver].items():
                if pin in OUTPUTS:
                    continue
                if source == q and len([p for p in pins[driver] if p not in OUTPUTS]) > 1:
                    return driver, pin
                if depth < 3:
                    frontier.append((source, depth + 1))
        return None

    banks = collections.defaultdict(list)
    hold_cells = {}
    for register in sorted(inst for inst in cells if is_register(inst)):
        found = hold_gate(register)
        if not found:
            continue
        gate, pin = found
        cell_kind = kind(cells[gate])
        partner = PAIRS.get(cell_kind, {}).get(pin)
        if partner is None or partner not in pins[gate]:
            others = [net for p, net in pins[gate].items() if p not in OUTPUTS and p != pin]
            hold_net = max(others, key=lambda net: len(sinks[net]))
            load_duty = None
        else:
            hold_net = pins[gate][partner]
            duty = net_duty(hold_net)
            if cell_kind == "mux2":
                load_duty = duty if pin == "A0" else (None if duty is None else 1 - duty)
            elif cell_kind in AND_TERMS:
                load_duty = None if duty is None else 1 - duty
            else:
                load_duty = None
        hold_cells[register] = gate
        banks[(unit[register], root(hold_net))].append((register, load_duty))

    clock_share = {}
    for net, driver in leaf_nets.items():
        if driver and driver in power:
            share = sum(power[driver][1:3]) / max(1, len(sinks[net]))
            for inst, _ in sinks[net]:
                clock_share[inst] = share

    # A bank of at least MIN_BANK registers gets its own gate, which opens in
    # the cycles that load it. The saving is the clock pin and leaf share of
    # the cycles in which its present clock runs and the bank holds, less the
    # new gate's own power, taken as that of the existing step gates.
    gate_power = sum(sum(power[inst][1:3]) for inst in clock_cells if clock_cells[inst] == "slgcp") \
        / max(1, sum(1 for inst in clock_cells if clock_cells[inst] == "slgcp"))
    emit()
    emit("Registers holding through a feedback gate, by unit and bank width")
    emit(f"  unit, clock, banks, width range, registers, load duty, clock pin mW, data mW, leaf share mW, "
         f"saving mW of banks of {args.min_bank} or more")
    summary = collections.defaultdict(lambda: [0, 0, [], 0.0, 0.0, 0.0, [], 0.0])
    new_gates = 0
    new_gated = 0
    for (owner, hold_net), members in banks.items():
        any_register = members[0][0]
        gate = gate_of.get(any_register)
        clock_duty = 1.0 if gate is None else activity[gate + ".GATE"][1]
        key = (owner, "ungated" if gate is None else "gated")
        row = summary[key]
        row[0] += 1
        row[1] += len(members)
        row[2].append(len(members))
        bank_clock = 0.0
        duties = []
        for register, load_duty in members:
            clock_part = still[register][1] + still[register][2]
            row[3] += clock_part
            row[4] += sum(power[register][1:3]) - clock_part
            row[5] += clock_share.get(register, 0.0)
            bank_clock += clock_part + clock_share.get(register, 0.0)
            if load_duty is not None:
                row[6].append(load_duty)
                duties.append(load_duty)
        if duties and len(members) >= args.min_bank:
            load = min(1.0, max(duties) / clock_duty)
            row[7] += max(0.0, bank_clock * (1.0 - load) - gate_power)
            new_gates += 1
            new_gated += len(members)
    saving_total = 0.0
    for (owner, state), row in sorted(summary.items(), key=lambda item: (unit_order.index(item[0][0]), item[0][1])):
        duty = f"{sum(row[6]) / len(row[6]):.3f}" if row[6] else "n/a"
        saving_total += row[7]
        emit(f"  {owner:16s} {state:8s} {row[0]:4d} {min(row[2]):3d}-{max(row[2]):<3d} {row[1]:5d} {duty:>6s} "
             f"{mw(row[3]):>7s} {mw(row[4]):>7s} {mw(row[5]):>7s} {mw(row[7]):>7s}")
    emit(f"  gating saving in total {mw(saving_total)} mW with {new_gates} new gates over {new_gated} registers, "
         f"new gate {mw(gate_power)} mW each")
    emit()
    emit("Banks of 8 or more ungated registers: unit, hold net, width, load duty")
    for (owner, hold_net), members in sorted(banks.items(), key=lambda item: -len(item[1])):
        if len(members) < 8 or gate_of.get(members[0][0]) is not None:
            continue
        duties = [d for _, d in members if d is not None]
        duty = f"{sum(duties) / len(duties):.3f}" if duties else "n/a"
        emit(f"  {owner:16s} {hold_net:48s} {len(members):4d} {duty:>6s}")
    out.close()


if __name__ == "__main__":
    main()
