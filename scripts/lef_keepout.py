#!/usr/bin/env python3
"""Open the keep-out of the routed top in the M1 to M4 obstructions of its abstract LEF."""
import argparse
import os
import re
import sys

GENERATOR = "scripts/lef_keepout.py"
LAYERS = ("M1", "M2", "M3", "M4")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY",
               "VOLTAGE", "XTALK", "FREQUENCY", "SHIELDNET"}


class Unread(Exception):
    pass


def overlaps(rect, hole):
    return rect[0] < hole[2] and rect[2] > hole[0] and rect[1] < hole[3] and rect[3] > hole[1]


def subtract(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(hole[0], x1), max(hole[1], y1), min(hole[2], x2), min(hole[3], y2)
    pieces = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, hy1, hx1, hy2), (hx2, hy1, x2, hy2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def place(rect, x, y, orientation="N"):
    turn = ORIENTATIONS[orientation]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


def number(token, what):
    try:
        return float(token)
    except ValueError:
        raise Unread(f"{what}: '{token}' is not a number") from None


# LEF
def lef_tokens(text):
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', text) if not token.startswith("#")]


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def block_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise Unread(f"{path}: no END {name}")


def read_tech(path):
    """Default widths of the routing layers and the shapes of the fixed vias, in microns."""
    with open(path) as source:
        tokens = lef_tokens(source.read())
    widths, vias = {}, {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, path)
            body = tokens[index + 2:end]
            if token == "LAYER":
                found = {statement[0]: statement[1:] for statement in statements(body)
                         if statement and statement[0] in ("TYPE", "WIDTH")}
                if found.get("TYPE") == ["ROUTING"]:
                    if len(found.get("WIDTH", [])) != 1:
                        raise Unread(f"{path}: routing layer {name} has no default WIDTH")
                    widths[name] = number(found["WIDTH"][0], f"{path} layer {name}")
            elif token == "VIA":
                vias[name] = read_via(body, name, path)
            index = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(tokens, index + 1, token, path) + 2
        elif token == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    return widths, vias


def read_via(body, name, path):
    shapes, layer = [], None
    for statement in statements(body):
        if statement and statement[0].upper() in ("DEFAULT", "GENERATED"):
            statement = statement[1:]
        if not statement:
            continue
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT" and layer:
            values = [number(value, f"{path} via {name}") for value in statement[-4:]]
            shapes.append((layer, tuple(values)))
        elif statement[0] in ("RESISTANCE", "PROPERTY"):
            continue
        else:
            return None
    return shapes


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            if not size:
                raise Unread(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (number(size.group(1), path), number(size.group(2), path))
    return sizes


# DEF
def def_sections(path):
    with open(path) as source:
        text = source.read()
    sections = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+(\d+)\s*;\s*$(.*?)^END\s+\1\s*$",
                             text, re.M | re.S):
        sections[match.group(1)] = (int(match.group(2)), match.group(3).split())
    head = text[:text.find("\nCOMPONENTS")]
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not units or not die:
        raise Unread(f"{path}: no UNITS DISTANCE MICRONS or rectangular DIEAREA")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), sections


def def_statements(section, tokens, count):
    found = [statement for statement in statements(tokens)]
    for statement in found:
        if statement[:1] != ["-"] or len(statement) < 2:
            raise Unread(f"unread statement in {section}: {' '.join(statement[:12])}")
    if len(found) != count:
        raise Unread(f"{section} declares {count} entries and holds {len(found)}")
    return found


def point(tokens, index, last, what):
    if tokens[index] != "(":
        raise Unread(f"{what}: point expected at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise Unread(f"{what}: unread point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else number(values[0], what)
    y = last[1] if values[1] == "*" else number(values[1], what)
    extension = number(values[2], what) if len(values) == 3 else None
    return (x, y), extension, close + 1


def segment(start, start_extension, end, end_extension, width, default_extension, what):
    half = width / 2
    first = default_extension if start_extension is None else start_extension
    second = default_extension if end_extension is None else end_extension
    if start[1] == end[1]:
        (low, low_extension), (high, high_extension) = sorted([(start[0], first), (end[0], second)])
        return (low - low_extension, start[1] - half, high + high_extension, start[1] + half)
    if start[0] == end[0]:
        (low, low_extension), (high, high_extension) = sorted([(start[1], first), (end[1], second)])
        return (start[0] - half, low - low_extension, start[0] + half, high + high_extension)
    raise Unread(f"{what}: diagonal wire from {start} to {end}")


def def_vias(statements_found, tech_vias, dbu):
    vias = {name: [(layer, tuple(value * dbu for value in rect)) for layer, rect in shapes]
            for name, shapes in tech_vias.items() if shapes is not None}
    for statement in statements_found:
        name, words = statement[1], statement[2:]
        shapes, rule = [], {}
        index = 0
        while index < len(words):
            if words[index] != "+":
                raise Unread(f"via {name}: unread '{words[index]}'")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                values = [number(words[position], f"via {name}") for position in (index + 4, index + 5, index + 8, index + 9)]
                shapes.append((layer, tuple(values)))
                index += 11
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                size = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                        "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}[key]
                rule[key] = words[index + 2:index + 2 + size]
                index += 2 + size
            else:
                raise Unread(f"via {name}: unread '+ {key}'")
        if rule:
            shapes += rule_shapes(name, rule)
        vias[name] = shapes
    return vias


def rule_shapes(name, rule):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rule:
            raise Unread(f"via {name}: VIARULE form without {key}")
    cut_width, cut_height = (number(value, name) for value in rule["CUTSIZE"])
    space_x, space_y = (number(value, name) for value in rule["CUTSPACING"])
    rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (number(value, name) for value in rule.get("ORIGIN", ["0", "0"]))
    offsets = [number(value, name) for value in rule.get("OFFSET", ["0"] * 4)]
    enclosure = [number(value, name) for value in rule["ENCLOSURE"]]
    bottom, cut, top = rule["LAYERS"]
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
        x, y = origin_x + offset_x, origin_y + offset_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y, x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


def via_layers(shapes):
    return [layer for layer, _ in shapes]


def routing(words, name, vias, widths, special, shapes):
    """Shapes of a net's wiring, as (layer, rect, kind) into shapes."""
    index = 0
    layer = None
    width = 0.0
    last, last_extension = None, None
    default_extension = 0.0
    while index < len(words):
        word = words[index]
        if word == "NEW" or index == 0:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            if special:
                width = number(words[index], name)
                default_extension = 0.0
                index += 1
            else:
                width = widths.get(layer)
                if width is None:
                    raise Unread(f"net {name}: no width for layer {layer}")
                default_extension = width / 2
            last = None
            continue
        if word == "+" and special and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            position, extension, index = point(words, index, last or (0, 0), f"net {name}")
            if last is not None:
                shapes.append((layer, segment(last, last_extension, position, extension, width, default_extension, f"net {name}"), "wire"))
            last, last_extension = position, extension
        elif word == "RECT" and not special:
            if last is None or words[index + 1] != "(":
                raise Unread(f"net {name}: RECT without a point")
            close = words.index(")", index)
            offsets = [number(value, name) for value in words[index + 2:close]]
            if len(offsets) != 4:
                raise Unread(f"net {name}: unread RECT")
            shapes.append((layer, (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3]), "wire"))
            index = close + 1
        elif word == "VIRTUAL":
            last, _, index = point(words, index + 1, last or (0, 0), f"net {name}")
            last_extension = None
        elif word in vias:
            if last is None:
                raise Unread(f"net {name}: via {word} without a point")
            index += 1
            orientation = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            if index < len(words) and words[index] == "DO":
                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise Unread(f"net {name}: unread via array of {word}")
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = number(words[index + 5], name), number(words[index + 6], name)
                index += 7
            for via_layer, rect in vias[word]:
                placed = place(rect, last[0], last[1], orientation)
                placed = (placed[0], placed[1], placed[2] + (columns - 1) * step_x, placed[3] + (rows - 1) * step_y)
                shapes.append((via_layer, placed, "via"))
            layers = via_layers(vias[word])
            metals = [candidate for candidate in layers if candidate != layer and candidate in widths]
            if layer in layers and metals:
                layer = metals[0]
                if not special:
                    width = widths[layer]
                    default_extension = width / 2
        else:
            raise Unread(f"net {name}: unread '{word}' in its wiring")
    return shapes


def net_shapes(statement, vias, widths, special, rule_widths):
    name = statement[1]
    index = 2
    while index < len(statement) and statement[index] in ("(", "MUSTJOIN"):
        if statement[index] == "MUSTJOIN":
            index += 1
        index = statement.index(")", index) + 1
    wirings, rule = [], None
    shapes = []
    while index < len(statement):
        if statement[index] != "+":
            raise Unread(f"net {name}: unread '{statement[index]}'")
        key = statement[index + 1]
        index += 2
        start = index
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                start += 1
            index = start
            while index < len(statement):
                if statement[index] == "+" and not (special and statement[index + 1] in ("SHAPE", "STYLE", "MASK")):
                    break
                index += 3 if statement[index] == "+" else 1
            wirings.append(statement[start:index])
        elif key in ("RECT", "POLYGON") and special:
            layer = statement[index]
            close = index + 1
            points = []
            while close < len(statement) and statement[close] == "(":
                position, _, close = point(statement, close, points[-1] if points else (0, 0), f"net {name}")
                points.append(position)
            if len(points) < 2:
                raise Unread(f"net {name}: unread + {key}")
            xs = [position[0] for position in points]
            ys = [position[1] for position in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), "wire"))
            index = close
        elif key == "NONDEFAULTRULE":
            rule = statement[index]
            index += 1
        elif key in NET_OPTIONS:
            while index < len(statement) and statement[index] != "+":
                index += 1
        else:
            raise Unread(f"net {name}: unread '+ {key}'")
    layer_widths = dict(widths)
    if rule:
        if rule not in rule_widths:
            raise Unread(f"net {name}: unknown non-default rule {rule}")
        layer_widths.update(rule_widths[rule])
    for wiring in wirings:
        routing(wiring, name, vias, layer_widths, special, shapes)
    return name, shapes


def rule_widths_of(statements_found):
    rules = {}
    for statement in statements_found:
        widths = {}
        for index, word in enumerate(statement):
            if word == "LAYER" and statement[index - 1] == "+":
                if statement[index + 2] != "WIDTH":
                    raise Unread(f"non-default rule {statement[1]}: unread layer entry")
                widths[statement[index + 1]] = number(statement[index + 3], statement[1])
        rules[statement[1]] = widths
    return rules


def keepouts(statements_found):
    placement, routing_blocked = [], {layer: set() for layer in LAYERS}
    for statement in statements_found:
        words = statement[1:]
        kind = words[0]
        if kind not in ("LAYER", "PLACEMENT"):
            raise Unread(f"unread blockage {' '.join(statement)}")
        layer = words[1] if kind == "LAYER" else None
        index = 2 if kind == "LAYER" else 1
        soft = False
        while words[index] == "+":
            option = words[index + 1]
            if option in ("SOFT", "PARTIAL"):
                soft = True
            index += {"SOFT": 2, "PARTIAL": 3, "PUSHDOWN": 2, "EXCEPTPGNET": 2, "SLOTS": 2, "FILLS": 2,
                      "COMPONENT": 3, "SPACING": 3, "DESIGNRULEWIDTH": 3, "MASK": 3}.get(option, 0)
            if option not in ("SOFT", "PARTIAL", "PUSHDOWN", "EXCEPTPGNET", "SLOTS", "FILLS", "COMPONENT",
                              "SPACING", "DESIGNRULEWIDTH", "MASK"):
                raise Unread(f"unread blockage option + {option}")
        while index < len(words):
            if words[index] != "RECT":
                raise Unread(f"unread blockage shape {' '.join(statement)}")
            first, _, after = point(words, index + 1, (0, 0), "blockage")
            second, _, index = point(words, after, first, "blockage")
            rect = (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))
            if kind == "PLACEMENT" and not soft:
                placement.append(rect)
            elif kind == "LAYER" and layer in routing_blocked:
                routing_blocked[layer].add(rect)
    return [rect for rect in placement if all(rect in routing_blocked[layer] for layer in LAYERS)]


def component_shapes(statements_found, sizes, dbu):
    shapes = []
    for statement in statements_found:
        name, master = statement[1], statement[2]
        index = 3
        location = None
        while index < len(statement):
            if statement[index] == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                location, _, after = point(statement, index + 2, (0, 0), f"component {name}")
                orientation = statement[after]
                if orientation not in ORIENTATIONS:
                    raise Unread(f"component {name}: unread orientation {orientation}")
                break
            if statement[index] == "+" and statement[index + 1] == "UNPLACED":
                raise Unread(f"component {name} is unplaced")
            index += 1
        if location is None:
            raise Unread(f"component {name} has no location")
        if master not in sizes:
            raise Unread(f"component {name}: no LEF gives the size of {master}")
        width, height = (value * dbu for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        shapes.append((master, name, (location[0], location[1], location[0] + width, location[1] + height)))
    return shapes


# rewriting
def microns(value, dbu):
    text = f"{value / dbu:.6f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def rewrite(lef_path, holes, dbu, die, def_path):
    with open(lef_path) as source:
        lines = source.read().split("\n")
    if any(GENERATOR in line for line in lines):
        raise Unread(f"{lef_path} was already rewritten by {GENERATOR}")
    units = [line for line in lines if re.match(r"^\s*DATABASE\s+MICRONS\s+\d+\s*;", line)]
    macros = [index for index, line in enumerate(lines) if re.match(r"^\s*MACRO\s+\S+\s*$", line)]
    if len(macros) != 1 or len(units) != 1:
        raise Unread(f"{lef_path}: expected one MACRO and one DATABASE MICRONS, found {len(macros)} and {len(units)}")
    name = lines[macros[0]].split()[1]
    size = [line for line in lines if re.match(r"^\s*SIZE\s+\S+\s+BY\s+\S+\s*;", line)]
    origin = [line for line in lines if re.match(r"^\s*ORIGIN\s", line)]
    if len(size) != 1:
        raise Unread(f"{lef_path}: expected one SIZE")
    if origin and [number(value, lef_path) for value in origin[0].split()[1:3]] != [0.0, 0.0]:
        raise Unread(f"{lef_path}: ORIGIN other than 0 0")
    width, height = (round(number(value, lef_path) * dbu) for value in size[0].split()[1:4:2])
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        raise Unread(f"{lef_path}: SIZE {width} BY {height} is not the DEF's die area {die}")
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise Unread(f"{lef_path}: expected one OBS, found {len(starts)}")
    start = starts[0]
    end = start + 1
    while end < len(lines) and lines[end].strip() != "END":
        end += 1
    if end == len(lines) or not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end + 1]):
        raise Unread(f"{lef_path}: OBS of {name} does not end before END {name}")

    shifted = [(hole[0] - die[0], hole[1] - die[1], hole[2] - die[0], hole[3] - die[1]) for hole in holes]
    output = lines[:start]
    output.append(f"  # Generated by {GENERATOR}: the OBS on M1 to M4 leaves open the keep-out that the BLOCKAGES")
    output.append(f"  # of {def_path} give, lower left and upper right in um:")
    for hole in shifted:
        output.append("  #   " + " ".join(microns(value, dbu) for value in hole))
    output.append(lines[start])
    layer = None
    seen = {layer_name: 0 for layer_name in LAYERS}
    for line in lines[start + 1:end]:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and words[-1:] == [";"] and len(words) in (3, 4, 5):
            layer = words[1]
            output.append(line)
        elif words[:1] == ["RECT"] and words[-1:] == [";"] and len(words) == 6 and layer:
            if layer not in LAYERS:
                output.append(line)
                continue
            rect = tuple(round(number(value, lef_path) * dbu) for value in words[1:5])
            pieces = [rect]
            for hole in shifted:
                pieces = [piece for part in pieces for piece in subtract(part, hole)]
            seen[layer] += 1
            indent = line[:len(line) - len(line.lstrip())]
            for piece in pieces:
                if any(overlaps(piece, hole) for hole in shifted):
                    raise Unread(f"{lef_path}: {layer} still covers the keep-out")
                output.append(f"{indent}RECT  {' '.join(microns(value, dbu) for value in piece)} ;")
        else:
            raise Unread(f"{lef_path}: unread OBS line '{line.strip()}'")
    missing = [layer_name for layer_name, count in seen.items() if not count]
    if missing:
        raise Unread(f"{lef_path}: OBS has no shape on {', '.join(missing)}")
    output += lines[end:]
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level, rewritten in place")
    parser.add_argument("masters", nargs="+", help="LEFs of every cell and macro")
    arguments = parser.parse_args()

    try:
        widths, tech_vias = read_tech(arguments.tech)
        sizes = read_sizes(arguments.masters)
        dbu, die, sections = def_sections(arguments.def_path)
        for section in ("BLOCKAGES", "COMPONENTS", "SPECIALNETS", "NETS"):
            if section not in sections:
                raise Unread(f"{arguments.def_path} has no {section}")
        found = {section: def_statements(section, tokens, count) for section, (count, tokens) in sections.items()}

        holes = keepouts(found["BLOCKAGES"])
        if not holes:
            raise Unread(f"{arguments.def_path}: no placement blockage is also blocked on {', '.join(LAYERS)}")
        vias = def_vias(found.get("VIAS", []), tech_vias, dbu)
        widths = {layer: value * dbu for layer, value in widths.items()}
        rules = rule_widths_of(found.get("NONDEFAULTRULES", []))

        # what lies inside the keep-out on M1 to M4
        inside = []
        counts = {"wire": 0, "via": 0, "cell": 0}
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            for statement in found[section]:
                name, shapes = net_shapes(statement, vias, widths, special, rules)
                for layer, rect, kind in shapes:
                    if layer in LAYERS:
                        counts[kind] += 1
                        if any(overlaps(rect, hole) for hole in holes):
                            inside.append(f"{kind} of net {name} on {layer} at {rect}")
        for master, name, rect in component_shapes(found["COMPONENTS"], sizes, dbu):
            counts["cell"] += 1
            if any(overlaps(rect, hole) for hole in holes):
                inside.append(f"cell {name} ({master}) at {rect}")
        if inside:
            for item in inside[:20]:
                print(f"FAIL inside the keep-out: {item}", file=sys.stderr)
            raise Unread(f"{len(inside)} shapes of the top lie inside the keep-out")

        text = rewrite(arguments.lef, holes, dbu, die, arguments.def_path)
    except (Unread, OSError, IndexError, ValueError) as problem:
        print(f"FAIL {problem}", file=sys.stderr)
        sys.exit(1)

    partial = arguments.lef + ".partial"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, arguments.lef)
    for hole in holes:
        print("keep-out " + " ".join(microns(value, dbu) for value in hole) + " um clear of "
              f"{counts['wire']} wire and {counts['via']} via shapes and {counts['cell']} cells on M1 to M4")
    print(f"{arguments.lef}: OBS on {', '.join(LAYERS)} opened over {len(holes)} keep-out")


if __name__ == "__main__":
    main()
