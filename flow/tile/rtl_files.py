#!/usr/bin/env python3
"""Tile RTL files"""
import json
import pathlib
import re
import sys

# Take the design's file list once it exists
root = pathlib.Path(sys.argv[1]).resolve()
design = root / "designs" / "sic_tile.json"
if design.exists():
    print(" ".join(str(root / name) for name in json.loads(design.read_text())["files"]))
    sys.exit(0)

# Follow module instances from the top, one module per file
instance = re.compile(r"^\s*(sic_\w+)\s+(?:#\s*\(|\w+\s*\()", re.MULTILINE)
files = [root / "rtl" / "sic_pkg.sv"]
pending = ["sic_tile"]
seen = set()
while pending:
    module = pending.pop()
    if module in seen:
        continue
    seen.add(module)
    path = root / "rtl" / f"{module}.sv"
    if not path.exists():
        sys.exit(f"rtl_files: no file for module {module}")
    files.append(path)
    pending.extend(instance.findall(path.read_text()))
print(" ".join(str(path) for path in files))
