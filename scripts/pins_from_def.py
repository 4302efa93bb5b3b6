#!/usr/bin/env python3
"""Signal pins of a routed DEF as absolute boxes, one pin a line, for a floorplan that must keep them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
if not section:
    sys.exit(f"FAIL no PINS section in {args.def_file}")
declared = int(section.group(1))
entries = re.findall(r"^\s*- (\S+) (.*?);\s*$", section.group(2), re.S | re.M)
if len(entries) != declared:
    sys.exit(f"FAIL {args.def_file} declares {declared} pins and holds {len(entries)}")

lines = []
for name, body in entries:
    if "+ SPECIAL" in body:
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"FAIL pin {name}: expected one shape placed north, read {body.split()}")
    layer, x0, y0, x1, y1 = shapes[0][0], *map(int, shapes[0][1:])
    x, y = int(place.group(1)), int(place.group(2))
    lines.append(f"{name} {layer} {x + x0} {y + y0} {x + x1} {y + y1}")

with open(args.out, "w") as out:
    out.write(f"# Signal pins of {args.def_file} in DEF units, written by scripts/pins_from_def.py\n")
    out.write("\n".join(lines) + "\n")
print(f"{len(lines)} signal pins")
