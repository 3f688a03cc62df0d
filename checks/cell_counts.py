#!/usr/bin/env python3
# ==============================================================================
# cell_counts.py           Cells per unit and threshold mix
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from layout_data import cell_sizes, netlist_instances, unit_of  # noqa: E402

BUFFERS = re.compile(r"^(BUF|INV|HB\d|TIE)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--max-slvt", type=float, default=0.35)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(Path(args.platform) / "lef")
    units = {}
    slvt = total = 0
    for master, name in netlist_instances(args.netlist):
        unit = units.setdefault(unit_of(name), {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0})
        unit["cells"] += 1
        width, height = sizes.get(master, (0.0, 0.0))
        unit["area"] += width * height
        if re.match(r"^(DFF|SDF)", master):
            unit["flops"] += 1
        if BUFFERS.match(master):
            unit["buffers"] += 1
        if master.startswith("fake"):
            continue
        total += 1
        slvt += master.endswith("_SL")

    lines = [f"{'unit':14s} {'cells':>8s} {'flops':>8s} {'buffers':>8s} {'area_um2':>10s}"]
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        lines.append(f"{name:14s} {unit['cells']:8d} {unit['flops']:8d} {unit['buffers']:8d} {unit['area']:10.1f}")
    cells = sum(u["cells"] for u in units.values())
    flops = sum(u["flops"] for u in units.values())
    area = sum(u["area"] for u in units.values())
    lines.append(f"{'total':14s} {cells:8d} {flops:8d} {sum(u['buffers'] for u in units.values()):8d} {area:10.1f}")
    share = slvt / total if total else 0.0
    lines.append("")
    lines.append(f"SLVT cells {slvt} of {total} standard cells, {100 * share:.1f}% (at most {100 * args.max_slvt:.0f}%)")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if share > args.max_slvt:
        sys.exit(f"cell counts: SLVT share {100 * share:.1f}% is over {100 * args.max_slvt:.0f}%")


if __name__ == "__main__":
    main()
