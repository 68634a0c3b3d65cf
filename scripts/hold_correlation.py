# ============================================================================
# hold_correlation.py : flow hold slack against sign-off, worst endpoints
# ============================================================================

import argparse
import re
import sys


def flow_slacks(path):
    """Endpoint slack from the flow's end report (report_checks -format end)."""
    slacks = {}
    line_pattern = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")
    with open(path) as report:
        for line in report:
            match = line_pattern.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                slack = float(match.group(4))
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"hold_correlation: no endpoint lines in {path}")
    return slacks


def signoff_slacks(path):
    """Hold slack of every endpoint from the sign-off timer's table."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                pin = fields[5]
                slack = float(fields[4])
                slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"hold_correlation: no hold slack lines in {path}")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="flow end report of fast-corner hold")
parser.add_argument("--signoff", required=True, help="sign-off sta.tsv of the func mode, fast corner")
parser.add_argument("--count", type=int, default=20)
arguments = parser.parse_args()

flow = flow_slacks(arguments.flow)
signoff = signoff_slacks(arguments.signoff)

print(f"{'endpoint':64s} {'flow_ns':>8s} {'signoff_ns':>10s} {'flow-signoff':>12s}")
differences = []
for pin, slack in sorted(signoff.items(), key=lambda item: item[1])[:arguments.count]:
    if pin in flow:
        difference = flow[pin] - slack
        differences.append(difference)
        print(f"{pin:64s} {flow[pin]:8.3f} {slack:10.3f} {difference:12.3f}")
    else:
        print(f"{pin:64s} {'unlisted':>8s} {slack:10.3f} {'':>12s}")
if differences:
    mean = sum(differences) / len(differences)
    print(f"{len(differences)} of {arguments.count} endpoints in the flow report, "
          f"flow minus sign-off {min(differences):+.3f} to {max(differences):+.3f} ns, mean {mean:+.3f} ns")
