#!/usr/bin/env python3
# ==============================================================================
# floorplan.py             Outline, macro slots and pins from the netlist
# ==============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import cell_sizes, netlist_instances, netlist_ports, read_settings, unit_of  # noqa: E402

# ------------------------------------------------------------------------------
# Macro classes
# ------------------------------------------------------------------------------

# Each class is found by its master and the index in its instance name
MACRO_CLASSES = {
    "bank": {"master": "fakeram7_256x32", "index": r"g_bank\\?\[(\d+)\\?\]", "count": 16},
    "table": {"master": "fakeregfile_128x64", "index": r"u_table.*g_ram\\?\[(\d+)\\?\]", "count": 4},
    "desc": {"master": "fakeram_256x128", "index": r"u_desc.*g_ram\\?\[(\d+)\\?\]", "count": 2},
}

# Pins face west in R0. Facing pairs put their pins into one channel, the
# left macro mirrored so that its pins face east.
FACING_NORTH = ("MY", "R0")
FACING_SOUTH = ("R180", "MX")

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}

# Edge of each port, by name; the clock and reset sit nearest the inner corner
PIN_GROUPS = [
    ("north", r"^cmd_"),
    ("notch_west", r"^(clk|rst_n)$"),
    ("notch_west", r"^iss_"),
    ("notch_south", r"^cpl_"),
    ("south", r"^ack_"),
    ("west", r"^(apb_|scan_)"),
]


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -1e9
        for low, high in spans:
            if high <= top:
                continue
            covered += high - max(low, top)
            top = high
        total += covered * (right - left)
    return total


def clip(box, area):
    return (max(box[0], area[0]), max(box[1], area[1]), min(box[2], area[2]), min(box[3], area[3]))


def pair_row(count, width, channel, gap):
    """Lower-left x offsets and pin side of count macros in facing pairs."""
    slots = []
    pair = 2 * width + channel
    for k in range(count // 2):
        base = k * (pair + gap)
        slots.append((base, 0))
        slots.append((base + width + channel, 1))
    return slots, (count // 2) * pair + (count // 2 - 1) * gap


def arrange(core, sizes, s):
    """Macro slots for a core box (left, bottom, right, top)."""
    left, bottom, right, top = core
    mid_x = left + (right - left) / 2
    halo, channel, gap = s["macro_halo"], s["pin_channel"], s["back_gap"]
    slots = []

    bank_w, bank_h = sizes["fakeram7_256x32"]
    offsets, north_width = pair_row(8, bank_w, channel, gap)
    for index, (dx, side) in enumerate(offsets):
        slots.append(("bank", index, left + halo + dx, top - halo - bank_h, FACING_NORTH[side]))
    south_start = right - halo - north_width
    for index, (dx, side) in enumerate(offsets):
        slots.append(("bank", 8 + index, south_start + dx, bottom + halo, FACING_SOUTH[side]))

    table_w = sizes["fakeregfile_128x64"][0]
    offsets, table_width = pair_row(4, table_w, channel, gap)
    table_start = min(mid_x - table_width / 2, south_start - 2 * halo - table_width)
    for index, (dx, side) in enumerate(offsets):
        slots.append(("table", index, table_start + dx, bottom + halo, FACING_SOUTH[side]))

    desc_w = sizes["fakeram_256x128"][0]
    offsets, _ = pair_row(2, desc_w, channel, gap)
    for index, (dx, side) in enumerate(offsets):
        slots.append(("desc", index, left + halo + dx, bottom + halo, FACING_NORTH[side]))

    placed = []
    for kind, index, x, y, orient in slots:
        w, h = sizes[MACRO_CLASSES[kind]["master"]]
        placed.append({"kind": kind, "index": index, "x": snap(x, 0.001), "y": snap(y, 0.001),
                       "orient": orient, "width": w, "height": h})
    return placed, north_width, table_start


def blocked_area(core, notch, macros, halo):
    boxes = [clip((m["x"] - halo, m["y"] - halo, m["x"] + m["width"] + halo, m["y"] + m["height"] + halo), core)
             for m in macros]
    boxes.append(notch)
    return union_area([b for b in boxes if b[2] > b[0] and b[3] > b[1]])


def layout_at(height, cell_area, sizes, s):
    margin = s["core_margin"]
    core_h = snap(height - 2 * margin, 2 * ROW_HEIGHT)
    core_w = snap(s["aspect_ratio"] * height - 2 * margin, 2 * SITE_WIDTH)
    core = (margin, margin, margin + core_w, margin + core_h)
    notch = (margin + core_w / 2, margin + core_h / 2, margin + core_w, margin + core_h)
    die = (0.0, 0.0, round(core[2] + margin, 4), round(core[3] + margin, 4))
    return layout_in(die, core, notch, cell_area, sizes, s)


def layout_in(die, core, notch, cell_area, sizes, s):
    macros, north_width, table_start = arrange(core, sizes, s)
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked_area(core, notch, macros, s["macro_halo"])
    return {"die": die, "core": core, "notch": notch, "macros": macros, "free_area": free,
            "utilization": cell_area / free, "north_width": north_width, "table_start": table_start}


def pinned_box(s, name):
    values = str(s.get(name, "")).split()
    if len(values) != 4:
        raise SystemExit(f"floorplan: setting {name.upper()} must hold four numbers, not '{s.get(name, '')}'")
    return tuple(float(v) for v in values)


def fits(plan, s, groups):
    """Room for every macro row and pin group at this size."""
    core, notch, halo, step = plan["core"], plan["notch"], s["macro_halo"], s["pin_step"]
    by_kind = {}
    for m in plan["macros"]:
        by_kind.setdefault(m["kind"], []).append(m)
    north = [m for m in by_kind["bank"] if m["index"] < 8]
    desc_right = max(m["x"] + m["width"] for m in by_kind["desc"])
    desc_top = max(m["y"] + m["height"] for m in by_kind["desc"])
    north_right = max(m["x"] + m["width"] for m in north)
    north_bottom = min(m["y"] for m in north)
    return (north_right + halo + len(groups["north"]) * step <= notch[0] - s["pin_edge_margin"]
            and desc_top + halo + len(groups["west"]) * step <= north_bottom - halo
            and plan["table_start"] - halo - len(groups["south"]) * step >= desc_right + halo
            and desc_top <= north_bottom - 2 * halo)


def solve(cell_area, sizes, s, groups):
    """The smallest outline at the target utilization that still fits the macros and pins."""
    low = math.sqrt(cell_area / s["utilization"] / 0.75 / s["aspect_ratio"])
    while not fits(layout_at(low, cell_area, sizes, s), s, groups):
        low += 1.0
    plan = layout_at(low, cell_area, sizes, s)
    if plan["utilization"] <= s["utilization"]:
        return plan
    high = low * 2
    for _ in range(40):
        middle = (low + high) / 2
        if layout_at(middle, cell_area, sizes, s)["utilization"] > s["utilization"]:
            low = middle
        else:
            high = middle
    return layout_at(high, cell_area, sizes, s)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_groups(ports):
    """Port bits by edge; the acknowledgment lanes keep their valid bit beside their tag."""
    groups = {side: [] for side, pattern in PIN_GROUPS}
    for side, pattern in PIN_GROUPS:
        groups[side] += [name for name, direction in ports if re.search(pattern, name)]
    placed = {name for names in groups.values() for name in names}
    missing = [name for name, direction in ports if name not in placed]
    if missing:
        raise SystemExit(f"floorplan: no edge planned for {' '.join(missing[:8])}")

    def lane(name):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        return (bit // 10, 1, bit) if name.startswith("ack_tag") else (bit, 0, 0)
    groups["south"].sort(key=lane)
    return groups


def spread(names, start, end, layer):
    offset, pitch = TRACKS[layer]
    step = (end - start) / max(len(names), 1)
    if step < 2 * pitch:
        raise SystemExit(f"floorplan: {len(names)} pins do not fit in {end - start:.1f} um on {layer}")
    return [(name, snap_down(start + (i + 0.5) * step - offset, pitch) + offset) for i, name in enumerate(names)]


def pins(plan, s, groups):
    die, core, notch = plan["die"], plan["core"], plan["notch"]
    margin, half = s["pin_edge_margin"], s["pin_length"] / 2
    # Pins on the notch stop short of its blockage by one wire spacing
    inset = half + s["notch_pin_gap"]
    placed = []

    def edge(names, side, start, end, layer):
        for name, at in spread(names, start, end, layer):
            if side == "north":
                placed.append((name, layer, at, die[3] - half, side))
            elif side == "south":
                placed.append((name, layer, at, die[1] + half, side))
            elif side == "west":
                placed.append((name, layer, die[0] + half, at, side))
            elif side == "notch_west":
                placed.append((name, layer, notch[0] - inset, at, side))
            elif side == "notch_south":
                placed.append((name, layer, at, notch[1] - inset, side))

    north_start = core[0] + s["macro_halo"] + plan["north_width"] + s["macro_halo"]
    edge(groups["north"], "north", north_start, notch[0] - margin, "M5")
    edge(groups["notch_west"], "notch_west", notch[1] + margin, notch[3] - margin, "M4")
    edge(groups["notch_south"], "notch_south", notch[0] + margin, notch[2] - margin, "M5")

    ack_end = plan["table_start"] - s["macro_halo"]
    edge(groups["south"], "south", ack_end - s["pin_step"] * len(groups["south"]), ack_end, "M5")

    desc_top = max(m["y"] + m["height"] for m in plan["macros"] if m["kind"] == "desc")
    bank_bottom = min(m["y"] for m in plan["macros"] if m["kind"] == "bank" and m["y"] > notch[1])
    edge(groups["west"], "west", desc_top + s["macro_halo"], bank_bottom - s["macro_halo"], "M4")
    return placed


# ------------------------------------------------------------------------------
# Quarters
# ------------------------------------------------------------------------------

# Where each unit's logic is planned, as shares of NW, SW and SE
UNIT_QUARTERS = {
    "u_cls": {"NW": 1.0},
    "u_table": {"SW": 0.5, "SE": 0.5},
    "g_lane": {"SW": 0.5, "SE": 0.5},
    "u_desc": {"SW": 1.0},
    "u_apb": {"SW": 1.0},
    "u_regs": {"SW": 1.0},
    "u_cpl": {"SE": 1.0},
}
INNER_CORNER = {"NW": 1 / 3, "SW": 1 / 3, "SE": 1 / 3}


def quarter_estimate(plan, unit_area, bank_area, halo):
    core, notch = plan["core"], plan["notch"]
    mid_x, mid_y = notch[0], notch[1]
    quarters = {"NW": (core[0], mid_y, mid_x, core[3]), "SW": (core[0], core[1], mid_x, mid_y),
                "SE": (mid_x, core[1], core[2], mid_y)}
    cells = {q: 0.0 for q in quarters}
    for unit, area in unit_area.items():
        if unit == "g_bank":
            continue
        for q, share in UNIT_QUARTERS.get(unit, INNER_CORNER).items():
            cells[q] += area * share
    for index, area in bank_area.items():
        cells["NW" if index < 8 else "SE"] += area
    result = {}
    for q, box in quarters.items():
        inside = [clip((m["x"] - halo, m["y"] - halo, m["x"] + m["width"] + halo, m["y"] + m["height"] + halo), box)
                  for m in plan["macros"]]
        free = (box[2] - box[0]) * (box[3] - box[1]) - union_area([b for b in inside if b[2] > b[0] and b[3] > b[1]])
        result[q] = {"cell_area": round(cells[q], 1), "free_area": round(free, 1), "utilization": round(cells[q] / free, 4)}
    return result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--derive", action="store_true",
                        help="solve the smallest outline at the target utilization instead of the pinned one")
    args = parser.parse_args()

    s = read_settings(args.settings)
    sizes = cell_sizes(Path(args.platform) / "lef")

    # Flops are counted at the size of their scan twin, since the swap follows the floorplan
    cell_area = 0.0
    unit_area, bank_area = {}, {}
    found = {kind: 0 for kind in MACRO_CLASSES}
    for master, name in netlist_instances(args.netlist):
        twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        if master in sizes and any(master == c["master"] for c in MACRO_CLASSES.values()):
            for kind, c in MACRO_CLASSES.items():
                if master == c["master"] and re.search(c["index"], name):
                    found[kind] += 1
            continue
        if twin not in sizes:
            raise SystemExit(f"floorplan: no LEF size for {twin}")
        area = sizes[twin][0] * sizes[twin][1]
        cell_area += area
        unit = unit_of(name)
        unit_area[unit] = unit_area.get(unit, 0.0) + area
        bank = re.match(r"\\?g_bank\[(\d+)\]", name)
        if bank:
            bank_area[int(bank.group(1))] = bank_area.get(int(bank.group(1)), 0.0) + area
    for kind, c in MACRO_CLASSES.items():
        if found[kind] != c["count"]:
            raise SystemExit(f"floorplan: found {found[kind]} {c['master']} instances, expected {c['count']}")

    groups = pin_groups(netlist_ports(args.netlist))
    if args.derive:
        plan = solve(cell_area, sizes, s, groups)
    else:
        plan = layout_in(pinned_box(s, "die_area"), pinned_box(s, "core_area"), pinned_box(s, "notch_area"),
                         cell_area, sizes, s)
        if not fits(plan, s, groups):
            raise SystemExit("floorplan: the pinned outline has no room for every macro row and pin group")
    plan["cell_area"] = cell_area
    plan["pins"] = pins(plan, s, groups)
    plan["quarters"] = quarter_estimate(plan, unit_area, bank_area, s["macro_halo"])

    die, core, notch = plan["die"], plan["core"], plan["notch"]
    with open(args.plan, "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        out.write(f"set die_area   {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area  {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write(f"set notch_area {{{' '.join(f'{v:.3f}' for v in notch)}}}\n")
        out.write("set macro_classes {\n")
        for kind, c in MACRO_CLASSES.items():
            out.write(f"    {kind} {{{c['master']} {{{c['index']}}}}}\n")
        out.write("}\nset macro_slots {\n")
        for m in plan["macros"]:
            out.write(f"    {{{m['kind']} {m['index']} {m['x']:.3f} {m['y']:.3f} {m['orient']}}}\n")
        out.write("}\nset pin_slots {\n")
        for name, layer, x, y, side in plan["pins"]:
            out.write(f"    {{{name} {layer} {x:.3f} {y:.3f} {side}}}\n")
        out.write("}\n")

    width, height = die[2] - die[0], die[3] - die[1]
    cut_width, cut_height = die[2] - notch[0], die[3] - notch[1]
    lines = [
        f"outline                     {'derived at the target utilization' if args.derive else 'pinned'}",
        f"cell area with scan flops   {cell_area:10.1f} um2",
        f"free area                   {plan['free_area']:10.1f} um2",
        f"utilization                 {plan['utilization']:10.4f}",
        f"die                         {width:10.3f} x {height:.3f} um",
        f"core                        {core[2] - core[0]:10.3f} x {core[3] - core[1]:.3f} um",
        f"notch in the core           {notch[2] - notch[0]:10.3f} x {notch[3] - notch[1]:.3f} um",
        f"notch cut from the die      {cut_width:10.3f} x {cut_height:.3f} um",
        f"bounding rectangle area     {width * height:10.1f} um2",
        f"L-shaped die area           {width * height - cut_width * cut_height:10.1f} um2",
        "",
        "quarter  cell_um2   free_um2   utilization",
    ]
    for q, v in plan["quarters"].items():
        lines.append(f"{q:8s} {v['cell_area']:9.1f} {v['free_area']:10.1f}   {v['utilization']:.4f}")
    lines.append("")
    lines.append("unit         cell_um2")
    for unit, area in sorted(unit_area.items(), key=lambda item: -item[1]):
        lines.append(f"{unit:12s} {area:9.1f}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.plan).with_suffix(".json").write_text(json.dumps(
        {k: plan[k] for k in ("die", "core", "notch", "cell_area", "free_area", "utilization", "quarters")}, indent=1))
    print("\n".join(lines[:18]))
    if args.derive:
        print("settings to pin this outline:")
        for name, box in (("DIE_AREA", die), ("CORE_AREA", core), ("NOTCH_AREA", notch)):
            print(f"export {name:<18} = {' '.join(f'{v:.3f}' for v in box)}")


if __name__ == "__main__":
    main()
