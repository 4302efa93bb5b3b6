#!/usr/bin/env python3
"""Cell count, area and threshold mix of a flat netlist or a DEF."""
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def verilog_cells(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"cell_report: no module {top} in {path}")
    body = module.group(1)
    cells = Counter()
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            if re.match(r"[A-Za-z_][\w$]*$", words[0]) and not statement.lstrip().startswith("("):
                cells[words[0]] += 1
    return cells


def def_cells(path):
    cells = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            cells[line.split()[2]] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, help="fail above this share of cells, in percent")
    parser.add_argument("design", nargs="+")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = Counter()
    for path in args.design:
        cells.update(def_cells(path) if path.endswith(".def") else verilog_cells(path, args.top))

    counts = Counter()
    areas = Counter()
    others = Counter()
    for name, count in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
        if not match:
            others[name] += count
            continue
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            counts["physical"] += count
            continue
        flavour = FLAVOURS[match.group(1)]
        if name not in sizes:
            sys.exit(f"cell_report: no LEF size for {name}")
        counts[flavour] += count
        areas[flavour] += count * sizes[name]

    total = sum(counts[f] for f in ("LVT", "RVT", "SLVT", "SRAM"))
    area = sum(areas.values())
    if not total:
        sys.exit("cell_report: no standard cells found")
    slvt = 100.0 * counts["SLVT"] / total
    print(f"cells {total}")
    print(f"area_um2 {area:.1f}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour} {counts[flavour]} {100.0 * counts[flavour] / total:.1f}% {areas[flavour]:.1f} um2")
    if counts["physical"]:
        print(f"physical {counts['physical']}")
    for name, count in sorted(others.items()):
        print(f"other {name} {count}")
    flops = sum(c for n, c in cells.items() if re.match(r"(DFF|SDF)", n))
    print(f"flops {flops}")
    if args.max_slvt is not None and slvt > args.max_slvt:
        print(f"FAIL SLVT {slvt:.1f}% of cells, above {args.max_slvt}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
