#!/usr/bin/env python3
"""Print the [frozen] except list of the recovered top, by class, from the ECO's removed-cell lists."""

import argparse
import re
import sys

REASONS = {
    "order": "cells that served only a scan hop that the new order changed",
    "hold": "hold buffers whose every path kept the margin and the buffer's own delay",
}

CLASS_NAMES = {
    "hold": "hold buffers",
    "design": "design-repair buffers",
    "setup": "setup-repair buffers",
    "synthesized": "synthesized repeaters",
    "port": "port buffers",
    "clock": "clock buffers",
}


def read_removed(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"\{?(\S+?)\}?\s+(\S+)\s+(\w+)", line.replace("{", "").replace("}", ""))
            if not match:
                sys.exit(f"FAIL {path}:{number}: cannot read '{line}'")
            cells.append((match.group(1), match.group(2), match.group(3)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True)
    parser.add_argument("--hold", required=True)
    args = parser.parse_args()

    print("except = [")
    total = 0
    for step, path in (("order", args.order), ("hold", args.hold)):
        cells = read_removed(path)
        by_class = {}
        for name, _master, cell_class in cells:
            if cell_class in ("port", "clock"):
                sys.exit(f"FAIL {name} is a {CLASS_NAMES[cell_class][:-1]}, which no step may remove")
            by_class.setdefault(cell_class, []).append(name)
        for cell_class in sorted(by_class):
            names = sorted(by_class[cell_class])
            print(f"    # {CLASS_NAMES.get(cell_class, cell_class)}: {len(names)} {REASONS[step]}")
            for index in range(0, len(names), 6):
                print("    " + " ".join(f'"{name}",' for name in names[index:index + 6]))
            total += len(names)
    print("    # spare flops, new sinks of the clock tree")
    print('    "spare_*_flop",')
    print("]")
    print(f"# {total} removed cells", file=sys.stderr)


if __name__ == "__main__":
    main()
