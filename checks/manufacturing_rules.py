#!/usr/bin/env python3
# ==============================================================================
# manufacturing_rules.py   Yield rules for layout, made from the kit
# ==============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from layout_data import read_settings  # noqa: E402


def fail(text):
    sys.exit(f"manufacturing rules: {text}")


# ------------------------------------------------------------------------------
# Kit readers
# ------------------------------------------------------------------------------

def lef_signal_pins(path):
    """Signal pin count of every macro in a cell LEF."""
    counts, name, pin, use = {}, None, None, None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            counts[name] = 0
        elif words[0] == "PIN" and name:
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                counts[name] += 1
            pin = None
    return counts


def liberty_kinds(path):
    """Cells of a Liberty file that hold a flop or are clock gates."""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    kinds = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        end = text.find("\n  cell", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        if "clock_gating_integrated_cell" in body:
            kinds[match.group(1)] = "clock_gate"
        elif re.search(r"\n\s*ff\s*\(", body):
            kinds[match.group(1)] = "flop"
    return kinds


def layer_tracks(tech_lef, tracks_tcl, layer):
    """Direction, pitch, width and first track of a routing layer."""
    text = Path(tech_lef).read_text()
    block = re.search(rf"\nLAYER {layer}\b(.*?)\nEND {layer}\b", text, re.S)
    if not block:
        fail(f"{layer} is not a layer of {tech_lef}")
    body = block.group(1)
    direction = re.search(r"DIRECTION\s+(\w+)", body)
    pitch = re.search(r"\n\s*PITCH\s+([\d.]+)", body)
    width = re.search(r"\n\s*WIDTH\s+([\d.]+)", body)
    if not (direction and pitch and width):
        fail(f"{layer} lacks a direction, pitch or width in {tech_lef}")
    track = re.search(rf"make_tracks {layer} .*-x_offset ([\d.]+)", Path(tracks_tcl).read_text())
    if not track:
        fail(f"{layer} has no tracks in {tracks_tcl}")
    return direction.group(1), float(pitch.group(1)), float(width.group(1)), float(track.group(1))


def kit_name(path, platform):
    """A kit file by its path inside the platform, or as given when it lies outside."""
    path = Path(path)
    try:
        return str(path.relative_to(platform))
    except ValueError:
        return str(path)


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

def derive_rules(platform, settings, tech_lef=None):
    """The three rules, each padded master with its kind and pins, and the kit files read."""
    platform = Path(platform)
    tech_lef = Path(tech_lef) if tech_lef else platform / "lef" / "asap7_tech_1x_201209.lef"
    tracks_tcl = platform / "openRoad" / "make_tracks.tcl"
    kit = {"tech_lef": kit_name(tech_lef, platform), "tracks": kit_name(tracks_tcl, platform),
           "cell_lefs": [], "liberty": []}

    # Cells to pad
    padded = {}
    for flavour, lef_tag in (("LVT", "L"), ("SLVT", "SL")):
        cell_lef = platform / "lef" / f"asap7sc7p5t_28_{lef_tag}_1x_220121a.lef"
        pins = lef_signal_pins(cell_lef)
        kit["cell_lefs"].append(kit_name(cell_lef, platform))
        kinds = {}
        for lib in sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")):
            kinds.update(liberty_kinds(lib))
            kit["liberty"].append(kit_name(lib, platform))
        if not any(kind == "flop" for kind in kinds.values()) or "clock_gate" not in kinds.values():
            fail(f"no flops or clock gates found in the {flavour} Liberty files")
        for cell, count in sorted(pins.items()):
            if kinds.get(cell) in ("flop", "clock_gate") or count >= settings["padding_pins"]:
                padded[cell] = {"kind": kinds.get(cell, "logic"), "pins": count}

    # Reserved tracks
    layer = settings["reserved_layer"]
    direction, pitch, width, first = layer_tracks(tech_lef, tracks_tcl, layer)
    if direction != "VERTICAL":
        fail(f"{layer} runs {direction.lower()}, the reserved tracks are laid out as columns")
    every = int(settings["reserved_every"])
    offset = first + int(settings["reserved_first"]) * pitch

    # Clock trunks
    trunk_low, trunk_high = settings["clock_trunk_layers"].split("-")
    for name in (trunk_low, trunk_high):
        if not re.search(rf"\nLAYER {name}\b", tech_lef.read_text()):
            fail(f"clock trunk layer {name} is not in {tech_lef}")

    return {
        "padding_sites": int(settings["padding_sites"]),
        "padding_pins": int(settings["padding_pins"]),
        "padded": padded,
        "reserved_layer": layer,
        "reserved_direction": direction,
        "track_pitch": pitch,
        "reserved_every": every,
        "reserved_pitch": every * pitch,
        "reserved_offset": offset,
        "reserved_width": width,
        "clock_trunk": settings["clock_trunk_layers"],
        "kit": kit,
    }


def rules_tcl(rules):
    """Text of rules.tcl, as the layout stages source it."""
    lines = [
        "# Generated from the kit by checks/manufacturing_rules.py",
        "",
        f"set padding_sites    {rules['padding_sites']}",
        f"set reserved_layer   {rules['reserved_layer']}",
        f"set reserved_pitch   {rules['reserved_pitch']:.3f}",
        f"set reserved_offset  {rules['reserved_offset']:.3f}",
        f"set reserved_width   {rules['reserved_width']:.3f}",
        f"set clock_trunk      {rules['clock_trunk']}",
        "set padded_masters {",
    ]
    lines += [f"    {cell}" for cell in rules["padded"]]
    lines.append("}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rules = derive_rules(args.platform, read_settings(args.settings), args.tech_lef)
    Path(args.out).write_text(rules_tcl(rules))
    print(f"manufacturing rules: {len(rules['padded'])} padded masters, {rules['reserved_layer']} every "
          f"{rules['reserved_every']} tracks from {rules['reserved_offset']:.3f} um, clock trunk on {rules['clock_trunk']}")


if __name__ == "__main__":
    main()
