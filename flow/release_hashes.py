#!/usr/bin/env python3
# ==============================================================================
# release_hashes.py        Rebuilt DEFs against a release's recorded hashes
# ==============================================================================

import argparse
import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", nargs="+", required=True,
                        help="recorded SHA-256 (or its leading digits), one per DEF")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    if len(args.expect) != len(args.defs):
        sys.exit(f"release hashes: {len(args.expect)} recorded, {len(args.defs)} DEFs")

    failed = 0
    for expected, path in zip(args.expect, args.defs):
        found = digest(path)
        if len(expected) < 16 or not found.startswith(expected.lower()):
            print(f"differs  {path}: {found}, recorded {expected}")
            failed += 1
        else:
            print(f"equal    {path}: {found}")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
