#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py: scan chain lengths and polarity from netlists
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))",
    re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DIRECTIONS = ("input", "output", "inout")
SPARE_PREFIX = "spare_"


class TraceError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.drivers = {}
        self.loads = {}
        self.port_bits = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bit_numbers(self, name):
        if name not in self.ranges:
            return [None]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, word, number, mark = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            # An escaped name that is also a plain name is the same object.
            yield ("name", escaped if SIMPLE_NAME.fullmatch(escaped) else "\\" + escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        elif mark is not None:
            yield ("mark", mark)


class Reader:
    def __init__(self, text, source):
        self.stream = tokens(text)
        self.source = source
        self.current = next(self.stream, None)

    def peek(self):
        return self.current

    def take(self, kind=None, value=None):
        token = self.current
        if token is None:
            raise TraceError(f"{self.source}: unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise TraceError(f"{self.source}: expected {value or kind}, found {token[1]}")
        self.current = next(self.stream, None)
        return token[1]

    def accept(self, value):
        if self.current is not None and self.current[1] == value and self.current[0] == "mark":
            self.current = next(self.stream, None)
            return True
        return False

    def until(self, value):
        while not self.accept(value):
            self.take()


def constant_bits(literal):
    width = literal.split("'")[0] if "'" in literal else ""
    if not width:
        raise TraceError(f"unsized constant {literal} in a connection")
    return ["'" + literal] * int(width)


def read_expression(reader, module):
    if reader.accept("{"):
        bits = []
        while True:
            if reader.peek()[0] == "number" and "'" not in reader.peek()[1]:
                count = int(reader.take())
                reader.take("mark", "{")
                inner = []
                while True:
                    inner += read_expression(reader, module)
                    if not reader.accept(","):
                        break
                reader.take("mark", "}")
                bits += inner * count
            else:
                bits += read_expression(reader, module)
            if not reader.accept(","):
                break
        reader.take("mark", "}")
        return bits
    if reader.peek()[0] == "number":
        return constant_bits(reader.take())
    name = reader.take("name")
    if reader.accept("["):
        high = int(reader.take("number"))
        low = high
        if reader.accept(":"):
            low = int(reader.take("number"))
        reader.take("mark", "]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return module.bits(name)


def read_declaration(reader, module, keyword):
    span = None
    if reader.accept("["):
        msb = int(reader.take("number"))
        reader.take("mark", ":")
        lsb = int(reader.take("number"))
        reader.take("mark", "]")
        span = (msb, lsb)
    while True:
        name = reader.take("name")
        if span:
            module.ranges[name] = span
        if keyword in DIRECTIONS:
            module.directions[name] = keyword
        if reader.accept(";"):
            return
        reader.take("mark", ",")


def read_netlist(path, modules):
    reader = Reader(pathlib.Path(path).read_text(), path)
    while reader.peek() is not None:
        if reader.take("name") != "module":
            raise TraceError(f"{path}: text outside a module")
        module = Module(reader.take("name"))
        reader.take("mark", "(")
        if not reader.accept(")"):
            while True:
                module.ports.append(reader.take("name"))
                if reader.accept(")"):
                    break
                reader.take("mark", ",")
        reader.take("mark", ";")

        while True:
            word = reader.take("name")
            if word == "endmodule":
                break
            if word in DIRECTIONS or word in ("wire", "supply0", "supply1", "tri"):
                read_declaration(reader, module, word)
            elif word == "assign":
                target = read_expression(reader, module)
                reader.take("mark", "=")
                source = read_expression(reader, module)
                reader.take("mark", ";")
                if len(target) != len(source):
                    raise TraceError(f"{path}: assign of unequal widths in {module.name}")
                for left, right in zip(target, source):
                    instance = Instance("assign", f"assign {left}")
                    instance.pins = {"A": [right], "Y": [left]}
                    module.instances.append(instance)
            else:
                instance = Instance(word, reader.take("name"))
                reader.take("mark", "(")
                if not reader.accept(")"):
                    while True:
                        reader.take("mark", ".")
                        pin = reader.take("name")
                        reader.take("mark", "(")
                        instance.pins[pin] = [] if reader.accept(")") else read_expression(reader, module)
                        if instance.pins[pin]:
                            reader.take("mark", ")")
                        if reader.accept(")"):
                            break
                        reader.take("mark", ",")
                reader.take("mark", ";")
                module.instances.append(instance)
        modules[module.name] = module


def read_models(folder):
    outputs = {}
    for path in sorted(pathlib.Path(folder).glob("*.v")):
        text = path.read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name = FLAVOR.sub("", match.group(1))
            declared = re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M)
            outputs[name] = {pin.strip() for line in declared for pin in line.split(",")}
    return outputs


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.clock_cache = {}
        self.segment_cache = {}
        for module in modules.values():
            self.connect(module)

    def kind(self, instance):
        if instance.cell == "assign":
            return "buffer"
        if instance.cell in self.modules:
            return "module"
        base = FLAVOR.sub("", instance.cell)
        if base not in self.outputs:
            raise TraceError(f"no model for cell {instance.cell} ({instance.name})")
        if "SI" in instance.pins:
            return "scan"
        if base.startswith(("BUF", "HB")):
            return "buffer"
        if base.startswith(("INV", "CKINV")):
            return "inverter"
        if base.startswith("ICG"):
            return "gate"
        return "logic"

    def is_output(self, instance, pin):
        if instance.cell == "assign":
            return pin == "Y"
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin) == "output"
        return pin in self.outputs[FLAVOR.sub("", instance.cell)]

    def connect(self, module):
        for port in module.ports:
            for bit, number in zip(module.bits(port), module.bit_numbers(port)):
                module.port_bits[bit] = (port, number)
        for instance in module.instances:
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if len(bits) != len(sub.bits(pin)):
                        raise TraceError(f"{module.name}/{instance.name}: pin {pin} has {len(bits)} bits")
            for pin, bits in instance.pins.items():
                table = module.drivers if self.is_output(instance, pin) else module.loads
                for position, bit in enumerate(bits):
                    table.setdefault(bit, []).append((instance, pin, position))

    # Follows a clock pin back through buffers, inverters and clock gates to
    # an input port of its module.
    def clock_root(self, module, bit):
        key = (module.name, bit)
        visited = []
        while key not in self.clock_cache:
            visited.append(key)
            if module.port_bits.get(bit, (None,))[0] and module.directions.get(module.port_bits[bit][0]) == "input":
                self.clock_cache[key] = module.port_bits[bit][0]
                break
            drivers = module.drivers.get(bit, [])
            if len(drivers) != 1:
                raise TraceError(f"{module.name}: clock net {bit} has {len(drivers)} drivers")
            instance, pin, _ = drivers[0]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                bit = instance.pins["A"][0]
            elif kind == "gate":
                bit = instance.pins["CLK"][0]
            else:
                raise TraceError(f"{module.name}: clock net {bit} is driven by {instance.cell} {instance.name}")
            key = (module.name, bit)
            if key in visited:
                raise TraceError(f"{module.name}: clock net {bit} is driven in a loop")
        for step in visited:
            self.clock_cache[step] = self.clock_cache[key]
        return self.clock_cache[key]

    # Finds the one scan input reached from a net through buffers and
    # inverters: a scan flop, a scan_in pin of a block, or a scan_out port.
    def next_stop(self, module, bit):
        stops = []
        seen = {bit}
        pending = [(bit, 0)]
        while pending:
            net, inversions = pending.pop()
            port = module.port_bits.get(net)
            if port and port[0] == "scan_out":
                stops.append(("port", port[1], inversions))
            for instance, pin, position in module.loads.get(net, []):
                kind = self.kind(instance)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = instance.pins["Y"][0]
                    if output not in seen:
                        seen.add(output)
                        pending.append((output, inversions + (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif kind == "module" and pin == "scan_in":
                    number = self.modules[instance.cell].bit_numbers(pin)[position]
                    stops.append(("block", (instance, number), inversions))
        return stops

    # Walks one chain from a scan_in bit of a module to a scan_out bit.
    # Returns the flops with their clock port, the inversions on the way and
    # the scan_out bit reached.
    def walk(self, module, number, label):
        key = (module.name, number)
        if key in self.segment_cache:
            return self.segment_cache[key]
        flops = []
        inversions = 0
        blocks = 0
        visited = set()
        bit = module.bits("scan_in")[module.bit_numbers("scan_in").index(number)]
        while True:
            stops = self.next_stop(module, bit)
            where = f"{label}, after {len(flops)} flops at net {bit}"
            if not stops:
                raise TraceError(f"{where}: no scan flop, block or scan_out is reached")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                raise TraceError(f"{where}: the chain branches to {names}")
            kind, target, count = stops[0]
            inversions += count
            if kind == "port":
                result = (flops, inversions, target, blocks)
                self.segment_cache[key] = result
                return result
            if id(target) in visited:
                raise TraceError(f"{where}: the chain loops")
            visited.add(id(target))
            if kind == "flop":
                output = "QN" if "QN" in target.pins else "Q"
                inversions += output == "QN"
                clock = self.clock_root(module, target.pins["CLK"][0])
                flops.append((plain(target.name), clock))
                bit = target.pins[output][0]
            else:
                instance, entry = target
                sub = self.modules[instance.cell]
                inner, inner_inversions, exit_number, _ = self.walk(
                    sub, entry, f"{label} in {plain(instance.name)}")
                inversions += inner_inversions
                blocks += 1
                for name, port in inner:
                    clock_bit = instance.pins[port][0]
                    flops.append((f"{plain(instance.name)}/{name}", self.clock_root(module, clock_bit)))
                exit_position = sub.bit_numbers("scan_out").index(exit_number)
                bit = instance.pins["scan_out"][exit_position]
            if bit.startswith("'"):
                raise TraceError(f"{where}: the chain is tied to a constant")

    def scan_flops(self, module):
        names = []
        for instance in module.instances:
            kind = self.kind(instance)
            if kind == "scan":
                names.append(plain(instance.name))
            elif kind == "module":
                names += [f"{plain(instance.name)}/{name}" for name in self.scan_flops(self.modules[instance.cell])]
        return names

    # Spare flops stay off the chains while they are spares: data, scan data
    # and enable tied and the output open (design plan, section 10.3).
    # Returns each with the pins that break that.
    def spare_flops(self, module):
        spares = []
        for instance in module.instances:
            kind = self.kind(instance)
            if kind == "scan" and plain(instance.name).startswith(SPARE_PREFIX):
                loose = [pin for pin in ("D", "SI", "SE") if not self.tied(module, instance.pins[pin][0])]
                loose += [pin for pin in ("QN",) if instance.pins.get(pin) and self.loaded(module, instance.pins[pin][0])]
                spares.append((plain(instance.name), loose))
            elif kind == "module":
                spares += [(f"{plain(instance.name)}/{name}", loose)
                           for name, loose in self.spare_flops(self.modules[instance.cell])]
        return spares

    def loaded(self, module, bit):
        return bool(module.loads.get(bit)) or bit in module.port_bits

    def tied(self, module, bit):
        if bit.startswith("'"):
            return True
        drivers = module.drivers.get(bit, [])
        return len(drivers) == 1 and FLAVOR.sub("", drivers[0][0].cell).startswith("TIE")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return f"scan_out[{target}]"
    if kind == "flop":
        return plain(target.name)
    return f"{plain(target[0].name)}.scan_in[{target[1]}]"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist hierarchy.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top and blocks")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--plusargs", required=True, help="output: +lengthN and +invertN for the testbench")
    parser.add_argument("--table", required=True, help="output: chain, position and instance of every flop")
    parser.add_argument("--report", help="output: one line for each chain")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise TraceError(f"module {arguments.top} is in none of the netlists")
        design = Design(modules, read_models(arguments.models))
        top = modules[arguments.top]
        inputs = top.bit_numbers("scan_in")
        outputs = top.bit_numbers("scan_out")
        if sorted(inputs) != sorted(outputs):
            raise TraceError("scan_in and scan_out differ in width")

        # Chains
        chains = {}
        for number in sorted(inputs):
            flops, inversions, end, blocks = design.walk(top, number, f"chain {number}")
            if end != number:
                raise TraceError(f"chain {number} ends at scan_out[{end}]")
            if not flops:
                raise TraceError(f"chain {number} holds no flop")
            clock = flops[0][1]
            for name, other in flops:
                if other != clock:
                    raise TraceError(f"chain {number} crosses from {clock} to {other} at {name}")
            chains[number] = (flops, inversions, clock, blocks)

        # Every scan flop on exactly one chain
        chained = [name for flops, _, _, _ in chains.values() for name, _ in flops]
        if len(chained) != len(set(chained)):
            raise TraceError("a flop is on two chains")
        spares = design.spare_flops(top)
        for name, loose in spares:
            if name in chained:
                raise TraceError(f"spare flop {name} is on a chain")
            if loose:
                raise TraceError(f"spare flop {name} is in use: {' and '.join(loose)} not tied or open")
        missing = sorted(set(design.scan_flops(top)) - set(chained) - {name for name, _ in spares})
        if missing:
            raise TraceError(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    except TraceError as error:
        print(f"trace_chains: {error}", file=sys.stderr)
        return 1

    with open(arguments.plusargs, "w") as output:
        for number, (flops, inversions, _, _) in chains.items():
            output.write(f"+length{number}={len(flops)}\n+invert{number}={inversions % 2}\n")
    with open(arguments.table, "w") as output:
        output.write("chain\tposition\tinstance\n")
        for number, (flops, _, _, _) in chains.items():
            for position, (name, _) in enumerate(flops):
                output.write(f"{number}\t{position}\t{name}\n")

    lines = [f"{'chain':<6} {'clock':<9} {'blocks':>6} {'flops':>6} {'inversions':>10}  polarity"]
    for number, (flops, inversions, clock, blocks) in chains.items():
        polarity = "inverted" if inversions % 2 else "true"
        lines.append(f"{number:<6} {clock:<9} {blocks:>6} {len(flops):>6} {inversions:>10}  {polarity}")
    lines.append(f"{len(chains)} chains, {len(chained)} flops, {len(spares)} spare flops off the chains")
    print("\n".join(lines))
    if arguments.report:
        pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
