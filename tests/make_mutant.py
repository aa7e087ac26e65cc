#!/usr/bin/env python3
"""Write the RTL of one mutant from the original RTL and the mutant's description."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KEYS = ("draw", "file", "line", "from", "to", "unit")
OPTIONAL_KEYS = ("with",)


def read_description(path):
    fields = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition(":")
        if not separator or key.strip() not in KEYS + OPTIONAL_KEYS:
            sys.exit(f"{path}:{number}: unread line: {line}")
        fields[key.strip()] = value.strip()
    missing = [key for key in KEYS if key not in fields]
    if missing:
        sys.exit(f"{path}: missing {', '.join(missing)}")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("description")
    parser.add_argument("--out", required=True, help="folder for the mutated file, outside the repository")
    args = parser.parse_args()

    fields = read_description(Path(args.description))
    source = ROOT / fields["file"]
    lines = source.read_text().splitlines(keepends=True)
    index = int(fields["line"]) - 1

    # The text must stand exactly once on the line named, so that a changed RTL stops the run.
    if index >= len(lines) or lines[index].count(fields["from"]) != 1:
        sys.exit(f"{fields['file']}:{fields['line']} does not hold '{fields['from']}' exactly once")
    lines[index] = lines[index].replace(fields["from"], fields["to"])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    mutated = out / source.name
    mutated.write_text("".join(lines))
    print(f"mutated {fields['file']}:{fields['line']} into {mutated}")
    print(f"unit {fields['unit']}")
    for extra in fields.get("with", "").split():
        if not (ROOT / extra).is_file():
            sys.exit(f"{extra} is missing")
        print(f"with {ROOT / extra}")


if __name__ == "__main__":
    main()
