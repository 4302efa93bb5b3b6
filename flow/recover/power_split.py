#!/usr/bin/env python3
"""Workload power of a top by share, from a sign-off run's per-instance power table."""

import argparse
import json
import re
import sys

# Classes of the top's own cells, by the names that the flow and the ECOs give them
CLASSES = [
    ("spare cells", r"^spare_"),
    ("port buffers", r"^(input|output)[0-9]"),
    ("hold buffers", r"^hold[0-9]"),
    ("clock tree", r"^(clkbuf_|clkload|eco_clkbuf_|delaybuf_)"),
    ("repair buffers", r"^((load_slew|max_length|max_cap|fanout|wire|rebuffer|remap|split|gate_clone|clone)[0-9]|scan_hop_buffer_)"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    args = parser.parse_args()
    args.table = f"{args.run}/power/instances.tsv"
    with open(f"{args.run}/report.json") as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit(f"FAIL {args.run}/report.json has no {key}")

    totals = {}
    leakage = 0.0
    rows = 0
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL unexpected header in {args.table}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"FAIL {args.table}:{number}: cannot read '{line.strip()}'")
            name, cell = fields[0], fields[1]
            total = float(fields[5])
            rows += 1
            if cell.startswith("fakeram"):
                share = "SRAMs"
            elif cell == "dba_tile":
                share = "tiles"
            elif re.match(r"^(FILLER|TAPCELL|DECAP)", cell):
                share = "fill and taps"
            else:
                leakage += float(fields[4])
                share = None
                for label, pattern in CLASSES:
                    if re.match(pattern, name):
                        share = label
                        break
                if share is None:
                    share = "clock gates" if cell.startswith("ICG") else \
                        "registers" if re.match(r"^(SDF|DFF|DHL|DLL)", cell) else "other logic"
            totals[share] = totals.get(share, 0.0) + total
    if not rows:
        sys.exit(f"FAIL {args.table} holds no instance")

    # The tiles' Liberty views carry no power: sign-off adds each tile's own figure to the
    # macros' share, so the tiles are what that share holds beyond the SRAMs.
    totals["tiles"] = figures["macro_power_mw"] / 1e3 - totals.get("SRAMs", 0.0)
    own = sum(value for key, value in totals.items() if key not in ("SRAMs", "tiles"))
    for share in ["SRAMs", "tiles"]:
        print(f"{share:16s} {totals.get(share, 0.0) * 1e3:8.2f} mW")
    print(f"{'own cells':16s} {own * 1e3:8.2f} mW")
    for share in ["clock tree", "clock gates", "registers", "hold buffers", "repair buffers", "port buffers",
                  "other logic", "spare cells", "fill and taps"]:
        print(f"  {share:14s} {totals.get(share, 0.0) * 1e3:8.3f} mW")
    print(f"  {'leakage in all':14s} {leakage * 1e3:8.3f} mW")
    print(f"{'total':16s} {sum(totals.values()) * 1e3:8.2f} mW (sign-off: {figures['power_mw']:.2f} mW)")


if __name__ == "__main__":
    main()
