#!/usr/bin/env python3
# ==============================================================================
# manufacturing_counts.py  Yield rule violations in the routed design
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from def_reader import lef_masters, section  # noqa: E402
from floorplan_check import read_rules  # noqa: E402
from layout_data import read_settings  # noqa: E402

LOW_LAYERS = ("M1", "M2", "M3", "M4")
SITE = 0.054


def segments(entry):
    """(layer, x1, y1, x2, y2) of every wire of a routed DEF net, in DEF units."""
    result = []
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return result
    for part in re.split(r"\bNEW\b", routing[1]):
        words = part.split("+")[0]
        layer = re.match(r"\s*(\w+)", words)
        if not layer:
            continue
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", words):
            if last is None and (x == "*" or y == "*"):
                continue
            point = (int(last[0] if x == "*" else x), int(last[1] if y == "*" else y))
            points.append(point)
            last = point
        for a, b in zip(points, points[1:]):
            result.append((layer.group(1), a[0], a[1], b[0], b[1]))
    return result


def count_rules(def_file, settings, rules, padded, masters, pin_access=1.0):
    """The three counts of a routed DEF, with what each one looked at and its offenders."""
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"manufacturing counts: {def_file} gives no distance units")
    dbu = float(units.group(1))
    corners = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", corners.group(1))] if corners else []

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            components[words[1]] = (words[2], int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)

    # Clock trunks and reserved tracks
    layer = rules["reserved_layer"]
    pitch = float(rules["reserved_pitch"]) * dbu
    offset = float(rules["reserved_offset"]) * dbu
    reach = (float(rules["reserved_width"]) + 0.032) * dbu
    trunks, reserved_wires = [], []
    layer_wires = across_wires = 0
    nets = section(text, "NETS")
    for entry in nets:
        net = entry.split()[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        wires = segments(entry)
        for wire_layer, x1, y1, x2, y2 in wires:
            if wire_layer != layer:
                continue
            if x1 != x2:
                across_wires += 1
                continue
            layer_wires += 1
            nearest = offset + round((x1 - offset) / pitch) * pitch
            if abs(x1 - nearest) < reach:
                reserved_wires.append((net, x1 / dbu, min(y1, y2) / dbu, max(y1, y2) / dbu))
        if "+ USE CLOCK" not in entry:
            continue
        sinks = [masters.get(components.get(comp, ("",))[0], {}) for comp, pin in terms if comp != "PIN"]
        leaf = any(pin in ("CLK", "clk", "rclk", "wclk") and comp in components
                   and not components[comp][0].startswith(("BUF", "ICG", "CKINV", "INV"))
                   for comp, pin in terms)
        if leaf or not sinks:
            continue
        lengths = {}
        for wire_layer, x1, y1, x2, y2 in wires:
            lengths[wire_layer] = lengths.get(wire_layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / dbu
        low = sum(length for wire_layer, length in lengths.items() if wire_layer in LOW_LAYERS)
        trunks.append({"net": net, "pins": len(terms), "segments": len(wires), "lengths": lengths,
                       "low": low, "allowed": pin_access * len(terms)})
    trunk_offenders = [trunk for trunk in trunks if trunk["low"] > trunk["allowed"]]

    # Padding
    rows = {}
    for name, (master, x, y) in components.items():
        info = masters.get(master)
        if info and info["class"].startswith("CORE") and "SPACER" not in info["class"]:
            rows.setdefault(round(y, 3), []).append((x, x + info["size"][0], master in padded, name))
    unpadded = []
    pairs = 0
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if left[2] or right[2]:
                pairs += 1
                if right[0] - left[1] < settings["padding_sites"] * SITE - 1e-3:
                    unpadded.append((left[3], right[3], right[0] - left[1]))

    return {
        "trunks": trunks,
        "trunk_offenders": trunk_offenders,
        "trunk_excess": sum(trunk["low"] - trunk["allowed"] for trunk in trunk_offenders),
        "padded_instances": sum(cell[2] for cells in rows.values() for cell in cells),
        "padded_pairs": pairs,
        "unpadded": unpadded,
        "layer_wires": layer_wires,
        "across_wires": across_wires,
        "reserved_wires": reserved_wires,
        "placed": components,
        "nets": len(nets),
        "die": points,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pin-access", type=float, default=1.0, help="um of low wire allowed at each pin")
    args = parser.parse_args()

    rules, padded = read_rules(args.rules)
    masters = lef_masters(Path(args.platform) / "lef")
    counts = count_rules(args.def_file, read_settings(args.settings), rules, padded, masters, args.pin_access)
    trunk_nets, trunks = len(counts["trunk_offenders"]), len(counts["trunks"])
    unpadded, reserved_wires = len(counts["unpadded"]), len(counts["reserved_wires"])

    print(f"clock trunk nets with wire below M5 beyond pin access  {trunk_nets:6d} of {trunks} ({counts['trunk_excess']:.1f} um)")
    for trunk in counts["trunk_offenders"][:5]:
        print(f"    {trunk['net']} ({trunk['low']:.1f} um below M5 for {trunk['pins']} pins)")
    print(f"listed cells missing padding                           {unpadded:6d}")
    print(f"signal wires on reserved {rules['reserved_layer']} tracks                      {reserved_wires:6d}")
    if trunk_nets or unpadded or reserved_wires:
        sys.exit("manufacturing counts: not all zero")
    print("manufacturing counts: all zero")


if __name__ == "__main__":
    main()
