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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pin-access", type=float, default=1.0, help="um of low wire allowed at each pin")
    args = parser.parse_args()

    s = read_settings(args.settings)
    rules, padded = read_rules(args.rules)
    masters = lef_masters(Path(args.platform) / "lef")
    text = Path(args.def_file).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            components[words[1]] = (words[2], int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)

    # Clock trunks and reserved tracks
    pitch = float(rules["reserved_pitch"]) * dbu
    offset = float(rules["reserved_offset"]) * dbu
    reach = (float(rules["reserved_width"]) + 0.032) * dbu
    trunk_nets = trunk_excess = reserved_wires = trunks = 0
    offenders = []
    for entry in section(text, "NETS"):
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        wires = segments(entry)
        for layer, x1, y1, x2, y2 in wires:
            if layer == rules["reserved_layer"] and x1 == x2:
                nearest = offset + round((x1 - offset) / pitch) * pitch
                reserved_wires += abs(x1 - nearest) < reach
        if "+ USE CLOCK" not in entry:
            continue
        sinks = [masters.get(components.get(comp, ("",))[0], {}) for comp, pin in terms if comp != "PIN"]
        leaf = any(pin in ("CLK", "clk", "rclk", "wclk") and comp in components
                   and not components[comp][0].startswith(("BUF", "ICG", "CKINV", "INV"))
                   for comp, pin in terms)
        if leaf or not sinks:
            continue
        trunks += 1
        low = sum(abs(x2 - x1) + abs(y2 - y1) for layer, x1, y1, x2, y2 in wires if layer in LOW_LAYERS) / dbu
        allowed = args.pin_access * len(terms)
        if low > allowed:
            trunk_nets += 1
            trunk_excess += low - allowed
            offenders.append(f"{entry.split()[1]} ({low:.1f} um below M5 for {len(terms)} pins)")

    # Padding
    site = 0.054
    rows = {}
    for name, (master, x, y) in components.items():
        info = masters.get(master)
        if info and info["class"].startswith("CORE") and "SPACER" not in info["class"]:
            rows.setdefault(round(y, 3), []).append((x, x + info["size"][0], master in padded, name))
    unpadded = 0
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if (left[2] or right[2]) and right[0] - left[1] < s["padding_sites"] * site - 1e-3:
                unpadded += 1

    print(f"clock trunk nets with wire below M5 beyond pin access  {trunk_nets:6d} of {trunks} ({trunk_excess:.1f} um)")
    for offender in offenders[:5]:
        print(f"    {offender}")
    print(f"listed cells missing padding                           {unpadded:6d}")
    print(f"signal wires on reserved {rules['reserved_layer']} tracks                      {reserved_wires:6d}")
    if trunk_nets or unpadded or reserved_wires:
        sys.exit("manufacturing counts: not all zero")
    print("manufacturing counts: all zero")


if __name__ == "__main__":
    main()
