#!/usr/bin/env python3
# ============================================================================
# metal_diff.py : cells, nets and mask layers changed between two DEFs
# ============================================================================

import argparse
import re
import sys


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b.*?^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def statements(section):
    body = section.split(";", 1)[1]
    parts = {}
    for part in re.split(r"(?:^|\n)\s*-\s", body):
        part = " ".join(part.split())
        if part:
            parts[part.split()[0]] = part
    return parts


# Layers of a net's wiring: every routing layer named, and the cut layer
# of every via (Via1_XY lies on Via1, TopVia1 on TopVia1)
def layers(statement, vias):
    found = set()
    wiring = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    for word in wiring.replace("(", " ").replace(")", " ").split():
        if re.fullmatch(r"Metal\d|TopMetal\d", word):
            found.add(word)
        elif word in vias:
            found.add(vias[word])
    return found


def via_layers(text):
    vias = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text.split("\nVIAS", 1)[-1].split("END VIAS")[0], re.S | re.M):
        cut = re.findall(r"\b(Via\d|TopVia\d|Cont)\b", match.group(2))
        if cut:
            vias[match.group(1)] = cut[0]
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        base_text = open(arguments.base).read()
        revision_text = open(arguments.revision).read()
        base, revision = sections(base_text), sections(revision_text)
        for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            if name not in base or name not in revision:
                raise ValueError(f"{name} missing in a DEF")
    except (OSError, ValueError) as error:
        print(f"FAIL metal_diff: could not compare: {error}")
        return 1

    vias = via_layers(base_text) | via_layers(revision_text)
    for name in re.findall(r"\b(Via\d_\w+|TopVia\d_\w+|Via\d|TopVia\d)\b", base_text + revision_text):
        if name not in vias:
            vias[name] = re.match(r"(TopVia\d|Via\d)", name).group(1)

    # Cells, pins and supply wiring must not change in a metal-only revision
    old_cells, new_cells = statements(base["COMPONENTS"]), statements(revision["COMPONENTS"])
    cells_changed = sorted(name for name in set(old_cells) | set(new_cells) if old_cells.get(name) != new_cells.get(name))
    pins_changed = statements(base["PINS"]) != statements(revision["PINS"])
    supply_changed = statements(base["SPECIALNETS"]) != statements(revision["SPECIALNETS"])

    old_nets, new_nets = statements(base["NETS"]), statements(revision["NETS"])
    changed, masks = [], set()
    for name in sorted(set(old_nets) | set(new_nets)):
        old, new = old_nets.get(name, ""), new_nets.get(name, "")
        if old == new:
            continue
        old_wiring = old.split("+ ROUTED", 1)[1] if "+ ROUTED" in old else ""
        new_wiring = new.split("+ ROUTED", 1)[1] if "+ ROUTED" in new else ""
        touched = layers(old, vias) | layers(new, vias) if old_wiring != new_wiring else set()
        masks |= touched
        kind = "added" if not old else "removed" if not new else \
               "rewired and rerouted" if touched and old.split("+")[0] != new.split("+")[0] else \
               "rerouted" if touched else "rewired"
        changed.append((name, kind, sorted(touched)))

    order = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    with open(arguments.report, "w") as report:
        report.write(f"base      {arguments.base}\nrevision  {arguments.revision}\n\n")
        report.write(f"cells changed      {len(cells_changed)}\n")
        report.write(f"pins changed       {'yes' if pins_changed else 'no'}\n")
        report.write(f"supply wiring      {'changed' if supply_changed else 'unchanged'}\n")
        report.write(f"nets changed       {len(changed)}\n")
        report.write(f"layers changed     {' '.join(sorted(masks, key=lambda layer: order.index(layer) if layer in order else 99))}\n\n")
        for name, kind, touched in changed:
            report.write(f"{name:60s} {kind:22s} {' '.join(touched)}\n")
        for name in cells_changed:
            report.write(f"cell {name}\n")
    metal_only = not cells_changed and not pins_changed and not supply_changed \
        and not (masks & {"Cont", "Activ", "GatPoly"})
    print(f"{'PASS' if metal_only else 'FAIL'} metal_diff: {len(cells_changed)} cells changed, {len(changed)} nets changed, "
          f"layers {' '.join(sorted(masks, key=lambda layer: order.index(layer) if layer in order else 99)) or 'none'}")
    return 0 if metal_only else 1


if __name__ == "__main__":
    sys.exit(main())
