# Floorplan picture of a routed level, drawn from its DEF and LEFs

import fnmatch
import re
from collections import defaultdict

import pya

GENERATOR = "scripts/floorplan_picture.py"
FONT = 12.0

# DEF orientations, with OpenROAD's names
ORIENTATIONS = {
    "N": (pya.DTrans.R0, "R0"), "W": (pya.DTrans.R90, "R90"),
    "S": (pya.DTrans.R180, "R180"), "E": (pya.DTrans.R270, "R270"),
    "FN": (pya.DTrans.M90, "MY"), "FS": (pya.DTrans.M0, "MX"),
    "FW": (pya.DTrans.M45, "MXR90"), "FE": (pya.DTrans.M135, "MYR90"),
}

COLOURS = {
    "background": "#ffffff", "die": "#f6f6f6", "die_edge": "#303030", "cells": "#dedede",
    "tile": "#d6e4f5", "tile_edge": "#2f5f9e", "sram": "#fbe2c2", "sram_edge": "#b5620c",
    "halo": "#e9a3a3", "keepout": "#c0392b", "text": "#141414",
    "spares": "#d4145a",
    "used": "#1b9e3f",
    "west": "#2e8b57", "east": "#8e44ad", "north": "#1f6fb2", "south": "#a0740a",
}


class PictureError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = []


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        in_obs = in_properties = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    in_properties = key != "END"
                elif in_properties:
                    continue
                elif key == "MACRO":
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None and not in_obs:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "OBS":
                    in_obs = True
                elif key == "RECT" and pin and use not in ("POWER", "GROUND"):
                    numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                    macro.pins.append(pya.DBox(*numbers[-4:]))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                    in_obs = False
                elif key == "END" and in_obs:
                    in_obs = False
    for macro in macros.values():
        if macro.size is None:
            raise PictureError(f"macro {macro.name} has no SIZE in the LEFs")
    return macros


def statements(lines):
    """Statements of one DEF section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        if stripped.startswith("- ") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
        if stripped.endswith(";") and text:
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*\)", text)]


def read_def(path):
    design = {"components": [], "pins": [], "blockages": []}
    location = r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["diearea"] = points(line)
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    match = re.match(r"- (\S+) (\S+) .*" + location, statement)
                    if not match:
                        raise PictureError(f"unplaced or unread component: {statement[:100]}")
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif words[0] == "PINS":
                for statement in statements(lines):
                    if re.search(r"\+ USE (POWER|GROUND)", statement):
                        continue
                    name = statement.split()[1]
                    layer = re.search(r"\+ LAYER (\S+)", statement)
                    place = re.search(location, statement)
                    if not (layer and place):
                        raise PictureError(f"pin {name} has no shape or no location")
                    shape = points(statement[layer.end():])[:2]
                    design["pins"].append((name, layer.group(1), shape, int(place.group(1)), int(place.group(2))))
            elif words[0] == "BLOCKAGES":
                for statement in statements(lines):
                    layer = re.match(r"- LAYER (\S+)", statement)
                    kind = layer.group(1) if layer else "cells" if statement.startswith("- PLACEMENT") else None
                    corners = points(statement)
                    if kind is None or len(corners) != 2:
                        raise PictureError(f"unread blockage: {statement[:100]}")
                    design["blockages"].append((kind, corners))
    for key in ("design", "units", "diearea"):
        if key not in design:
            raise PictureError(f"{path} has no {key.upper()} line")
    if not design["components"]:
        raise PictureError(f"{path} has no placed components")
    return design


def read_halo(path):
    with open(path) as script:
        match = re.search(r"^\s*set\s+macro_halo\s+([0-9.]+)", script.read(), re.M)
    if not match:
        raise PictureError(f"no 'set macro_halo' in {path}")
    return float(match.group(1))


def placement(macro, x, y, orient):
    # DEF gives the lower-left corner of the turned box, not the turned origin.
    if orient not in ORIENTATIONS:
        raise PictureError(f"unknown orientation {orient}")
    rotation = pya.DTrans(ORIENTATIONS[orient][0])
    box = rotation * pya.DBox(0, 0, *macro.size)
    return pya.DTrans(pya.DVector(x - box.left, y - box.bottom)) * rotation


def pin_spans(macro, transform, box):
    """Extent of the pins along each edge of a placed macro."""
    spans = defaultdict(list)
    for pin in macro.pins:
        pin = transform * pin
        for edge, distance in (("west", pin.left - box.left), ("east", box.right - pin.right),
                               ("south", pin.bottom - box.bottom), ("north", box.top - pin.top)):
            if distance < 0.1:
                spans[edge] += [pin.bottom, pin.top] if edge in ("west", "east") else [pin.left, pin.right]
    return {edge: (min(span), max(span)) for edge, span in spans.items()}


def port_groups(names):
    """Short label for a set of ports: a family as 'word_*', a lone port by its name."""
    families = defaultdict(set)
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        families[base.split("_")[0]].add(base)
    labels = [next(iter(bases)) if len(bases) == 1 else f"{family}_*" for family, bases in families.items()]
    return ", ".join(sorted(labels))


def layer_list(layers):
    """Routing layers, written as a range such as M1-M4 where they are consecutive."""
    numbers = sorted(int(layer[1:]) for layer in layers if re.fullmatch(r"M\d+", layer))
    others = sorted(layer for layer in layers if not re.fullmatch(r"M\d+", layer))
    if numbers and numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return [f"M{numbers[0]}-M{numbers[-1]}"] + others
    return [f"M{number}" for number in numbers] + others


class Painter:
    def __init__(self, image, scale, left, top, die):
        self.painter = pya.QPainter(image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        self.scale = scale
        self.left = left
        self.top = top
        self.die = die

    def rect(self, box):
        return pya.QRectF(self.left + (box.left - self.die.left) * self.scale,
                          self.top + (self.die.top - box.top) * self.scale,
                          box.width() * self.scale, box.height() * self.scale)

    def point(self, x, y):
        return (self.left + (x - self.die.left) * self.scale, self.top + (self.die.top - y) * self.scale)

    def fill(self, rect, colour):
        self.painter.fillRect(rect, pya.QColor(colour))

    def frame(self, rect, colour, width=1.0, pattern=None):
        pen = pya.QPen(pya.QColor(colour))
        pen.setWidthF(width)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.QColor(colour), pattern) if pattern else pya.QBrush())
        self.painter.drawRect(rect)

    def text(self, x, y, text, size, colour=COLOURS["text"], bold=False, vertical=False, align="centre", backing=None):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(round(size))
        font.setBold(bold)
        self.painter.setFont(font)
        metrics = pya.QFontMetricsF(font)
        width = metrics.horizontalAdvance(text)
        height = metrics.height()
        self.painter.save()
        self.painter.translate(x, y)
        if vertical:
            self.painter.rotate(-90)
        start = {"centre": -width / 2, "left": 0.0, "right": -width}[align]
        box = pya.QRectF(start, -height / 2, width, height)
        if backing:
            self.painter.fillRect(box.adjusted(-2, 0, 2, 0), pya.QColor(backing))
        self.painter.setPen(pya.QColor(colour))
        self.painter.drawText(box, pya.Qt.AlignCenter.to_i(), text)
        self.painter.restore()
        return width

    def end(self):
        self.painter.end()


def draw(def_file, lef_files, floorplan, stamp, picture, width, memories, cells, spares, used=()):
    macros = read_lefs(lef_files)
    design = read_def(def_file)
    halo = read_halo(floorplan)
    with open(stamp) as stamp_file:
        hash_words = stamp_file.read().split()
    if not hash_words:
        raise PictureError(f"{stamp} is empty")
    build = hash_words[0][:12]
    units = design["units"]
    xs = [x / units for x, _ in design["diearea"]]
    ys = [y / units for _, y in design["diearea"]]
    die = pya.DBox(min(xs), min(ys), max(xs), max(ys))

    # cells and macros
    placed = []
    cell_boxes = []
    spare_boxes = []
    used_boxes = []
    for name, master, x, y, orient in design["components"]:
        macro = macros.get(master)
        if macro is None:
            raise PictureError(f"no LEF for {master} ({name})")
        transform = placement(macro, x / units, y / units, orient)
        box = transform * pya.DBox(0, 0, *macro.size)
        if macro.kind.startswith("BLOCK"):
            placed.append((name, master, orient, macro, transform, box))
        elif spares and name.startswith(spares):
            (used_boxes if name in used else spare_boxes).append(box)
        elif cells and macro.kind not in ("CORE SPACER", "CORE WELLTAP"):
            cell_boxes.append(box)
    if not placed:
        raise PictureError(f"no macros (CLASS BLOCK) in {def_file}")

    # ports by die edge
    on_edge = defaultdict(list)
    for name, layer, shape, x, y in design["pins"]:
        x, y = x / units, y / units
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1.0:
            raise PictureError(f"pin {name} is not on the die edge")
        on_edge[edge].append((name, layer, x, y))

    # image frame
    side = 3.4 * FONT
    above = 3.0 * FONT
    below = (9.4 if used_boxes else 7.6) * FONT
    scale = (width - 2 * side) / die.width()
    height = round(above + die.height() * scale + below)
    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(COLOURS["background"]))
    painter = Painter(image, scale, side, above, die)
    try:
        paint(painter, design, die, placed, cell_boxes, on_edge, halo, build, def_file, memories, spare_boxes, used_boxes)
    finally:
        painter.end()

    image.setText("Software", GENERATOR)
    image.setText("Source", def_file)
    image.setText("Comment", f"stage hash {build}")
    if not image.save(picture, "PNG"):
        raise PictureError(f"could not write {picture}")
    counts = defaultdict(int)
    for _, master, *_ in placed:
        counts["SRAMs" if fnmatch.fnmatch(master, memories) else "other macros"] += 1
    ports = sum(len(pins) for pins in on_edge.values())
    print(f"{picture}: {width} x {image.height()} px, " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
          + f", {len(design['blockages'])} blockages, {ports} ports")


def paint(painter, design, die, placed, cell_boxes, on_edge, halo, build, def_file, memories, spare_boxes, used_boxes):
    units = design["units"]
    font = FONT
    scale = painter.scale
    die_rect = painter.rect(die)
    painter.fill(die_rect, COLOURS["die"])

    # Cells are drawn without smoothing, which halves the size of the file.
    painter.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for box in cell_boxes:
        painter.fill(painter.rect(box), COLOURS["cells"])
    painter.painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # Spare cells are a few um across, so each is drawn 1.5 um larger on every side.
    for box in spare_boxes:
        painter.fill(painter.rect(box.enlarged(1.5, 1.5)), COLOURS["spares"])
    for box in used_boxes:
        painter.fill(painter.rect(box.enlarged(1.5, 1.5)), COLOURS["used"])

    # macros
    for *_, box in placed:
        painter.fill(painter.rect(box.enlarged(halo, halo)), COLOURS["halo"])
    bar = max(3.0, 0.9 * scale)
    for name, master, orient, macro, transform, box in placed:
        is_sram = fnmatch.fnmatch(master, memories)
        kind = "sram" if is_sram else "tile"
        rect = painter.rect(box)
        painter.fill(rect, COLOURS[kind])
        for edge, (low, high) in pin_spans(macro, transform, box).items():
            strip = {"west": pya.DBox(box.left, low, box.left, high), "east": pya.DBox(box.right, low, box.right, high),
                     "south": pya.DBox(low, box.bottom, high, box.bottom), "north": pya.DBox(low, box.top, high, box.top)}[edge]
            strip = painter.rect(strip)
            inward = {"west": (0, 0, bar, 0), "east": (-bar, 0, 0, 0), "south": (0, -bar, 0, 0), "north": (0, 0, 0, bar)}[edge]
            painter.fill(strip.adjusted(*inward), COLOURS[f"{kind}_edge"])
        painter.frame(rect, COLOURS[f"{kind}_edge"])
        centre = rect.center()
        orientation = ORIENTATIONS[orient][1]
        if is_sram:
            label = re.sub(r"^u_|\.u_macro$", "", name)
            painter.text(centre.x - 0.55 * font, centre.y, label, font, vertical=True)
            painter.text(centre.x + 0.65 * font, centre.y, orientation, font, vertical=True)
        else:
            painter.text(centre.x, centre.y - 0.6 * font, name, 1.2 * font, bold=True)
            painter.text(centre.x, centre.y + 0.8 * font, orientation, font)

    # keep-outs
    blocked = defaultdict(set)
    for kind, corners in design["blockages"]:
        (x0, y0), (x1, y1) = corners
        blocked[(x0 / units, y0 / units, x1 / units, y1 / units)].add(kind)
    for (x0, y0, x1, y1) in blocked:
        box = pya.DBox(x0, y0, x1, y1)
        rect = painter.rect(box)
        painter.fill(rect, COLOURS["die"])
        painter.frame(rect, COLOURS["keepout"], 1.5, pya.Qt.BDiagPattern)
        centre = rect.center()
        painter.text(centre.x, centre.y - 0.6 * font, "keep-out", font, backing=COLOURS["die"])
        painter.text(centre.x, centre.y + 0.6 * font, f"{box.width():g} x {box.height():g} um", 0.9 * font, backing=COLOURS["die"])
    painter.frame(die_rect, COLOURS["die_edge"], 1.5)

    # port ticks and labels
    tick = 0.6 * font
    for edge, pins in on_edge.items():
        for name, layer, x, y in pins:
            px, py = painter.point(x, y)
            offset = {"west": (-tick, -0.5, tick, 1.0), "east": (0, -0.5, tick, 1.0),
                      "south": (-0.5, 0, 1.0, tick), "north": (-0.5, -tick, 1.0, tick)}[edge]
            painter.fill(pya.QRectF(px + offset[0], py + offset[1], offset[2], offset[3]), COLOURS[edge])
    for edge, pins in on_edge.items():
        layers = "/".join(sorted({layer for _, layer, _, _ in pins}))
        label = f"{port_groups(name for name, _, _, _ in pins)}   {len(pins)} ports on {layers}"
        xs = [painter.point(x, y)[0] for _, _, x, y in pins]
        ys = [painter.point(x, y)[1] for _, _, x, y in pins]
        gap = tick + 0.9 * font
        position = {"west": (die_rect.left - gap, (min(ys) + max(ys)) / 2),
                    "east": (die_rect.right + gap, (min(ys) + max(ys)) / 2),
                    "north": ((min(xs) + max(xs)) / 2, die_rect.top - gap),
                    "south": ((min(xs) + max(xs)) / 2, die_rect.bottom + gap)}[edge]
        painter.text(*position, label, font, colour=COLOURS[edge], vertical=edge in ("west", "east"))

    # legend and caption
    row = die_rect.bottom + 3.6 * font
    x = die_rect.left
    swatch = pya.QRectF(0, 0, 2.0 * font, 1.0 * font)
    masters = {master for _, master, *_ in placed}
    tile_masters = sorted(master for master in masters if not fnmatch.fnmatch(master, memories))
    entries = [("tile", ", ".join(tile_masters))] if tile_masters else []
    entries += [("sram", "SRAM")] if len(tile_masters) < len(masters) else []
    entries += [("halo", f"halo {halo:g} um"), ("edge", "pin edge")]
    if cell_boxes:
        entries.append(("cells", "cells"))
    if spare_boxes:
        entries.append(("spares", f"{len(spare_boxes)} free spares, ties" if used_boxes else f"{len(spare_boxes)} spare cells"))
    if used_boxes:
        entries.append(("used", f"{len(used_boxes)} used spares"))
    if blocked:
        keeps = set().union(*blocked.values())
        shut = (["cells"] if "cells" in keeps else []) + layer_list(keeps - {"cells"})
        entries.append(("keepout", "keep-out: no " + ", ".join(shut)))
    for kind, text in entries:
        if x + swatch.width + 0.6 * font * len(text) > die_rect.right:
            row += 1.8 * font
            x = die_rect.left
        rect = swatch.translated(x, row - swatch.height / 2)
        if kind == "keepout":
            painter.frame(rect, COLOURS["keepout"], 1.5, pya.Qt.BDiagPattern)
        elif kind == "edge":
            painter.fill(rect, COLOURS["sram"])
            painter.fill(rect.adjusted(0, 0, -swatch.width + bar, 0), COLOURS["sram_edge"])
            painter.fill(rect.adjusted(swatch.width - bar, 0, 0, 0), COLOURS["tile_edge"])
        else:
            painter.fill(rect, COLOURS[kind])
            if kind in ("tile", "sram"):
                painter.frame(rect, COLOURS[f"{kind}_edge"])
        x += swatch.width + 0.5 * font
        x += painter.text(x, row, text, font, align="left") + 1.6 * font
    caption = (f"{design['design']} from {def_file} (stage hash {build}), die {die.width():g} x {die.height():g} um, "
               f"orientations as OpenROAD names them")
    painter.text(die_rect.left, row + 2.0 * font, caption, 0.9 * font, colour="#505050", align="left")


def read_used(path):
    """Names of the used spare cells, the first word of each line of the list."""
    if not path:
        return set()
    with open(path) as lines:
        names = {line.split()[0] for line in lines if line.strip()}
    if not names:
        raise PictureError(f"{path} names no used spare cell")
    return names


# Run by 'klayout -z' with -rd variables. Errors are raised, not passed to sys.exit, because
# KLayout returns 0 after sys.exit with a message.
settings = globals()
for required in ("def_file", "lefs", "floorplan", "stamp", "picture"):
    if required not in settings:
        raise PictureError(f"-rd {required}=... is missing")
draw(def_file, lefs.split(), floorplan, stamp, picture, int(settings.get("width", "900")),
     settings.get("memories", "fakeram_*"), settings.get("cells", "1") == "1", settings.get("spares", ""),
     read_used(settings.get("used", "")))
