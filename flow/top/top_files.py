# Top synthesis file list

import json
import pathlib
import re
import sys

# The tile enters the top's synthesis as a black box from its Liberty view. Its RTL is left out, because
# the front end would carry the tile's local parameters onto the black box instances.
BLACK_BOXES = {"sic_tile"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: top_files.py ROOT DESIGN_JSON")
    root = pathlib.Path(sys.argv[1])
    design = json.load(open(sys.argv[2]))

    declared = {}
    packages = []
    texts = {}
    for name in design["files"]:
        text = (root / name).read_text()
        texts[name] = text
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            declared[module] = name
        if re.search(r"^\s*package\s+\w+", text, re.M):
            packages.append(name)

    # Walk the hierarchy from the top, stopping at the black boxes
    needed = set()
    pending = [design["top"]]
    while pending:
        module = pending.pop()
        if module in needed or module in BLACK_BOXES or module not in declared:
            continue
        needed.add(module)
        for child in re.findall(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", texts[declared[module]], re.M):
            if child in declared:
                pending.append(child)

    files = packages + [name for name in design["files"]
                        if name not in packages and any(declared.get(m) == name for m in needed)]
    print(" ".join(str(root / name) for name in files))


if __name__ == "__main__":
    main()
