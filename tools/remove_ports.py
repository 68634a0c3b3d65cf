# ============================================================================
# remove_ports.py : turn top-level netlist ports into plain wires
# ============================================================================

import re
import sys


def remove_ports(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"remove_ports: no module {top}")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    # The port's nets stay as wires, so their drivers remain connected.
    body_start = match.start(2) + len(kept)
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"remove_ports: {port} is no output of {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: remove_ports.py IN OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, ports))


if __name__ == "__main__":
    main()
