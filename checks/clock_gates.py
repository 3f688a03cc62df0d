#!/usr/bin/env python3
# ==============================================================================
# clock_gates.py           Clock gates and gated flops per unit
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from layout_data import read_settings, unit_of  # noqa: E402

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
FANOUT_BINS = ((1, 4), (5, 8), (9, 12), (13, 16), (17, 32), (33, 10**6))
MACRO_CLOCKS = {"fakeram7_256x32": ("clk",), "fakeram_256x128": ("clk",), "fakeregfile_128x64": ("rclk", "wclk")}


def wrapper_of(name):
    """Hierarchy of the SRAM wrapper that holds a macro or a gate."""
    return name.rsplit(".", 2)[0] if name.endswith(".u_cell") else name.rsplit(".", 1)[0]


def read_cells(path):
    """Master, instance and pin-to-net map of every cell of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield master, name.lstrip("\\"), {pin: net.lstrip("\\") for pin, net in PIN.findall(pins)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    ungated = str(settings["ungated_registers"]).split()
    free_clock = str(settings["scan_apb_clock"])

    gates, flops, macro_pins = {}, [], []
    for master, name, pins in read_cells(args.netlist):
        if master.startswith("ICG"):
            gates[pins.get("GCLK")] = {"name": name, "clock": pins.get("CLK"), "flops": 0, "macros": []}
        elif re.match(r"^(DFF|SDF)", master):
            flops.append((name, pins.get("CLK")))
        elif master in MACRO_CLOCKS:
            macro_pins += [(f"{name}/{pin}", name, pins.get(pin)) for pin in MACRO_CLOCKS[master]]
    if not flops:
        sys.exit(f"clock gates: no flops found in {args.netlist}")

    # Tally
    units, problems = {}, []
    matched = {pattern: 0 for pattern in ungated}
    for name, clock in flops:
        unit = units.setdefault(unit_of(name), {"flops": 0, "gated": 0, "gates": set()})
        unit["flops"] += 1
        gate = gates.get(clock)
        if gate:
            unit["gated"] += 1
            unit["gates"].add(gate["name"])
            gate["flops"] += 1
        for pattern in ungated:
            if fnmatch.fnmatchcase(name, pattern.replace("/", ".")):
                matched[pattern] += 1
                if gate:
                    problems.append(f"{name} is on the ungated list but sits behind {gate['name']}")

    # Every SRAM clock pin sits behind a gate of its own wrapper, which
    # drives nothing else
    for pin, macro, clock in macro_pins:
        gate = gates.get(clock)
        if not gate:
            problems.append(f"SRAM clock pin {pin} is on no clock gate")
            continue
        gate["macros"].append(pin)
        if wrapper_of(gate["name"]) != wrapper_of(macro):
            problems.append(f"SRAM clock pin {pin} sits behind {gate['name']}, which is not its wrapper's")
    if not macro_pins:
        problems.append(f"no SRAM clock pin found in {args.netlist}")

    # Rules
    problems += [f"the ungated pattern {p} matches no flop" for p, count in matched.items() if not count]
    problems += [f"{g['name']} gates {free_clock}" for g in gates.values() if g["clock"] == free_clock]
    problems += [f"{g['name']} drives no flop and no SRAM" for g in gates.values() if not g["flops"] and not g["macros"]]
    problems += [f"{g['name']} drives {len(g['macros'])} SRAM clock pins and {g['flops']} flops"
                 for g in gates.values() if g["macros"] and (g["flops"] or len(g["macros"]) > 1)]
    problems += [f"SRAM clock gate {g['name']} is not on the free clock"
                 for g in gates.values() if g["macros"] and g["clock"] in gates]

    # Report
    lines = [f"{'unit':14s} {'flops':>8s} {'gated':>8s} {'share':>7s} {'gates':>7s}"]
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["flops"]):
        share = unit["gated"] / unit["flops"]
        lines.append(f"{name:14s} {unit['flops']:8d} {unit['gated']:8d} {100 * share:6.1f}% {len(unit['gates']):7d}")
    total = len(flops)
    gated = sum(u["gated"] for u in units.values())
    lines.append(f"{'total':14s} {total:8d} {gated:8d} {100 * gated / total:6.1f}% {len(gates):7d}")
    sram_gates = sum(bool(g["macros"]) for g in gates.values())
    lines.append(f"SRAM clock pins {len(macro_pins)}, each behind its wrapper's gate: {sram_gates} gates")
    lines += ["", "flops behind a gate   gates"]
    for low, high in FANOUT_BINS:
        count = sum(low <= g["flops"] <= high for g in gates.values() if not g["macros"])
        label = f"{low} to {high}" if high < 10**6 else f"{low} or more"
        lines.append(f"{label:21s} {count:5d}")
    lines.append("")
    lines += [f"FAIL  {problem}" for problem in problems[:20]]
    lines.append(f"clock gates: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
