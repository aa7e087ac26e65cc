#!/usr/bin/env python3
"""Give the top's own vias names that no slice via has.

The grid generator names a via by its layers and cut array, so the top and the slice can define the
same name with different metal. The GDS stream then merges the two into one cell, and the slice in the
top's GDS no longer matches the slice's own GDS. Every via of the DEF's VIAS section gets a prefix, in
its definition and wherever a wire uses it.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", help="DEF files, rewritten in place")
    parser.add_argument("--prefix", default="snoop_filter_")
    args = parser.parse_args()

    for path in args.defs:
        with open(path) as handle:
            text = handle.read()
        start = text.find("\nVIAS ")
        end = text.find("\nEND VIAS", start)
        if start < 0 or end < 0:
            sys.exit(f"FAIL  {path}: no VIAS section")
        names = re.findall(r"^\s*-\s+(\S+)", text[start:end], re.M)
        if not names:
            sys.exit(f"FAIL  {path}: the VIAS section defines no via")
        if all(name.startswith(args.prefix) for name in names):
            print(f"PASS  {path}: {len(names)} vias already carry the prefix {args.prefix}")
            continue
        if any(name.startswith(args.prefix) for name in names):
            sys.exit(f"FAIL  {path}: only some vias carry the prefix {args.prefix}")

        pattern = re.compile(r"(?<=\s)(" + "|".join(re.escape(name) for name in names) + r")(?=[\s;])")
        text, count = pattern.subn(lambda match: args.prefix + match.group(1), text)
        if count <= len(names):
            sys.exit(f"FAIL  {path}: {len(names)} vias defined but only {count} names replaced")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"PASS  {path}: {len(names)} vias renamed, {count} names replaced")


if __name__ == "__main__":
    main()
