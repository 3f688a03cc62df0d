# ==============================================================================
# layout_data.py           Settings, LEF sizes and netlist readers
# ==============================================================================

import re
from pathlib import Path

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_settings(path):
    """The 'export NAME = VALUE' lines of the settings file, by lower-case name; numbers as floats."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if not match or line.lstrip().startswith("#"):
            continue
        value = match.group(2)
        values[match.group(1).lower()] = float(value) if NUMBER.match(value) else value
    return values


def cell_sizes(lef_dir):
    """Width and height of every macro in the kit's LEF files."""
    sizes = {}
    for lef in sorted(Path(lef_dir).glob("*.lef")):
        name = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(name, (float(words[1]), float(words[3])))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def netlist_instances(path):
    """(master, instance) for every cell of a flat structural netlist."""
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name):
    """The top-level unit of an instance: its first name level, without the index."""
    name = name.lstrip("\\")
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def netlist_ports(path):
    """Every port bit of the top module of a structural netlist, in declaration order."""
    bits = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    bits.append((name, direction))
                else:
                    step = 1 if int(low) <= int(high) else -1
                    bits += [(f"{name}[{i}]", direction) for i in range(int(low), int(high) + step, step)]
            elif line.startswith("endmodule"):
                break
    return bits
