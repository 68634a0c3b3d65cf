#!/usr/bin/env python3
# ============================================================================
# view_resets.py : reset recovery, removal and pulse width in a model
# ============================================================================

import argparse
import os
import re
import sys

from check_views import liberty_tree

# The model writer types a check at an asynchronous pin by its clock edge
RETYPED = {"setup_rising": "recovery_rising", "hold_rising": "removal_rising"}


def fail(message):
    print(f"view_resets: {message}", file=sys.stderr)
    sys.exit(1)


def pin_span(text, name):
    start = re.search(r'^\s*pin\("' + re.escape(name) + r'"\)\s*\{', text, re.M)
    if not start:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start.start(), index + 1
    fail(f"pin {name} is not closed")


def retype(body, name, clocks, pulse_ns):
    if re.search(r"\bmin_pulse_width", body):
        fail(f"pin {name} already carries a minimum pulse width")
    found = {}

    def replace(match):
        related, timing_type = match.group(2), match.group(3)
        if timing_type not in RETYPED or related not in clocks:
            fail(f"pin {name} has a {timing_type} check to {related}")
        if (related, timing_type) in found:
            fail(f"pin {name} has two {timing_type} checks to {related}")
        found[(related, timing_type)] = True
        return f"{match.group(1)}{RETYPED[timing_type]};"

    body = re.sub(r'(related_pin : "(\w+)";\s+timing_type : )(\w+);', replace, body)
    missing = [f"{timing_type} to {clock}" for clock in clocks for timing_type in RETYPED
               if (clock, timing_type) not in found]
    if missing:
        fail(f"pin {name} has no {', '.join(missing)}")

    # The pulse width goes beside the pin's own limits
    limit = re.search(r"^(\s*)max_transition : [^;]+;\n", body, re.M)
    if not limit:
        fail(f"pin {name} has no max_transition")
    line = f"{limit.group(1)}min_pulse_width_low : {pulse_ns:.4f};\n"
    return body[:limit.end()] + line + body[limit.end():]


def main():
    parser = argparse.ArgumentParser(description="Reset checks and pulse width in a timing model")
    parser.add_argument("--liberty", required=True, help="model, rewritten in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks of the reset synchronizers")
    parser.add_argument("--min-pulse-ns", type=float, required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.liberty):
        fail(f"missing model {args.liberty}")
    text = open(args.liberty).read()
    for name in args.resets:
        span = pin_span(text, name)
        if span is None:
            fail(f"{args.liberty}: no pin {name}")
        first, last = span
        text = text[:first] + retype(text[first:last], name, args.clocks, args.min_pulse_ns) + text[last:]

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
    print(f"view_resets: {args.liberty}: recovery and removal to {', '.join(args.clocks)} "
          f"and a {args.min_pulse_ns:g} ns low pulse on {', '.join(args.resets)}")


if __name__ == "__main__":
    main()
