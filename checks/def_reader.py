# ==============================================================================
# def_reader.py            Placed DEF and cell LEF readers for the checks
# ==============================================================================

import re
from pathlib import Path


class Layout:
    """Die, rows, components, pins, nets, blockages and supply wires of a DEF."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.rows = [(float(y) / self.dbu) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)]
        self.components = {}
        for entry in section(text, "COMPONENTS"):
            words = entry.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            self.components[words[1]] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        self.pins = {}
        for entry in section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\w+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            net = re.search(r"\+ NET (\S+)", entry)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(1)) / self.dbu if placed else None,
                "y": int(placed.group(2)) / self.dbu if placed else None,
                "net": net.group(1) if net else None,
                "special": "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry,
            }
        self.nets = {}
        for entry in section(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        self.blockages = []
        for entry in section(text, "BLOCKAGES"):
            layer = re.search(r"LAYER (\w+)", entry)
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                self.blockages.append((layer.group(1) if layer else "PLACEMENT",
                                       tuple(int(v) / self.dbu for v in box)))
        self.supply_wires = []
        for entry in section(text, "SPECIALNETS"):
            for layer, width, coords in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) [^(]*((?:\( [-\d* ]+ \)\s*)+)", entry):
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", coords)
                self.supply_wires.append((layer, int(width) / self.dbu, points))


def section(text, name):
    """The entries of a DEF section, one string each."""
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def lef_masters(lef_dir):
    """Size, class and pin directions of every LEF macro of the kit."""
    masters = {}
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        name, pin = None, None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters.setdefault(name, {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}})
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["use"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters
