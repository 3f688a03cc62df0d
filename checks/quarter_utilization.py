#!/usr/bin/env python3
# ==============================================================================
# quarter_utilization.py   Cell utilization of the three quarters of the L
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from def_reader import Layout, lef_masters  # noqa: E402
from layout_data import read_settings  # noqa: E402
from floorplan import union_area, clip  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    s = read_settings(args.settings)
    plan = json.loads(Path(args.plan).read_text())
    masters = lef_masters(Path(args.platform) / "lef")
    layout = Layout(args.def_file)

    core, notch = plan["core"], plan["notch"]
    quarters = {
        "NW": (core[0], notch[1], notch[0], core[3]),
        "SW": (core[0], core[1], notch[0], notch[1]),
        "SE": (notch[0], core[1], core[2], notch[1]),
    }

    halo = s["macro_halo"]
    keepouts, cells = [], {q: 0.0 for q in quarters}
    for c in layout.components.values():
        master = masters[c["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            keepouts.append((c["x"] - halo, c["y"] - halo, c["x"] + width + halo, c["y"] + height + halo))
            continue
        if "WELLTAP" in master["class"] or not master["class"].startswith("CORE"):
            continue
        x, y = c["x"] + width / 2, c["y"] + height / 2
        for q, box in quarters.items():
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                cells[q] += width * height

    rows = []
    for q, box in quarters.items():
        inside = [clip(k, box) for k in keepouts]
        free = (box[2] - box[0]) * (box[3] - box[1]) - union_area([b for b in inside if b[2] > b[0] and b[3] > b[1]])
        rows.append((q, cells[q], free))
    block = sum(r[1] for r in rows) / sum(r[2] for r in rows)
    limit = block * (1 + s["quarter_tolerance"])

    print(f"{'quarter':8s} {'cell_um2':>10s} {'free_um2':>10s} {'utilization':>12s}")
    failed = []
    for q, area, free in rows:
        share = area / free
        print(f"{q:8s} {area:10.1f} {free:10.1f} {share:12.3f}")
        if share > limit:
            failed.append(q)
    print(f"{'block':8s} {sum(r[1] for r in rows):10.1f} {sum(r[2] for r in rows):10.1f} {block:12.3f}")
    if failed:
        sys.exit(f"quarter utilization: {' '.join(failed)} over the block's {block:.3f} by more than "
                 f"{100 * s['quarter_tolerance']:.0f}%")
    print(f"quarter utilization: every quarter within {100 * s['quarter_tolerance']:.0f}% of the block's {block:.3f}")


if __name__ == "__main__":
    main()
