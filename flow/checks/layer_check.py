#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layer_check.py : M7 reservation and upper layers in DEF, GDS, LEF
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TRACK_ORIGIN_UM = 0.016
TRACK_PITCH_UM  = 0.064
TRACK_PERIOD    = 3
HALF_WIDTH_UM   = 0.016
RESERVED_LAYER  = "M7"
BANNED_LAYERS   = ["V7", "M8", "V8", "M9"]
LISTED          = 10

TECH_LEF  = "lef/asap7_tech_1x_201209.lef"
LAYER_MAP = "KLayout/asap7.lyt"

ORIENTS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


class CheckError(Exception):
    pass


def platform_file(name):
    places = [ROOT / "build/platform/asap7"]
    if os.environ.get("PLATFORM_DIR"):
        places.append(Path(os.environ["PLATFORM_DIR"]))
    if os.environ.get("FLOW_HOME"):
        places.append(Path(os.environ["FLOW_HOME"]) / "platforms/asap7")
    for place in places:
        if (place / name).is_file():
            return place / name
    raise CheckError(f"no {name} in the platform folders, give it on the command line")


def read_tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for match in TOKEN.finditer(text):
        if not match.group(0).startswith("#"):
            yield match.group(0)


def box(layer, x1, y1, x2, y2, owner):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), owner)


# Polygons are taken as their bounding box, which can only add offenders.
def bounding(layer, points, owner):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return box(layer, min(xs), min(ys), max(xs), max(ys), owner)


def rule_via(params):
    cut_w, cut_h = params["CUTSIZE"]
    space_x, space_y = params["CUTSPACING"]
    rows, cols = params.get("ROWCOL", (1, 1))
    bottom, cut, top = params["LAYERS"]
    enclosure = params["ENCLOSURE"]
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    offset = params.get("OFFSET", (0, 0, 0, 0))
    half_w = (cols * cut_w + (cols - 1) * space_x) / 2
    half_h = (rows * cut_h + (rows - 1) * space_y) / 2

    def shape(layer, dx, dy, ex, ey):
        cx, cy = origin_x + dx, origin_y + dy
        return (layer, cx - half_w - ex, cy - half_h - ey, cx + half_w + ex, cy + half_h + ey)

    return [shape(bottom, offset[0], offset[1], enclosure[0], enclosure[1]),
            shape(cut, 0, 0, 0, 0),
            shape(top, offset[2], offset[3], enclosure[2], enclosure[3])]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    """Layer widths and vias in microns, and the macro shapes of one file."""

    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.units = None

    def read(self, path, keep_macros):
        self.tokens = list(read_tokens(path))
        self.at = 0
        shapes = []
        while self.at < len(self.tokens):
            word = self.next()
            if word == "UNITS":
                body = self.block("UNITS")
                if "DATABASE" in body:
                    self.units = int(float(body[body.index("DATABASE") + 2]))
            elif word == "LAYER":
                name = self.next()
                for statement in self.split(self.block(name)):
                    if statement[0] == "WIDTH":
                        self.widths[name] = float(statement[1])
            elif word == "VIA":
                name = self.next()
                self.vias[name] = self.via_body(self.block(name))
            elif word == "MACRO":
                macro = self.next()
                found = self.macro(macro)
                if keep_macros:
                    shapes += found
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                self.block(self.next())
            elif word in ("PROPERTYDEFINITIONS", "SPACING"):
                self.block(word)
            elif word == "BEGINEXT":
                while self.next() != "ENDEXT":
                    pass
            elif word == "END":
                self.next()
            else:
                self.statement()
        return shapes

    def next(self):
        if self.at >= len(self.tokens):
            raise CheckError("LEF ends inside a statement or block")
        self.at += 1
        return self.tokens[self.at - 1]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def block(self, name):
        start = self.at
        while not (self.next() == "END" and self.tokens[self.at] == name):
            pass
        self.at += 1
        return self.tokens[start:self.at - 2]

    @staticmethod
    def split(words):
        statements, current = [], []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        return [s for s in statements if s]

    def via_body(self, words):
        if words and words[0] in ("DEFAULT", "Default", "GENERATED"):
            words = words[1:]
        shapes, params, layer = [], {}, None
        for statement in self.split(words):
            key, values = statement[0], statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if key == "LAYER":
                layer = values[0]
            elif key == "RECT":
                shapes.append((layer, *[float(v) for v in values[:4]]))
            elif key == "POLYGON":
                numbers = [float(v) for v in values]
                shapes.append((layer, min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
            elif key == "LAYERS":
                params[key] = values
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                params[key] = [float(v) for v in values]
            elif key == "ROWCOL":
                params[key] = [int(v) for v in values]
        if params:
            shapes = rule_via(params)
        if not shapes:
            raise CheckError(f"via with no shapes near token {self.at}")
        return shapes

    def macro(self, macro):
        shapes = []
        while True:
            word = self.next()
            if word == "END" and self.tokens[self.at] == macro:
                self.at += 1
                return shapes
            if word == "PIN":
                pin = self.next()
                while not (word := self.next()) == "END":
                    if word == "PORT":
                        shapes += self.geometry(f"pin {macro}/{pin}")
                    else:
                        self.at -= 1
                        self.statement()
                self.next()
            elif word == "OBS":
                shapes += self.geometry(f"obs {macro}")
            elif word == "DENSITY":
                while self.next() != "END":
                    pass
            else:
                self.at -= 1
                self.statement()

    def geometry(self, owner):
        shapes, layer, width = [], None, 0.0
        while (word := self.next()) != "END":
            statement = [word] + self.statement()
            key = statement[0]
            values = [w for w in statement[1:] if w not in ("ITERATE",)]
            if values[:1] == ["MASK"]:
                values = values[2:]
            repeat = (1, 1, 0.0, 0.0)
            if "DO" in values:
                where = values.index("DO")
                repeat = (int(values[where + 1]), int(values[where + 3]),
                          float(values[where + 5]), float(values[where + 6]))
                values = values[:where]
            if key == "LAYER":
                layer, width = values[0], 0.0
                continue
            if key == "WIDTH":
                width = float(values[0])
                continue
            if key == "CLASS":
                continue
            found = []
            if key == "RECT":
                found.append(box(layer, *[float(v) for v in values], owner))
            elif key == "POLYGON":
                numbers = [float(v) for v in values]
                found.append(bounding(layer, list(zip(numbers[0::2], numbers[1::2])), owner))
            elif key == "PATH":
                numbers = [float(v) for v in values]
                points = list(zip(numbers[0::2], numbers[1::2]))
                half = width / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    found.append(box(layer, min(x1, x2) - half, min(y1, y2) - half,
                                     max(x1, x2) + half, max(y1, y2) + half, owner))
            elif key == "VIA":
                x, y, name = float(values[0]), float(values[1]), values[2]
                if name not in self.vias:
                    raise CheckError(f"{owner}: via {name} is not defined")
                for via_layer, x1, y1, x2, y2 in self.vias[name]:
                    found.append(box(via_layer, x + x1, y + y1, x + x2, y + y2, owner))
            else:
                raise CheckError(f"{owner}: cannot parse '{' '.join(statement)}'")
            columns, rows, step_x, step_y = repeat
            for shape in found:
                layer_name, x1, y1, x2, y2, _ = shape
                shapes.append((layer_name, x1, y1, x2 + (columns - 1) * step_x, y2 + (rows - 1) * step_y, owner))
        return shapes


def read_lef_shapes(path, tech):
    lef = Lef()
    lef.widths, lef.vias = tech.widths, dict(tech.vias)
    shapes = lef.read(path, keep_macros=True)
    units = lef.units or tech.units or 1000
    scaled = [(layer, round(x1 * units), round(y1 * units), round(x2 * units), round(y2 * units), owner)
              for layer, x1, y1, x2, y2, owner in shapes]
    return scaled, units, len(scaled)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(path):
    words, ending = [], False
    for word in read_tokens(path):
        if ending:
            yield ["END", word]
            ending = False
        elif word == "END" and not words:
            ending = True
        elif word == ";":
            if words:
                yield words
            words = []
        else:
            words.append(word)
    if words:
        raise CheckError(f"{path} ends inside a statement")


def read_points(words, at):
    points = []
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        points.append(words[at + 1:close])
        at = close + 1
    return points, at


def fill_points(raw, last=(0, 0)):
    points = []
    for values in raw:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        points.append((x, y, extension))
        last = (x, y)
    return points


class Def:
    def __init__(self, tech):
        self.tech = tech
        self.units = None
        self.vias = {}
        self.rules = {}

    def via(self, name, x, y, orient, owner, repeat=(1, 1, 0, 0)):
        if name in self.vias:
            geometry = self.vias[name]
        elif name in self.tech.vias:
            geometry = [(layer, *[round(v * self.units) for v in rect]) for layer, *rect in self.tech.vias[name]]
        else:
            raise CheckError(f"{owner}: via {name} is defined in neither the DEF nor the tech LEF")
        columns, rows, step_x, step_y = repeat
        turn = ORIENTS[orient]
        shapes = []
        for layer, x1, y1, x2, y2 in geometry:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            shape = box(layer, x + ax, y + ay, x + bx, y + by, owner)
            shapes.append(shape[:3] + (shape[3] + (columns - 1) * step_x, shape[4] + (rows - 1) * step_y, owner))
        return shapes

    def wire_width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        return round(self.tech.widths.get(layer, 0.0) * self.units)

    def path(self, words, at, special, rule, owner):
        layer = words[at]
        at += 1
        if special:
            width = int(words[at])
            at += 1
        else:
            width = self.wire_width(layer, rule)
        half = (width + 1) // 2
        shapes, last, virtual = [], None, False
        while at < len(words):
            word = words[at]
            if word == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK"):
                at += 3
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "TAPER":
                at += 1
            elif word == "VIRTUAL":
                virtual = True
                at += 1
            elif word == "(":
                raw, at = read_points(words, at)
                for point in fill_points(raw, last[:2] if last else (0, 0)):
                    if last and not virtual:
                        shapes.append(self.segment(layer, last, point, half, special, owner))
                    last, virtual = point, False
            elif word == "RECT":
                raw, at = read_points(words, at + 1)
                dx1, dy1, dx2, dy2 = [int(v) for v in raw[0]]
                shapes.append(box(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, owner))
            elif word in ("+", "NEW"):
                break
            else:
                if last is None:
                    raise CheckError(f"{owner}: via {word} before any point")
                at += 1
                orient = "N"
                if at < len(words) and words[at] in ORIENTS:
                    orient = words[at]
                    at += 1
                repeat = (1, 1, 0, 0)
                if at < len(words) and words[at] == "DO":
                    repeat = (int(words[at + 1]), int(words[at + 3]), int(words[at + 5]), int(words[at + 6]))
                    at += 7
                found = self.via(word, last[0], last[1], orient, owner, repeat)
                shapes += found
                metals = [shape[0] for shape in found if not re.match(r"V\d", shape[0])]
                others = [name for name in metals if name != layer]
                if others:
                    layer = others[0]
                    if not special:
                        half = (self.wire_width(layer, rule) + 1) // 2
        return shapes, at

    @staticmethod
    def segment(layer, start, end, half, special, owner):
        # Special wires end flush with their points, while regular wires
        # run half a width past them unless the point gives an extension.
        default = 0 if special else half
        start_ext = default if start[2] is None else start[2]
        end_ext = default if end[2] is None else end[2]
        (x1, y1, _), (x2, y2, _) = start, end
        if (x1, y1) > (x2, y2):
            (x1, y1, start_ext), (x2, y2, end_ext) = (x2, y2, end_ext), (x1, y1, start_ext)
        if y1 == y2:
            return box(layer, x1 - start_ext, y1 - half, x2 + end_ext, y2 + half, owner)
        if x1 == x2:
            return box(layer, x1 - half, y1 - start_ext, x2 + half, y2 + end_ext, owner)
        return box(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, owner)

    def net(self, words, special):
        owner = f"net {words[1]}"
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        shapes, at = [], 2
        while at < len(words):
            word, before = words[at], words[at - 1]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and before == "+" or word == "NEW":
                found, at = self.path(words, at + 1, special, rule, owner)
                shapes += found
            elif word == "SHIELD" and before == "+":
                found, at = self.path(words, at + 2, special, rule, owner)
                shapes += found
            elif word in ("RECT", "POLYGON") and before == "+" and special:
                layer = words[at + 1]
                at += 2
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                raw, at = read_points(words, at)
                shapes.append(bounding(layer, fill_points(raw), owner))
            elif word == "VIA" and before == "+" and special:
                name, at = words[at + 1], at + 2
                orient = "N"
                if words[at] in ORIENTS:
                    orient, at = words[at], at + 1
                raw, at = read_points(words, at)
                for x, y, _ in fill_points(raw):
                    shapes += self.via(name, x, y, orient, owner)
            else:
                at += 1
        return shapes

    def pin(self, words):
        owner = f"pin {words[1]}"
        ports, current = [], []
        for at, word in enumerate(words):
            if word == "PORT" and words[at - 1] == "+":
                ports.append(current)
                current = []
            current.append(word)
        ports.append(current)

        shapes = []
        for port in ports:
            local, place, at = [], None, 0
            while at < len(port):
                word, before = port[at], port[at - 1] if at else None
                if before == "+" and word in ("LAYER", "POLYGON"):
                    layer = port[at + 1]
                    at += 2
                    while port[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        at += 2
                    raw, at = read_points(port, at)
                    local.append(bounding(layer, fill_points(raw), owner))
                elif before == "+" and word == "VIA":
                    name, at = port[at + 1], at + 2
                    if port[at] == "MASK":
                        at += 2
                    raw, at = read_points(port, at)
                    local += [("via", name, *fill_points(raw)[0][:2])]
                elif before == "+" and word in ("PLACED", "FIXED", "COVER"):
                    raw, at = read_points(port, at + 1)
                    place = (int(raw[0][0]), int(raw[0][1]), port[at])
                    at += 1
                else:
                    at += 1
            if place is None:
                continue
            x, y, orient = place
            turn = ORIENTS[orient]
            for shape in local:
                if shape[0] == "via":
                    dx, dy = turn(shape[2], shape[3])
                    shapes += self.via(shape[1], x + dx, y + dy, orient, owner)
                    continue
                layer, x1, y1, x2, y2, _ = shape
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                shapes.append(box(layer, x + ax, y + ay, x + bx, y + by, owner))
        return shapes

    def fill(self, words):
        shapes = []
        if words[1] == "LAYER":
            layer, at = words[2], 3
            while at < len(words):
                if words[at] in ("RECT", "POLYGON"):
                    raw, at = read_points(words, at + 1)
                    shapes.append(bounding(layer, fill_points(raw), "fill"))
                else:
                    at += 1
        elif words[1] == "VIA":
            at = words.index("(")
            raw, at = read_points(words, at)
            for x, y, _ in fill_points(raw):
                shapes += self.via(words[2], x, y, "N", "fill")
        return shapes

    def read(self, path):
        shapes, section = [], None
        for words in def_statements(path):
            if words[0] == "END":
                section = None
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] != "-":
                if section is None and (len(words) == 2 and words[1].isdigit() or words[0] == "PROPERTYDEFINITIONS"):
                    section = words[0]
            elif section in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"):
                if self.units is None:
                    raise CheckError(f"{path} has shapes before its UNITS line")
                try:
                    shapes += self.entry(section, words)
                except (IndexError, ValueError, KeyError, TypeError) as error:
                    raise CheckError(f"{path}: cannot parse {section} entry {words[1]} ({error})")
        if self.units is None:
            raise CheckError(f"{path} has no UNITS line")
        return shapes, self.units, len(shapes)

    def entry(self, section, words):
        if section == "VIAS":
            self.vias[words[1]] = self.def_via(words)
            return []
        if section == "NONDEFAULTRULES":
            layers = {}
            for at, word in enumerate(words):
                if word == "LAYER" and words[at + 2] == "WIDTH":
                    layers[words[at + 1]] = int(words[at + 3])
            self.rules[words[1]] = layers
            return []
        if section == "PINS":
            return self.pin(words)
        if section == "FILLS":
            return self.fill(words)
        return self.net(words, special=(section == "SPECIALNETS"))

    @staticmethod
    def def_via(words):
        params, shapes, at = {}, [], 2
        while at < len(words):
            if words[at] != "+":
                raise CheckError(f"via {words[1]}: cannot parse '{words[at]}'")
            key, at = words[at + 1], at + 2
            if key in ("RECT", "POLYGON"):
                layer, at = words[at], at + 1
                if words[at] == "+" and words[at + 1] == "MASK":
                    at += 3
                raw, at = read_points(words, at)
                shape = bounding(layer, fill_points(raw), "")
                shapes.append(shape[:5])
                continue
            values = []
            while at < len(words) and words[at] != "+":
                values.append(words[at])
                at += 1
            if key == "LAYERS":
                params[key] = values
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET", "ROWCOL"):
                params[key] = [int(v) for v in values]
        if params:
            return [(layer, *[round(v) for v in rect]) for layer, *rect in rule_via(params)]
        return shapes


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_layer_map(path):
    text = Path(path).read_text()
    names = {}
    for name, number in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/\d+\s*'", text):
        names.setdefault(int(number), name.split(".")[0])
    for name, number in re.findall(r"^\s*([\w.]+)\s+\w+\s+(\d+)\s+[\d,]+\s*$", text, re.MULTILINE):
        names.setdefault(int(number), name.split(".")[0])
    wanted = [RESERVED_LAYER, *BANNED_LAYERS]
    found = {number: name for number, name in names.items() if name in wanted}
    missing = set(wanted) - set(found.values())
    if missing:
        raise CheckError(f"layer map {path} has no {', '.join(sorted(missing))}")
    return found


def read_gds_shapes(path, layer_map):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("no klayout.db module in this Python, run the GDS check with $PYTHON_EXE")
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    total = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())

    # Labels are text, not metal, so only boxes, polygons and paths count.
    shapes = []
    for index in layout.layer_indexes():
        layer = layer_map.get(layout.get_info(index).layer)
        if layer is None:
            continue
        for top in tops:
            walk = layout.begin_shapes(top, index)
            walk.shape_flags = kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths
            while not walk.at_end():
                rect = walk.shape().bbox().transformed(walk.trans())
                shapes.append((layer, rect.left, rect.bottom, rect.right, rect.top, f"cell {top.name}"))
                walk.next()
    return shapes, round(1 / layout.dbu), total


# ----------------------------------------------------------------------------
# Reservation
# ----------------------------------------------------------------------------

def to_units(microns, units, what):
    value = microns * units
    if abs(value - round(value)) > 1e-6:
        raise CheckError(f"{what} of {microns} um is not a whole number of units at {units} per um")
    return round(value)


def reserved_track(x1, x2, units):
    origin = to_units(TRACK_ORIGIN_UM, units, "track origin")
    pitch = to_units(TRACK_PITCH_UM, units, "track pitch")
    half = to_units(HALF_WIDTH_UM, units, "half width")
    period = TRACK_PERIOD * pitch
    low, high = x1 - half, x2 + half
    first = origin - ((origin - low) // period) * period
    return (first - origin) // pitch if first <= high else None


def judge(kind, path, shapes, units, total):
    if not total:
        raise CheckError(f"{path} holds no shapes to check")
    # Offenders
    counts = {name: 0 for name in [RESERVED_LAYER, *BANNED_LAYERS]}
    offending = []
    for layer, x1, y1, x2, y2, owner in shapes:
        if layer not in counts:
            continue
        counts[layer] += 1
        if layer in BANNED_LAYERS:
            offending.append((layer, owner, (x1, y1, x2, y2), "layer not allowed"))
            continue
        track = reserved_track(x1, x2, units)
        if track is not None:
            offending.append((layer, owner, (x1, y1, x2, y2), f"reserved track {track}"))

    # Report
    reserved = sum(1 for entry in offending if entry[0] == RESERVED_LAYER)
    print(f"layer_check: {kind} {path} ({total} shapes, {units} units per um)")
    print(f"  {'layer':<6} {'shapes':>9} {'offending':>10}")
    for layer, count in counts.items():
        bad = reserved if layer == RESERVED_LAYER else count
        print(f"  {layer:<6} {count:>9} {bad:>10}")
    for layer, owner, rect, reason in offending[:LISTED]:
        corners = " ".join(f"{value / units:.3f}" for value in rect)
        print(f"  FAIL   {layer} {owner} ({corners}) {reason}")
    if len(offending) > LISTED:
        print(f"  ...    {len(offending) - LISTED} more")
    return len(offending)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check M7 reserved tracks and the layers above M7.")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="FILE")
    parser.add_argument("--gds", action="append", default=[], metavar="FILE")
    parser.add_argument("--lef", action="append", default=[], metavar="FILE")
    parser.add_argument("--tech-lef", help="tech LEF with layer widths and vias (platform one by default)")
    parser.add_argument("--layer-map", help="KLayout .lyt or layer map file (platform one by default)")
    args = parser.parse_args()
    if not (args.defs or args.gds or args.lef):
        parser.error("give at least one --def, --gds or --lef")

    try:
        # Platform data
        tech = Lef()
        if args.defs or args.lef:
            tech.read(args.tech_lef or platform_file(TECH_LEF), keep_macros=False)
        layer_map = read_layer_map(args.layer_map or platform_file(LAYER_MAP)) if args.gds else {}

        # Files
        offending = 0
        for path in args.defs:
            offending += judge("def", path, *Def(tech).read(path))
        for path in args.gds:
            offending += judge("gds", path, *read_gds_shapes(path, layer_map))
        for path in args.lef:
            offending += judge("lef", path, *read_lef_shapes(path, tech))
    except CheckError as error:
        print(f"layer_check: ERROR: {error}")
        sys.exit(2)
    except (IndexError, ValueError, KeyError) as error:
        print(f"layer_check: ERROR: cannot parse the input ({type(error).__name__}: {error})")
        sys.exit(2)
    except (OSError, RuntimeError) as error:
        print(f"layer_check: ERROR: {error}")
        sys.exit(2)

    files = len(args.defs) + len(args.gds) + len(args.lef)
    if offending:
        print(f"layer_check: FAIL, {offending} offending shapes in {files} files")
        sys.exit(1)
    print(f"layer_check: PASS, {files} files clean")


if __name__ == "__main__":
    main()
