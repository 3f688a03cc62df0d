#!/usr/bin/env python3
# ==============================================================================
# view_outline.py          L-shaped outline read back from hand-off views
# ==============================================================================

import argparse
import json
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from layout_data import read_settings  # noqa: E402

# Every view is compared on the kit's GDS database unit (um)
GRID = 0.00025

# Last DEF line searched for the die area, far above the first section
DEF_HEADER_LINES = 1000

# The rails on the notch's south edge are centred on it, so they reach into
# the notch by half their width. Their M1 to M2 via cuts are as wide as the
# rails and sit on the same centre line, so V1 shares the allowance.
RAIL_LAYERS = ("M1", "V1", "M2")

# The outline and boundary layers are the L itself, and 31/0 is the
# blockage rectangle that the merge draws over the notch for the chip
IGNORED_GDS_LAYERS = {(100, 0), (235, 0), (31, 0)}

# Technology LEF of the kit, which holds the layer widths and the fixed vias
TECH_LEF = "asap7_tech_1x_201209.lef"

# Pins reported when an abstract differs from its reference
SHOWN_PINS = 10

# DEF orientations as KLayout transformations
ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def fail(text):
    sys.exit(f"view outline: {text}")


def grid(value):
    return round(float(value) / GRID)


def counted(count, noun="shape"):
    return f"{count} {noun}" + ("" if count == 1 else "s")


# ------------------------------------------------------------------------------
# Outline of the settings
# ------------------------------------------------------------------------------

def outline_boxes(settings_file):
    """Die and the notch cut from it, in um, from DIE_AREA, CORE_AREA and NOTCH_AREA."""
    settings = read_settings(settings_file)
    boxes = {}
    for name in ("die_area", "core_area", "notch_area"):
        words = str(settings.get(name, "")).split()
        if len(words) != 4:
            fail(f"{name.upper()} in {settings_file} is not four numbers")
        boxes[name] = tuple(float(word) for word in words)
    die, core, notch = boxes["die_area"], boxes["core_area"], boxes["notch_area"]

    # The notch is given in the core and runs on to the die's corner
    if notch[2:] != core[2:]:
        fail(f"NOTCH_AREA ends at {notch[2]:.3f} {notch[3]:.3f}, not at the core's north-east corner "
             f"{core[2]:.3f} {core[3]:.3f}")
    if not (die[0] < notch[0] < die[2] and die[1] < notch[1] < die[3]):
        fail(f"NOTCH_AREA starts at {notch[0]:.3f} {notch[1]:.3f}, outside the die")
    return die, (notch[0], notch[1], die[2], die[3])


class Outline:
    """The L of the settings, and how far a shape may reach into the notch."""

    def __init__(self, settings_file):
        self.die, self.cut = outline_boxes(settings_file)
        rail = read_settings(settings_file).get("rail_width")
        if not isinstance(rail, float) or rail <= 0:
            fail(f"RAIL_WIDTH in {settings_file} is not a width")
        self.rail_half = rail / 2

    def reach(self, layer):
        return self.rail_half if layer in RAIL_LAYERS else 0.0

    def region(self, unit, reach=0.0):
        """The L in database units of unit um, widened into the notch by reach um."""
        die = db.Box(*(round(value / unit) for value in self.die))
        left, bottom = (round((value + reach) / unit) for value in self.cut[:2])
        return db.Region(die) - db.Region(db.Box(left, bottom, die.right, die.top))

    def notch(self, unit):
        return db.Box(*(round(value / unit) for value in self.cut))


def kit_layers(layer_map_file):
    """GDS layer and datatype of each name in the kit's LEF/DEF layer map."""
    text = Path(layer_map_file).read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}


def tech_layers(path):
    """Type and default width (um) of each layer, and the boxes (um) of each fixed via, in a technology LEF."""
    layers, vias = {}, {}
    block = name = via_layer = None
    quoted = False
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0]
        # Properties hold quoted rules over several lines
        if quoted or line.count('"') % 2:
            quoted = quoted != (line.count('"') % 2 == 1)
            continue
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if block is None and words[0] == "LAYER" and len(words) == 2:
            block, name = "LAYER", words[1]
            layers[name] = [None, None]
        elif block is None and words[0] == "VIA" and len(words) >= 2:
            block, name = "VIA", words[1]
            vias[name] = []
        elif block and words[:2] == ["END", name]:
            block = name = None
        elif block == "LAYER" and words[0] == "TYPE":
            layers[name][0] = words[1]
        elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and layers[name][1] is None:
            layers[name][1] = float(words[1])
        elif block == "VIA" and words[0] == "LAYER":
            via_layer = words[1]
        elif block == "VIA" and words[0] == "RECT":
            vias[name].append((via_layer, tuple(float(word) for word in words[1:5])))
    if not any(kind == "ROUTING" for kind, _ in layers.values()):
        fail(f"{path} defines no routing layer")
    return {name: tuple(value) for name, value in layers.items()}, vias


# ------------------------------------------------------------------------------
# Shapes in the notch
# ------------------------------------------------------------------------------

class Findings:
    """Shapes checked by layer of one view, and those that reach into the notch."""

    def __init__(self, view, outline, unit):
        self.view, self.outline, self.unit = view, outline, unit
        self.notch = outline.notch(unit)
        self.checked = {}
        self.rails = 0
        self.cells = 0
        self.cell_reach = 0.0
        self.strays = {}

    def depth(self, box):
        """How far a box reaches into the notch, in database units."""
        notch = self.notch
        return min(min(box.right, notch.right) - notch.left, min(box.top, notch.top) - notch.bottom)

    def add(self, layer, count, boxes):
        """Counts the layer's shapes, and keeps those that reach too far."""
        self.checked[layer] = self.checked.get(layer, 0) + count
        if boxes:
            found, example = self.strays.get(layer, (0, None))
            deepest = max(boxes, key=self.depth)
            if example is None or self.depth(deepest) > self.depth(example):
                example = deepest
            self.strays[layer] = (found + len(boxes), example)

    def faults(self):
        lines = []
        for layer, (count, box) in sorted(self.strays.items()):
            corners = [value * self.unit for value in (box.left, box.bottom, box.right, box.top)]
            lines.append(f"{self.view} {layer}: {counted(count)} in the notch, for example "
                         f"({corners[0]:.3f} {corners[1]:.3f}) to ({corners[2]:.3f} {corners[3]:.3f})")
        return lines

    def summary(self, what, extra=""):
        total = sum(self.checked.values())
        text = f"{self.view}: {total} {what} on {counted(len(self.checked), 'layer')} checked against the notch"
        if self.rails:
            rails = ", ".join(RAIL_LAYERS[:-1]) + " and " + RAIL_LAYERS[-1]
            text += f", {self.rails} on {rails} reach in by at most half the rail width"
        if self.cells:
            text += (f", {self.cells} of placed cells reach in by at most {self.cell_reach:.4f} um "
                     "as their library layout draws them")
        return text + extra


def strays(shapes, outline, unit, reach):
    """Shapes of a flat region that reach into the notch further than reach um, and the count of all that reach in."""
    shapes.merged_semantics = False
    frame = db.Region((shapes.bbox() + outline.notch(unit)).enlarged(db.Vector(1, 1)))
    found = shapes.overlapping(frame - outline.region(unit))
    found.merged_semantics = False
    if reach:
        return found.overlapping(frame - outline.region(unit, reach)), found.count()
    return found, found.count()


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_outline(path):
    """The DIEAREA polygon of a DEF, and its number of points."""
    units = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    fail(f"{path}: DIEAREA before UNITS")
                values = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not line.rstrip().endswith(";") or len(values) < 2:
                    fail(f"{path} line {number}: DIEAREA not understood")
                points = [db.Point(grid(int(x) / units), grid(int(y) / units)) for x, y in values]
                if len(points) == 2:
                    return db.Region(db.Box(points[0], points[1])), 2
                return db.Region(db.Polygon(points)), len(points)
            elif number > DEF_HEADER_LINES or words[:1] == ["COMPONENTS"]:
                break
    fail(f"{path} has no DIEAREA")


def def_statements(lines, section, path):
    """The token lists of a DEF section's statements, up to its END."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[:2] == ["END", section]:
            return
        if line.count(";") > 1:
            fail(f"{path}: {section} holds a line of more than one statement")
        tokens += words
        if words[-1] == ";":
            yield tokens
            tokens = []
    fail(f"{path}: {section} has no END")


class DefReader:
    """Shapes of the wiring and pins of a DEF, in its database units."""

    def __init__(self, path, layers, tech_vias):
        self.path = path
        self.layers = layers
        self.tech_vias = tech_vias
        self.units = None
        self.vias = {}
        self.rules = {}
        self.sections = set()
        self.widths = {}
        self.placed_vias = {}
        self.via_pairs = {}

    def scale(self, value):
        return round(value * self.units)

    def layer_width(self, layer, rule=None):
        width = self.widths.get((layer, rule))
        if width is None:
            width = self.rules.get(rule, {}).get(layer)
            if width is None:
                _, width = self.layers.get(layer, (None, None))
                if width is None:
                    fail(f"{self.path}: layer {layer} has no width in the technology LEF")
                width = self.scale(width)
            self.widths[(layer, rule)] = width
        return width

    # Vias and rules

    def read_vias(self, lines):
        for tokens in def_statements(lines, "VIAS", self.path):
            name = tokens[1]
            fields = {}
            boxes = []
            index = 2
            while index < len(tokens):
                if tokens[index] != "+":
                    index += 1
                    continue
                key = tokens[index + 1]
                index += 2
                if key in ("RECT", "POLYGON"):
                    layer = tokens[index]
                    index += 1
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                        index += 4
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                else:
                    values = []
                    while index < len(tokens) and tokens[index] not in ("+", ";"):
                        values.append(tokens[index])
                        index += 1
                    fields[key] = values
            if "VIARULE" in fields:
                boxes = self.generated_via(name, fields)
            if not boxes:
                fail(f"{self.path}: via {name} has no shapes")
            self.vias[name] = boxes

    def generated_via(self, name, fields):
        """Cut array and enclosures of a via that a via rule generates."""
        try:
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = map(int, fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
            offsets = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        except (KeyError, ValueError):
            fail(f"{self.path}: via {name} not understood")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        centre_x, centre_y = origin_x, origin_y
        return [
            (cut, (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)),
            (bottom, (centre_x + offsets[0] - half_x - bottom_x, centre_y + offsets[1] - half_y - bottom_y,
                      centre_x + offsets[0] + half_x + bottom_x, centre_y + offsets[1] + half_y + bottom_y)),
            (top, (centre_x + offsets[2] - half_x - top_x, centre_y + offsets[3] - half_y - top_y,
                   centre_x + offsets[2] + half_x + top_x, centre_y + offsets[3] + half_y + top_y)),
        ]

    def read_rules(self, lines):
        for tokens in def_statements(lines, "NONDEFAULTRULES", self.path):
            widths = self.rules.setdefault(tokens[1], {})
            for index, token in enumerate(tokens[:-3]):
                if token == "LAYER" and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = int(tokens[index + 3])

    # Placed shapes

    def via_boxes(self, name, x, y, orient="N", array=None):
        placed = self.placed_vias.get((name, orient))
        if placed is None:
            trans = db.DTrans(ORIENTS[orient], 0, 0)
            placed = [(layer, trans * db.DBox(*box)) for layer, box in self.vias[name]]
            placed = self.placed_vias[(name, orient)] = [(layer, (box.left, box.bottom, box.right, box.top))
                                                         for layer, box in placed]
        for layer, (left, bottom, right, top) in placed:
            if array:
                right += (array[0] - 1) * array[2]
                top += (array[1] - 1) * array[3]
            yield layer, (x + left, y + bottom, x + right, y + top)

    def other_layer(self, name, layer):
        """The routing layer on which wiring goes on after a via."""
        pair = self.via_pairs.get(name)
        if pair is None:
            routing = [via_layer for via_layer, _ in self.vias[name]
                       if self.layers.get(via_layer, ("",))[0] == "ROUTING"]
            pair = self.via_pairs[name] = (routing[0], routing[-1]) if len(routing) == 2 else ()
        if layer not in pair:
            fail(f"{self.path}: via {name} does not connect {layer}")
        return pair[1] if layer == pair[0] else pair[0]

    def net_shapes(self, tokens, special):
        """Boxes of one net's wires, patches and vias."""
        name = tokens[1]
        rule = layer = via = None
        width = extension = 0
        last = None
        virtual = False
        index, count = 2, len(tokens)
        while index < count:
            word = tokens[index]
            index += 1
            if word == "(" and layer is not None:
                x, y = tokens[index], tokens[index + 1]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if tokens[index + 2] == ")":
                    point = (x, y, None)
                    index += 3
                else:
                    point = (x, y, int(tokens[index + 2]))
                    index += 4
                if via:
                    # Wiring after a via goes on in its other routing layer
                    layer = self.other_layer(via, layer)
                    width = width if special else self.layer_width(layer, rule)
                    via = None
                if last is not None and not virtual:
                    yield layer, self.segment(last, point, width, extension)
                last, virtual = point, False
            elif word == "NEW" or (word == "+" and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")):
                if word == "+":
                    index += 2 if tokens[index] == "SHIELD" else 1
                layer, last, via = tokens[index], None, None
                index += 1
                if special:
                    width, extension = int(tokens[index]), 0
                    index += 1
                else:
                    width, extension = self.layer_width(layer, rule), None
            elif word == "+":
                key = tokens[index]
                index += 1
                if key in ("SHAPE", "STYLE", "MASK") and layer:
                    index += 1
                elif key == "NONDEFAULTRULE":
                    rule = tokens[index]
                    index += 1
                elif key == "SUBNET" or (special and key in ("RECT", "POLYGON", "VIA")):
                    fail(f"{self.path}: net {name}: + {key} not understood")
                else:
                    layer = None
            elif layer is None or word == ";":
                continue
            elif word in self.vias and last is not None:
                orient, array = "N", None
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if tokens[index] == "DO":
                    array = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
                    index += 7
                yield from self.via_boxes(word, last[0], last[1], orient, array)
                via = word
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1:index + 5])
                index += 6
                yield layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
            elif word == "VIRTUAL":
                virtual = True
            elif word in ("MASK", "STYLE"):
                index += 1
            elif word == "TAPER":
                width = self.layer_width(layer)
            elif word == "TAPERRULE":
                width = self.layer_width(layer, tokens[index])
                index += 1
            else:
                fail(f"{self.path}: net {name}: '{word}' not understood")

    @staticmethod
    def segment(first, second, width, extension):
        """Box of a wire from first to second (x, y, extension or None)."""
        half = width / 2
        default = half if extension is None else extension
        x0, y0, e0 = first
        x1, y1, e1 = second
        e0 = default if e0 is None else e0
        e1 = default if e1 is None else e1
        if y0 == y1 and x0 != x1:
            if x0 > x1:
                x0, e0, x1, e1 = x1, e1, x0, e0
            return (x0 - e0, y0 - half, x1 + e1, y0 + half)
        if x0 == x1 and y0 != y1:
            if y0 > y1:
                y0, e0, y1, e1 = y1, e1, y0, e0
            return (x0 - half, y0 - e0, x0 + half, y1 + e1)
        grow = max(half, e0, e1)
        return (min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)

    def pin_shapes(self, tokens):
        """Boxes of one pin's ports, moved to their placements."""
        name = tokens[1]
        port = []
        index, count = 2, len(tokens)
        while index < count:
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            index += 2
            if key in ("LAYER", "POLYGON", "VIA"):
                target = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = []
                while tokens[index] == "(":
                    points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 4
                if key == "VIA":
                    port += [(layer, box) for layer, box in self.via_boxes(target, *points[0])]
                else:
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    port.append((target, (min(xs), min(ys), max(xs), max(ys))))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4]
                index += 5
                trans = db.Trans(ORIENTS[orient], x, y)
                for layer, box in port:
                    placed = trans * db.Box(*map(round, box))
                    yield layer, (placed.left, placed.bottom, placed.right, placed.top)
                port = []
            elif key == "PORT" and port:
                fail(f"{self.path}: pin {name} has a port without a placement")
        if port:
            fail(f"{self.path}: pin {name} has a port without a placement")

    # Whole file

    def shapes(self):
        """Every box of the PINS, SPECIALNETS and NETS sections, as (layer, box)."""
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                    self.vias = {name: [(layer, tuple(self.scale(value) for value in box)) for layer, box in boxes]
                                 for name, boxes in self.tech_vias.items()}
                elif head == "VIAS":
                    self.read_vias(lines)
                elif head == "NONDEFAULTRULES":
                    self.read_rules(lines)
                elif head == "COMPONENTS":
                    for line in lines:
                        if line.startswith("END COMPONENTS"):
                            break
                elif head in ("PINS", "SPECIALNETS", "NETS"):
                    if self.units is None:
                        fail(f"{self.path}: {head} before UNITS")
                    self.sections.add(head)
                    for tokens in def_statements(lines, head, self.path):
                        if tokens[0] != "-":
                            fail(f"{self.path}: {head} statement '{' '.join(tokens[:4])}' not understood")
                        try:
                            if head == "PINS":
                                yield from self.pin_shapes(tokens)
                            else:
                                yield from self.net_shapes(tokens, head == "SPECIALNETS")
                        except (IndexError, KeyError, ValueError):
                            fail(f"{self.path}: {head} statement of {tokens[1]} not understood")


def def_wiring(path, layers, tech_vias, outline):
    """Wires, vias and pins of a DEF that reach into the notch."""
    reader = DefReader(path, layers, tech_vias)
    limits, counts, rails, boxes = {}, {}, {}, {}
    for layer, box in reader.shapes():
        if layer not in limits:
            units = reader.units
            die = [round(value * units) for value in outline.die]
            edge = [round(value * units) for value in outline.cut[:2]]
            reach = round(outline.reach(layer) * units)
            limits[layer] = (die, edge, (edge[0] + reach, edge[1] + reach))
            counts[layer], rails[layer], boxes[layer] = 0, 0, []
        die, edge, limit = limits[layer]
        counts[layer] += 1
        x1, y1, x2, y2 = box
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3] or (x2 > limit[0] and y2 > limit[1]):
            boxes[layer].append(db.Box(*map(round, box)))
        elif x2 > edge[0] and y2 > edge[1]:
            rails[layer] += 1
    if not limits:
        return None, reader
    findings = Findings(f"DEF {Path(path).name}", outline, 1 / reader.units)
    for layer in sorted(limits):
        findings.add(layer, counts[layer], boxes[layer])
        findings.rails += rails[layer]
    return findings, reader


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def gds_outlines(layout, top, layers):
    """The shapes on each layer of the single top cell, without those of its cells."""
    outlines = []
    for layer in layers:
        index = layout.find_layer(db.LayerInfo(*layer))
        if index is None:
            outlines.append((db.Region(), 0))
            continue
        shapes = top.shapes(index)
        outlines.append((db.Region(shapes).transformed(db.ICplxTrans(layout.dbu / GRID)), shapes.size()))
    return outlines


def placements(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index != top.cell_index():
            counts[index] = sum(counts.get(parent.parent_cell_index(), 0) * parent.child_inst().size()
                                for parent in layout.cell(index).each_parent_inst())
    return counts


def overhang(cell, layer, boundary):
    """How far a library cell draws on a layer past its own outline."""
    box, edge = cell.bbox(layer), cell.bbox(boundary)
    if box.empty():
        return 0
    return max(edge.left - box.left, box.right - edge.right, edge.bottom - box.bottom, box.top - edge.top, 0)


def gds_strays(layout, top, kit, outline, path):
    """Shapes of the flattened top cell on every layout layer that reach into the notch."""
    names = {layer: name for name, layer in kit.items()}
    rail_layers = {kit[name][0] for name in RAIL_LAYERS if name in kit}
    if len(rail_layers) != len(RAIL_LAYERS):
        fail(f"the kit's layer map lacks one of {', '.join(RAIL_LAYERS)}")
    unit = layout.dbu
    findings = Findings(f"GDS {Path(path).name}", outline, unit)

    # Library cells carry an outline on the boundary layer, vias and macros none
    boundary = layout.find_layer(db.LayerInfo(*kit["BOUNDARY"]))
    cells = [cell for cell in layout.each_cell() if boundary is not None
             and cell.cell_index() != top.cell_index() and not cell.shapes(boundary).is_empty()]
    indexes = [cell.cell_index() for cell in cells]
    counts = placements(layout, top)

    die = db.Box(*(round(value / unit) for value in outline.die))
    notch = outline.notch(unit)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in IGNORED_GDS_LAYERS:
            continue
        total = sum(counts.get(cell.cell_index(), 0) * cell.shapes(index).size() for cell in layout.each_cell())
        if not total:
            continue
        name = names.get((info.layer, info.datatype)) or names.get((info.layer, 0))
        label = f"{name} {info.layer}/{info.datatype}" if name else f"layer {info.layer}/{info.datatype}"
        wire_reach = outline.rail_half if info.layer in rail_layers else 0.0

        # Shapes of placed cells may keep what their library layout draws past
        # the cell outline at the notch's south edge (gate cut, gate, local
        # interconnect, V0 and M1 rail ends of the row below the edge)
        library = max((overhang(cell, index, boundary) for cell in cells), default=0) * unit
        reach_of_cells = max(wire_reach, library)

        # Shapes that do not reach the notch box lie in the L unless the
        # layer runs outside the die
        search = notch if top.bbox(index).inside(die) else top.bbox(index)
        boxes = []
        for selected, reach in ((False, wire_reach), (True, reach_of_cells)):
            iterator = db.RecursiveShapeIterator(layout, top, index, search, True)
            if selected:
                iterator.unselect_all_cells()
                iterator.select_cells(indexes)
            else:
                iterator.unselect_cells(indexes)
            found, near = strays(db.Region(iterator), outline, unit, reach)
            boxes += [polygon.bbox() for polygon in found.each()]
            if not selected:
                findings.rails += near - found.count()
            elif near > found.count():
                findings.cells += near - found.count()
                findings.cell_reach = max(findings.cell_reach, reach)
        findings.add(label, total, boxes)
    return findings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    """OVERLAP obstructions, and pin and obstruction shapes by layer, of the one macro of a LEF."""
    overlap = db.Region()
    overlap_count = 0
    shapes = {}
    macros = []
    section = layer = None
    statement = ""
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if statement or (section and layer and words[0] in ("RECT", "POLYGON")):
            # A polygon may run over several lines
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.replace(";", " ").split()
            statement = ""
            if words[1:2] == ["MASK"]:
                words = words[:1] + words[3:]
            try:
                values = [grid(word) for word in words[1:]]
            except ValueError:
                fail(f"{path} line {number}: {words[0]} not understood")
            if words[0] == "RECT" and len(values) == 4:
                shape = db.Polygon(db.Box(*values))
            elif words[0] == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
                shape = db.Polygon([db.Point(x, y) for x, y in zip(values[::2], values[1::2])])
            else:
                fail(f"{path} line {number}: {words[0]} not understood")
            if layer == "OVERLAP" and section == "OBS":
                overlap.insert(shape)
                overlap_count += 1
            else:
                shapes.setdefault(layer, []).append(shape)
        elif words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "PORT":
            section = "PORT"
        elif words == ["END"]:
            section = layer = None
        elif words[0] == "LAYER" and section:
            if layer == "OVERLAP" and section == "OBS":
                fail(f"{path} line {number}: LAYER {words[1]} follows OVERLAP, and a reader without that "
                     "layer drops it")
            layer = words[1]
        elif section and words[0] not in ("CLASS", "WIDTH"):
            fail(f"{path} line {number}: {words[0]} in {section} not understood")
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    return overlap, overlap_count, shapes


def lef_strays(path, shapes, layers, outline):
    """Pin and obstruction shapes on routing and cut layers that reach into the notch."""
    findings = Findings(f"LEF {Path(path).name}", outline, GRID)
    skipped = 0
    for layer, polygons in sorted(shapes.items()):
        if layer not in layers:
            fail(f"{path}: layer {layer} is not in the technology LEF")
        if layers[layer][0] not in ("ROUTING", "CUT"):
            skipped += len(polygons)
            continue
        found, near = strays(db.Region(polygons), outline, GRID, outline.reach(layer))
        findings.add(layer, len(polygons), [polygon.bbox() for polygon in found.each()])
        findings.rails += near - found.count()
    return findings, skipped


def lef_abstract(path):
    """SIZE, pins and OVERLAP shapes of the one macro of a LEF, with every statement read."""
    size = None
    pins = {}
    overlap = []
    macro = pin = port = layer = None
    block = "LIBRARY"
    statement = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0]
        if line.count(";") > 1:
            fail(f"{path} line {number}: more than one statement")
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path} line {number}"

        # Shapes, of which a polygon may run over several lines
        if statement or words[0] in ("RECT", "POLYGON"):
            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if block not in ("PORT", "OBS") or layer is None:
                fail(f"{where}: {words[0]} outside a layer of a port or OBS")
            mask = words[2] if words[1:2] == ["MASK"] else ""
            try:
                values = [grid(word) for word in words[3 if mask else 1:]]
            except ValueError:
                fail(f"{where}: {words[0]} not understood")
            if words[0] == "RECT" and len(values) == 4:
                values = [min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])]
            elif not (words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0):
                fail(f"{where}: {words[0]} not understood")
            shape = (layer, words[0], mask, tuple(values))
            if block == "PORT":
                port.append(shape)
            elif layer == "OVERLAP":
                overlap.append(shape)
            continue

        key = words[0]
        if block == "LIBRARY" and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            pass
        elif block == "LIBRARY" and key == "UNITS":
            block = "UNITS"
        elif block == "UNITS" and key == "DATABASE":
            pass
        elif block == "UNITS" and words == ["END", "UNITS"]:
            block = "LIBRARY"
        elif block == "LIBRARY" and key == "MACRO" and len(words) == 2:
            if macro:
                fail(f"{where}: a second macro {words[1]}")
            macro, block = words[1], "MACRO"
        elif block == "LIBRARY" and words == ["END", "LIBRARY"]:
            break
        elif block == "MACRO" and key in ("FOREIGN", "CLASS"):
            pass
        elif block == "MACRO" and key == "SIZE" and len(words) == 5 and words[2] == "BY":
            try:
                size = (grid(words[1]), grid(words[3]))
            except ValueError:
                fail(f"{where}: SIZE not understood")
        elif block == "MACRO" and key == "PIN" and len(words) == 2:
            pin, block = words[1], "PIN"
            if pin in pins:
                fail(f"{where}: pin {pin} given twice")
            pins[pin] = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
        elif block == "MACRO" and key == "OBS":
            block, layer = "OBS", None
        elif block == "MACRO" and words == ["END", macro]:
            block = "LIBRARY"
        elif block == "PIN" and key in ("DIRECTION", "USE", "SHAPE") and len(words) == 3:
            pins[pin][key] = words[1]
        elif block == "PIN" and key == "PORT":
            port, layer, block = [], None, "PORT"
            pins[pin]["ports"].append(port)
        elif block == "PIN" and words == ["END", pin]:
            block = "MACRO"
        elif block in ("PORT", "OBS") and key == "LAYER" and len(words) == 3:
            layer = words[1]
        elif block in ("PORT", "OBS") and words == ["END"]:
            block = "PIN" if block == "PORT" else "MACRO"
        else:
            fail(f"{where}: '{' '.join(words[:3])}' in {block} not understood")
    if statement:
        fail(f"{path}: {statement[0]} at the end has no ';'")
    if block != "LIBRARY":
        fail(f"{path} ends in {block}")
    if macro is None or size is None:
        fail(f"{path} holds no macro with a SIZE")
    return size, pins, sorted(overlap)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def shape_text(shape):
    layer, kind, mask, values = shape
    points = " ".join(f"{value * GRID:.3f}" for value in values)
    return f"{layer} {kind.lower()} {points}" + (f" mask {mask}" if mask else "")


def tuples(value):
    return tuple(tuples(item) for item in value) if isinstance(value, list) else value


def read_abstract(path):
    """SIZE, pins and OVERLAP shapes of a LEF, or of a summary written by --write-abstract."""
    if not str(path).endswith(".json"):
        return lef_abstract(path)
    data = json.loads(Path(path).read_text())
    pins = {name: {**pin, "ports": [[tuples(shape) for shape in port] for port in pin["ports"]]}
            for name, pin in data["pins"].items()}
    return tuples(data["size"]), pins, [tuples(shape) for shape in data["overlap"]]


def pin_kind(pin):
    return " ".join(pin[key] for key in ("DIRECTION", "USE", "SHAPE") if pin[key])


def shape_changes(found, reference):
    """The shapes that one list has and the other lacks, in words, or None."""
    added = sorted((Counter(found) - Counter(reference)).elements())
    removed = sorted((Counter(reference) - Counter(found)).elements())
    if len(added) == 1 and len(removed) == 1:
        return f"{shape_text(added[0])} where the reference has {shape_text(removed[0])}"
    parts = []
    if added:
        parts.append(f"{counted(len(added))} not in the reference, such as {shape_text(added[0])}")
    if removed:
        parts.append(f"{counted(len(removed))} of the reference missing, such as {shape_text(removed[0])}")
    return ", and ".join(parts) or None


def compare_abstracts(path, reference):
    """Faults where the SIZE, pins or OVERLAP shapes of an abstract differ from those of the reference."""
    size, pins, overlap = lef_abstract(path)
    reference_size, reference_pins, reference_overlap = read_abstract(reference)
    what = f"LEF {Path(path).name} against {Path(reference).name}"
    faults = []
    if size != reference_size:
        faults.append(f"{what}: SIZE {size[0] * GRID:.3f} BY {size[1] * GRID:.3f}, "
                      f"the reference has {reference_size[0] * GRID:.3f} BY {reference_size[1] * GRID:.3f}")

    # Pins by name, direction, use, and shapes of each port
    pin_faults = []
    for name in sorted(set(pins) | set(reference_pins)):
        pin, other = pins.get(name), reference_pins.get(name)
        if other is None:
            pin_faults.append(f"pin {name} is not in the reference")
        elif pin is None:
            pin_faults.append(f"pin {name} of the reference is missing")
        elif pin_kind(pin) != pin_kind(other):
            pin_faults.append(f"pin {name} is {pin_kind(pin)}, the reference has {pin_kind(other)}")
        else:
            ports, other_ports = sorted(map(sorted, pin["ports"])), sorted(map(sorted, other["ports"]))
            if ports != other_ports:
                changes = shape_changes([shape for port in ports for shape in port],
                                        [shape for port in other_ports for shape in port])
                pin_faults.append(f"pin {name} has {changes}" if changes else
                                  f"pin {name} has {len(ports)} ports, the reference {len(other_ports)}")
    faults += [f"{what}: {fault}" for fault in pin_faults[:SHOWN_PINS]]
    if len(pin_faults) > SHOWN_PINS:
        faults.append(f"{what}: {len(pin_faults) - SHOWN_PINS} more pins differ")

    changes = shape_changes(overlap, reference_overlap)
    if changes:
        faults.append(f"{what}: OBS has {changes}")
    if not faults:
        report(f"LEF {Path(path).name}: SIZE, {counted(len(pins), 'pin')} and "
               f"{counted(len(overlap), 'OVERLAP shape')} equal those of {Path(reference).name}")
    return faults


def compare(what, found, expected):
    """None where the shapes cover exactly the outline, else the reason."""
    if found.is_empty():
        return f"{what} is missing"
    difference = found ^ expected
    if difference.is_empty():
        return None
    box = difference.bbox()
    return (f"{what} differs from the outline of the settings over {difference.area() * GRID * GRID:.3f} um2 "
            f"within ({box.left * GRID:.3f} {box.bottom * GRID:.3f}) to ({box.right * GRID:.3f} {box.top * GRID:.3f})")


def report(text):
    print(f"view outline: {text}", flush=True)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--tech-lef", help="the kit's technology LEF, by default the one of the layer map's kit")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--reference-lef", help="abstract whose SIZE, pins and OVERLAP shapes the LEF must keep, "
                        "as a LEF or as a summary of --write-abstract")
    parser.add_argument("--write-abstract", help="writes the SIZE, pins and OVERLAP shapes of --lef as JSON, and stops")
    args = parser.parse_args()

    if args.write_abstract:
        if not args.lef:
            fail("--write-abstract needs --lef")
        size, pins, overlap = lef_abstract(args.lef)
        summary = {"generated-by": f"checks/view_outline.py --write-abstract from {Path(args.lef).name}",
                   "size": size, "pins": pins, "overlap": overlap}
        Path(args.write_abstract).write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
        report(f"abstract of {Path(args.lef).name}: {counted(len(pins), 'pin')}, "
               f"{counted(len(overlap), 'OVERLAP shape')}, written to {args.write_abstract}")
        return

    views = [path for path in (args.def_file, args.gds, args.lef) if path]
    if not views:
        fail("no view given")
    if args.reference_lef and not args.lef:
        fail("a reference abstract needs --lef")
    tech_lef = args.tech_lef or Path(args.layer_map).resolve().parents[1] / "lef" / TECH_LEF
    for path in views + [tech_lef] + ([args.reference_lef] if args.reference_lef else []):
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    started = time.monotonic()
    outline = Outline(args.settings)
    expected = outline.region(GRID)
    corners = sum(polygon.num_points_hull() for polygon in expected.merged().each())
    report(f"the settings give an outline of {corners} corners and {expected.area() * GRID * GRID:.3f} um2, "
           f"with rails reaching {outline.rail_half:.3f} um into the notch")
    layers, tech_vias = tech_layers(tech_lef)

    faults = []
    if args.def_file:
        region, points = def_outline(args.def_file)
        faults.append(compare(f"DEF DIEAREA of {points} points", region, expected))
        findings, reader = def_wiring(args.def_file, layers, tech_vias, outline)
        missing = {"PINS", "NETS"} - reader.sections
        if missing:
            faults.append(f"DEF {Path(args.def_file).name} has no {' or '.join(sorted(missing))} section, "
                          "so its wiring is unchecked")
        if findings:
            report(findings.summary("wire, via and pin shapes"))
            faults += findings.faults()
    if args.gds:
        kit = kit_layers(args.layer_map)
        names = ("BOUNDARY", "DIEAREA")
        for name in names:
            if name not in kit:
                fail(f"the layer map of {args.layer_map} has no {name} layer")
        layout, top = read_gds(args.gds)
        outlines = gds_outlines(layout, top, [kit[name] for name in names])
        for name, (region, count) in zip(names, outlines):
            faults.append(compare(f"GDS {name} layer {kit[name][0]}/{kit[name][1]} ({counted(count)})",
                                  region, expected))
        findings = gds_strays(layout, top, kit, outline, args.gds)
        report(findings.summary("shapes"))
        faults += findings.faults()
    if args.lef:
        region, count, shapes = read_lef(args.lef)
        faults.append(compare(f"LEF OVERLAP obstruction ({counted(count)})", region, expected))
        findings, skipped = lef_strays(args.lef, shapes, layers, outline)
        report(findings.summary("pin and obstruction shapes",
                                f", {skipped} on implant and other layers left out" if skipped else ""))
        faults += findings.faults()
        if args.reference_lef:
            faults += compare_abstracts(args.lef, args.reference_lef)

    failed = [fault for fault in faults if fault]
    for fault in failed:
        report(f"FAIL {fault}")
    seconds = time.monotonic() - started
    if failed:
        fail(f"{counted(len(failed), 'fault')} in the views ({seconds:.0f} s)")
    kept = f", and the abstract keeps that of {Path(args.reference_lef).name}" if args.reference_lef else ""
    report(f"all outlines agree and no shape lies in the notch{kept} "
           f"({', '.join(Path(path).name for path in views)}, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
