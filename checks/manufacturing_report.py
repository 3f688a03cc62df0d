#!/usr/bin/env python3
# ==============================================================================
# manufacturing_report.py  Manufacturability rules and counts for hand-off
# ==============================================================================

import argparse
import difflib
import math
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from def_reader import lef_masters  # noqa: E402
from floorplan_check import read_rules  # noqa: E402
from layout_data import read_settings  # noqa: E402
from manufacturing_counts import SITE, count_rules  # noqa: E402
from manufacturing_rules import derive_rules, rules_tcl  # noqa: E402

LISTED = 100
SETTINGS = ("PADDING_SITES", "PADDING_PINS", "RESERVED_LAYER", "RESERVED_EVERY", "RESERVED_FIRST",
            "CLOCK_TRUNK_LAYERS")


def fail(text):
    sys.exit(f"manufacturing report: {text}")


# ------------------------------------------------------------------------------
# Text helpers
# ------------------------------------------------------------------------------

def table(header, rows, right=()):
    """A simple reStructuredText table; columns named in right are aligned right."""
    cells = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if header[column] in right else value.ljust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(cells[0]), rule, *(line(row) for row in cells[1:]), rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return [textwrap.fill(text, 100), ""]


def lowered(name):
    return name[:1].lower() + name[1:]


def listed(names):
    names = [lowered(name) for name in names]
    return " and ".join([", ".join(names[:-1]), names[-1]]) if len(names) > 1 else names[0]


def um(value):
    return f"{value:,.3f}"


def shown(rows):
    """The first rows of a long list, and a line that counts the others."""
    more = [f"The {len(rows) - LISTED:,} further entries are left out of this table."] if len(rows) > LISTED else []
    return rows[:LISTED], more


# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------

def design_section(name, def_file, rules_file, counts, verdicts, idle):
    lines = ["=" * len(name), name, "=" * len(name), ""]
    lines += heading("1 Design", "=")
    die = counts["die"]
    width = max(x for x, y in die) - min(x for x, y in die)
    height = max(y for x, y in die) - min(y for x, y in die)
    lines += paragraph(
        f"The routed block was read from ``{def_file}``, with the rules that the layout stages sourced from "
        f"``{rules_file}``. Its die is {um(width)} x {um(height)} um, with {len(counts['placed']):,} placed "
        f"instances and {counts['nets']:,} signal and clock nets.")
    lines += paragraph("The three rules and their counts are listed below. Every count must be zero.")
    lines += table(["Rule", "Count", "Counted"], verdicts, right=("Count",))
    trouble = [row[0] for row in verdicts if row[1] != "0"]
    if trouble:
        lines += paragraph(f"Not met: {listed(trouble)}.")
    elif idle:
        lines += paragraph(f"Nothing was counted for {listed(idle)}, so the design is not cleared.")
    else:
        lines += paragraph("All three counts are zero.")
    return lines


def trunk_section(rules, counts, pin_access):
    low, high = rules["clock_trunk"].split("-")
    lines = heading("2.1 Clock trunks", "-")
    lines += paragraph(
        f"Clock nets from the root to the last buffer level before the leaf clusters are routed on {low} and "
        f"{high} only. A clock net is a trunk when no register or macro clock pin is among its sinks. Wire "
        f"below {low} is allowed for pin access, up to {pin_access:g} um for each pin of the net.")
    lines += paragraph(f"The {len(counts['trunks'])} trunk nets and the wire on each layer (um) are listed below.")
    rows = []
    for trunk in counts["trunks"]:
        lengths = trunk["lengths"]
        rows.append([trunk["net"], trunk["pins"], trunk["segments"], " ".join(sorted(lengths)),
                     um(lengths.get(low, 0.0)), um(lengths.get(high, 0.0)), um(trunk["low"]), um(trunk["allowed"])])
    lines += table(["Net", "Pins", "Segments", "Layers", low, high, f"Below {low}", "Allowed"], rows,
                   right=("Pins", "Segments", low, high, f"Below {low}", "Allowed"))
    return lines


def padding_section(rules, counts):
    placed = Counter(master for master, x, y in counts["placed"].values())
    used = [cell for cell in rules["padded"] if placed[cell]]
    sites = rules["padding_sites"]
    lines = heading("2.2 Cell padding", "-")
    lines += paragraph(
        f"Every flop, clock gate and cell with {rules['padding_pins']} or more signal pins is placed with "
        f"{sites} site ({um(sites * SITE)} um) of padding on each side. Signal pins are counted in the cell "
        f"LEF, and flops and clock gates are found in the Liberty files.")
    lines += paragraph(
        f"The {len(rules['padded'])} padded masters are listed below, {len(used)} of which are placed in the "
        f"design ({sum(placed[cell] for cell in used):,} instances).")
    rows = [[cell, info["kind"].replace("_", " "), info["pins"], f"{placed[cell]:,}"] for cell, info in rules["padded"].items()]
    lines += table(["Master", "Kind", "Signal pins", "Placed"], rows, right=("Signal pins", "Placed"))
    return lines


def track_section(rules, counts):
    layer = rules["reserved_layer"]
    die = counts["die"]
    left, right = min(x for x, y in die), max(x for x, y in die)
    tracks = math.floor((right - rules["reserved_offset"]) / rules["reserved_pitch"]) + 1 \
        if right >= rules["reserved_offset"] else 0
    lines = heading("2.3 Reserved tracks", "-")
    lines += paragraph(
        f"One {layer} track in {rules['reserved_every']} is reserved for the host-interface buses of the chip, "
        f"which cross the block from edge to edge. A signal or clock wire whose centre lies within the track "
        f"width plus 0.032 um of a reserved track counts as a violation.")
    lines += paragraph("The reserved tracks are placed as follows.")
    rows = [
        ["Layer", f"{layer}, {rules['reserved_direction'].lower()}"],
        ["Track pitch of the layer", f"{um(rules['track_pitch'])} um"],
        ["First reserved track", f"x = {um(rules['reserved_offset'])} um"],
        ["Pitch of the reserved tracks", f"{um(rules['reserved_pitch'])} um"],
        ["Width", f"{um(rules['reserved_width'])} um"],
        ["Reserved tracks over the die", f"{tracks:,}, from x = {um(left)} to {um(right)} um"],
    ]
    lines += table(["Item", "Value"], rows)
    return lines


def count_section(rules, counts):
    layer = rules["reserved_layer"]
    low = rules["clock_trunk"].split("-")[0]
    lines = heading("3 Counts", "=")

    lines += heading(f"3.1 Clock trunk wire below {low}", "-")
    offenders = counts["trunk_offenders"]
    segments = sum(trunk["segments"] for trunk in counts["trunks"])
    if offenders:
        lines += paragraph(
            f"{len(offenders)} of the {len(counts['trunks'])} trunk nets {'carries' if len(offenders) == 1 else 'carry'} "
            f"more wire below {low} than pin access allows, {counts['trunk_excess']:.1f} um in all. The offenders "
            f"are listed below.")
        rows, more = shown([[trunk["net"], trunk["pins"], um(trunk["low"]), um(trunk["allowed"])] for trunk in offenders])
        lines += table(["Net", "Pins", f"Below {low} (um)", "Allowed (um)"], rows,
                       right=("Pins", f"Below {low} (um)", "Allowed (um)"))
        lines += paragraph(more[0]) if more else []
    else:
        lines += paragraph(
            f"None of the {len(counts['trunks'])} trunk nets ({segments:,} wire segments) carries wire below {low} "
            f"beyond its pin access.")

    lines += heading("3.2 Cells without their padding", "-")
    unpadded = counts["unpadded"]
    if unpadded:
        lines += paragraph(
            f"{len(unpadded):,} of the {counts['padded_pairs']:,} neighbour pairs that hold a padded cell "
            f"{'is' if len(unpadded) == 1 else 'are'} closer than the padding. The offenders are listed below.")
        rows, more = shown([[first, second, um(gap)] for first, second, gap in unpadded])
        lines += table(["Left instance", "Right instance", "Gap (um)"], rows, right=("Gap (um)",))
        lines += paragraph(more[0]) if more else []
    else:
        lines += paragraph(
            f"All {counts['padded_instances']:,} padded instances keep their padding from their neighbours in the "
            f"row ({counts['padded_pairs']:,} neighbour pairs).")

    lines += heading(f"3.3 Wire on reserved {layer} tracks", "-")
    shapes = counts["reserved_shapes"]
    looked = sum(counts["layer_shapes"].values())
    if shapes:
        lines += paragraph(
            f"{len(shapes):,} of the {looked:,} {layer} shapes of signal nets (wires of either direction and via "
            f"landings) {'reaches' if len(shapes) == 1 else 'reach'} into the clear band of a reserved track. "
            "The offenders are listed below.")
        rows, more = shown([[shape["net"], shape["kind"], um(shape["tracks"][0]),
                             f"{um(shape['box'][0])} to {um(shape['box'][2])}",
                             f"{um(shape['box'][1])} to {um(shape['box'][3])}"] for shape in shapes])
        lines += table(["Net", "Shape", "Track x (um)", "x (um)", "y (um)"], rows, right=("Track x (um)",))
        lines += paragraph(more[0]) if more else []
    else:
        lines += paragraph(
            f"None of the {looked:,} {layer} shapes of signal nets (wires of either direction and via landings) "
            "reaches into the clear band of a reserved track.")
    return lines


def source_section(rules, settings):
    kit = rules["kit"]
    lines = heading("4 Sources", "=")
    lines += heading("4.1 Kit files", "-")
    lines += paragraph("The rules were derived from the files below, named by their paths in the asap7 platform.")
    rows = [[kit["tech_lef"], f"direction, pitch and width of {rules['reserved_layer']}, and the trunk layers"],
            [kit["tracks"], f"first {rules['reserved_layer']} track"]]
    rows += [[name, "signal pins of each cell"] for name in kit["cell_lefs"]]
    rows += [[name, "flops and clock gates"] for name in kit["liberty"]]
    lines += table(["File", "Read for"], rows)
    lines += paragraph("The padding count reads cell sizes and classes from every LEF file in the lef folder of the platform.")
    lines += heading("4.2 Flow settings", "-")
    lines += paragraph("The rules take the settings below from the layout settings of the flow.")
    rows = [[name, f"{settings[name.lower()]:g}" if isinstance(settings[name.lower()], float) else settings[name.lower()]]
            for name in SETTINGS]
    lines += table(["Setting", "Value"], rows)
    return lines


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pin-access", type=float, default=1.0, help="um of low wire allowed at each pin")
    parser.add_argument("--design", default="mou")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Rules as applied, against the kit
    settings = read_settings(args.settings)
    rules = derive_rules(args.platform, settings)
    applied, expected = Path(args.rules).read_text(), rules_tcl(rules)
    if applied != expected:
        changes = [line for line in difflib.unified_diff(applied.splitlines(), expected.splitlines(), lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        more = f" and {len(changes) - 1} more" if len(changes) > 1 else ""
        fail(f"{args.rules} is not what the kit and settings give now (line {' '.join(changes[0].split())!r}{more}); "
             f"remake it before the layout is judged")
    values, padded = read_rules(args.rules)

    # Counts
    masters = lef_masters(Path(args.platform) / "lef")
    counts = count_rules(args.def_file, settings, values, padded, masters, args.pin_access)
    if not counts["die"]:
        fail(f"{args.def_file} gives no die area")
    low = rules["clock_trunk"].split("-")[0]
    layer = rules["reserved_layer"]
    segments = sum(trunk["segments"] for trunk in counts["trunks"])
    verdicts = [
        ["clock trunk layers", len(counts["trunk_offenders"]),
         f"{len(counts['trunks'])} trunk nets, {segments:,} wire segments, wire below {low}"],
        ["cell padding", len(counts["unpadded"]),
         f"{counts['padded_instances']:,} padded instances, {counts['padded_pairs']:,} neighbour pairs"],
        [f"reserved {layer} tracks", len(counts["reserved_shapes"]),
         f"{sum(counts['layer_shapes'].values()):,} {layer} shapes of signal nets"],
    ]
    verdicts = [[name[0].upper() + name[1:], f"{count:,}", counted] for name, count, counted in verdicts]
    tallies = (len(counts["trunks"]), counts["padded_instances"], sum(counts["layer_shapes"].values()))
    idle = [row[0] for row, tally in zip(verdicts, tallies) if not tally]

    # Report
    lines = [f".. Generated by checks/manufacturing_report.py from {args.def_file}; remake it rather than edit it.", ""]
    lines += design_section(f"{args.design} manufacturability report", args.def_file, args.rules, counts, verdicts, idle)
    lines += heading("2 Rules as applied", "=")
    lines += trunk_section(rules, counts, args.pin_access)
    lines += padding_section(rules, counts)
    lines += track_section(rules, counts)
    lines += count_section(rules, counts)
    lines += source_section(rules, settings)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")

    offenders = [
        [trunk["net"] for trunk in counts["trunk_offenders"]],
        [f"{first} and {second}" for first, second, gap in counts["unpadded"]],
        [f"{shape['net']} {shape['kind']} in the band of x = {shape['tracks'][0]:.3f} um" for shape in counts["reserved_shapes"]],
    ]
    for (name, count, counted), names in zip(verdicts, offenders):
        print(f"{name:24s} {count:>6s}   {counted}")
        for offender in names[:5]:
            print(f"    {offender}")
    print(f"manufacturing report: {out}")
    if any(count != "0" for name, count, counted in verdicts):
        fail("not all counts are zero")
    if idle:
        fail(f"nothing was counted for {listed(idle)} in {args.def_file}")


if __name__ == "__main__":
    main()
