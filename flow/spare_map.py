#!/usr/bin/env python3
# ==============================================================================
# spare_map.py             Spare-cell islands of a layout, as a table
# ==============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^\s*- (spare_([a-z]+\d*)_([a-z0-9]+)_\d+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
FUNCTIONS = ["sdfh", "inv", "ao32", "oa332", "and2", "or2", "xor2", "tiehi", "tielo"]


def read_islands(path):
    """Spares by island, and the spare gates whose output drives a net, which
    a change in metal has taken into use."""
    dbu = None
    islands = defaultdict(list)
    used = {}
    section = None
    with open(path) as def_file:
        text = def_file.read()
    for line in text.splitlines():
        if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = SPARE.match(line)
            if match:
                name, island, function, master, x, y = match.groups()
                islands[island].append((function, int(x) / dbu, int(y) / dbu))
    for name, island in re.findall(r"\( (spare_([a-z]+\d*)_(?:and2|or2|xor2|inv|ao32|oa332)_\d+) Y \)", text):
        used[name] = island
    if dbu is None or not islands:
        sys.exit(f"spare map: no spare cells in {path}")
    return islands, used


def main():
    parser = argparse.ArgumentParser(description="Spare-cell islands of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    islands, used = read_islands(args.def_file)
    order = sorted(islands, key=lambda name: (name.startswith("cover"), re.sub(r"\d+", "", name),
                                              int(re.sub(r"\D", "", name) or 0)))
    widths = [12, 9, 9] + [7] * len(FUNCTIONS) + [6]
    rule = "  ".join("=" * width for width in widths)
    head = ["Island", "x (um)", "y (um)"] + FUNCTIONS + ["Cells"]
    lines = [f"Spare-cell islands of {args.def_file}, written by flow/spare_map.py.",
             "The place is the centre of the island's cells; the columns count cells by function.",
             "", rule, "  ".join(f"{text:<{width}}" for text, width in zip(head, widths)).rstrip(), rule]
    totals = Counter()
    for island in order:
        cells = islands[island]
        counts = Counter(function for function, _, _ in cells)
        totals.update(counts)
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        row = [island, f"{(min(xs) + max(xs)) / 2:.1f}", f"{(min(ys) + max(ys)) / 2:.1f}"]
        row += [str(counts.get(function, 0)) for function in FUNCTIONS] + [str(len(cells))]
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    row = [f"{len(islands)} islands", "", ""] + [str(totals.get(function, 0)) for function in FUNCTIONS]
    row.append(str(sum(totals.values())))
    lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    if used:
        lines += ["", "Spares in use, which the counts above still hold:", ""]
        lines += [f"{name:<28}{island}" for name, island in sorted(used.items(), key=lambda item: item[::-1])]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare map: {len(islands)} islands, {sum(totals.values())} cells, {len(used)} in use, written to {args.out}")


if __name__ == "__main__":
    main()
