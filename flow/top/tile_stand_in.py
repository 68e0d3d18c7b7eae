# Tile stand-in views

import argparse
import pathlib
import re

# Track grid of the top (M4 rows, M5 columns) and the tile's supply straps
M4_OFFSET = 0.012
M4_PITCH = 0.048
M5_OFFSET = 0.012
M5_PITCH = 0.048
PIN_SPACING_TRACKS = 4
PIN_DEPTH = 0.384
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.35

# Budget arcs at each corner, in ps: the tile's port budgets seen from outside
CORNERS = {
    "slow": {"voltage": 0.63, "temperature": 100, "setup": 430, "hold": 0,
             "clock_to_output": 430, "feedthrough": 60, "transition": 25},
    "fast": {"voltage": 0.77, "temperature": 25, "setup": 200, "hold": 10,
             "clock_to_output": 40, "feedthrough": 25, "transition": 12},
    "typical": {"voltage": 0.70, "temperature": 0, "setup": 300, "hold": 5,
                "clock_to_output": 200, "feedthrough": 40, "transition": 18},
}


def read_constants(path):
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", pathlib.Path(path).read_text()):
        constants[name] = eval(value, {}, dict(constants))
    return constants


def read_ports(path, constants):
    """Port list of the tile's module header, widths evaluated with the package's constants."""
    text = pathlib.Path(path).read_text()
    header = re.search(r"module\s+sic_tile\b.*?\((.*?)\);", text, re.S).group(1)
    header = re.sub(r"//[^\n]*", "", header)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)", header):
        width = 1
        if msb:
            width = eval(msb, {}, dict(constants)) - eval(lsb, {}, dict(constants)) + 1
        ports.append((name, direction, width))
    return ports


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]


def edge_heights(ports, height):
    """West pin heights from north to south: ring band, chain, scan."""
    inputs = {name: width for name, direction, width in ports if direction == "input"}
    groups = [
        ([n for n in inputs if n.startswith("ring_in")], height - 3.0),
        ([n for n in inputs if n.startswith("chain_in")], height * 0.55),
        ([n for n in inputs if n.startswith("scan")], height * 0.22),
    ]
    step = PIN_SPACING_TRACKS * M4_PITCH
    heights = {}
    for names, top in groups:
        y = on_track(top, M4_OFFSET, M4_PITCH)
        for name in names:
            for bit in bits(name, inputs[name]):
                heights[bit] = y
                y -= step
    return heights


def mate(name):
    return name.replace("_in", "_out", 1)


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def write_lef(ports, width, height, path):
    heights = edge_heights(ports, height)
    lines = [
        "# Stand-in for the hardened sic_tile, written by flow/top/tile_stand_in.py.",
        "# Planned outline and pin edges only; not a view of the tile.",
        "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
        "MACRO sic_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;",
    ]

    def pin(name, direction, layer, shape, use="SIGNAL"):
        lines.extend([f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                      "    PORT", f"      LAYER {layer} ;", f"        {shape}", "    END",
                      f"  END {name}"])

    half = 0.012
    for bit, y in heights.items():
        pin(bit, "INPUT", "M4", rect(0, y - half, PIN_DEPTH, y + half))
        pin(mate(bit), "OUTPUT", "M4", rect(width - PIN_DEPTH, y - half, width, y + half))

    middle = on_track(width / 2, M5_OFFSET, M5_PITCH)
    pin("clk", "INPUT", "M5", rect(middle - half, 0, middle + half, PIN_DEPTH))
    for index in range(4):
        x = middle + (index + 4) * PIN_SPACING_TRACKS * M5_PITCH
        pin(f"tile_id[{index}]", "INPUT", "M5", rect(x - half, 0, x + half, PIN_DEPTH))

    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    while y + STRAP_WIDTH < height:
        straps["VDD"].append(y)
        if y + STRAP_PITCH / 2 + STRAP_WIDTH < height:
            straps["VSS"].append(y + STRAP_PITCH / 2)
        y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M6 ;"])
        lines.extend(f"        {rect(0, y, width, y + STRAP_WIDTH)}" for y in straps[net])
        lines.extend(["    END", f"  END {net}"])

    # Obstruct the tile's own layers, leaving the pin strips and supply straps open
    lines.extend(["  OBS", "    LAYER M1 ;", f"      {rect(0, 0, width, height)}",
                  "    LAYER M2 ;", f"      {rect(0, 0, width, height)}",
                  "    LAYER M3 ;", f"      {rect(0, 0, width, height)}",
                  "    LAYER M4 ;", f"      {rect(PIN_DEPTH + 0.1, 0, width - PIN_DEPTH - 0.1, height)}",
                  "    LAYER M5 ;", f"      {rect(0, PIN_DEPTH + 0.1, width, height)}",
                  "    LAYER M6 ;"])
    edges = sorted(straps["VDD"] + straps["VSS"])
    bottom = 0.0
    for y in edges:
        if y - 0.1 > bottom:
            lines.append(f"      {rect(0, bottom, width, y - 0.1)}")
        bottom = y + STRAP_WIDTH + 0.1
    if bottom < height:
        lines.append(f"      {rect(0, bottom, width, height)}")
    lines.extend(["  END", "END sic_tile", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


def write_liberty(ports, width, height, corner, values, path):
    lines = [
        "/* Stand-in for the hardened sic_tile, written by flow/top/tile_stand_in.py. */",
        "/* Arcs are the tile's port budgets, not a timing model of the tile. */",
        f"library (sic_tile_{corner}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";", "  voltage_unit : \"1V\";", "  current_unit : \"1mA\";",
        "  leakage_power_unit : \"1pW\";", "  pulling_resistance_unit : \"1kohm\";",
        "  capacitive_load_unit (1,ff);",
        "  nom_process : 1;", f"  nom_temperature : {values['temperature']};",
        f"  nom_voltage : {values['voltage']};",
        "  slew_lower_threshold_pct_rise : 10;", "  slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10;", "  slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50;", "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
        "  default_max_transition : 320;",
    ]
    widths = sorted({width_ for _, _, width_ in ports if width_ > 1})
    for bus_width in widths:
        lines.extend([f"  type (bus_{bus_width}) {{", "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {bus_width};", f"    bit_from : {bus_width - 1};",
                      "    bit_to : 0;", "    downto : true;", "  }"])
    lines.extend(["  cell (sic_tile) {", f"    area : {width * height:.3f};",
                  "    interface_timing : true;"])

    def scalar(group, value):
        return [f"        {group} (scalar) {{ values (\"{value}\"); }}"]

    def constraint(kind, value):
        return ["      timing () {", "        related_pin : \"clk\";",
                f"        timing_type : {kind}_rising;",
                *scalar("rise_constraint", value), *scalar("fall_constraint", value), "      }"]

    def launch(related, kind, value):
        return ["      timing () {", f"        related_pin : \"{related}\";",
                f"        timing_type : {kind};",
                f"        timing_sense : {'non_unate' if kind == 'rising_edge' else 'positive_unate'};",
                *scalar("cell_rise", value), *scalar("cell_fall", value),
                *scalar("rise_transition", values["transition"]),
                *scalar("fall_transition", values["transition"]), "      }"]

    for name, direction, bus_width in ports:
        header = f"    bus ({name}) {{" if bus_width > 1 else f"    pin ({name}) {{"
        lines.append(header)
        if bus_width > 1:
            lines.append(f"      bus_type : bus_{bus_width};")
        lines.append(f"      direction : {direction};")
        if name == "clk":
            lines.extend(["      clock : true;", "      capacitance : 2.0;"])
        elif direction == "input":
            lines.append("      capacitance : 0.6;")
            if name != "tile_id" and name != "scan_en_in":
                lines.extend(constraint("setup", values["setup"]))
                lines.extend(constraint("hold", values["hold"]))
        else:
            lines.append("      max_capacitance : 40;")
            if name == "scan_en_out":
                lines.extend(launch("scan_en_in", "combinational", values["feedthrough"]))
            else:
                lines.extend(launch("clk", "rising_edge", values["clock_to_output"]))
        lines.append("    }")
    lines.extend(["  }", "}", ""])
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, help="sic_pkg.sv")
    parser.add_argument("--module", required=True, help="sic_tile.sv")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.module, read_constants(args.package))
    print(f"tile stand-in: {len(ports)} ports, outline {args.width} x {args.height} um")
    write_lef(ports, args.width, args.height, out / "sic_tile.lef")
    for corner, values in CORNERS.items():
        write_liberty(ports, args.width, args.height, corner, values, out / f"sic_tile_{corner}.lib")
    print(f"tile stand-in: wrote sic_tile.lef and Liberty for {', '.join(CORNERS)} in {out}")


if __name__ == "__main__":
    main()
