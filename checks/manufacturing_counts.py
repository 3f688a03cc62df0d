#!/usr/bin/env python3
# ==============================================================================
# manufacturing_counts.py  Yield rule violations in the routed design
# ==============================================================================

import argparse
import math
import os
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
TECH_LEF = "asap7_tech_1x_201209.lef"
SHOWN = 5

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SKIPPED = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
           "XTALK", "SHIELDNET", "VPIN")
TOKEN = re.compile(r"(?:\\.|[^\s()\\])+|[()]")

# Via orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}


def fail(text):
    sys.exit(f"manufacturing counts: {text}")


# ------------------------------------------------------------------------------
# Vias and wire widths
# ------------------------------------------------------------------------------

def via_shapes(name, fixed, generated, layers, scale, where):
    """Routing layers and metal rectangles of a via, from its shapes or its generation rule."""
    try:
        return via_geometry(fixed, generated, layers, scale, name, where)
    except (ValueError, IndexError):
        fail(f"via {name} in {where} gives a shape or rule value that is not read")


def via_geometry(fixed, generated, layers, scale, name, where):
    shapes = {}
    if generated:
        values = {key: generated.get(key) for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")}
        missing = [key for key, value in values.items() if not value]
        if missing:
            fail(f"via {name} in {where} has no {' or '.join(missing)}")
        cut_x, cut_y = (float(value) * scale for value in values["CUTSIZE"][:2])
        space_x, space_y = (float(value) * scale for value in values["CUTSPACING"][:2])
        enclosure = [float(value) * scale for value in values["ENCLOSURE"][:4]]
        rows, columns = (int(value) for value in generated.get("ROWCOL", ["1", "1"])[:2])
        origin = [float(value) * scale for value in generated.get("ORIGIN", ["0", "0"])[:2]]
        offset = [float(value) * scale for value in generated.get("OFFSET", ["0", "0", "0", "0"])[:4]]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom, _, top = values["LAYERS"][:3]
        for layer, side in ((bottom, 0), (top, 2)):
            x = origin[0] + offset[side]
            y = origin[1] + offset[side + 1]
            reach_x, reach_y = half_x + enclosure[side], half_y + enclosure[side + 1]
            box = (x - reach_x, y - reach_y, x + reach_x, y + reach_y)
            shapes.setdefault(layer, []).append(tuple(round(value * 2) / 2 for value in box))
        return {"layers": (bottom, top), "shapes": shapes}

    for layer, numbers in fixed:
        box = [round(float(value) * scale) for value in numbers[:4]]
        if len(box) != 4:
            raise ValueError(layer)
        shapes.setdefault(layer, []).append((min(box[0], box[2]), min(box[1], box[3]),
                                             max(box[0], box[2]), max(box[1], box[3])))
    routing = sorted((layer for layer in shapes if layers.get(layer, {}).get("type") == "ROUTING"),
                     key=lambda layer: layers[layer]["index"])
    return {"layers": tuple(routing), "shapes": shapes}


def lef_blocks(text, keyword):
    """(name, header, body) of every 'KEYWORD name' block that ends with 'END name'."""
    return re.findall(rf"^[ \t]*{keyword}[ \t]+(\S+)([^\n;]*)\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S)


def lef_statements(body):
    return [statement.split() for statement in body.split(";") if statement.split()]


def lef_via(name, body, layers, scale, reserved, where):
    fixed, generated, layer = [], {}, None
    for words in lef_statements(body):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            fixed.append((layer, numbers))
        elif words[0] == "POLYGON" and layer == reserved:
            fail(f"via {name} in {where} has a polygon on {reserved}, which this count does not read")
        elif words[0] in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            generated[words[0]] = words[1:]
    return via_shapes(name, fixed, generated, layers, scale, where)


def read_tech(path, dbu, reserved):
    """Routing layers with their default widths, fixed vias and wide-wire rules of the tech LEF."""
    path = Path(path)
    if not path.is_file():
        fail(f"no tech LEF at {path}")
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: '""' if match.group(0)[0] == '"' else "", path.read_text())
    where = f"the tech LEF {path.name}"

    # Wide-wire rules, taken out before the layers are read
    rule_blocks = lef_blocks(text, "NONDEFAULTRULE")
    plain = re.sub(r"^[ \t]*NONDEFAULTRULE[ \t]+(\S+)[^\n;]*\n.*?^[ \t]*END[ \t]+\1[ \t]*$", "", text,
                   flags=re.M | re.S)

    layers = {}
    for index, (name, _, body) in enumerate(lef_blocks(plain, "LAYER")):
        entry = {"type": None, "width": None, "extension": None, "index": index}
        for words in lef_statements(body):
            if words[0] == "TYPE":
                entry["type"] = words[1]
            elif words[0] == "WIDTH" and entry["width"] is None:
                entry["width"] = float(words[1]) * dbu
            elif words[0] == "WIREEXTENSION":
                entry["extension"] = float(words[1]) * dbu
        layers[name] = entry
    if reserved not in layers or layers[reserved]["width"] is None:
        fail(f"{reserved} has no default width in {where}")

    vias = {name: lef_via(name, body, layers, dbu, reserved, where) for name, _, body in lef_blocks(text, "VIA")}

    rules = {}
    for name, _, body in rule_blocks:
        body = re.sub(r"^[ \t]*VIA[ \t]+(\S+)[^\n;]*\n.*?^[ \t]*END[ \t]+\1[ \t]*$", "", body, flags=re.M | re.S)
        rules[name] = {}
        for layer, _, layer_body in lef_blocks(body, "LAYER"):
            values = {words[0]: float(words[1]) * dbu for words in lef_statements(layer_body) if len(words) > 1
                      and words[0] in ("WIDTH", "WIREEXTENSION")}
            if "WIDTH" in values:
                rules[name][layer] = (values["WIDTH"], values.get("WIREEXTENSION"))
    return layers, vias, rules


def def_vias(text, layers, reserved):
    """Vias of the DEF's VIAS section, in its own units."""
    vias = {}
    for entry in section(text, "VIAS"):
        words = TOKEN.findall(re.sub(r"\+\s*MASK\s+\d+", " ", entry))
        name = words[1]
        fixed, generated = [], {}
        parts = " ".join(words[2:]).split("+")
        for part in parts:
            values = [word for word in part.split() if word not in ("(", ")")]
            if not values:
                continue
            if values[0] == "RECT":
                fixed.append((values[1], values[2:]))
            elif values[0] == "POLYGON" and values[1] == reserved:
                fail(f"via {name} in the DEF's VIAS has a polygon on {reserved}, which this count does not read")
            elif values[0] != "POLYGON":
                generated[values[0]] = values[1:]
        vias[name] = via_shapes(name, fixed, generated if "VIARULE" in generated else {}, layers, 1, "the DEF's VIAS")
    return vias


def def_rules(text):
    """Layer widths and wire extensions of the DEF's wide-wire rules."""
    rules = {}
    for entry in section(text, "NONDEFAULTRULES"):
        words = entry.split()
        rules[words[1]] = {}
        for part in " ".join(words[2:]).split("+"):
            values = part.split()
            if values[:1] == ["LAYER"] and "WIDTH" in values:
                try:
                    width = float(values[values.index("WIDTH") + 1])
                    extension = float(values[values.index("WIREEXT") + 1]) if "WIREEXT" in values else None
                except (ValueError, IndexError):
                    fail(f"wide-wire rule {words[1]} in the DEF gives a width on {values[1]} that is not read")
                rules[words[1]][values[1]] = (width, extension)
    return rules


# ------------------------------------------------------------------------------
# Routed nets
# ------------------------------------------------------------------------------

def wire_box(start, end, width, extension):
    """Rectangle of one straight wire segment with its end extensions."""
    grow1 = extension if start[2] is None else start[2]
    grow2 = extension if end[2] is None else end[2]

    # A segment of no length has no direction, so it is taken as a square
    # that covers either way it could run
    if start[:2] == end[:2]:
        grow = max(width / 2, grow1, grow2)
        return (start[0] - grow, start[1] - grow, start[0] + grow, start[1] + grow)

    if end[:2] < start[:2]:
        start, end, grow1, grow2 = end, start, grow2, grow1
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if x1 == x2:
        return (x1 - width / 2, y1 - grow1, x1 + width / 2, y2 + grow2)
    return (x1 - grow1, y1 - width / 2, x2 + grow2, y1 + width / 2)


def routed_net(entry, net, reserved, layers, vias, rules):
    """Wire segments of a regular net on every layer, and its shapes on the reserved layer."""
    words = TOKEN.findall(entry)
    position = 2
    while position < len(words) and words[position] == "(":
        if ")" not in words[position:]:
            fail(f"net {net}: a connection is not closed")
        position = words.index(")", position) + 1

    # Net statements
    wiring, rule = [], None
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            fail(f"net {net}: '{words[position]}' is not a net statement this count reads")
        end = position + 1
        while end < len(words) and words[end] != "+":
            end += 1
        keyword, values = words[position + 1], words[position + 2:end]
        if keyword in WIRING:
            wiring.append(values)
        elif keyword == "NONDEFAULTRULE":
            rule = values[0]
        elif keyword not in SKIPPED:
            fail(f"net {net}: '+ {keyword}' is not read by this count, so its wiring would go unjudged")
        position = end

    # Paths
    segments, shapes = [], []
    for values in wiring:
        paths, path = [], []
        for word in values:
            if word == "NEW":
                paths.append(path)
                path = []
            else:
                path.append(word)
        paths.append(path)
        for path in paths:
            segments_of, shapes_of = routed_path(path, net, reserved, layers, vias, rules, rule)
            segments += segments_of
            shapes += shapes_of
    return segments, shapes


def routed_path(path, net, reserved, layers, vias, rules, rule):
    if not path:
        fail(f"net {net}: a routing statement names no layer")
    layer, position = path[0], 1
    styled = False
    while position < len(path) and path[position] in ("TAPER", "TAPERRULE", "STYLE"):
        if path[position] == "TAPER":
            rule = None
            position += 1
            continue
        if position + 1 == len(path):
            fail(f"net {net}: {path[position]} on {layer} gives no name")
        if path[position] == "TAPERRULE":
            rule = path[position + 1]
        else:
            styled = True
        position += 2
    if rule is not None and rule not in rules:
        fail(f"net {net}: wide-wire rule {rule} is defined neither in the DEF nor in the tech LEF")

    def numbers(count):
        nonlocal position
        if path[position:position + 1] != ["("] or ")" not in path[position:]:
            fail(f"net {net}: a point on {layer} is not read ({' '.join(path[position:position + 6])})")
        close = path.index(")", position)
        values = path[position + 1:close]
        position = close + 1
        if len(values) not in count or not all(re.fullmatch(r"-?\d+|\*", value) for value in values) \
                or "*" in values[2:]:
            fail(f"net {net}: a point on {layer} is not read ({' '.join(values)})")
        return values

    segments, shapes, point = [], [], None
    while position < len(path):
        word = path[position]
        if layer not in layers:
            fail(f"net {net}: layer {layer} is not in the tech LEF")
        width, extension = rules.get(rule, {}).get(layer, (layers[layer]["width"], None))
        extension = max(width / 2, extension or layers[layer]["extension"] or 0.0)

        if word == "MASK":
            position += 2
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            position += virtual
            values = numbers((2,) if virtual else (2, 3))
            if point is None and "*" in values[:2]:
                fail(f"net {net}: the first point on {layer} repeats a coordinate that was never given")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            here = (x, y, int(values[2]) if len(values) == 3 else None)
            if point is not None and not virtual:
                segments.append((layer, point[0], point[1], x, y))
                if layer == reserved:
                    if styled:
                        fail(f"net {net}: a styled wire on {reserved} is not read by this count")
                    if point[0] != x and point[1] != y:
                        fail(f"net {net}: a diagonal wire on {reserved} from ({point[0]} {point[1]}) is not read")
                    shapes.append(("wire", wire_box(point, here, width, extension)))
            point = here
        elif word == "RECT":
            position += 1
            values = numbers((4,))
            if "*" in values:
                fail(f"net {net}: a patch on {layer} repeats a coordinate ({' '.join(values)})")
            if point is None:
                fail(f"net {net}: a patch on {layer} comes before any point")
            if layer == reserved:
                box = [int(value) for value in values]
                shapes.append(("patch", (point[0] + min(box[0], box[2]), point[1] + min(box[1], box[3]),
                                         point[0] + max(box[0], box[2]), point[1] + max(box[1], box[3]))))
        elif word in ("TAPER", "TAPERRULE", "STYLE"):
            fail(f"net {net}: '{word}' on {layer} stands where this count does not read it")
        else:
            via = vias.get(word)
            if via is None:
                fail(f"net {net}: via {word} is defined neither in the DEF's VIAS nor in the tech LEF")
            if point is None:
                fail(f"net {net}: via {word} comes before any point")
            position += 1
            orient = "N"
            if position < len(path) and path[position] in ORIENTS:
                orient = path[position]
                position += 1
            if len(via["layers"]) != 2 or layer not in via["layers"]:
                fail(f"net {net}: via {word} at ({point[0]} {point[1]}) does not join {layer} to another layer")
            a, b, c, d = ORIENTS[orient]
            for left, bottom, right, top in via["shapes"].get(reserved, []):
                xs = [a * x + b * y for x, y in ((left, bottom), (right, top))]
                ys = [c * x + d * y for x, y in ((left, bottom), (right, top))]
                shapes.append((f"via {word}", (point[0] + min(xs), point[1] + min(ys),
                                               point[0] + max(xs), point[1] + max(ys))))
            layer = via["layers"][1] if layer == via["layers"][0] else via["layers"][0]
    return segments, shapes


# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

def count_rules(def_file, settings, rules, padded, masters, pin_access=1.0, tech_lef=None):
    """The three counts of a routed DEF, with what each one looked at and its offenders."""
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_file} gives no distance units")
    dbu = float(units.group(1))
    corners = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", corners.group(1))] if corners else []

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            components[words[1]] = (words[2], int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)

    # Kit and design vias. The hand-off report gives no tech LEF, so it falls
    # back to the kit's own under FLOW_HOME, as the Makefile's platform does.
    layer = rules["reserved_layer"]
    if tech_lef is None:
        if "FLOW_HOME" not in os.environ:
            fail("no tech LEF given, and FLOW_HOME is not set to find the kit's own")
        tech_lef = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / TECH_LEF
    layers, vias, wide_rules = read_tech(tech_lef, dbu, layer)
    vias.update(def_vias(text, layers, layer))
    wide_rules.update(def_rules(text))

    # Clear band of each reserved track. A wire of the layer's own width whose
    # centre lies within reach of a track centre is on the track, so a shape
    # is on it when its edge comes closer than reach less half that width.
    pitch = round(float(rules["reserved_pitch"]) * dbu)
    offset = round(float(rules["reserved_offset"]) * dbu)
    reach = round((float(rules["reserved_width"]) + 0.032) * dbu)
    band = reach - float(rules["reserved_width"]) * dbu / 2
    right_edge = max(x for x, y in points) * dbu if points else math.inf

    # Clock trunks and reserved tracks
    trunks, reserved_shapes = [], []
    looked = {}
    nets = section(text, "NETS")
    for entry in nets:
        net = entry.split()[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        wires, shapes = routed_net(entry, net, layer, layers, vias, wide_rules)
        for kind, (left, bottom, right, top) in shapes:
            group = kind.split()[0]
            looked[group] = looked.get(group, 0) + 1
            first = max(0, math.floor((left - band - offset) / pitch) + 1)
            tracks = []
            centre = offset + first * pitch
            while centre - band < right and centre < right_edge:
                tracks.append(centre / dbu)
                centre += pitch
            if tracks:
                reserved_shapes.append({"net": net, "kind": kind, "tracks": tracks,
                                        "box": tuple(value / dbu for value in (left, bottom, right, top))})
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
        "layer_shapes": looked,
        "reserved_shapes": reserved_shapes,
        "placed": components,
        "nets": len(nets),
        "die": points,
    }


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
    args = parser.parse_args()

    rules, padded = read_rules(args.rules)
    masters = lef_masters(Path(args.platform) / "lef")
    counts = count_rules(args.def_file, read_settings(args.settings), rules, padded, masters, args.pin_access,
                         Path(args.platform) / "lef" / TECH_LEF)
    trunk_nets, trunks = len(counts["trunk_offenders"]), len(counts["trunks"])
    unpadded, reserved = len(counts["unpadded"]), len(counts["reserved_shapes"])
    layer = rules["reserved_layer"]
    looked = counts["layer_shapes"]
    kinds = ", ".join(f"{name} {looked.get(kind, 0)}" for kind, name in
                      (("wire", "wires"), ("via", "via landings"), ("patch", "patches")))

    print(f"{'clock trunk nets with wire below M5 beyond pin access':55s}{trunk_nets:6d} of {trunks} "
          f"({counts['trunk_excess']:.1f} um)")
    for trunk in counts["trunk_offenders"][:SHOWN]:
        print(f"    {trunk['net']} ({trunk['low']:.1f} um below M5 for {trunk['pins']} pins)")
    print(f"{'listed cells missing padding':55s}{unpadded:6d}")
    print(f"{f'signal shapes on reserved {layer} tracks':55s}{reserved:6d} of {sum(looked.values())} "
          f"{layer} shapes ({kinds})")
    for shape in counts["reserved_shapes"][:SHOWN]:
        left, bottom, right, top = shape["box"]
        tracks = ", ".join(f"{x:.3f}" for x in shape["tracks"][:SHOWN])
        more = f" and {len(shape['tracks']) - SHOWN} more" if len(shape["tracks"]) > SHOWN else ""
        print(f"    {shape['net']} {shape['kind']} ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f}) "
              f"in the band of x = {tracks}{more} um")
    if reserved > SHOWN:
        print(f"    and {reserved - SHOWN} more shapes")
    if trunk_nets or unpadded or reserved:
        fail("not all zero")
    print("manufacturing counts: all zero")


if __name__ == "__main__":
    main()
