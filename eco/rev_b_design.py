#!/usr/bin/env python3
# ==============================================================================
# rev_b_design.py          Design description of revision B
# ==============================================================================

import argparse
import json
import sys

PATCHED_FOLDERS = ("rtl/", "tb/", "model/", "sim/")
RELEASE_RUN = "+test=resets"
REVISION_RUN = "+test=clear"


def moved(value, prefix):
    if isinstance(value, str):
        return prefix + value if value.startswith(PATCHED_FOLDERS) else value
    if isinstance(value, list):
        return [moved(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design JSON of the release")
    parser.add_argument("sources", help="folder of the patched copy")
    parser.add_argument("out", help="design JSON of the revision")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.sources.rstrip("/") + "/"

    # Paths into the patched folders
    for key in ("files", "inc", "spec", "model", "flow"):
        if key in design:
            design[key] = moved(design[key], prefix)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = moved(bench[key], prefix)

    # The clear run does all that the resets run does, so it takes its place
    runs = bench["plusargs"]
    if runs.count(RELEASE_RUN) != 1 or REVISION_RUN in runs:
        sys.exit(f"{args.design}: bench.plusargs must hold '{RELEASE_RUN}' once and not '{REVISION_RUN}', "
                 f"it holds {runs}")
    runs[runs.index(RELEASE_RUN)] = REVISION_RUN

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
