#!/usr/bin/env python3
# ==============================================================================
# netlist_without_scan.py  Copy of a netlist with scan_out made internal
# ==============================================================================

# The RTL ties scan_out low and the chains drive it only in the layout, so the
# functional comparison leaves the port out on both sides

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or "scan_out" not in header.group(1):
        sys.exit(f"netlist without scan: no scan_out port in {source}")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit(f"netlist without scan: no scan_out declaration in {source}")
    Path(target).write_text(text)


if __name__ == "__main__":
    main()
