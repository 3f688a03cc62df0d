#!/usr/bin/env python3
# ==============================================================================
# view_outline.py          L-shaped outline read back from hand-off views
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from layout_data import read_settings  # noqa: E402

# Every view is compared on the kit's GDS database unit (um)
GRID = 0.00025

# Last DEF line searched for the die area, far above the first section
DEF_HEADER_LINES = 1000


def fail(text):
    sys.exit(f"view outline: {text}")


def grid(value):
    return round(float(value) / GRID)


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


def settings_region(settings_file):
    die, cut = outline_boxes(settings_file)
    return db.Region(db.Box(*map(grid, die))) - db.Region(db.Box(*map(grid, cut)))


def kit_layers(layer_map_file):
    """GDS layer and datatype of each name in the kit's LEF/DEF layer map."""
    text = Path(layer_map_file).read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}


# ------------------------------------------------------------------------------
# Readers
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


def gds_outlines(path, layers):
    """The shapes on each layer of the single top cell, without those of its cells."""
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, layer in enumerate(layers):
        options.layer_map.map(db.LayerInfo(*layer), index)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    outlines = []
    for layer in layers:
        index = layout.find_layer(db.LayerInfo(*layer))
        if index is None:
            outlines.append((db.Region(), 0))
            continue
        shapes = tops[0].shapes(index)
        outlines.append((db.Region(shapes).transformed(db.ICplxTrans(layout.dbu / GRID)), shapes.size()))
    return outlines


def lef_outline(path):
    """The OVERLAP obstructions of the one macro of a LEF."""
    region = db.Region()
    count = 0
    macros = []
    section = layer = None
    statement = ""
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if words[0] == "MACRO":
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
        elif section == "OBS" and layer == "OVERLAP" and (statement or words[0] in ("RECT", "POLYGON")):
            # A polygon may run over several lines
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.replace(";", " ").split()
            statement = ""
            try:
                values = [grid(word) for word in words[1:]]
            except ValueError:
                fail(f"{path} line {number}: {words[0]} not understood")
            if words[0] == "RECT" and len(values) == 4:
                region.insert(db.Box(*values))
            elif words[0] == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
                region.insert(db.Polygon([db.Point(x, y) for x, y in zip(values[::2], values[1::2])]))
            else:
                fail(f"{path} line {number}: {words[0]} not understood")
            count += 1
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    return region, count


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def counted(count):
    return f"{count} shape" + ("" if count == 1 else "s")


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


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    args = parser.parse_args()

    views = [path for path in (args.def_file, args.gds, args.lef) if path]
    if not views:
        fail("no view given")
    for path in views:
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    expected = settings_region(args.settings)
    corners = sum(polygon.num_points_hull() for polygon in expected.merged().each())
    print(f"view outline: the settings give an outline of {corners} corners and {expected.area() * GRID * GRID:.3f} um2")

    faults = []
    if args.def_file:
        region, points = def_outline(args.def_file)
        faults.append(compare(f"DEF DIEAREA of {points} points", region, expected))
    if args.gds:
        layers = kit_layers(args.layer_map)
        names = ("BOUNDARY", "DIEAREA")
        for name in names:
            if name not in layers:
                fail(f"the layer map of {args.layer_map} has no {name} layer")
        outlines = gds_outlines(args.gds, [layers[name] for name in names])
        for name, (region, count) in zip(names, outlines):
            faults.append(compare(f"GDS {name} layer {layers[name][0]}/{layers[name][1]} ({counted(count)})",
                                  region, expected))
    if args.lef:
        region, count = lef_outline(args.lef)
        faults.append(compare(f"LEF OVERLAP obstruction ({counted(count)})", region, expected))

    failed = [fault for fault in faults if fault]
    for fault in failed:
        print(f"view outline: FAIL {fault}", flush=True)
    if failed:
        fail(f"{len(failed)} of {len(faults)} outlines in the views differ from the settings")
    print(f"view outline: all {len(faults)} outlines agree ({', '.join(Path(path).name for path in views)})")


if __name__ == "__main__":
    main()
