#!/usr/bin/env python3
"""Compare the worst setup or hold paths of two path reports of one level, endpoint by endpoint."""
import argparse
import re
import sys

PIN = re.compile(r"^\s*(?:\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(.*\S)\s*$")


def parse(path):
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "pins": [], "delays": [], "part": "launch",
                           "launch_clock": None, "capture_clock": None}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Path Type:"):
                current["type"] = line.split()[2]
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
                current["output"] = "(output port" in line
                continue
            if "slack (" in line:
                current["slack"] = float(line.split()[0])
                current = None
                continue
            if "data arrival time" in line and current["part"] == "data":
                current["part"] = "capture"
                continue
            pin = PIN.match(line)
            value = VALUE.match(line)
            if pin:
                delay, time, name, master = float(pin.group(1)), float(pin.group(2)), pin.group(3), pin.group(4)
                if current["part"] == "data":
                    current["delays"].append((name, delay))
                if current["part"] == "launch":
                    current["launch_clock"] = time
                    if name.rsplit("/", 1)[0] == current["start"]:
                        current["part"] = "data"
                        current["pins"].append((name, master, delay))
                        current["delays"].append((name, delay))
                elif current["part"] == "data":
                    current["pins"].append((name, master, delay))
                elif current["part"] == "capture":
                    current["capture_clock"] = time
            elif value and value.group(3) == "input external delay":
                current["part"] = "data"
    for entry in paths:
        for key in ("end", "slack"):
            if key not in entry:
                sys.exit(f"FAIL {path}: a path from {entry['start']} has no {key}")
        entry["cells"] = sorted({(name.rsplit("/", 1)[0], master) for name, master, _ in entry["pins"]
                                 if "/" in name})
    if not paths:
        sys.exit(f"FAIL {path} holds no path")
    return paths


def inserted(reports, prefix):
    """Delay of the data path's cells whose names start with prefix, wire into them included."""
    print(f"delay of the cells named {prefix}* on each path, and the slack without them, in ps")
    for report in reports:
        for entry in parse(report):
            cells = []
            delay = 0.0
            for name, step in entry["delays"]:
                if name.split("/")[0].startswith(prefix):
                    delay += step
                    if name.split("/")[0] not in cells:
                        cells.append(name.split("/")[0])
            if entry.get("type") not in ("max", "min"):
                sys.exit(f"FAIL {report}: the path to {entry['end']} has no path type")
            without = entry["slack"] + delay if entry["type"] == "max" else entry["slack"] - delay
            print(f"{report}: {entry['type']} {entry['start']} -> {entry['end']}: slack {entry['slack']:.1f}, "
                  f"{len(cells)} cells {delay:.1f}, without them {without:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--registers", action="store_true", help="leave out paths that end at an output port")
    parser.add_argument("--inserted", metavar="PREFIX", help="delay of the named cells on each path of both reports")
    arguments = parser.parse_args()
    if arguments.inserted:
        inserted([report for report in (arguments.before, arguments.after) if report], arguments.inserted)
        return
    if not arguments.after:
        parser.error("two reports are compared")
    before = {entry["end"]: entry for entry in parse(arguments.before)
              if not (arguments.registers and entry["output"])}
    after = {entry["end"]: entry for entry in parse(arguments.after)
             if not (arguments.registers and entry["output"])}
    first, second = arguments.names

    worst = []
    for paths in (sorted(before.values(), key=lambda e: e["slack"]), sorted(after.values(), key=lambda e: e["slack"])):
        for entry in paths[:arguments.count]:
            if entry["end"] not in worst:
                worst.append(entry["end"])
    print(f"worst {arguments.count} endpoints of each, slack and clock arrivals in ps")
    print(f"{'endpoint':46} {'start':24} {first:>7} {second:>7}  {'launch':>13}  {'capture':>13}  cells changed")
    for end in sorted(worst, key=lambda name: min(before.get(name, {"slack": 1e9})["slack"],
                                                  after.get(name, {"slack": 1e9})["slack"])):
        old, new = before.get(end), after.get(end)
        if old is None or new is None:
            present = old or new
            print(f"{end:46} {present['start']:24} {'-' if old is None else old['slack']:>7} "
                  f"{'-' if new is None else new['slack']:>7}  (timed in one report only)")
            continue
        launch = f"{old['launch_clock']:.0f}>{new['launch_clock']:.0f}"
        capture = f"{old['capture_clock']:.0f}>{new['capture_clock']:.0f}"
        gone = [cell for cell in old["cells"] if cell not in new["cells"]]
        added = [cell for cell in new["cells"] if cell not in old["cells"]]
        change = f"-{len(gone)} +{len(added)}" if gone or added else "none"
        print(f"{end:46} {new['start']:24} {old['slack']:7.1f} {new['slack']:7.1f}  {launch:>13}  {capture:>13}  {change}")
        for name, master in gone:
            print(f"{'':60}- {name} ({master})")
        for name, master in added:
            print(f"{'':60}+ {name} ({master})")


if __name__ == "__main__":
    main()
