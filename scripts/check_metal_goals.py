#!/usr/bin/env python3
"""Release 2.2's own timing goals: flat func setup and hold and each tile's loop slack against release 2.1's."""
import argparse
import re
import sys


def flat_wns(path, corner, kind):
    pattern = re.compile(rf"^func {corner} {kind} wns (-?[0-9.]+) tns (-?[0-9.]+)$")
    with open(path) as report:
        found = [float(match.group(1)) for match in map(pattern.match, report.read().splitlines()) if match]
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} lines of func {corner} {kind}")
    return found[0]


def loop_slacks(path):
    row = re.compile(r"^(u_tile_\d+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(pass|FAIL)$")
    slacks = {}
    with open(path) as report:
        for line in report.read().splitlines():
            match = row.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
    if sorted(slacks) != [f"u_tile_{index}" for index in range(8)]:
        raise ValueError(f"{path}: loop slack of {len(slacks)} tiles, not u_tile_0 to u_tile_7")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-ss", required=True)
    parser.add_argument("--flat-ff", required=True)
    parser.add_argument("--loop", required=True)
    parser.add_argument("--setup", type=float, required=True, help="release 2.1's flat func setup at SS, ps")
    parser.add_argument("--hold", type=float, required=True, help="release 2.1's flat func hold at FF, ps")
    parser.add_argument("--loop-slack", type=float, required=True, help="release 2.1's loop slack, ps")
    parser.add_argument("--loss", type=float, default=1.0, help="how far below 2.1 a slack may fall, ps")
    args = parser.parse_args()

    try:
        figures = [("flat func setup at SS", flat_wns(args.flat_ss, "ss", "setup"), args.setup - args.loss),
                   ("flat func hold at FF", flat_wns(args.flat_ff, "ff", "hold"), args.hold - args.loss)]
        figures += [(f"loop slack of {name}", slack, args.loop_slack)
                    for name, slack in sorted(loop_slacks(args.loop).items())]
    except (OSError, ValueError) as problem:
        print(f"FAIL {problem}")
        print("metal goals: FAIL, reports not read")
        return 1
    failed = 0
    for label, value, bound in figures:
        verdict = "pass" if value >= bound - 1e-9 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{label:<26} {value:7.1f} ps, at least {bound:6.1f} ps  {verdict}")
    print(f"metal goals: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
