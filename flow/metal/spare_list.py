#!/usr/bin/env python3
"""The spare list of release 1.2 with each spare marked used, with its function, or free."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="release 1.2's list: name master x y orientation")
    parser.add_argument("--used", required=True, help="the rewire step's list: name, tab, function")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = {}
    with open(args.used) as lines:
        for line in lines:
            if line.strip():
                name, function = line.rstrip("\n").split("\t")
                used[name] = function
    rows = []
    listed = set()
    with open(args.spares) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"spare_list: {args.spares}: not name master x y orientation: {line.strip()}")
            name = words[0]
            listed.add(name)
            if name in used:
                state = f"used {used[name]}"
            elif words[1].startswith("TIELO"):
                state = "used tie low of the cluster's free inputs"
            else:
                state = "free"
            rows.append(" ".join(words + [state]))
    missing = sorted(set(used) - listed)
    if missing:
        sys.exit(f"spare_list: used cells that are not spares: {' '.join(missing)}")
    with open(args.out, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"spare_list: {len(rows)} spares, {len(used)} used")


if __name__ == "__main__":
    main()
