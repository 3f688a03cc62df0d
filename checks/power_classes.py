#!/usr/bin/env python3
# ==============================================================================
# power_classes.py         Sign-off's power at the workload, by class
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MACROS = ("fakeram7_256x32", "fakeregfile_128x64", "fakeram_256x128")
CLOCK_PINS = ("clk", "rclk", "wclk")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
CLOCK_PIN_POWER = re.compile(r"pin\((\w+)\)\s*\{(.*?)\n    \}", re.S)
VALUES = re.compile(r'(rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\("([^"]+)"\)', re.S)


def fail(text):
    sys.exit(f"power classes: {text}")


def clock_pin_energy(lib_path):
    """Energy in pJ of one rise and one fall at each clock pin of a macro view."""
    text = Path(lib_path).read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
    if not cell:
        fail(f"{lib_path} holds no cell")
    energies = {}
    for pin, body in CLOCK_PIN_POWER.findall(text):
        if pin not in CLOCK_PINS or "clock : true" not in body:
            continue
        found = {edge: [float(value) for value in values.split(",")] for edge, values in VALUES.findall(body)}
        if set(found) != {"rise", "fall"} or any(len(set(v)) != 1 for v in found.values()):
            fail(f"{lib_path} pin {pin}: clock pin energy is not one flat rise and fall table")
        energies[pin] = (found["rise"][0], found["fall"][0])
    if not energies:
        fail(f"{lib_path} has no clock pin with internal power")
    return cell.group(1), energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run that measured power")
    parser.add_argument("--period-ns", type=float, required=True, help="period of clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.signoff)
    table, activity = folder / "power" / "instances.tsv", folder / "activity" / "activity.tcl"
    report = folder / "report.json"
    for path in (table, activity, report):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report.read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report} has no figure power_mw")

    # Clock pin energy of each macro view, and the rate of each macro clock pin
    energy = dict(clock_pin_energy(lib) for lib in sorted((folder / "power").glob("macro*.lib")))
    rates = {}
    for line in activity.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            if name.rsplit(".", 1)[-1] in CLOCK_PINS:
                rates[name] = float(match.group(2))

    classes = dict.fromkeys(("macro clock pins", "other macro pins", "macro leakage", "stated macro power",
                             "clock tree", "clock gates", "flops", "combinational logic", "cell leakage"), 0.0)
    macro_count, clock_pins, pin_rows = 0, 0, []
    for number, line in enumerate(table.read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table} line {number}: {len(fields)} fields")
        name, cell = fields[0], fields[1]
        internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
        if cell in MACROS:
            macro_count += 1
            if cell not in energy:
                fail(f"no view of {cell} among the macro libraries")
            pins = 0.0
            for pin, (rise, fall) in energy[cell].items():
                key = f"{name}.{pin}"
                if key not in rates:
                    fail(f"no activity for {key}")
                pins += rates[key] / 2 * (rise + fall) * 1e-12 * 1e3
                pin_rows.append((key, rates[key] / 2))
                clock_pins += 1
            classes["macro clock pins"] += pins
            classes["other macro pins"] += internal + switching - pins
            classes["macro leakage"] += leakage
            continue
        if cell.startswith("ICG"):
            kind = "clock gates"
        elif re.match(r"(DFF|SDF|DHL|DLL)", cell):
            kind = "flops"
        elif name.startswith(("clkbuf_", "clkload")):
            kind = "clock tree"
        else:
            kind = "combinational logic"
        classes[kind] += internal + switching
        classes["cell leakage"] += leakage

    measured = sum(classes.values())
    classes["stated macro power"] = figures["power_mw"] - measured
    if macro_count != 22 or clock_pins != 26:
        fail(f"{macro_count} macros and {clock_pins} macro clock pins, the block has 22 and 26")

    lines = [f"Power at the workload by class, from sign-off run {folder.name} (power_mw {figures['power_mw']:.2f}),",
             "written by checks/power_classes.py", "",
             f"{'class':24s} {'mW':>8s} {'share':>7s}"]
    for kind, value in sorted(classes.items(), key=lambda item: -item[1]):
        lines.append(f"{kind:24s} {value:8.2f} {100 * value / figures['power_mw']:6.1f}%")
    lines.append(f"{'total':24s} {figures['power_mw']:8.2f}")
    lines += ["", "Rising edges per second at each macro clock pin, and the share of the clock's"]
    period = 1e9 / args.period_ns
    for key, edges in sorted(pin_rows):
        lines.append(f"{key:44s} {edges:12.4g} {100 * edges / period:6.1f}%")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
