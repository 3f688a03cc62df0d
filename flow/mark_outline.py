#!/usr/bin/env python3
# ==============================================================================
# mark_outline.py          L-shaped outline written into hand-off views
# ==============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from view_outline import DEF_HEADER_LINES, kit_layers, outline_boxes  # noqa: E402


def fail(text):
    sys.exit(f"mark outline: {text}")


def corners(die, cut):
    """The six corners of the L, clockwise from the die's origin as OpenROAD writes them."""
    left, bottom, right, top = die
    notch_left, notch_bottom = cut[:2]
    return [(left, bottom), (left, top), (notch_left, top), (notch_left, notch_bottom),
            (right, notch_bottom), (right, bottom)]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def mark_def(source, target, die, cut):
    if Path(source).resolve() == Path(target).resolve():
        fail(f"{source} can't be rewritten in place")
    with open(source) as lines, open(target, "w") as out:
        units = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["DIEAREA"]:
                break
            if number > DEF_HEADER_LINES:
                fail(f"{source} has no DIEAREA in its first {DEF_HEADER_LINES} lines")
            out.write(line)
        else:
            fail(f"{source} has no DIEAREA")
        if units is None:
            fail(f"{source}: DIEAREA before UNITS")

        # The database keeps the bounding rectangle, which must be the die of the settings
        written = [int(value) for value in re.findall(r"-?\d+", line)]
        rectangle = [round(value * units) for value in die]
        if written != rectangle:
            fail(f"{source}: DIEAREA {line.strip()} is not DIE_AREA {' '.join(map(str, rectangle))}")

        points = " ".join(f"( {round(x * units)} {round(y * units)} )" for x, y in corners(die, cut))
        out.write(f"DIEAREA {points} ;\n")
        shutil.copyfileobj(lines, out, 1 << 24)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def mark_lef(source, target, die, cut):
    lines = Path(source).read_text().splitlines()
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{source} holds {len(macros)} macros, not one")
    if any(line.split()[:2] == ["LAYER", "OVERLAP"] for line in lines):
        fail(f"{source} already has OVERLAP shapes")
    sizes = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
    width, height = round(die[2] - die[0], 3), round(die[3] - die[1], 3)
    if len(sizes) != 1 or (float(sizes[0][1]), float(sizes[0][3])) != (width, height):
        fail(f"{source}: SIZE is not that of DIE_AREA")

    # The south band below the notch and the west band beside it
    left, bottom, right, top = die
    notch_left, notch_bottom = cut[:2]
    bands = [(left, bottom, right, notch_bottom), (left, notch_bottom, notch_left, top)]
    overlap = ["    LAYER OVERLAP ;"] + [f"     RECT  {' '.join(f'{v:.3f}' for v in band)} ;" for band in bands]

    # OVERLAP goes last, because OpenROAD drops every obstruction after a
    # layer that the chip's technology LEF does not define
    obstructions = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(obstructions) > 1:
        fail(f"{source} has {len(obstructions)} OBS sections")
    if obstructions:
        end = next((index for index in range(obstructions[0], len(lines)) if lines[index].strip() == "END"), None)
        if end is None:
            fail(f"{source}: the OBS section has no END")
        lines[end:end] = overlap
    else:
        end = lines.index(f"END {macros[0]}")
        lines[end:end] = ["  OBS"] + overlap + ["  END"]
    Path(target).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

def mark_gds(source, target, die, cut, layer_map):
    layers = kit_layers(layer_map)
    for name in ("BOUNDARY", "DIEAREA"):
        if name not in layers:
            fail(f"the layer map of {layer_map} has no {name} layer")

    layout = db.Layout()
    layout.read(str(source))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{source} has {len(tops)} top cells, not one")
    top = tops[0]
    outline = db.Polygon([db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in corners(die, cut)])

    # The merge drew the DEF's rectangular die on the die-area layer
    die_shapes = top.shapes(layout.layer(*layers["DIEAREA"]))
    rectangle = db.Box(*(round(value / layout.dbu) for value in die))
    if die_shapes.size() != 1 or not (db.Region(die_shapes) ^ db.Region(rectangle)).is_empty():
        fail(f"{source}: the die-area layer of {top.name} is not the single rectangle of DIE_AREA")
    die_shapes.clear()
    die_shapes.insert(outline)

    boundary = top.shapes(layout.layer(*layers["BOUNDARY"]))
    if boundary.size():
        fail(f"{source}: {top.name} already has {boundary.size()} boundary shapes")
    boundary.insert(outline)
    layout.write(str(target))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("def", "lef", "gds"))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--layer-map", help="the kit's KLayout technology file, for the GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cut = outline_boxes(args.settings)
    if args.view == "def":
        mark_def(args.input, args.out, die, cut)
    elif args.view == "lef":
        mark_lef(args.input, args.out, die, cut)
    else:
        if not args.layer_map:
            fail("the GDS needs --layer-map")
        mark_gds(args.input, args.out, die, cut, args.layer_map)
    print(f"mark outline: {args.out} carries the L, notch from {cut[0]:.3f} {cut[1]:.3f}")


if __name__ == "__main__":
    main()
