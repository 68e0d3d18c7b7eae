# Tile area and power by unit

import collections
import csv
import glob
import os
import re
import sys

UNITS = [
    ("vectoring rotator", ["u_vectoring"]),
    ("rotation unit", ["u_phase", "u_givens", "u_back"]),
    ("gain correction and forgetting", ["u_givens.u_gain", "u_scaling"]),
    ("row state", ["u_state"]),
    ("ring and chain registers", ["u_ring", "u_chain_input", "u_chain_output"]),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def fail(message):
    print(f"BREAKDOWN FAIL: {message}")
    sys.exit(1)


def unit_of_name(name):
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + "."):
                if best is None or len(prefix) > len(best[1]):
                    best = (unit, prefix)
    return best[0] if best else "control"


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    if not areas:
        fail("no cell sizes in the LEF files")
    return areas


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ports))
        cells[name] = (master, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    if not cells:
        fail(f"no cell instances read from {path}")
    return cells


def kind_of(master):
    if re.match(r"^(DFF|SDF)", master):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


def main():
    if len(sys.argv) != 4:
        fail("usage: tile_breakdown.py NETLIST INSTANCES_TSV LEF_GLOB")
    netlist_path, power_path, lef_glob = sys.argv[1:]
    for path in (netlist_path, power_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    areas = read_areas(sorted(glob.glob(lef_glob)))
    print(f"breakdown: {len(areas)} cell sizes from {lef_glob}")
    cells = read_netlist(netlist_path)
    print(f"breakdown: {len(cells)} instances in {netlist_path}")

    # Read the power of each instance
    power = {}
    with open(power_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                power[row["instance"]] = [float(row[key]) for key in
                                          ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (KeyError, ValueError):
                fail(f"unparsed power row {row}")
    print(f"breakdown: {len(power)} instances in {power_path}")

    # Find the sinks of each net
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append(name)

    # Give each cell a unit
    # Flops and clock gates keep their hierarchical names. Other cells take the
    # unit that most of their loads belong to, and clock buffers go to the tree.
    unit = {}
    for name, (master, pins) in cells.items():
        if kind_of(master) != "logic":
            unit[name] = unit_of_name(name)
        elif name.startswith("clk_"):
            unit[name] = "clock tree"

    sys.setrecursionlimit(100000)

    def resolve(name):
        if name in unit:
            return unit[name]
        unit[name] = None
        votes = collections.Counter()
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load in sinks.get(net, []):
                load_unit = resolve(load)
                if load_unit:
                    votes[load_unit] += 1
        unit[name] = votes.most_common(1)[0][0] if votes else "control"
        return unit[name]

    for name in cells:
        resolve(name)

    # Sum area and power
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_function = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0])
    missing = 0
    for name, (master, pins) in cells.items():
        if PHYSICAL.match(master):
            continue
        if master not in areas:
            fail(f"no size for {master}")
        area = areas[master]
        watts = power.get(name)
        if watts is None:
            missing += 1
            watts = [0.0] * 4
        entry = by_unit[unit[name]]
        entry[0] += 1
        entry[1] += area
        entry[2] += watts[3]
        entry[3] += watts[2]
        match = re.match(r"^([A-Z]+[A-Z0-9]*?\d?)(x\w+|xp\w+)_ASAP7_75t_(\w+)$", master)
        if not match:
            fail(f"unparsed cell name {master}")
        function = re.sub(r"^(DFFHQN|SDFH|SDFL|DFFHQ)$", r"\1", match.group(1))
        drive = match.group(2)
        key = f"{function} {drive}"
        by_function[key][0] += 1
        by_function[key][1] += area
        by_function[key][2] += watts[3]
        group = {"flop": "sequential", "gate": "clock"}.get(kind_of(master), "combinational")
        if unit[name] == "clock tree":
            group = "clock"
        by_group[group][0] += 1
        by_group[group][1] += area
        by_group[group][2] += watts[3] - watts[2]
        by_group["leakage"][2] += watts[2]
    if missing > len(cells) // 100:
        fail(f"{missing} instances have no power")
    print(f"breakdown: {missing} instances without a power row")

    total_area = sum(entry[1] for entry in by_unit.values())
    total_power = sum(entry[2] for entry in by_unit.values())

    def table(title, rows, header):
        print()
        print(title)
        print("  ".join(header))
        for row in rows:
            print("  ".join(row))

    table("by unit", [
        [name, str(entry[0]), f"{entry[1]:.1f}", f"{100 * entry[1] / total_area:.1f}%",
         f"{entry[2] * 1e3:.3f}", f"{100 * entry[2] / total_power:.1f}%"]
        for name, entry in sorted(by_unit.items(), key=lambda item: -item[1][1])],
        ["unit", "cells", "area_um2", "area_share", "power_mw", "power_share"])
    table("by function and drive (largest 20 by area)", [
        [key, str(entry[0]), f"{entry[1]:.1f}", f"{100 * entry[1] / total_area:.1f}%", f"{entry[2] * 1e3:.3f}"]
        for key, entry in sorted(by_function.items(), key=lambda item: -item[1][1])[:20]],
        ["cell", "count", "area_um2", "area_share", "power_mw"])
    table("by power group", [
        [key, str(entry[0]), f"{entry[1]:.1f}", f"{entry[2] * 1e3:.3f}"]
        for key, entry in by_group.items()],
        ["group", "cells", "area_um2", "power_mw"])
    print()
    print(f"BREAKDOWN total {total_area:.1f} um2 {total_power * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
