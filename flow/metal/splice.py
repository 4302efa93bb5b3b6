#!/usr/bin/env python3
"""Splice the routes of the changed nets from the scratch DEF into the rewired DEF."""
import argparse
import sys


def net_entries(lines):
    """Index of each net of the NETS section: name -> (first line, last line)."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END NETS"):
            if start is not None:
                raise ValueError(f"net {name} has no end before END NETS")
            return entries
        if start is None:
            if not text.startswith("- "):
                raise ValueError(f"line {number + 1}: expected a net, read {text[:60]!r}")
            start = number
            name = text.split()[1]
        if text.endswith(";"):
            entries[name] = (start, number)
            start = None
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rewired) as file:
        rewired = file.read().split("\n")
    with open(args.routed) as file:
        routed = file.read().split("\n")
    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]

    old = net_entries(rewired)
    new = net_entries(routed)
    missing = [name for name in names if name not in old or name not in new]
    if missing:
        sys.exit(f"splice: changed nets missing from a DEF: {' '.join(missing[:10])}")

    replace = {old[name][0]: (old[name][1], routed[new[name][0]:new[name][1] + 1]) for name in names}
    out = []
    number = 0
    while number < len(rewired):
        if number in replace:
            last, lines = replace[number]
            out.extend(lines)
            number = last + 1
        else:
            out.append(rewired[number])
            number += 1
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"splice: {len(names)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
