#!/usr/bin/env python3
# ==============================================================================
# floorplan_check.py       Placed design against floorplan and scan targets
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from def_reader import Layout, lef_masters  # noqa: E402
from layout_data import read_settings  # noqa: E402

# Planned edge of each port, by name
PIN_SIDES = [
    (r"^cmd_", "north"),
    (r"^(iss_|clk$|rst_n$)", "notch_west"),
    (r"^cpl_", "notch_south"),
    (r"^ack_", "south"),
    (r"^(apb_|scan_)", "west"),
]

# Side of the pin edge for each orientation of a macro whose pins are on its west edge
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

ROUTING_LAYERS = [f"M{i}" for i in range(1, 10)]
INVERTERS = ("INV", "CKINV")
BUFFERS = ("BUF", "HB")
TIE = 1e-3

# Spare-cell islands, one on each unit, then cover islands
UNIT_ISLANDS = ([f"bank{k}" for k in range(16)] + [f"lane{k}" for k in range(4)]
                + ["crossbar", "table", "scoreboard", "completion", "classifier", "registers", "descriptors", "issue"])
SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")
SAMPLE_STEP = 2.0
SHOWN_FAULTS = 20


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {detail}")
        self.failed += not ok


def overlaps(a, b):
    return a[0] < b[2] - TIE and b[0] < a[2] - TIE and a[1] < b[3] - TIE and b[1] < a[3] - TIE


def covers(outer, inner):
    return outer[0] <= inner[0] + TIE and outer[1] <= inner[1] + TIE and outer[2] >= inner[2] - TIE and outer[3] >= inner[3] - TIE


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def read_rules(path):
    text = Path(path).read_text()
    values = dict(re.findall(r"^set (\w+)\s+(\S+)\s*$", text, re.M))
    padded = re.search(r"set padded_masters \{(.*?)\}", text, re.S).group(1).split()
    return values, set(padded)


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout, self.masters = layout, masters
        self.net_of = {}
        for net, terms in layout.nets.items():
            for term in terms:
                self.net_of[term] = net

    def driver(self, net):
        for comp, pin in self.layout.nets.get(net, []):
            if comp == "PIN":
                if self.layout.pins.get(pin) is not None:
                    return ("PIN", pin)
                continue
            master = self.masters[self.layout.components[comp]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def reach(self, net):
        """Scan inputs and output ports behind a net, through buffers and inverters."""
        loads, ports, todo, done = [], [], [net], set()
        while todo:
            net = todo.pop()
            if net in done:
                continue
            done.add(net)
            for comp, pin in self.layout.nets.get(net, []):
                if comp == "PIN":
                    ports.append(pin)
                    continue
                master = self.layout.components[comp]["master"]
                if pin == "SI":
                    loads.append(comp)
                elif pin == "A" and master.startswith(INVERTERS + BUFFERS):
                    output = self.net_of.get((comp, "Y"))
                    if output:
                        todo.append(output)
        return loads, ports

    def logic_loads(self, net):
        """Loads behind a net, through buffers and inverters, other than scan inputs and scan outputs."""
        loads, todo, done = [], [net], set()
        while todo:
            net = todo.pop()
            if net in done:
                continue
            done.add(net)
            for comp, pin in self.layout.nets.get(net, []):
                if comp == "PIN":
                    if not pin.startswith("scan_out"):
                        loads.append((comp, pin))
                    continue
                master = self.layout.components[comp]["master"]
                if pin == "SI":
                    continue
                if pin == "A" and master.startswith(INVERTERS + BUFFERS):
                    output = self.net_of.get((comp, "Y"))
                    if output:
                        todo.append(output)
                elif self.masters[master]["pins"].get(pin) != "OUTPUT":
                    loads.append((comp, pin))
        return loads

    def source(self, comp, pin):
        """The port behind an input pin, through buffers, inverters and clock gates, and the inversions."""
        inversions = 0
        for _ in range(64):
            net = self.net_of.get((comp, pin))
            if net is None:
                return None, inversions
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            if driver[0] == "PIN":
                return driver[1], inversions
            comp = driver[0]
            master = self.layout.components[comp]["master"]
            if master.startswith(INVERTERS):
                inversions += 1
                pin = "A"
            elif master.startswith(BUFFERS):
                pin = "A"
            elif master.startswith("ICG"):
                pin = "CLK"
            else:
                return None, inversions
        return None, inversions


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(report, layout, masters, plan, s):
    cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                for c in layout.components.values()
                if masters[c["master"]]["class"].startswith("CORE") and "WELLTAP" not in masters[c["master"]]["class"])
    placed = cells / plan["free_area"]
    start, target, tolerance = plan["utilization"], s["utilization"], s["utilization_tolerance"]
    report.item("utilization start", abs(start - target) <= tolerance,
                f"{start:.3f} of the free area of the pinned outline, target {target:.2f} +/- {tolerance:.2f}")
    report.item("utilization placed", placed <= s["max_utilization"],
                f"{placed:.3f} of {plan['free_area']:.0f} um2 after placement, limit {s['max_utilization']:.2f}")


def check_keepouts(report, layout, masters, plan, s):
    notch = tuple(plan["notch"][:2]) + (layout.die[2], layout.die[3])
    halo = s["macro_halo"]
    macros = [box_of(c, masters) for c in layout.components.values() if masters[c["master"]]["class"].startswith("BLOCK")]
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros]
    in_notch = in_halo = 0
    for name, c in layout.components.items():
        if not masters[c["master"]]["class"].startswith("CORE"):
            continue
        box = box_of(c, masters)
        in_notch += overlaps(box, notch)
        in_halo += any(overlaps(box, h) for h in halos)
    report.item("keep-out notch cells", in_notch == 0, f"{in_notch} cells in the notch")
    report.item("keep-out macro halos", in_halo == 0, f"{in_halo} cells within {halo} um of a macro")
    placement = any(layer == "PLACEMENT" and covers(box, notch) for layer, box in layout.blockages)
    inner = (notch[0] + s["notch_inset"], notch[1] + s["notch_inset"], notch[2], notch[3])
    open_layers = [layer for layer in ROUTING_LAYERS
                   if not any(b_layer == layer and covers(box, inner) for b_layer, box in layout.blockages)]
    report.item("keep-out notch blockage", placement and not open_layers,
                "placement and all routing layers blocked" if placement and not open_layers
                else f"placement blocked: {placement}, open layers: {' '.join(open_layers) or 'none'}")


def check_pins(report, layout, plan):
    die, notch = layout.die, plan["notch"]
    reach = 1.0
    wrong, missing = [], []
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        side = next((side for pattern, side in PIN_SIDES if re.search(pattern, name)), None)
        if side is None or pin["x"] is None:
            missing.append(name)
            continue
        x, y = pin["x"], pin["y"]
        ok = {
            "north": abs(y - die[3]) < reach and x < notch[0],
            "south": abs(y - die[1]) < reach,
            "west": abs(x - die[0]) < reach,
            "notch_west": abs(x - notch[0]) < reach and y > notch[1],
            "notch_south": abs(y - notch[1]) < reach and x > notch[0],
        }[side]
        if not ok:
            wrong.append(f"{name} not on {side}")
    report.item("pin sides", not wrong and not missing,
                f"{len(layout.pins)} pins on their edges" if not wrong and not missing
                else "; ".join((wrong + [f"{m} unplaced or unplanned" for m in missing])[:6]))


def check_macros(report, layout, masters, s):
    die = layout.die
    macros = {n: box_of(c, masters) for n, c in layout.components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    bad = []
    for name, c in layout.components.items():
        if name not in macros:
            continue
        box = macros[name]
        side = PIN_EDGE.get(c["orient"])
        if side is None:
            bad.append(f"{name} turned {c['orient']}")
            continue
        channel = s["pin_channel"]
        if side == "west":
            front = (box[0] - channel + TIE, box[1], box[0], box[3])
            outline = box[0] - die[0]
        else:
            front = (box[2], box[1], box[2] + channel - TIE, box[3])
            outline = die[2] - box[2]
        if outline < channel:
            bad.append(f"{name} faces the outline")
        elif any(overlaps(front, other) for other_name, other in macros.items() if other_name != name):
            bad.append(f"{name} faces another macro within {channel} um")
    report.item("macro orientation", not bad, f"{len(macros)} macros face their channels" if not bad else "; ".join(bad[:6]))


def check_scan(report, layout, netlist, s):
    chains = int(s["scan_chains"])
    stage0 = re.compile(s["scan_sync_stage0"])
    flops = {n for n, c in layout.components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in layout.components.items() if c["master"].startswith("DFF")]
    seen, problems, lengths = set(), [], []
    for k in range(chains):
        chain, net = [], layout.pins.get(f"scan_in[{k}]", {}).get("net")
        while net is not None:
            loads, ports = netlist.reach(net)
            if f"scan_out[{k}]" in ports:
                break
            loads = [f for f in loads if f in flops]
            if len(loads) != 1 or loads[0] in seen:
                problems.append(f"chain {k} breaks after {len(chain)} flops")
                net = None
                break
            seen.add(loads[0])
            chain.append(loads[0])
            net = netlist.net_of.get((loads[0], "QN"))
        if net is None:
            continue
        lengths.append(len(chain))
        clock = s["scan_apb_clock"] if k == int(s["scan_apb_chain"]) else "clk"
        foreign = [f for f in chain if netlist.source(f, "CLK")[0] != clock]
        if foreign:
            problems.append(f"chain {k} holds {len(foreign)} flops not on {clock}, such as {foreign[0]}")
        for end in (chain[0], chain[-1]) if chain else ():
            if stage0.search(end.replace("\\", "")):
                problems.append(f"chain {k} starts or ends on synchronizer stage {end}")
    if seen != flops:
        problems.append(f"{len(flops - seen)} scan flops on no chain")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    core = lengths[:int(s["scan_apb_chain"])]
    if core and max(core) > 1.1 * min(core) + 1:
        problems.append(f"clk chains from {min(core)} to {max(core)} flops")
    report.item("scan chains", not problems,
                f"{chains} chains, {len(seen)} flops, lengths {lengths}" if not problems else "; ".join(problems[:6]))

    gates = [n for n, c in layout.components.items() if c["master"].startswith("ICG")]
    sources = [netlist.source(cell, "SE") for cell in sorted(flops) + gates]
    off_tree = sum(port != "scan_en" for port, inversions in sources)
    inverted = sum(port == "scan_en" and inversions % 2 == 1 for port, inversions in sources)
    direct = len(layout.nets.get(layout.pins.get("scan_en", {}).get("net"), [])) - 1
    ok = not off_tree and not inverted and direct < 64
    report.item("scan enable", ok,
                f"{len(flops)} flops and {len(gates)} clock gates on the scan_en tree, {direct} loads on the port" if ok
                else f"{off_tree} off the tree, {inverted} inverted, {direct} loads on the port")


def check_layers(report, layout, rules, s):
    problems = []
    if s["signal_layers"] != "M2-M7":
        problems.append(f"signal layers {s['signal_layers']}")
    if s["clock_trunk_layers"] != "M5-M6":
        problems.append(f"clock trunk layers {s['clock_trunk_layers']}")
    supply = [p for name, p in layout.pins.items() if name in ("VDD", "VSS")]
    if len(supply) != 2 or any(p["layer"] not in (None, "M9") for p in supply):
        problems.append("supply pins not on M9")
    pitch, offset = float(rules["reserved_pitch"]), float(rules["reserved_offset"])
    width = float(rules["reserved_width"])
    layer = rules["reserved_layer"]
    blocked = {round((box[0] + box[2]) / 2, 3) for b_layer, box in layout.blockages
               if b_layer == layer and abs(box[2] - box[0] - width) < TIE and box[3] - box[1] >= layout.die[3] - layout.die[1] - TIE}
    expected = {round(offset + k * pitch, 3) for k in range(int((layout.die[2] - offset) / pitch) + 1)
                if offset + k * pitch < layout.die[2]}
    if expected - blocked:
        problems.append(f"{len(expected - blocked)} reserved {layer} tracks not blocked")
    on_track = 0
    for w_layer, w_width, points in layout.supply_wires:
        if w_layer != layer or len(points) < 2:
            continue
        x = int(points[0][0]) / layout.dbu
        reach = w_width / 2 + 0.032 + width / 2
        nearest = offset + round((x - offset) / pitch) * pitch
        on_track += abs(x - nearest) < reach - TIE
    if on_track:
        problems.append(f"{on_track} supply wires on reserved {layer} tracks")
    upper = [w for w in layout.supply_wires if w[0] in ("M8", "M9")]
    if not upper:
        problems.append("no supply straps on M8 and M9")
    report.item("routing layers", not problems,
                f"signals M2-M7, trunks M5-M6, {len(expected)} reserved {layer} tracks blocked, supply pins on M9"
                if not problems else "; ".join(problems))


def check_padding(report, layout, masters, padded, s):
    site = 0.054
    rows = {}
    for name, c in layout.components.items():
        if masters[c["master"]]["class"].startswith("CORE"):
            box = box_of(c, masters)
            rows.setdefault(round(box[1], 3), []).append((box[0], box[2], c["master"] in padded, name))
    crowded = []
    need = s["padding_sites"] * site - TIE
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if (left[2] or right[2]) and gap < need:
                crowded.append(left[3] if left[2] else right[3])
    report.item("padding", not crowded,
                f"every listed cell has {int(s['padding_sites'])} free site each side" if not crowded
                else f"{len(crowded)} listed cells without their padding, such as {crowded[0]}")


def spare_function(master):
    match = re.match(r"^([A-Z0-9]+?)x\d", master)
    return match.group(1).lower() if match else None


def check_spares(report, layout, masters, netlist, plan, s):
    mix = {}
    for entry in s["spare_mix"].split():
        master, count = entry.split(":")
        mix[master] = int(count)
    tie = s["spare_tie"]
    apb_island, apb_flops = s["spare_apb_flops"].split(":")
    apb_flops = int(apb_flops)
    faults = []

    def direction(comp, pin):
        master = layout.components.get(comp, {}).get("master")
        return masters[master]["pins"].get(pin) if master in masters else None

    islands = {}
    for name, c in layout.components.items():
        match = SPARE_NAME.match(name)
        if match:
            islands.setdefault(match.group(1), []).append((name, match.group(2), c))
    for island in UNIT_ISLANDS:
        if island not in islands:
            faults.append(f"no island {island}")
    for island in islands:
        if island not in UNIT_ISLANDS and not re.fullmatch(r"cover\d+", island):
            faults.append(f"island {island} belongs to no unit and is not a cover island")

    def is_open(comp, pin):
        return len(layout.nets.get(netlist.net_of.get((comp, pin)), [])) < 2

    used = []
    for island, cells in sorted(islands.items()):
        counts = {}
        tied = in_use = freed = open_ties = 0
        for name, function, c in cells:
            counts[c["master"]] = counts.get(c["master"], 0) + 1
            if function != spare_function(c["master"]):
                faults.append(f"{name} is a {c['master']}")
            if c["status"] != "FIXED":
                faults.append(f"{name} is {c['status']}, not FIXED")
            pins = masters[c["master"]]["pins"]
            if c["master"] == tie:
                open_ties += all(is_open(name, pin) for pin, way in pins.items() if way == "OUTPUT")
                continue
            clocked = "CLK" in pins
            inputs = ["D"] if clocked else [pin for pin, way in pins.items() if way == "INPUT"]
            outputs = [] if clocked else [pin for pin, way in pins.items() if way == "OUTPUT"]

            # A spare flop's QN always drives the scan chain, so the flop is
            # in use only where QN also reaches logic
            if clocked:
                active = bool(netlist.logic_loads(netlist.net_of.get((name, "QN"))))
            else:
                active = not all(is_open(name, pin) for pin in outputs)

            # Used spares, whose inputs are on logic
            if active:
                used.append(name)
                in_use += bool(inputs)
                on_tie = 0
                for pin in inputs:
                    net = netlist.net_of.get((name, pin))
                    ties = [comp for comp, driver in layout.nets.get(net, [])
                            if comp != "PIN" and layout.components[comp]["master"] == tie
                            and direction(comp, driver) == "OUTPUT"]
                    if net is None or netlist.driver(net) is None:
                        faults.append(f"used spare {name} has input {pin} open")
                    elif ties:
                        faults.append(f"used spare {name} has input {pin} on tie net {net} of {ties[0]}")
                        on_tie += 1
                freed += bool(inputs) and not on_tie

            # Free spares, each on its own tie net
            else:
                tied += bool(inputs)
                nets = set()
                for pin in inputs:
                    net = netlist.net_of.get((name, pin))
                    terms = layout.nets.get(net, [])
                    drivers = [comp for comp, driver in terms if comp == "PIN" or direction(comp, driver) == "OUTPUT"]
                    ties = [comp for comp in drivers
                            if comp.startswith(f"spare_{island}_tielo_") and layout.components[comp]["master"] == tie]
                    if net is None or len(drivers) != 1 or len(ties) != 1:
                        faults.append(f"{name}/{pin} is not tied low by a {tie} of island {island}")
                    elif any(comp not in (name, ties[0]) for comp, _ in terms):
                        faults.append(f"{name}/{pin} shares its tie {ties[0]} with other cells")
                    if net is not None:
                        nets.add(net)
                if len(nets) > 1:
                    faults.append(f"{name} has its inputs on {len(nets)} tie nets")

            k = int(SPARE_NAME.match(name).group(3))
            clock = s["scan_apb_clock"] if island == apb_island and k < apb_flops else "clk"
            if clocked and netlist.source(name, "CLK")[0] != clock:
                faults.append(f"{name}/CLK is not on the {clock} tree")
        # Cover islands hold the mix without its flops
        expected = {master: count for master, count in mix.items()
                    if not (island.startswith("cover") and "CLK" in masters[master]["pins"])}
        for master in sorted(set(expected) | set(counts) - {tie}):
            if counts.get(master, 0) != expected.get(master, 0):
                faults.append(f"island {island} has {counts.get(master, 0)} {master}, the mix has {expected.get(master, 0)}")
        # A used spare keeps its TIELO, whose output is left open once the
        # spare's last input leaves the tie net
        if counts.get(tie, 0) != tied + in_use:
            spares = f"{tied} tied and {in_use} used spares" if in_use else f"{tied} tied spares"
            faults.append(f"island {island} has {counts.get(tie, 0)} {tie} for {spares}")
        if open_ties > freed:
            faults.append(f"island {island} has {open_ties} {tie} with an open output for {freed} used spares "
                          "off their tie nets")
        extra = set(counts) - set(mix) - {tie}
        if extra:
            faults.append(f"island {island} holds {', '.join(sorted(extra))}, which the mix does not name")

    # Placement region sampled as the spare stage samples it
    centres = []
    for cells in islands.values():
        boxes = [box_of(c, masters) for _, _, c in cells if c["x"] is not None]
        if boxes:
            centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    halo = s["macro_halo"]
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                for b in (box_of(c, masters) for c in layout.components.values()
                          if masters[c["master"]]["class"].startswith("BLOCK"))]
    core, notch = plan["core"], plan["notch"]
    largest = 0.0
    columns = int((core[2] - core[0]) / SAMPLE_STEP + 1)
    rows = int((core[3] - core[1]) / SAMPLE_STEP + 1)
    for i in range(columns):
        x = core[0] + SAMPLE_STEP / 2 + i * SAMPLE_STEP
        for j in range(rows):
            y = core[1] + SAMPLE_STEP / 2 + j * SAMPLE_STEP
            if x >= core[2] or y >= core[3] or (x >= notch[0] and y >= notch[1]):
                continue
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in keepouts):
                continue
            nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
            largest = max(largest, nearest)
    limit = s["spare_distance"]
    if largest > limit:
        faults.append(f"a point of the placement region lies {largest:.1f} um from the nearest island centre")

    for fault in faults[:SHOWN_FAULTS]:
        report.item("spare cells", False, fault)
    if len(faults) > SHOWN_FAULTS:
        report.item("spare cells", False, f"{len(faults) - SHOWN_FAULTS} more faults")
    cells = sum(len(c) for c in islands.values())
    cover = sum(1 for island in islands if island.startswith("cover"))
    summary = (f"{len(islands)} islands ({len(islands) - cover} on units, {cover} cover), {cells} cells, "
               f"largest distance {largest:.1f} um of {limit:.0f}")
    if used:
        summary += f", {len(used)} used: {', '.join(sorted(used))}"
    report.item("spare cells", not faults, summary)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--scan-only", action="store_true", help="check the scan chains and scan enable alone")
    args = parser.parse_args()
    for name in (args.def_file, args.plan, args.settings, args.rules):
        if not Path(name).is_file():
            sys.exit(f"floorplan check: {name} does not exist")

    s = read_settings(args.settings)
    plan = json.loads(Path(args.plan).read_text())
    rules, padded = read_rules(args.rules)
    masters = lef_masters(Path(args.platform) / "lef")
    layout = Layout(args.def_file)
    netlist = Netlist(layout, masters)

    report = Report()
    if args.scan_only:
        check_scan(report, layout, netlist, s)
    else:
        check_utilization(report, layout, masters, plan, s)
        check_keepouts(report, layout, masters, plan, s)
        check_pins(report, layout, plan)
        check_macros(report, layout, masters, s)
        check_scan(report, layout, netlist, s)
        check_layers(report, layout, rules, s)
        check_padding(report, layout, masters, padded, s)
        check_spares(report, layout, masters, netlist, plan, s)
    if report.failed:
        sys.exit(f"floorplan check: {report.failed} items failed")
    print("floorplan check: all items passed")


if __name__ == "__main__":
    main()
