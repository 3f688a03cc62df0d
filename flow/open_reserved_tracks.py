#!/usr/bin/env python3
# ==============================================================================
# open_reserved_tracks.py  Reserved tracks cut out of abstract obstructions
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from floorplan_check import read_rules  # noqa: E402


def fail(text):
    sys.exit(f"open reserved tracks: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules, _ = read_rules(args.rules)
    layer = rules["reserved_layer"]
    tech = Path(args.platform, "lef", "asap7_tech_1x_201209.lef").read_text()
    block = re.search(rf"\nLAYER {layer}\b(.*?)\nEND {layer}\b", tech, re.S)
    spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", block.group(1)) if block else None
    if not spacing:
        fail(f"no spacing rule for {layer} in the technology LEF")

    lines = Path(args.lef).read_text().splitlines()
    units = [int(line.split()[2]) for line in lines if line.split()[:2] == ["DATABASE", "MICRONS"]]
    if len(units) != 1:
        fail(f"{args.lef} gives no single DATABASE MICRONS")
    dbu = units[0]
    digits = 0
    while 10 ** digits % dbu:
        digits += 1
    pitch = round(float(rules["reserved_pitch"]) * dbu)
    offset = round(float(rules["reserved_offset"]) * dbu)
    reach = round((float(rules["reserved_width"]) / 2 + float(spacing.group(1))) * dbu)

    def pieces(left, right):
        """The parts of [left, right] outside every reserved track and its spacing."""
        result = []
        k = max(0, (left - reach - offset) // pitch + 1)
        while left < right:
            track = offset + k * pitch
            if track - reach >= right:
                break
            if track - reach > left:
                result.append((left, track - reach))
            left = max(left, track + reach)
            k += 1
        if left < right:
            result.append((left, right))
        return result

    # Obstructions of the reserved layer
    out = []
    section = current = None
    cut = kept = 0
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PORT"]:
            section = "PORT"
        elif words == ["END"]:
            section = current = None
        elif words[:1] == ["LAYER"] and section:
            current = words[1]
        elif words[:1] == ["RECT"] and section and current == layer:
            if len(words) != 6:
                fail(f"rectangle not understood: {line.strip()}")
            x1, y1, x2, y2 = (round(float(word) * dbu) for word in words[1:5])
            left, right = min(x1, x2), max(x1, x2)
            parts = pieces(left, right)
            if parts == [(left, right)]:
                out.append(line)
                kept += 1
                continue
            if section == "PORT":
                fail(f"a pin shape on {layer} lies on a reserved track: {line.strip()}")
            indent = line[:len(line) - len(line.lstrip())]
            for a, b in parts:
                corners = (a, min(y1, y2), b, max(y1, y2))
                out.append(f"{indent}RECT  " + " ".join(f"{value / dbu:.{digits}f}" for value in corners) + " ;")
            cut += 1
            continue
        out.append(line)

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"open reserved tracks: {cut} {layer} obstructions cut at the reserved tracks, {kept} kept whole")


if __name__ == "__main__":
    main()
