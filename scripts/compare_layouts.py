#!/usr/bin/env python3
# ============================================================================
# compare_layouts.py : routed DEF and GDS of two builds
# ============================================================================

import argparse
import struct
import sys

# GDS record types whose payload starts with twelve date and time words
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
DATE_BYTES    = 24
ENDLIB        = 0x0400


def iter_gds_records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while True:
        if offset >= len(data):
            raise ValueError(f"{path}: no ENDLIB record")
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        payload = data[offset + 4:offset + length]
        if kind in DATED_RECORDS:
            if len(payload) < DATE_BYTES:
                raise ValueError(f"{path}: {DATED_RECORDS[kind]} without its dates at byte {offset}")
            payload = bytes(DATE_BYTES) + payload[DATE_BYTES:]
        yield kind, payload
        offset += length
        if kind == ENDLIB:
            return


def gds_records(path):
    return list(iter_gds_records(path))


def compare_gds(reference, candidate):
    first = gds_records(reference)
    second = gds_records(candidate)
    differing = [index for index, (a, b) in enumerate(zip(first, second)) if a != b]
    if len(first) != len(second):
        differing.append(min(len(first), len(second)))
    return len(first), len(second), differing


def compare_def(reference, candidate):
    with open(reference) as stream:
        first = stream.read().splitlines()
    with open(candidate) as stream:
        second = stream.read().splitlines()
    differing = [index for index, (a, b) in enumerate(zip(first, second)) if a != b]
    if len(first) != len(second):
        differing.append(min(len(first), len(second)))
    return len(first), len(second), differing, first, second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=5, required=True,
                        metavar=("NAME", "REF_DEF", "DEF", "REF_GDS", "GDS"))
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    failed = False
    for name, reference_def, candidate_def, reference_gds, candidate_gds in args.level:
        try:
            lines_ref, lines_new, def_diff, first, second = compare_def(reference_def, candidate_def)
            records_ref, records_new, gds_diff = compare_gds(reference_gds, candidate_gds)
        except (OSError, ValueError) as error:
            print(f"compare_layouts: {name}: {error}")
            failed = True
            continue

        print(f"{name:6} DEF {lines_ref} and {lines_new} lines, {len(def_diff)} differ; "
              f"GDS {records_ref} and {records_new} records, {len(gds_diff)} differ with header dates masked")
        for index in def_diff[:args.show]:
            old = first[index] if index < len(first) else "(end)"
            new = second[index] if index < len(second) else "(end)"
            print(f"  DEF line {index + 1}: {old!r} / {new!r}")
        if def_diff or gds_diff:
            failed = True

    print("compare_layouts: " + ("layouts differ" if failed else "every level equal"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
