#!/usr/bin/env python3
# ============================================================================
# rename_modules.py : renamed copy of a design's modules and packages
# ============================================================================

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy design files with modules and packages renamed.")
    parser.add_argument("--out", required=True, help="folder of the renamed copies")
    parser.add_argument("--prefix", help="prefix for every module and package that the files declare")
    parser.add_argument("--extra", action="append", default=[],
                        help="a module that the files instantiate but do not declare, prefixed as well")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="one declared name and its new name")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=BY",
                        help="take BY in place of the listed file FILE")
    parser.add_argument("--list", required=True, help="file list written in compile order")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Sources, with replaced files
    replacements = dict(entry.split("=", 1) for entry in args.replace)
    for listed in replacements:
        if listed not in args.files:
            sys.exit(f"rename_modules: {listed} is not among the files")
    sources = [replacements.get(path, path) for path in args.files]
    texts = {}
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()

    # Names
    declared = []
    for path in sources:
        declared += DECLARATION.findall(texts[path])
    if not declared:
        sys.exit("rename_modules: the files declare no module or package")
    names = {}
    if args.prefix:
        for name in declared + args.extra:
            names[name] = args.prefix + name
    for entry in args.rename:
        old, new = entry.split("=", 1)
        if old not in declared:
            sys.exit(f"rename_modules: no file declares {old}")
        names[old] = new
    if not names:
        sys.exit("rename_modules: nothing to rename")

    # Copies
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True)) + r")\b")
    found = set()
    os.makedirs(args.out, exist_ok=True)
    written = []
    for path in sources:
        text = pattern.sub(lambda match: names[match.group(1)], texts[path])
        found.update(pattern.findall(texts[path]))
        target = os.path.join(args.out, os.path.basename(path))
        if target in written:
            sys.exit(f"rename_modules: two files named {os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    missing = sorted(set(names) - found)
    if missing:
        sys.exit("rename_modules: never used in the files: " + ", ".join(missing))

    with open(args.list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in written) + "\n")
    print(f"rename_modules: {len(written)} files, {len(names)} names renamed into {args.out}")


if __name__ == "__main__":
    main()
