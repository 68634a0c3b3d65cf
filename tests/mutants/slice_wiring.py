#!/usr/bin/env python3
# ============================================================================
# slice_wiring.py : a proof slice wired as the top wires it
# ============================================================================

import argparse
import json
import sys


def load(path, module):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if module not in modules:
        sys.exit(f"slice_wiring: no module {module} in {path}")
    return modules[module]


def bit_names(module):
    # Every named bit of the module by net number
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(f"{name}[{index}]")
    return names


def pin_map(module, instance, names):
    # Instance pin bit to its net names, or to its constant
    cell = module["cells"].get(instance)
    if cell is None:
        sys.exit(f"slice_wiring: no instance {instance}")
    pins = {}
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            pins[(port, index)] = names.get(bit, {f"net {bit}"}) if isinstance(bit, int) else {f"constant {bit}"}
    # Hierarchy kept by the reader names each instance's module NAME$PATH
    return cell["type"].split("$")[0], pins


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of instances in a slice with the top's.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--slice-module", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    args = parser.parse_args()

    top = load(args.top, args.top_module)
    piece = load(args.slice, args.slice_module)
    top_names = bit_names(top)
    slice_names = bit_names(piece)
    faults = 0

    # Same pins on the same nets, by name
    for instance in args.instances:
        top_type, top_pins = pin_map(top, instance, top_names)
        slice_type, slice_pins = pin_map(piece, instance, slice_names)
        if top_type != slice_type:
            print(f"MISMATCH {instance}: {slice_type} in the slice, {top_type} in the top")
            faults += 1
        if set(top_pins) != set(slice_pins):
            print(f"MISMATCH {instance}: pins differ")
            faults += 1
            continue
        for pin in sorted(top_pins):
            if not slice_pins[pin] & top_pins[pin] and slice_pins[pin] != top_pins[pin]:
                print(f"MISMATCH {instance}.{pin[0]}[{pin[1]}]: {sorted(slice_pins[pin])} against {sorted(top_pins[pin])}")
                faults += 1
        print(f"{instance}: {len(top_pins)} pin bits on the top's nets")

    # A net inside the slice must reach no other cell of the top
    ports = {bit for port in piece["ports"].values() for bit in port["bits"] if isinstance(bit, int)}
    inside = set()
    for name, net in piece["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in ports:
                inside.add(f"{name}[{index}]")
    top_bit = {name: bit for bit, names in top_names.items() for name in names}
    readers = {}
    for cell_name, cell in top["cells"].items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, set()).add(cell_name)
    top_ports = {bit for port in top["ports"].values() for bit in port["bits"] if isinstance(bit, int)}
    for name in sorted(inside):
        if name not in top_bit:
            print(f"MISMATCH inner net {name} is not a net of the top")
            faults += 1
            continue
        bit = top_bit[name]
        extra = readers.get(bit, set()) - set(args.instances)
        if extra or bit in top_ports:
            print(f"MISMATCH inner net {name} also reaches {sorted(extra) or 'a port'} in the top")
            faults += 1
    print(f"inner nets: {len(inside)} bits, each only between the slice's instances in the top")

    if faults:
        print(f"slice_wiring: {faults} faults")
        return 1
    print("slice_wiring: the slice is wired as the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
