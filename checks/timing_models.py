#!/usr/bin/env python3
# ==============================================================================
# timing_models.py         Liberty models against the block's port timing
# ==============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

# Interface groups, first match wins
GROUPS = [
    ("resets", r"rst_n$|apb_presetn$"),
    ("cmd_*", r"cmd_"),
    ("ack_*", r"ack_"),
    ("iss_*", r"iss_"),
    ("cpl_*", r"cpl_"),
    ("apb_*", r"apb_"),
    ("scan_*", r"scan_"),
]
KINDS = ("setup", "hold", "output", "insertion")
SKIPPED_ARCS = {"min_pulse_width", "minimum_period"}
SHOWN = 10


class Failure(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s"{}():;,]+)|([{}():;,])', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1) is not None:
            yield "value", match.group(1)
        elif match.group(2) is not None:
            yield "value", match.group(2)
        elif match.group(3) is not None:
            yield match.group(3), match.group(3)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"Liberty line {line} not understood")


def read_liberty(path):
    items = list(liberty_tokens(Path(path).read_text()))
    index = 0

    def take(kind=None):
        nonlocal index
        if index >= len(items):
            raise Failure("Liberty file ends inside a group")
        item = items[index]
        if kind and item[0] != kind:
            raise Failure(f"Liberty token '{item[1]}' where {kind} was expected")
        index += 1
        return item

    def statement():
        name = take("value")[1]
        head = take()[0]
        if head == ":":
            value = take("value")[1]
            if index < len(items) and items[index][0] == ";":
                take()
            return "attribute", name, value
        if head != "(":
            raise Failure(f"Liberty statement {name} not understood")
        args = []
        while items[index][0] != ")":
            item = take()
            if item[0] != ",":
                args.append(item[1])
        take(")")
        if index < len(items) and items[index][0] == "{":
            take("{")
            group = Group(name, args)
            while items[index][0] != "}":
                kind, *rest = statement()
                if kind == "group":
                    group.groups.append(rest[0])
                else:
                    group.attrs[rest[0]] = rest[1]
            take("}")
            return "group", group
        if index < len(items) and items[index][0] == ";":
            take()
        return "complex", name, args

    kind, *rest = statement()
    if kind != "group" or rest[0].kind != "library":
        raise Failure("the file holds no Liberty library")
    return rest[0]


def numbers(text):
    try:
        return [float(word) for word in text.replace("\\", "").split(",") if word.strip()]
    except ValueError:
        raise Failure(f"table values '{text[:40]}' are not numbers")


def between(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    low = max(0, min(len(axis) - 2, bisect.bisect_right(axis, value) - 1))
    return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])


def table_value(table, templates, point):
    """Value of a delay or constraint table at point, a dict by axis variable, linear between samples."""
    rows = table.attrs.get("values")
    if rows is None:
        raise Failure(f"{table.kind} table has no values")
    rows = [numbers(row) for row in (rows if isinstance(rows, list) else [rows])]
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return rows[0][0]
    template = templates.get(name)
    if template is None:
        raise Failure(f"table template {name} is not in the library")
    axes = []
    for number in (1, 2, 3):
        variable = template.attrs.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in point:
            raise Failure(f"table axis {variable} is not one that this check sets")
        index = table.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
        axes.append((numbers(index[0] if isinstance(index, list) else index), point[variable]))
    if len(axes) == 1:
        samples = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, part = between(*axes[0])
        return samples[low] + part * (samples[high] - samples[low])
    if len(axes) == 2:
        low1, high1, part1 = between(*axes[0])
        low2, high2, part2 = between(*axes[1])
        near = rows[low1][low2] + part2 * (rows[low1][high2] - rows[low1][low2])
        far = rows[high1][low2] + part2 * (rows[high1][high2] - rows[high1][low2])
        return near + part1 * (far - near)
    raise Failure(f"table of {len(axes)} axes in template {name}")


def model_pins(library):
    cells = library.sub("cell")
    if len(cells) != 1:
        raise Failure(f"the library holds {len(cells)} cells, not one")
    pins = {pin.args[0]: pin for pin in cells[0].sub("pin")}
    for bus in cells[0].sub("bus"):
        pins.update({pin.args[0]: pin for pin in bus.sub("pin")})
    return pins


# ------------------------------------------------------------------------------
# Block figures and constraints
# ------------------------------------------------------------------------------

def read_figures(path):
    """Figures by input slew: {"slews": [...], "period": {clock: (ps, port)}, SLEW: {section: {key: value}}}."""
    figures = {"slews": [], "period": {}}
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        section = words[0]
        seen.add(section)
        try:
            if section == "corner" and len(words) == 2:
                figures["corner"] = words[1]
            elif section == "period" and len(words) == 4:
                figures["period"][words[1]] = (float(words[2]), words[3])
            elif section == "slews" and len(words) > 1:
                figures["slews"] = [float(word) for word in words[1:]]
                for slew in figures["slews"]:
                    figures[slew] = {"slew": {}, "required": {}, "arrival": {}, "latency": {}}
            elif section in ("slew", "required", "arrival", "latency") and float(words[1]) in figures["slews"]:
                found = figures[float(words[1])][section]
                if section == "slew" and len(words) == 5:
                    found[words[2]] = {"rise": float(words[3]), "fall": float(words[4])}
                elif section == "latency" and len(words) == 6:
                    found[(words[2], words[3])] = (float(words[4]), float(words[5]))
                elif section in ("required", "arrival") and len(words) == 8:
                    found[tuple(words[2:6])] = tuple(None if value == "---" else float(value) for value in words[6:])
                else:
                    raise ValueError
            elif section == "end":
                figures["end"] = line
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"block figures line {number} not understood: {line}")
    missing = [section for section in ("corner", "period", "slews", "slew", "required", "arrival", "latency", "end")
               if section not in seen]
    if missing:
        raise Failure(f"block figures lack the sections {', '.join(missing)}")
    for slew in figures["slews"]:
        empty = [section for section, found in figures[slew].items() if not found]
        if empty:
            raise Failure(f"block figures at slew {slew:g} ps lack the sections {', '.join(empty)}")
    return figures


def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def names_in(text, kind):
    found = []
    for match in re.finditer(rf"\[get_{kind} \{{([^}}]*)\}}\]|\[get_{kind} ([^\]\s]+)\]", text):
        found += (match.group(1) or match.group(2)).split()
    return found


def read_constraints(path):
    constraints = {"load": {}, "input_clocks": {}, "output_clocks": {}, "constant": {},
                   "exception_ports": {}, "exception_clocks": set()}
    for command in sdc_commands(path):
        word = command.split()[0]
        if word == "set_load":
            value = re.search(r"\s(-?[\d.]+)\s+\[get_ports", command)
            if not value:
                raise Failure(f"set_load not understood: {command[:80]}")
            for port in names_in(command, "ports"):
                constraints["load"][port] = float(value.group(1))
        elif word in ("set_input_delay", "set_output_delay"):
            clocks = names_in(command, "clocks")
            key = "input_clocks" if word == "set_input_delay" else "output_clocks"
            for port in names_in(command, "ports"):
                constraints[key].setdefault(port, set()).update(clocks)
        elif word == "set_case_analysis":
            for port in names_in(command, "ports"):
                constraints["constant"][port] = command.split()[1]
        elif word in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            parts = re.split(r"\s(-(?:rise_|fall_)?(?:from|to|through))\s", command)
            ends = {"from": [], "to": [], "through": []}
            for option, body in zip(parts[1::2], parts[2::2]):
                side = option.split("_")[-1].lstrip("-")
                ends[side].append(body)
            # Command, options and value, without the object lists
            bare = re.sub(r"\s-(?:rise_|fall_)?(?:from|to|through)\s+\[.*\]", "", command).split()
            bare = " ".join(bare[:1] + [word for word in bare[1:] if not word.startswith("[")])
            for port in {port for body in parts[2::2] for port in names_in(body, "ports")}:
                constraints["exception_ports"].setdefault(port, []).append(bare)
            launch = [clock for body in ends["from"] for clock in names_in(body, "clocks")]
            capture = [clock for body in ends["to"] for clock in names_in(body, "clocks")]
            constraints["exception_clocks"].update((a, b) for a in launch for b in capture)
    return constraints


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(args):
    library = read_liberty(args.model)
    name = library.args[0] if library.args else ""
    if name != f"{args.design}_{args.mode}_{args.corner}":
        raise Failure(f"library {name} is not the {args.mode} model at {args.corner}")
    templates = {template.args[0]: template for template in library.sub("lu_table_template")}
    pins = model_pins(library)
    figures = read_figures(args.block)
    if figures["corner"] != args.corner:
        raise Failure(f"block figures are of corner {figures['corner']}, not {args.corner}")
    constraints = read_constraints(args.sdc)

    clock_of_port = {port: clock for clock, (_, port) in figures["period"].items()}
    faults, exceptions = [], []
    rows = {}       # (kind, group, clock, side) -> [(difference, port, data, slew, model, block)]
    compared = set()

    def exception_of(port, clock):
        if port in constraints["exception_ports"]:
            return "; ".join(constraints["exception_ports"][port])
        for launch in constraints["input_clocks"].get(port, set()) | constraints["output_clocks"].get(port, set()):
            if launch != clock and ((launch, clock) in constraints["exception_clocks"]
                                    or (clock, launch) in constraints["exception_clocks"]):
                return f"crossing between {launch} and {clock}"
        return None

    def record(kind, group, port, clock, side, data, slew, model, block):
        compared.add((kind, port, clock, side, data, slew))
        why = exception_of(port, clock) if kind != "insertion" else None
        entry = (model - block, port, data, slew, model, block)
        if why:
            exceptions.append((kind, port, clock, data, slew, model, block, why))
        else:
            rows.setdefault((kind, group, clock, side), []).append(entry)

    for slew in figures["slews"]:
        block = figures[slew]

        def port_slew(port, data):
            value = block["slew"].get(port, {}).get(data)
            if value is None:
                raise Failure(f"block figures give no slew at {port}")
            return value

        for port, pin in sorted(pins.items()):
            if port in constraints["constant"]:
                continue
            for timing in pin.sub("timing"):
                kind = timing.attrs.get("timing_type", "combinational")
                related = timing.attrs.get("related_pin", port)
                clock = clock_of_port.get(related)
                if kind in SKIPPED_ARCS:
                    continue
                if clock is None:
                    faults.append(f"{port} {kind} arc is related to {related}, which is the source of no clock")
                    continue
                clock_slew = port_slew(related, "rise")

                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    side = "early" if kind.startswith("min") else "late"
                    for data in ("rise", "fall"):
                        table = timing.sub(f"cell_{data}")
                        times = block["latency"].get((clock, data))
                        if not table or times is None:
                            faults.append(f"{kind} of {port} {data} is missing in the model or the block")
                            continue
                        model = table_value(table[0], templates, {"input_net_transition": port_slew(port, data)})
                        record("insertion", port, port, clock, side, data, slew, model,
                               times[0 if side == "early" else 1])

                elif kind in ("setup_rising", "hold_rising"):
                    check = kind.split("_")[0]
                    period = figures["period"][clock][0]
                    for data in ("rise", "fall"):
                        table = timing.sub(f"{data}_constraint")
                        if not table:
                            continue
                        model = table_value(table[0], templates, {"related_pin_transition": clock_slew,
                                                                  "constrained_pin_transition": port_slew(port, data)})
                        times = block["required"].get((port, clock, "rise", data), (None, None))
                        value = times[1] if check == "setup" else times[0]
                        if value is None:
                            faults.append(f"model has {check} at {port} {data} to {clock}, which the block does not time")
                            continue
                        record(check, group_of(port), port, clock, "", data, slew, model,
                               period - value if check == "setup" else value)

                elif kind == "rising_edge":
                    side = "early" if "sdf_cond" in timing.attrs else "late"
                    load = constraints["load"].get(port)
                    if load is None:
                        faults.append(f"the constraints set no load on {port}")
                        continue
                    for data in ("rise", "fall"):
                        table = timing.sub(f"cell_{data}")
                        if not table:
                            continue
                        # The output pin's own capacitance is the block's wire to
                        # the port, which the top counts into the net's load
                        own = float(pin.attrs.get(f"{data}_capacitance", pin.attrs.get("capacitance", 0.0)))
                        model = table_value(table[0], templates, {"input_net_transition": clock_slew,
                                                                  "total_output_net_capacitance": load + own})
                        times = block["arrival"].get((port, clock, "rise", data), (None, None))
                        value = times[0 if side == "early" else 1]
                        if value is None:
                            faults.append(f"model has clock to output at {port} {data} from {clock}, "
                                          "which the block does not time")
                            continue
                        record("output", group_of(port), port, clock, side, data, slew, model, value)

                else:
                    faults.append(f"{port} has a {kind} arc from {related}, which this check does not compare")

        # Block figures without a model arc
        for (port, clock, edge, data), (early, late) in sorted(block["required"].items()):
            if port in constraints["constant"]:
                continue
            for check, value in (("setup", late), ("hold", early)):
                if value is not None and (check, port, clock, "", data, slew) not in compared:
                    faults.append(f"block times {check} at {port} {data} to {clock} {edge}, which the model lacks")
        for (port, clock, edge, data), (early, late) in sorted(block["arrival"].items()):
            for side, value in (("early", early), ("late", late)):
                if value is not None and ("output", port, clock, side, data, slew) not in compared:
                    faults.append(f"block has clock to output at {port} {data} from {clock} {edge} ({side}), "
                                  "which the model lacks")
        for clock, data in block["latency"]:
            for side in ("early", "late"):
                if ("insertion", figures["period"][clock][1], clock, side, data, slew) not in compared:
                    faults.append(f"model has no {side} clock tree path of {clock} {data}")

    # Sections and groups
    for kind in KINDS:
        if not any(key[0] == kind for key in rows) and not any(entry[0] == kind for entry in exceptions):
            faults.append(f"no {kind} figure was compared")
    for kind, groups in (("setup", args.setup_groups), ("hold", args.hold_groups), ("output", args.output_groups)):
        for group in groups.split():
            if not any(key[:2] == (kind, group) for key in rows) \
                    and not any(entry[0] == kind and group_of(entry[1]) == group for entry in exceptions):
                faults.append(f"group {group} has no {kind} figure")

    return rows, exceptions, faults, constraints, figures


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(args, rows, exceptions, faults, constraints, figures):
    slews = " and ".join(f"{slew:g}" for slew in figures["slews"])
    tolerances = ", ".join(f"{kind} {args.tolerance[kind]:g}" for kind in KINDS)
    lines = [
        f"Timing model {Path(args.model).name} against the block, {args.mode} at {args.corner}",
        f"Block figures {Path(args.block).name}, constraints {Path(args.sdc).name}",
        f"Every figure at input slews of {slews} ps on data and clock ports, outputs at the constraints' loads;",
        "times in ps, difference is model less block, worst of all arcs and slews;",
        f"tolerances in ps: {tolerances}",
        "",
        f"{'check':<10} {'group':<8} {'clock':<9} {'side':<6} {'count':>5} {'model':>9} {'block':>9} "
        f"{'worst':>7}  at",
    ]
    over = []
    for kind in KINDS:
        for key in sorted(key for key in rows if key[0] == kind):
            entries = rows[key]
            worst = max(entries, key=lambda entry: abs(entry[0]))
            difference, port, data, slew, model, block = worst
            lines.append(f"{kind:<10} {key[1]:<8} {key[2]:<9} {key[3] or '-':<6} {len(entries):>5} "
                         f"{model:>9.2f} {block:>9.2f} {difference:>+7.2f}  {port} {data}, slew {slew:g}")
            over += [(key, entry) for entry in entries if abs(entry[0]) > args.tolerance[kind]]
    for key, (difference, port, data, slew, model, block) in sorted(over, key=lambda item: -abs(item[1][0]))[:SHOWN]:
        side = f" {key[3]}" if key[3] else ""
        faults.append(f"{key[0]}{side} at {port} {data} from {key[2]}, slew {slew:g}: model {model:.2f}, "
                      f"block {block:.2f}, {difference:+.2f} ps is outside {args.tolerance[key[0]]:g} ps")
    if len(over) > SHOWN:
        faults.append(f"{len(over) - SHOWN} more figures are outside the tolerance")

    lines += ["", "Ports under exceptions that the model leaves out, not held to the tolerance"]
    lines.append("(setup as the latest arrival after the clock edge at the port, period less setup):")
    if exceptions:
        for kind, port, clock, data, slew, model, block, why in sorted(exceptions):
            if kind == "setup":
                period = figures["period"][clock][0]
                model, block = period - model, period - block
            lines.append(f"  {kind:<7} {port:<12} {data:<4} {clock:<9} slew {slew:<4g} model {model:>9.2f} "
                         f"block {block:>9.2f} ({model - block:+.2f}), {why}")
    else:
        lines.append("  none")
    constant = " ".join(f"{port}={value}" for port, value in sorted(constraints["constant"].items()))
    lines.append(f"Ports held constant in this mode, not compared: {constant or 'none'}")
    lines.append("")
    lines += [f"FAIL  {fault}" for fault in faults]
    lines.append("timing models: FAIL" if faults else "timing models: pass")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--block", required=True, help="figures written by timing_models.tcl")
    parser.add_argument("--sdc", required=True, help="the mode's constraints as the block was timed")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", action="append", required=True, help="KIND=PS, for every kind of figure")
    parser.add_argument("--setup-groups", required=True)
    parser.add_argument("--hold-groups", required=True)
    parser.add_argument("--output-groups", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        tolerance = dict(item.split("=", 1) for item in args.tolerance)
        if sorted(tolerance) != sorted(KINDS):
            raise Failure(f"tolerances are given for {', '.join(sorted(tolerance))}, not for {', '.join(KINDS)}")
        args.tolerance = {kind: float(value) for kind, value in tolerance.items()}
        for path in (args.model, args.block, args.sdc):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        lines = report(args, *compare(args))
    except (Failure, OSError, ValueError, IndexError) as error:
        lines = [f"FAIL  {error}", "timing models: FAIL"]
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    if lines[-1] != "timing models: pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
