#!/usr/bin/env python3
"""Scan chain trace of a structural netlist"""

import argparse
import re
import sys

CHAINS = 8


class TraceError(Exception):
    pass


# Tokenize the netlist
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), position))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, position) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    # Instance, master and pin names drop the escape; net names keep it, so that
    # the escaped name \a[0] stays apart from bit 0 of the bus a
    def identifier(self, net=False):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "escaped":
            return value if net else value[1:]
        self.fail(f"expected a name, found '{value}'")

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier(net=True))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.aliases.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        _, kind = self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.identifier(net=True)
            if bits is not None:
                module.ranges[name] = bits
            if kind != "wire":
                module.direction[name] = kind.upper()
            if self.peek() == ",":
                self.take(",")
            else:
                break
        self.take(";")

    # An expression is a list of bit nets, most significant first. A bus name
    # is expanded once the module's declarations are known.
    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                else:
                    break
            self.take("}")
            return bits
        kind = self.tokens[self.index][0]
        if kind == "constant":
            _, value = self.take()
            return [("constant", value)]
        name = self.identifier(net=True)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [("bit", f"{name}[{index}]") for index in range(high, low + step, step)]
            self.take("]")
            return [("bit", f"{name}[{high}]")]
        return [("name", name)]

    def instance(self, module):
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        module.instances[name] = (master, pins)


# Nets and drivers of one module
class Netlist:
    def __init__(self, module, modules, directions):
        self.module = module
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.connections = {}
        self.pin_net = {}
        self.input_ports = {}

        for left, right in module.aliases:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise TraceError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        for name, (master, pins) in module.instances.items():
            for pin, expression in pins.items():
                nets = self.bits(expression)
                pin_bits = self.pin_bits(master, pin, len(nets))
                for pin_bit, net in zip(pin_bits, nets):
                    self.pin_net[(name, pin_bit)] = net

        for (name, pin_bit), net in self.pin_net.items():
            self.connections.setdefault(self.find(net), []).append((name, pin_bit))
        for port in module.ports:
            for bit in self.port_bits(port):
                if module.direction.get(port) == "INPUT":
                    self.input_ports[self.find(bit)] = bit

    def port_bits(self, port):
        if port in self.module.ranges:
            return [f"{port}[{index}]" for index in self.module.ranges[port]]
        return [port]

    def bits(self, expression):
        nets = []
        for kind, value in expression:
            if kind == "name" and value in self.module.ranges:
                nets.extend(f"{value}[{index}]" for index in self.module.ranges[value])
            else:
                nets.append(value if kind != "constant" else f"constant {value}")
        return nets

    def pin_bits(self, master, pin, width):
        if master in self.modules and pin not in self.modules[master].ranges:
            indices = None
        elif master in self.modules:
            indices = self.modules[master].ranges[pin]
        elif (master, pin) in self.directions:
            indices = None
        else:
            indices = sorted((int(key[1][len(pin) + 1:-1]) for key in self.directions
                              if key[0] == master and key[1].startswith(pin + "[")), reverse=True)
        if indices is None:
            if width != 1:
                raise TraceError(f"{self.module.name}: {master} pin {pin} has 1 bit, connected to {width}")
            return [pin]
        if len(indices) != width:
            raise TraceError(f"{self.module.name}: {master} pin {pin} has {len(indices)} bits, connected to {width}")
        return [f"{pin}[{index}]" for index in indices]

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def master(self, name):
        return self.module.instances[name][0]

    def net(self, name, pin):
        if (name, pin) not in self.pin_net:
            raise TraceError(f"{self.module.name}: {name} ({self.master(name)}) has no net on pin {pin}")
        return self.find(self.pin_net[(name, pin)])

    def direction(self, master, pin):
        if master in self.modules:
            port = pin.split("[")[0]
            if port in self.modules[master].direction:
                return self.modules[master].direction[port]
        if (master, pin) not in self.directions:
            raise TraceError(f"{self.module.name}: no direction known for {master} pin {pin}")
        return self.directions[(master, pin)]

    # The single driver of a net: ("port", bit), ("constant", value) or ("pin", instance, pin)
    def driver(self, net):
        net = self.find(net)
        drivers = []
        if net in self.input_ports:
            drivers.append(("port", self.input_ports[net]))
        if net.startswith("constant "):
            drivers.append(("constant", net.split()[1]))
        for name, pin in self.connections.get(net, []):
            if self.direction(self.master(name), pin) == "OUTPUT":
                drivers.append(("pin", name, pin))
        if len(drivers) != 1:
            raise TraceError(f"{self.module.name}: net {net} has {len(drivers)} drivers")
        return drivers[0]


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7_75t_\w+$", master) is not None


def is_inverter(master):
    return re.match(r"INV\w*_ASAP7_75t_\w+$", master) is not None


# Walk back from a net to an input port. The path runs from the port side and holds ("flop", name) and
# ("inverter", name) items, a flop inverting like an inverter since SDFH has only QN; a name is a tuple of
# hierarchy levels. segments maps a block's output pin to its own path and input pin.
def trace_back(netlist, net, segments, allow_flops):
    path = []
    seen = set()
    while True:
        driver = netlist.driver(net)
        if driver[0] == "port":
            path.reverse()
            return driver[1], path
        if driver[0] == "constant":
            raise TraceError(f"tied to constant {driver[1]}")
        _, name, pin = driver
        master = netlist.master(name)
        if name in seen:
            raise TraceError(f"loop through {name}")
        seen.add(name)
        if allow_flops and is_scan_flop(master) and pin == "QN":
            path.append(("flop", (name,)))
            net = netlist.net(name, "SI")
        elif is_buffer(master):
            net = netlist.net(name, "A")
        elif is_inverter(master):
            path.append(("inverter", (name,)))
            net = netlist.net(name, "A")
        elif (master, pin) in segments:
            inner_input, inner_path = segments[(master, pin)]
            seen.discard(name)
            path.append(("leave", (name, pin, net)))
            path.extend((kind, (name,) + item) for kind, item in reversed(inner_path) if kind != "leave")
            path.append(("enter", (name,)))
            net = netlist.net(name, inner_input)
        else:
            raise TraceError(f"runs through {name} ({master}) pin {pin}")


def chain_lengths_from_log(path, pattern):
    lengths = {}
    try:
        with open(path) as log:
            for line in log:
                match = re.match(pattern, line.strip())
                if not match:
                    continue
                chain, length = int(match.group(1)), int(match.group(2))
                if lengths.get(chain, length) != length:
                    raise TraceError(f"{path}: chain {chain} is stitched twice, with {lengths[chain]} and {length} flops")
                lengths[chain] = length
    except OSError as error:
        raise TraceError(f"cannot read stitch log {path}: {error}")
    if sorted(lengths) != list(range(CHAINS)):
        raise TraceError(f"{path}: found stitch lines for chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as pins:
            for number, line in enumerate(pins, 1):
                fields = line.split()
                if len(fields) != 3:
                    raise TraceError(f"{path}:{number}: cannot read '{line.strip()}'")
                directions[(fields[0], fields[1])] = fields[2]
    return directions


def display(name):
    return "/".join(name)


def inversions(path):
    return sum(1 for kind, _ in path if kind in ("flop", "inverter"))


def flops(path):
    return [item for kind, item in path if kind == "flop"]


# Each flop with its chain position from 1 and the inversion of its output against the chain's input
def positions(path):
    parity = 0
    position = 0
    for kind, item in path:
        if kind in ("flop", "inverter"):
            parity ^= 1
        if kind == "flop":
            position += 1
            yield position, parity, item


# The checks of one chain for the bench: each own flop's output, and each block's scan output at the
# position and inversion of the block's last flop in the chain
def checks(path):
    parity = 0
    position = 0
    for kind, item in path:
        if kind in ("flop", "inverter"):
            parity ^= 1
        if kind == "flop":
            position += 1
            if len(item) == 1:
                yield position, parity, f"{net_reference(item[0], True)}.QN"
        elif kind == "leave":
            yield position, parity, net_reference(item[2], False)


# A hierarchical name in SystemVerilog: an instance name or a net's name (escaped, a bus bit or plain)
def net_reference(name, instance):
    if instance or name.startswith("\\"):
        return "\\" + name.lstrip("\\") + " "
    return name


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the bench's view of them")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--pins", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", help="the hardened block whose chains the top passes through")
    parser.add_argument("--log", required=True, help="the stitch log of the top module")
    parser.add_argument("--tile-log", help="the stitch log of the block")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()
    if bool(arguments.tile) != bool(arguments.tile_log):
        raise TraceError("--tile and --tile-log go together")

    modules = {}
    for path in arguments.netlist:
        with open(path) as source:
            modules.update(Parser(source.read(), path).modules())
    directions = read_directions(arguments.pins)
    print(f"read modules {', '.join(sorted(modules))} from {' '.join(arguments.netlist)}")

    failures = []
    segments = {}
    levels = [arguments.tile, arguments.top] if arguments.tile else [arguments.top]
    for level in levels:
        if level not in modules:
            raise TraceError(f"no module {level} in the netlist")
        netlist = Netlist(modules[level], modules, directions)
        own_flops = {name for name, (master, _) in modules[level].instances.items() if is_scan_flop(master)}
        print(f"{level}: {len(modules[level].instances)} instances, {len(own_flops)} scan flops")

        # Trace each chain back from its scan output
        chains = {}
        for chain in range(CHAINS):
            try:
                start, path = trace_back(netlist, f"scan_out[{chain}]", segments, True)
            except TraceError as error:
                failures.append(f"{level} scan_out[{chain}]: {error}")
                continue
            if start != f"scan_in[{chain}]":
                failures.append(f"{level} scan_out[{chain}] traces back to {start}")
            chains[chain] = path
            segments[(level, f"scan_out[{chain}]")] = (start, path)

        # Follow the scan enable feedthrough of the block
        if "scan_en_out" in modules[level].direction:
            try:
                start, path = trace_back(netlist, "scan_en_out", {}, False)
                if start != "scan_en_in" or inversions(path):
                    failures.append(f"{level} scan_en_out comes from {start} through {inversions(path)} inverters")
                segments[(level, "scan_en_out")] = (start, [])
                print(f"{level}: scan_en_out follows {start} through buffers")
            except TraceError as error:
                failures.append(f"{level} scan_en_out: {error}")

        # Count each own scan flop on the chains
        count = dict.fromkeys(own_flops, 0)
        for path in chains.values():
            for item in flops(path):
                if len(item) == 1:
                    count[item[0]] += 1
        twice = sorted(name for name, number in count.items() if number > 1)
        missing = sorted(name for name, number in count.items() if number == 0)
        for name in twice:
            failures.append(f"{level} flop {name} is on {count[name]} chains")
        for name in missing:
            try:
                start, path = trace_back(netlist, netlist.net(name, "SI"), segments, True)
                where = f"its SI traces back through {len(flops(path))} flops to {start}"
            except TraceError as error:
                where = f"its SI {error}"
            failures.append(f"{level} flop {name} is on no chain: {where}")
        print(f"{level}: {len(own_flops) - len(missing)} of {len(own_flops)} scan flops on a chain, "
              f"{len(missing)} on none, {len(twice)} on more than one")

        # Check the scan enable at every scan flop and clock gate
        enable_port = "scan_en_in" if "scan_en_in" in modules[level].direction else "scan_en"
        wrong = 0
        for name, (master, _) in modules[level].instances.items():
            if not (is_scan_flop(master) or master.startswith("ICG")):
                continue
            try:
                start, path = trace_back(netlist, netlist.net(name, "SE"), segments, False)
                if start != enable_port or inversions(path):
                    failures.append(f"{level} {name} SE comes from {start} through {inversions(path)} inverters")
                    wrong += 1
            except TraceError as error:
                failures.append(f"{level} {name} SE {error}")
                wrong += 1
        print(f"{level}: scan enable from {enable_port} at every scan flop and clock gate: "
              f"{'yes' if not wrong else f'no, {wrong} pins'}")

        # Check the tile order of each chain at the top
        if arguments.tile and level == arguments.top:
            tiles = sorted(name for name, (master, _) in modules[level].instances.items() if master == arguments.tile)
            used = {}
            for chain, path in chains.items():
                order = [item[0] for kind, item in path if kind == "enter"]
                for name in order:
                    used[name] = used.get(name, 0) + 1
                indices = [int(re.search(r"\[(\d+)\]", name).group(1)) if re.search(r"\[(\d+)\]", name) else -1
                           for name in order]
                if indices != list(range(len(tiles))):
                    failures.append(f"{level} chain {chain} passes the tiles in the order {indices}")
            for name in tiles:
                try:
                    start, path = trace_back(netlist, netlist.net(name, "scan_en_in"), segments, False)
                    if start != enable_port or inversions(path):
                        failures.append(f"{level} {name} scan_en_in comes from {start} through {inversions(path)} inverters")
                except TraceError as error:
                    failures.append(f"{level} {name} scan_en_in {error}")
                if used.get(name, 0) != CHAINS:
                    failures.append(f"{level} {name} is on {used.get(name, 0)} of {CHAINS} chains")
            print(f"{level}: every chain passes the {len(tiles)} tiles once each, in index order: "
                  f"{'yes' if all(used.get(name, 0) == CHAINS for name in tiles) and len(chains) == CHAINS else 'no'}")

        # Compare the lengths with the stitcher's lines
        if level == arguments.tile:
            log_path = arguments.tile_log
            logged = chain_lengths_from_log(log_path, r"Scan chain (\d+): (\d+) flops")
        elif arguments.tile:
            log_path = arguments.log
            logged = chain_lengths_from_log(log_path, r"scan chain (\d+): (\d+) top flops")
        else:
            log_path = arguments.log
            logged = chain_lengths_from_log(log_path, r"Scan chain (\d+): (\d+) flops")
        print(f"{level}: chain  length  own flops  stitch log  inversions")
        for chain in range(CHAINS):
            if chain not in chains:
                print(f"{level}: {chain:5}  broken")
                continue
            path = chains[chain]
            own = sum(1 for item in flops(path) if len(item) == 1)
            print(f"{level}: {chain:5}  {len(flops(path)):6}  {own:9}  {logged[chain]:10}  {inversions(path):10}")
            if own != logged[chain]:
                failures.append(f"{level} chain {chain}: {own} own flops, the stitch log {log_path} says {logged[chain]}")

    # List the chains flop by flop
    top_chains = chains
    with open(arguments.report, "w") as report:
        report.write("chain position output_inversion flop\n")
        for chain, path in sorted(top_chains.items()):
            for position, parity, item in positions(path):
                report.write(f"{chain} {position} {parity} {display(item)}\n")
            report.write(f"# chain {chain}: {len(flops(path))} flops, {inversions(path)} inversions, "
                         f"scan_out[{chain}] inverted {inversions(path) % 2}\n")
        for failure in failures:
            report.write(f"error: {failure}\n")

    if failures:
        for failure in failures[:100]:
            print(f"error: {failure}")
        if len(failures) > 100:
            print(f"error: {len(failures) - 100} more, in {arguments.report}")
        print(f"SCAN TRACE FAIL: {len(failures)} errors")
        return 1

    # Write the bench's view: lengths, output inversion, the instance and a check of every flop
    top = modules[arguments.top]
    lengths = [len(flops(top_chains[chain])) for chain in range(CHAINS)]
    inverted = [inversions(top_chains[chain]) % 2 for chain in range(CHAINS)]
    with open(arguments.bench, "w") as bench:
        bench.write(f"// Generated by scripts/scan/scan_chains.py from {' '.join(arguments.netlist)}\n\n")
        bench.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain in range(CHAINS):
            bench.write(f"    {chain}: return {lengths[chain]};\n")
        bench.write("    default: return 0;\n  endcase\nendfunction\n\n")
        bench.write(f"localparam bit [{CHAINS - 1}:0] INVERTED = {CHAINS}'b{''.join(map(str, reversed(inverted)))};\n")
        bench.write(f"localparam int LONGEST = {max(lengths)};\n")
        bench.write(f"localparam int FLOPS = {sum(lengths)};\n\n")

        # Connect clocks and scan, and tie every other input low
        connections = []
        for port in top.ports:
            if port in ("clk", "axil_clk"):
                connections.append(f".{port}(clock)")
            elif port in ("scan_en", "scan_en_in"):
                connections.append(f".{port}(scan_en)")
            elif port in ("scan_in", "scan_out"):
                connections.append(f".{port}({port})")
            elif top.direction.get(port) == "INPUT":
                connections.append(f".{port}('0)")
            else:
                connections.append(f".{port}()")
        bench.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")

        count = 0
        bench.write("task automatic check_every_flop(input int shift);\n")
        for chain in range(CHAINS):
            for position, parity, reference in checks(top_chains[chain]):
                bench.write(f"  check_flop(shift, {chain}, {position}, {parity}, dut.{reference});\n")
                count += 1
        bench.write("endtask\n\n")
        bench.write(f"localparam int CHECKS = {count};\n")

    print(f"SCAN TRACE PASS: {CHAINS} chains, lengths {' '.join(map(str, lengths))}, "
          f"scan_out inverted {' '.join(map(str, inverted))}, listing in {arguments.report}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        sys.exit(1)
