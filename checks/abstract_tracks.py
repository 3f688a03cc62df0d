#!/usr/bin/env python3
# ==============================================================================
# abstract_tracks.py       Reserved tracks left open in the LEF abstract
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_check import read_rules  # noqa: E402

SHOWN = 10


def fail(text):
    sys.exit(f"abstract tracks: {text}")


def layer_spacing(tech_lef, layer):
    text = Path(tech_lef).read_text()
    block = re.search(rf"\nLAYER {layer}\b(.*?)\nEND {layer}\b", text, re.S)
    if not block:
        fail(f"{layer} is not a layer of {tech_lef}")
    spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", block.group(1))
    if not spacing:
        fail(f"{layer} has no plain SPACING rule in {tech_lef}")
    return float(spacing.group(1))


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

def read_macro(path):
    """Name, size, database units and every RECT of the one MACRO, as (where, layer, x1, y1, x2, y2, line)."""
    dbu = size = None
    macros, rects = [], []
    pin = where = layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        head = words[0]
        if head == "DATABASE" and words[1] == "MICRONS":
            dbu = int(words[2])
        elif head == "MACRO":
            macros.append(words[1])
        elif head == "SIZE" and macros:
            size = (float(words[1]), float(words[3]))
        elif head == "ORIGIN" and macros:
            if float(words[1]) != 0 or float(words[2]) != 0:
                fail(f"line {number}: origin {words[1]} {words[2]} is not 0 0, so the tracks can't be placed")
        elif head == "PIN":
            pin = words[1]
        elif head == "PORT" and pin:
            where = f"pin {pin}"
        elif head == "OBS":
            where = "obstruction"
        elif head == "END" and len(words) == 1 and where:
            where = layer = None
        elif head == "END" and pin and words[1] == pin:
            pin = None
        elif head == "LAYER" and where:
            if words[2:] != [";"]:
                fail(f"line {number}: layer statement not understood: {line}")
            layer = words[1]
        elif head == "RECT" and where:
            if layer is None or len(words) != 6 or words[5] != ";":
                fail(f"line {number}: rectangle not understood: {line}")
            try:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
            except ValueError:
                fail(f"line {number}: rectangle not understood: {line}")
            rects.append((where, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), number))
        elif head in ("POLYGON", "PATH", "VIA", "WIDTH") and where:
            fail(f"line {number}: {head.lower()} shapes are not read by this check: {line}")
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    if size is None:
        fail(f"macro {macros[0]} has no SIZE")
    if dbu is None:
        fail(f"{path} gives no DATABASE MICRONS")
    return macros[0], size, dbu, rects


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    if not Path(args.lef).is_file():
        fail(f"{args.lef} does not exist")
    rules, _ = read_rules(args.rules)
    layer = rules["reserved_layer"]
    tech_lef = Path(args.platform) / "lef" / "asap7_tech_1x_201209.lef"
    spacing = layer_spacing(tech_lef, layer)
    name, (width, _), dbu, rects = read_macro(args.lef)

    # Work in database units, so that a shape that just meets the spacing passes
    pitch = round(float(rules["reserved_pitch"]) * dbu)
    offset = round(float(rules["reserved_offset"]) * dbu)
    reach = round((float(rules["reserved_width"]) / 2 + spacing) * dbu)
    tracks = list(range(offset, round(width * dbu), pitch))
    if not tracks:
        fail(f"no reserved track lies inside the {width} um width of {name}")

    on_layer = [rect for rect in rects if rect[1] == layer]
    covered = set()
    offenders = []
    for where, _, x1, y1, x2, y2, number in on_layer:
        left, right = round(x1 * dbu), round(x2 * dbu)
        low = max(0, (left - reach - offset) // pitch + 1)
        high = min(len(tracks) - 1, -((offset - reach - right) // pitch) - 1)
        hit = tracks[low:high + 1]
        if hit:
            covered.update(hit)
            offenders.append(f"line {number}: {where} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} covers the track at "
                             f"{hit[0] / dbu:.3f} um" + (f" and {len(hit) - 1} more" if len(hit) > 1 else ""))

    print(f"abstract tracks: {name}, {len(tracks)} reserved {layer} tracks from {offset / dbu:.3f} um every "
          f"{pitch / dbu:.3f} um, each needing {2 * reach / dbu:.3f} um clear")
    print(f"abstract tracks: {len(on_layer)} {layer} rectangles, {len(offenders)} of them on "
          f"{len(covered)} reserved tracks")
    for text in offenders[:SHOWN]:
        print(f"  {text}")
    if offenders:
        fail(f"{len(offenders)} {layer} rectangles cover a reserved track")


if __name__ == "__main__":
    main()
