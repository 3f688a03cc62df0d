# ==============================================================================
# rev_b_splice.py          Revision B wiring joined to the edited layout
# ==============================================================================

"""Takes the changed nets' wiring from the routing stage's scratch DEF into
the edited DEF: whole nets where they were routed again, and a branch's
wiring added to the tapped net that it hangs from."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"revision B splice: {message}")
    sys.exit(1)


def nets_section(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail("no NETS section")
    return match


def entries(body):
    """Each net's entry by its name, unescaped, as the DEF writes it."""
    found = {}
    for entry in re.split(r"^(?=\s*- )", body, flags=re.M):
        if entry.strip():
            name = entry.split()[1].replace("\\", "")
            found[name] = entry
    return found


def routing(entry):
    """The wiring statements of an entry, from ROUTED to the end."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", entry, re.S)
    if not match:
        fail(f"net {entry.split()[1]} has no wiring")
    return match.group(1)


def outside(wiring, anchor):
    """The branch's wiring without the pieces that lie on its anchor segment,
    where the router ran along the pin that stood for it."""
    layer, x1, y1, x2, y2 = anchor[0], *map(int, anchor[1:])
    kept = []
    for statement in re.split(r"\s+NEW\s+", wiring.strip()):
        words = statement.split()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
        if words[0] == layer and points:
            xs, ys = [], []
            for x, y in points:
                xs.append(int(x) if x != "*" else xs[-1])
                ys.append(int(y) if y != "*" else ys[-1])
            if rect:
                xs = [xs[0] + int(rect.group(1)), xs[0] + int(rect.group(3))]
                ys = [ys[0] + int(rect.group(2)), ys[0] + int(rect.group(4))]
            plain = len(points) == 2 or rect
            if plain and all(x1 <= x <= x2 for x in xs) and all(y1 <= y <= y2 for y in ys):
                continue
        kept.append(statement)
    if not kept:
        fail("a branch has no wiring off its anchor")
    return "\n      NEW ".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edited = Path(args.edited).read_text()
    section = nets_section(edited)
    own = entries(section.group(2))
    scratch = entries(nets_section(Path(args.scratch).read_text()).group(2))

    kinds = [line.split() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    branches = {}
    for line in Path(args.branches).read_text().splitlines():
        if line.strip():
            branch, net, *anchor = line.split()
            branches[branch] = (net, anchor)
    for kind, name in kinds:
        if name not in own:
            fail(f"net {name} is not in the edited DEF")
        if kind == "route":
            if "+ ROUTED" in own[name]:
                fail(f"net {name} still has its old wiring")
            own[name] = scratch[name]
            routing(own[name])
        elif kind == "branch":
            sources = [branch for branch, (net, _) in branches.items() if net == name]
            if len(sources) != 1:
                fail(f"net {name} has {len(sources)} branches")
            wiring = outside(routing(scratch[sources[0]]), branches[sources[0]][1])
            head = re.sub(r"\s*;\s*$", "", own[name])
            if not re.search(r"\+ ROUTED .*$", head, re.S) or re.search(r"\+ ROUTED .*\+ ", head, re.S):
                fail(f"net {name} does not end with its wiring")
            own[name] = f"{head}\n      NEW {wiring} ;\n"
        else:
            fail(f"unknown kind {kind}")

    body = "".join(own.values())
    out = edited[:section.start(2)] + body + edited[section.end(2):]
    Path(args.out).write_text(out)
    print(f"revision B splice: {len(kinds)} nets, {len(branches)} branches")


if __name__ == "__main__":
    main()
