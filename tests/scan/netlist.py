# ============================================================================
# netlist.py : gate netlist instances and the chain report
# ============================================================================

import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
HEADER   = ["chain", "clock", "length", "first", "last"]


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def unescape(name):
    return re.sub(r"\\([\[\]])", r"\1", name)


def read_instances(text):
    """Yields (cell, instance, {pin: net}, start, end) for every cell instance."""
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        yield cell, net_name(name), pins, match.start(), match.end()


def read_chain_table(path, chains):
    """Returns {chain: (clock, length, first, last)} or raises ValueError.

    The stitching report escapes brackets in instance names (a\\[3\\]); the
    names are returned as the netlist spells them (a[3]).
    """
    table = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != HEADER:
        raise ValueError(f"{path}: header is not '{' '.join(HEADER)}'")
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}: line {number} not understood: {' '.join(fields)}")
        index, clock, length, first, last = fields
        index, length = int(index), int(length)
        if index >= chains or index in table:
            raise ValueError(f"{path}: line {number}: chain {index} repeated or above {chains - 1}")
        if length == 0:
            raise ValueError(f"{path}: line {number}: chain {index} is empty")
        table[index] = (clock, length, unescape(first), unescape(last))
    missing = sorted(set(range(chains)) - set(table))
    if missing:
        raise ValueError(f"{path}: chains {missing} missing")
    return table
