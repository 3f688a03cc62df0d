# ==============================================================================
# rev_b_change.py          Revision B netlist change on spare cells
# ==============================================================================

"""Finds the nets and free spares of revision B in a routed DEF by function
and writes the edit list that the change stage applies."""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

VECTORS = 4096
SEED = 1
LANES = 4
BANKS = 16
ADDRESS_BITS = 12
TOP_LAYER = 4
SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"revision B change: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Pin directions and output functions of every cell, and which cells hold state."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = block(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "state": False}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body):
                cell["state"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                pin_body = re.sub(r"\n\s*(timing|internal_power)\s*\(.*", "", pin_body, flags=re.S)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else None
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                cell["pins"][bus.group(1)] = direction.group(1) if direction else None
            cells[match.group(1)] = cell
    if not cells:
        fail("no cell read from the Liberty files")
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in a Liberty file")


def python_expression(function):
    """A Liberty function as a Python expression on integers used as bit vectors."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"function {function} not understood")
    return expression.strip()


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not placed:
            fail(f"component {words[0]} has no place")
        components[unescape(words[0])] = (words[1], int(placed.group(1)) / dbu, int(placed.group(2)) / dbu)
    ports = {}
    for entry in section(text, "PINS"):
        words = entry.split()
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports[unescape(words[0])] = direction.group(1) if direction else "INPUT"
    nets = {}
    layers = {}
    for entry in section(text, "NETS"):
        name = unescape(entry.split()[0])
        head = entry.split("+")[0]
        nets[name] = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        levels = [int(level) for level in re.findall(r"(?:ROUTED|NEW) M(\d+)", entry)]
        layers[name] = max(levels, default=0)
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, ports, nets, layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return [entry.strip() for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]]


# ------------------------------------------------------------------------------
# Netlist and simulation
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, ports, nets, layers, cells):
        self.components = components
        self.layers = layers
        self.cells = cells
        self.nets = nets
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, terms in nets.items():
            for comp, pin in terms:
                if comp == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = components[comp][0]
                if master not in cells:
                    fail(f"no Liberty cell for {master}")
                self.net_of[(comp, pin)] = net
                if cells[master]["pins"].get(pin) == "output":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads.setdefault(net, []).append((comp, pin))
        self.registers = {}
        for comp, (master, _, _) in components.items():
            if master in cells and cells[master]["state"]:
                self.registers.setdefault(comp.split("$")[0], []).append(comp)

    def register(self, name):
        found = self.registers.get(name)
        if not found or len(found) != 1:
            fail(f"register {name} found {len(found or [])} times")
        return found[0]

    def place(self, comp):
        return self.components[comp][1:]


class Simulator:
    """Random vectors on every register, port and macro output, and the logic between."""

    def __init__(self, netlist, biases, seed, fixed=None):
        self.netlist = netlist
        self.biases = biases
        self.fixed = fixed or {}
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def vector(self, probability):
        value = 0
        for bit in range(VECTORS):
            if self.random.random() < probability:
                value |= 1 << bit
        return value

    def source(self, net, comp, pin):
        if comp == "PIN":
            return self.vector(0.5)
        master = self.netlist.components[comp][0]
        cell = self.netlist.cells[master]
        if master.startswith("TIEHI"):
            return (1 << VECTORS) - 1
        if master.startswith("TIELO"):
            return 0
        if cell["state"] and pin in ("Q", "QN"):
            register = comp.split("$")[0]
            stored = self.fixed.get(register)
            if stored is None:
                stored = self.vector(self.biases.get(register, 0.5))
            return stored ^ ((1 << VECTORS) - 1) if pin == "QN" else stored
        return self.vector(0.5)

    def evaluate(self, comp, overrides):
        """A logic cell's output with some of its inputs given."""
        master = self.netlist.components[comp][0]
        cell = self.netlist.cells[master]
        outputs = [p for p, way in cell["pins"].items() if way == "output"]
        inputs = [p for p, way in cell["pins"].items() if way == "input"]
        scope = {p: overrides[p] if p in overrides else self.value(self.netlist.net_of[(comp, p)]) for p in inputs}
        function = python_expression(cell["functions"][outputs[0]])
        return eval(function, {}, scope) & ((1 << VECTORS) - 1)

    def value(self, net):
        stack = [net]
        mask = (1 << VECTORS) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            comp, pin = driver
            master = self.netlist.components[comp][0] if comp != "PIN" else None
            cell = self.netlist.cells.get(master)
            if comp == "PIN" or cell["state"] or pin not in cell["functions"] or master.startswith("TIE"):
                self.values[current] = self.source(current, comp, pin) & mask
                stack.pop()
                continue
            inputs = [p for p, way in cell["pins"].items() if way == "input"]
            pending = [self.netlist.net_of.get((comp, p)) for p in inputs]
            missing = [n for n in pending if n is not None and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(cell["functions"][pin]), key[0], "eval")
            scope = {p: self.values.get(self.netlist.net_of.get((comp, p)), 0) for p in inputs}
            self.values[current] = eval(self.compiled[key], {}, scope) & mask
            stack.pop()
        return self.values[net]


def forward(netlist, starts, depth):
    """Nets reached from the start nets through logic cells, up to depth cells deep."""
    found = set(starts)
    frontier = set(starts)
    for _ in range(depth):
        reached = set()
        for net in frontier:
            for comp, _ in netlist.loads.get(net, []):
                if comp == "PIN":
                    continue
                cell = netlist.cells[netlist.components[comp][0]]
                if cell["state"]:
                    continue
                for pin, way in cell["pins"].items():
                    out = netlist.net_of.get((comp, pin))
                    if way == "output" and out and out not in found:
                        reached.add(out)
        found |= reached
        frontier = reached
    return found


def backward(netlist, start, depth):
    """Nets of the logic cone behind one net, up to depth cells deep."""
    found = {start}
    frontier = {start}
    for _ in range(depth):
        reached = set()
        for net in frontier:
            driver = netlist.driver.get(net)
            if not driver or driver[0] == "PIN":
                continue
            cell = netlist.cells[netlist.components[driver[0]][0]]
            if cell["state"]:
                continue
            for pin, way in cell["pins"].items():
                source = netlist.net_of.get((driver[0], pin))
                if way == "input" and source and source not in found:
                    reached.add(source)
        found |= reached
        frontier = reached
    return found


# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cut_points(netlist, flop, net):
    """Places where a register's next state can be cut, nearest first: its D
    net and the nets behind the inverters and buffers that drive it, and the
    inputs of the first other gate on that chain. A net that loses a pin is
    routed again whole, so only nets wired on M1 to M4 alone are offered."""
    cuts = []
    load = (flop, "D")
    positive = True
    while True:
        if netlist.layers.get(net, 0) <= TOP_LAYER:
            cuts.append({"net": net, "load": load, "positive": positive, "gate": None})
        comp, _ = netlist.driver.get(net, ("PIN", None))
        if comp == "PIN":
            break
        master = netlist.components[comp][0]
        cell = netlist.cells[master]
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        if re.match(r"^(INV|BUF)", master):
            load = (comp, "A")
            positive = positive != master.startswith("INV")
            net = netlist.net_of[load]
            continue
        if not cell["state"]:
            for pin in inputs:
                source = netlist.net_of.get((comp, pin))
                if source and netlist.layers.get(source, 0) <= TOP_LAYER:
                    cuts.append({"net": source, "load": (comp, pin), "positive": positive, "gate": (comp, net)})
        break
    return cuts


def free_spares(netlist):
    """Spares whose output is open and whose inputs all sit on their own tie net."""
    spares = {}
    for comp, (master, x, y) in netlist.components.items():
        match = SPARE_NAME.match(comp)
        if not match or match.group(2).startswith("tie"):
            continue
        cell = netlist.cells[master]
        outputs = [p for p, way in cell["pins"].items() if way == "output"]
        inputs = [p for p, way in cell["pins"].items() if way == "input"]
        if any(netlist.net_of.get((comp, p)) for p in outputs):
            continue
        ties = {netlist.net_of.get((comp, p)) for p in inputs}
        if len(ties) != 1 or None in ties or next(iter(ties)) != f"{comp}_low":
            continue
        spares[comp] = {"island": match.group(1), "function": match.group(2), "master": master, "place": (x, y),
                        "tie": next(iter(ties)), "inputs": inputs, "output": outputs[0]}
    return spares


def pick(spares, function, target, taken):
    choices = [(distance(s["place"], target), name) for name, s in spares.items()
               if s["function"] == function and name not in taken]
    if not choices:
        fail(f"no free {function} spare left")
    length, name = min(choices)
    taken.add(name)
    return name, length


def net_distance(netlist, net, point):
    """Distance from point to the nearest cell on a net."""
    terms = [netlist.driver[net]] + netlist.loads.get(net, [])
    lengths = [distance(netlist.place(comp), point) for comp, _ in terms if comp != "PIN"]
    return min(lengths) if lengths else float("inf")


def nearest_net(netlist, candidates, point):
    if not candidates:
        fail("no candidate net")
    return min(candidates, key=lambda net: net_distance(netlist, net, point))


def matching(simulator, nets, signature, mask=None):
    mask = mask if mask is not None else (1 << VECTORS) - 1
    return sorted(net for net in nets if simulator.value(net) & mask == signature & mask)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(*read_def(args.def_file), cells)
    spares = free_spares(netlist)
    full = (1 << VECTORS) - 1

    init_registers = [f"g_bank[{b}].u_bank.init_done" for b in range(BANKS)]
    address = [f"u_apb.addr_held[{i}]" for i in range(ADDRESS_BITS)]

    def data_net(name):
        comp = netlist.register(name)
        net = netlist.net_of.get((comp, "D"))
        if not net:
            fail(f"{comp}/D is open")
        return comp, net

    rdata0, rdata0_net = data_net("u_regs.rdata[0]")
    rdata1, rdata1_net = data_net("u_regs.rdata[1]")
    init_sources = forward(netlist, [netlist.net_of[(netlist.register(n), "QN")] for n in init_registers], 12)
    drops = [cut_points(netlist, *data_net(f"g_lane[{lane}].u_lane.drop_pulse")) for lane in range(LANES)]
    for lane, cuts in enumerate(drops):
        if not cuts:
            fail(f"lane {lane}: no net near the drop pulse register is wired on M{TOP_LAYER} or below")
        for cut in cuts:
            cut["sources"] = sorted(init_sources | backward(netlist, cut["net"], 12))
            cut["taps"] = None
    address_nets = [netlist.net_of[(netlist.register(n), "QN")] for n in address]
    read_sources = sorted(backward(netlist, rdata0_net, 12) | backward(netlist, rdata1_net, 12) |
                          forward(netlist, address_nets, 8))

    # Three sets of vectors: one weighted towards the cases of the change, one
    # uniform, and one that walks every held address with a read served out
    # of reset, since an address with several bits set is all but absent
    # from the others. A net or pair is taken only if it matches in all.
    weights = {name: 0.9 for name in init_registers}
    weights.update({name: 0.1 for name in address})
    if VECTORS != 1 << ADDRESS_BITS:
        fail("the address walk needs one vector for each address")
    walk = {name: sum(1 << index for index in range(VECTORS) if index >> bit & 1)
            for bit, name in enumerate(address)}
    walk.update({"u_regs.armed": full, "u_request_sync.stage1": full, "u_regs.acknowledge": 0,
                 "u_rst_sync.stage1": full, "u_apb.write_held": 0})
    read_pairs = None
    for seed, biases, fixed in ((SEED, weights, {}), (SEED + 1, {}, {}), (SEED + 2, weights, walk)):
        simulator = Simulator(netlist, biases, seed, fixed)

        def register_value(name):
            comp = netlist.register(name)
            for pin in ("QN", "Q"):
                net = netlist.net_of.get((comp, pin))
                if net:
                    value = simulator.value(net)
                    return value ^ full if pin == "QN" else value
            fail(f"register {name} drives no net")

        # Global init_done: every bank's clear has ended
        init_done = full
        for name in init_registers:
            init_done &= register_value(name)
        # A cut on the pulse's own chain is gated where the pulse would be 1:
        # by AND with init_done where it has the pulse's polarity, else by OR
        # with the complement, so only those states need the tapped net's
        # value. A cut on a gate's input must give that gate's new output.
        for cuts in drops:
            for cut in cuts:
                value = simulator.value(cut["net"])
                if cut["gate"] is None:
                    cut["mode"] = "and" if cut["positive"] else "or"
                    care = value if cut["positive"] else value ^ full
                else:
                    comp, output = cut["gate"]
                    gate = simulator.value(output)
                    target = gate & init_done if cut["positive"] else gate | (init_done ^ full)
                    if simulator.evaluate(comp, {cut["load"][1]: value & init_done}) == target:
                        cut.setdefault("mode", "and")
                    elif simulator.evaluate(comp, {cut["load"][1]: value | (init_done ^ full)}) == target:
                        cut.setdefault("mode", "or")
                    else:
                        cut["mode"] = None
                    care = full
                if cut.get("mode") is None:
                    continue
                want = init_done if cut["mode"] == "and" else init_done ^ full
                found = set(matching(simulator, cut["sources"], want, care))
                cut["taps"] = found if cut["taps"] is None else cut["taps"] & found

        # ID read: a served request, out of reset, that is not a write, to
        # address 0x000. Its two terms are taken as any pair of nets whose AND
        # it is, because synthesis may split the address decode over gates.
        is_id = full
        for name in address:
            is_id &= register_value(name) ^ full
        serve = register_value("u_regs.armed") & register_value("u_request_sync.stage1") & \
            (register_value("u_regs.acknowledge") ^ full)
        rst = register_value("u_rst_sync.stage1") ^ full
        read_id = is_id & serve & (rst ^ full) & (register_value("u_apb.write_held") ^ full)
        covering = [net for net in read_sources if simulator.value(net) & read_id == read_id]
        found = {(first, second) for index, first in enumerate(covering) for second in covering[index + 1:]
                 if simulator.value(first) & simulator.value(second) == read_id}
        read_pairs = found if read_pairs is None else read_pairs & found

        if simulator.value(rdata0_net) & read_id != read_id:
            fail("an ID read does not load 1 into rdata[0]")
        if simulator.value(rdata1_net) & read_id:
            fail("an ID read does not load 0 into rdata[1]")
        if biases and not fixed and (not read_id or not init_done or init_done == full):
            fail("the weighted vectors miss the cases of the change")

    for lane, cuts in enumerate(drops):
        usable = [cut for cut in cuts if cut.get("mode") and cut["taps"]]
        if not usable:
            fail(f"lane {lane}: no cut near the drop pulse register can take init_done")
        drops[lane] = usable[0]
    read_pairs = sorted(read_pairs)
    if not read_pairs:
        fail("no pair of nets gives the ID read")

    lines_above = []
    edits = []
    picks = []
    taken = set()

    def use(spare, connections, output_net, target, length):
        entry = spares[spare]
        for pin in entry["inputs"]:
            edits.append(("connect", spare, pin, connections[pin]))
        edits.append(("create_net", output_net))
        edits.append(("connect", spare, entry["output"], output_net))
        edits.append(("remove_tie", spare, entry["tie"]))
        taps = " ".join(f"{pin}={net}" for pin, net in connections.items())
        picks.append((spare, entry["island"], entry["master"], target, length, taps))

    # Drop pulses qualified by init_done
    for lane, cut in enumerate(drops):
        cell, pin = cut["load"]
        spare, length = pick(spares, cut["mode"] + "2", netlist.place(cell), taken)
        init_net = nearest_net(netlist, cut["taps"], spares[spare]["place"])
        new = f"rev_b_drop_pulse_{lane}"
        use(spare, {"A": cut["net"], "B": init_net}, new, f"{cell}/{pin}", length)
        edits.append(("connect", cell, pin, new))

    # ID read: clear bit 0 and set bit 1 as the read data load
    spare, length = pick(spares, "and2", netlist.place(rdata0), taken)
    place = spares[spare]["place"]
    first, second = min(read_pairs, key=lambda pair: net_distance(netlist, pair[0], place) +
                        net_distance(netlist, pair[1], place))
    use(spare, {"A": first, "B": second}, "rev_b_read_id", f"{rdata0}/D (read_id)", length)
    spare, length = pick(spares, "xor2", netlist.place(rdata0), taken)
    use(spare, {"A": rdata0_net, "B": "rev_b_read_id"}, "rev_b_rdata_0", f"{rdata0}/D", length)
    edits.append(("connect", rdata0, "D", "rev_b_rdata_0"))
    spare, length = pick(spares, "or2", netlist.place(rdata1), taken)
    use(spare, {"A": rdata1_net, "B": "rev_b_read_id"}, "rev_b_rdata_1", f"{rdata1}/D", length)
    edits.append(("connect", rdata1, "D", "rev_b_rdata_1"))

    for net in [cut["net"] for cut in drops] + [rdata0_net, rdata1_net]:
        if netlist.layers[net] > TOP_LAYER:
            lines_above.append(f"# {net} loses a pin and is wired on M{netlist.layers[net]}")
    Path(args.edits).write_text("".join("\t".join(edit) + "\n" for edit in edits))
    lines = ["# spare\tisland\tmaster\ttarget\tdistance_um\tinputs"]
    lines += [f"{s}\t{i}\t{m}\t{t}\t{d:.1f}\t{c}" for s, i, m, t, d, c in picks]
    for lane, cut in enumerate(drops):
        lines.append(f"# lane {lane}: cut at {cut['load'][0]}/{cut['load'][1]} by {cut['mode'].upper()}, "
                     f"init_done nets {' '.join(sorted(cut['taps']))}")
    lines.append(f"# ID read pairs: {' '.join('&'.join(pair) for pair in read_pairs)}")
    lines += lines_above
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
