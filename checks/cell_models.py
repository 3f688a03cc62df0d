#!/usr/bin/env python3
# ==============================================================================
# cell_models.py           ASAP7 cell models renamed for each flavour
# ==============================================================================

import argparse
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
MODULE_NAME = re.compile(r"^module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models once for each flavour")
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--flavours", default="L SL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"cell models: files missing in {folder}: {missing or 'cell groups'}")

    # Primitives are repeated in several files; one copy of each is kept
    primitives = {}
    cells = []
    for path in sources:
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            name, body = match.group(1), match.group(0)
            if name in primitives and primitives[name] != body:
                sys.exit(f"cell models: primitive {name} differs between files")
            primitives.setdefault(name, body)
        cells.append(PRIMITIVE.sub("", text))
    cell_text = "\n".join(cells)

    names = MODULE_NAME.findall(cell_text)
    if len(names) != len(set(names)) or not names:
        sys.exit("cell models: a cell is defined twice or none is found")

    with open(args.out, "w") as out:
        out.write("\n\n".join(primitives.values()) + "\n\n")
        for flavour in args.flavours.split():
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cell_text) + "\n")
    print(f"cell models: {len(names)} cells for {args.flavours}, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
