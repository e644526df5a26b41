#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")
LOGIC_GATE = re.compile(r"^(AND|NAND|OR|NOR)\d+x")
TIE_CELL = {"TIEHI": 1, "TIELO": 0}

# The window is the part of each chain's pattern that is compared, and the extra edges let a
# chain that is longer than its trace still show where its pattern comes out.
WINDOW = 64
EXTRA_EDGES = 64
PERIOD_NS = 10

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|`[^\n]*|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def bit_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.startswith("//") or word.startswith("/*") or word.startswith("`"):
            continue
        found.append((word, match.start()))
    return found


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(word):
    size, value = word.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "s":
        base, digits = digits[0], digits[1:]
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (digit * 4 if digit in "xz?" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [b for digit in digits for b in (digit * 3 if digit in "xz?" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    count = int(size) if size else len(bits)
    bits = (["0"] * count + bits)[-count:]
    return [f"1'b{b}" for b in bits]


# CELL MODELS
# Only the port directions and widths of the behavioural models are read.
def read_models(paths):
    masters = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        stream = tokens(text)
        index = 0
        while index < len(stream):
            if stream[index][0] != "module":
                index += 1
                continue
            name = stream[index + 1][0]
            pins = {}
            index += 2
            while index < len(stream) and stream[index][0] != "endmodule":
                word = stream[index][0]
                if word not in ("input", "output", "inout"):
                    index += 1
                    continue
                direction = word
                index += 1
                while stream[index][0] in KEYWORDS - {"input", "output", "inout"}:
                    index += 1
                bits = None
                if stream[index][0] == "[":
                    msb, lsb = int(stream[index + 1][0]), int(stream[index + 3][0])
                    bits = bit_range(msb, lsb)
                    index += 5
                while index < len(stream):
                    word = stream[index][0]
                    if word in KEYWORDS or not re.match(r"[A-Za-z_\\]", word):
                        break
                    pins[word] = (direction, bits)
                    index += 1
                    if stream[index][0] != ",":
                        break
                    index += 1
            masters[name] = pins
    return masters


# NETLIST
class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.pins = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path, errors="replace") as handle:
            self.text = handle.read()
        self.stream = tokens(self.text)
        self.index = 0

    def fail(self, what):
        position = self.stream[min(self.index, len(self.stream) - 1)][1] if self.stream else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {what}")

    def peek(self):
        return self.stream[self.index][0] if self.index < len(self.stream) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            self.fail("unexpected end of file")
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if not re.match(r"[A-Za-z_\\]", word) or word in KEYWORDS:
            self.index -= 1
            self.fail(f"expected a name, found '{word}'")
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.index -= 1
            self.fail(f"expected a number, found '{word}'")
        return int(word)

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.name(), self.path)
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                module.aliases.extend(zip(target, source))
            elif word is not None and re.match(r"[A-Za-z_\\]", word):
                self.instance(module)
            else:
                self.fail(f"unexpected '{word}'")

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = bit_range(msb, lsb)
        while True:
            name = self.name()
            if bits is not None:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.pins[name] = (kind, bits)
            if kind in ("supply0", "supply1"):
                module.aliases.append((name, "1'b0" if kind == "supply0" else "1'b1"))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail("parameters on an instance")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail("connection by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.peek().isdigit() and self.stream[self.index + 1][0] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if "'" in word:
            self.take()
            return constant_bits(word)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [f"{name}[{index}]" for index in bit_range(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            return [f"{name}[{index}]" for index in module.ranges[name]]
        return [name]


# CONNECTIVITY
class Graph:
    def __init__(self, module, design):
        self.module = module
        self.design = design
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)
        self.drivers = {}
        self.loads = {}
        self.connections = []
        for name, (direction, bits) in module.pins.items():
            for bit in self.port_bits(name, bits):
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for number, (master, name, pins) in enumerate(module.instances):
            table = design.pins_of(master)
            if table is None:
                raise NetlistError(f"{module.path}: no model or module for {master} (instance {clean(name)})")
            connected = {}
            for pin, nets in pins.items():
                if not nets:
                    continue
                if pin not in table:
                    raise NetlistError(f"{module.path}: {master} has no pin {pin} (instance {clean(name)})")
                direction, bits = table[pin]
                if bits is None and len(nets) > 1:
                    bits = list(range(len(nets) - 1, -1, -1))
                pin_bits = self.port_bits(pin, bits)
                if len(pin_bits) != len(nets):
                    raise NetlistError(f"{module.path}: {clean(name)}.{pin} takes {len(pin_bits)} bits, given {len(nets)}")
                for pin_bit, net_bit in zip(pin_bits, nets):
                    net = self.find(net_bit)
                    connected[pin_bit] = net
                    side = self.drivers if direction == "output" else self.loads
                    side.setdefault(net, []).append((number, pin_bit))
            self.connections.append(connected)
        self.clock_roots = {}
        self.constants = {}

    @staticmethod
    def port_bits(name, bits):
        return [f"{name}[{index}]" for index in bits] if bits else [name]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def master(self, number):
        return self.module.instances[number][0]

    def name(self, number):
        return clean(self.module.instances[number][1])

    def output_net(self, number):
        table = self.design.pins_of(self.master(number))
        for pin, net in self.connections[number].items():
            if table[bit_of(pin)[0] if pin not in table else pin][0] == "output":
                return net
        return None

    # Value of a net that the held ports or a tie cell fix in the shift.
    def constant(self, net, depth=0):
        if net in self.constants:
            return self.constants[net]
        value = None
        if net is not None and net.startswith("1'b") and net[3] in "01":
            value = int(net[3])
        drivers = self.drivers.get(net, [])
        if value is None and drivers and depth < 256:
            number, pin = drivers[0]
            if number == "port":
                held = self.design.held.get(bit_of(pin)[0])
                value = None if held is None else int(held)
            else:
                master = self.master(number)
                ties = [value for prefix, value in TIE_CELL.items() if master.startswith(prefix)]
                if ties:
                    value = ties[0]
                elif PASS_CELL.match(master):
                    value = self.constant(self.connections[number].get("A"), depth + 1)
                    if value is not None and INVERTER.match(master):
                        value = 1 - value
        self.constants[net] = value
        return value

    # Clock root: back from a clock pin through buffers, inverters and clock gates to a port.
    def clock_root(self, net, depth=0):
        if net in self.clock_roots:
            return self.clock_roots[net]
        root = None
        drivers = self.drivers.get(net, [])
        if net is None:
            root = "an open clock pin"
        elif depth > 256:
            root = "a clock path too deep to follow"
        elif not drivers:
            root = f"undriven net {clean(net)}"
        else:
            number, pin = drivers[0]
            if number == "port":
                root = ("port", pin)
            elif PASS_CELL.match(self.master(number)):
                root = self.clock_root(self.connections[number].get("A"), depth + 1)
            elif GATE_CELL.match(self.master(number)):
                root = self.clock_root(self.connections[number].get("CLK"), depth + 1)
            else:
                root = f"{self.name(number)}/{pin}"
        self.clock_roots[net] = root
        return root


class Segment:
    def __init__(self):
        self.flops = 0
        self.parity = 0
        self.end = None
        self.fault = None
        self.clocks = {}
        self.own = []
        self.blocks = []

    def scan(self):
        return self.flops > 0 or self.end is not None


class Design:
    def __init__(self, netlists, models, held):
        self.held = held
        self.models = read_models(models)
        self.modules = {}
        for path in netlists:
            for module in Parser(path).modules():
                self.modules[module.name] = module
        self.graphs = {}
        self.segments = {}
        self.totals = {}

    def pins_of(self, master):
        if master in self.modules:
            return self.modules[master].pins
        return self.models.get(master)

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self)
        return self.graphs[name]

    def scan_flops(self, name):
        if name not in self.totals:
            graph = self.graph(name)
            total = 0
            for master, _, _ in graph.module.instances:
                if master in self.modules:
                    total += self.scan_flops(master)
                elif SCAN_FLOP.match(master):
                    total += 1
            self.totals[name] = total
        return self.totals[name]

    def segment(self, name, port_bit):
        key = (name, port_bit)
        if key not in self.segments:
            graph = self.graph(name)
            self.segments[key] = self.walk(graph, graph.find(port_bit), set())
        return self.segments[key]

    # Next chain stage: every scan input, block scan port and output port reached from net
    # through buffers and inverters, with the inversion on the way.
    def sinks(self, graph, net):
        found, seen, queue = [], {net}, [(net, 0)]
        while queue:
            here, parity = queue.pop()
            for number, pin in graph.loads.get(here, []):
                if number == "port":
                    if bit_of(pin)[0] == "scan_out":
                        found.append(("port", pin, parity))
                    continue
                master = graph.master(number)
                if master in self.modules:
                    if self.segment(master, pin).scan() or self.segment(master, pin).fault and bit_of(pin)[0] == "scan_in":
                        found.append(("block", (number, pin), parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", number, parity))
                elif PASS_CELL.match(master) or self.enabled(graph, number, pin):
                    after = graph.output_net(number)
                    inverting = INVERTER.match(master) or master.startswith(("NAND", "NOR"))
                    if after is not None and after not in seen:
                        seen.add(after)
                        queue.append((after, parity ^ (1 if inverting else 0)))
        return found, seen

    # A gate passes a chain when the held ports set all its other inputs to the value that
    # does not decide its output, as an AND with scan_en does.
    def enabled(self, graph, number, pin):
        match = LOGIC_GATE.match(graph.master(number))
        if not match:
            return False
        passing = 1 if match.group(1) in ("AND", "NAND") else 0
        table = self.pins_of(graph.master(number))
        others = [net for other, net in graph.connections[number].items() if other != pin and table[other][0] == "input"]
        return all(graph.constant(net) == passing for net in others)

    def walk(self, graph, net, used):
        segment = Segment()
        flops_here = set()
        while True:
            sinks, nets = self.sinks(graph, net)
            shorted = [each for each in nets if len(graph.drivers.get(each, [])) > 1]
            if shorted:
                segment.fault = f"net {clean(shorted[0])} has {len(graph.drivers[shorted[0]])} drivers"
                return segment
            if not sinks:
                loads = [f"{graph.name(number)}/{pin}" for number, pin in graph.loads.get(net, []) if number != "port"][:3]
                segment.fault = (f"stops at net {clean(net)} after {segment.flops} flops"
                                 + (f" (loads {', '.join(loads)})" if loads else " (no loads)"))
                return segment
            if len(sinks) > 1:
                names = [clean(str(item[1])) if item[0] == "port" else
                         (graph.name(item[1]) if item[0] == "flop" else f"{graph.name(item[1][0])}/{item[1][1]}")
                         for item in sinks[:3]]
                segment.fault = f"branches at net {clean(net)} after {segment.flops} flops into {', '.join(names)}"
                return segment
            kind, target, parity = sinks[0]
            segment.parity ^= parity
            if kind == "port":
                segment.end = target
                return segment
            if kind == "flop":
                if target in flops_here or target in used:
                    segment.fault = f"reaches {graph.name(target)} a second time"
                    return segment
                flops_here.add(target)
                segment.own.append(target)
                segment.flops += 1
                pins = graph.connections[target]
                inverting = "QN" in pins
                segment.parity ^= 1 if inverting else 0
                root = graph.clock_root(pins.get("CLK"))
                segment.clocks[root] = segment.clocks.get(root, 0) + 1
                net = pins.get("QN", pins.get("Q"))
                if net is None:
                    segment.fault = f"{graph.name(target)} has no output net"
                    return segment
                continue
            number, pin = target
            if target in used:
                segment.fault = f"reaches {graph.name(number)}/{pin} a second time"
                return segment
            used.add(target)
            segment.blocks.append(target)
            inner = self.segment(graph.master(number), pin)
            segment.flops += inner.flops
            segment.parity ^= inner.parity
            for root, count in inner.clocks.items():
                if isinstance(root, tuple):
                    outer = graph.connections[number].get(root[1])
                    root = graph.clock_root(outer) if outer else f"{graph.name(number)}/{root[1]} unconnected"
                else:
                    root = f"{graph.name(number)}/{root}"
                segment.clocks[root] = segment.clocks.get(root, 0) + count
            if inner.fault:
                segment.fault = f"in {graph.name(number)} from {pin}: {inner.fault}"
                return segment
            net = graph.connections[number].get(inner.end)
            if net is None:
                segment.fault = f"{graph.name(number)}/{inner.end} is unconnected"
                return segment


def root_name(root):
    return clean(root[1]) if isinstance(root, tuple) else root


# TRACE
def trace(design, top, clocks, block_chains, report):
    graph = design.graph(top)
    blocks = {}
    for number, (master, name, _) in enumerate(graph.module.instances):
        if master in design.modules and re.search(r"\d+$", clean(name)):
            blocks[int(re.search(r"\d+$", clean(name)).group())] = number
    inputs = graph.module.pins.get("scan_in")
    outputs = graph.module.pins.get("scan_out")
    if not inputs or not outputs:
        report.item("ports", False, f"{top} has no scan_in and scan_out ports")
        return []
    chains = []
    used = set()
    on_chains = 0
    for index in sorted(inputs[1] or [0]):
        port = f"scan_in[{index}]" if inputs[1] else "scan_in"
        segment = design.walk(graph, graph.find(port), used)
        used.update(segment.own)
        on_chains += segment.flops
        wanted = clocks.get(index, clocks.get(None))
        roots = sorted(root_name(root) for root in segment.clocks)
        faults = []
        if segment.fault:
            faults.append(segment.fault)
        elif segment.end != f"scan_out[{index}]":
            faults.append(f"reaches {segment.end} instead of scan_out[{index}]")
        if segment.flops == 0 and not segment.fault:
            faults.append("holds no flop")
        passed = [f"{graph.name(number)}/{pin}" for number, pin in segment.blocks]
        if block_chains:
            block, chain = divmod(index, block_chains)
            wanted_blocks = [f"{graph.name(blocks[block])}/scan_in[{chain}]"] if block in blocks else []
            if passed != wanted_blocks and not segment.fault:
                faults.append(f"passes {', '.join(passed) or 'no block'}, expected {', '.join(wanted_blocks) or 'none'}")
        if len(roots) > 1:
            split = ", ".join(f"{root_name(root)} {count}" for root, count in segment.clocks.items())
            faults.append(f"crosses between clocks ({split})")
        elif roots and wanted and roots[0] != wanted:
            faults.append(f"runs on {roots[0]}, expected {wanted}")
        text = f"{segment.flops} flops on {'/'.join(roots) or 'no clock'}" + (f" through {', '.join(passed)}" if passed else "")
        if not faults:
            text += f", comes out {'inverted' if segment.parity else 'true'}"
        report.item(f"chain/{index}", not faults, "; ".join(faults + [text]) if faults else text)
        chains.append({"index": index, "flops": segment.flops, "parity": segment.parity, "traced": not faults})
    total = design.scan_flops(top)
    report.item("coverage", on_chains == total and total > 0,
                f"{on_chains} of {total} scan flops on the chains")
    plain = [graph.name(number) for number, (master, _, _) in enumerate(graph.module.instances) if PLAIN_FLOP.match(master)]
    print(f"INFO  {len(plain)} flops without scan in {top}{': ' + ', '.join(plain[:4]) if plain else ''}")
    return chains


# PATTERNS
# Every chain gets 16 alternating bits, a lone marker among zeros and a 32-bit word of its
# own, so that a chain off by any number of stages, or crossed with another, cannot match.
def pattern(index, edges):
    state = (index * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF or 1
    word = []
    for _ in range(32):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        word.append(state & 1)
    bits = [1 - (i % 2) for i in range(16)] + [0] * 8 + [1] + [0] * 7 + word
    return bits + [i % 2 for i in range(WINDOW, edges)]


# HARNESS
def harness(graph, top, clocks, settings, edges, stream_path, out_path):
    module = graph.module
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    width = len(module.pins["scan_in"][1] or [0])
    for name in module.ports:
        direction, bits = module.pins[name]
        size = f"[{bits[0]}:{bits[-1]}] " if bits else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{name};")
    lines.append(f"  reg [{width - 1}:0] stream [0:{edges - 1}];")
    lines.append("  integer edge_count, out_file;")
    connections = ",\n".join(f"    .{name}({name})" for name in module.ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stream_path}", stream);')
    lines.append(f'    out_file = $fopen("{out_path}", "w");')
    for name in module.ports:
        direction, bits = module.pins[name]
        if direction == "input" and name != "scan_in":
            value = f"1'b{settings.get(name, 0)}"
            lines.append(f"    {name} = {{{len(bits)}{{{value}}}}};" if bits else f"    {name} = {value};")
    lines.append("    scan_in = stream[0];")
    lines.append("    #10;")
    lines.append(f"    for (edge_count = 0; edge_count <= {edges}; edge_count = edge_count + 1) begin")
    lines.append(f"      if (edge_count < {edges}) scan_in = stream[edge_count];")
    lines.append('      #1 $fdisplay(out_file, "%b", scan_out);')
    # The second clock rises 2 ns after the first, so that a chain crossing from the first
    # clock into the second comes out a stage early instead of racing.
    present = [name for name in clocks if name in module.pins] + [None, None]
    steps = [(present[0], 1), (present[1], 2), (present[0], 3), (present[1], 2)]
    level = {}
    spent = 1
    for name, delay in steps:
        if name:
            level[name] = 1 - level.get(name, 0)
            lines.append(f"      #{delay} {name} = {level[name]};")
        else:
            lines.append(f"      #{delay};")
        spent += delay
    lines.append(f"      #{PERIOD_NS - spent};")
    lines.append("    end")
    lines.append("    $fclose(out_file);")
    lines.append(f'    $display("SCAN FLUSH DONE %0d", {edges});')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# SIMULATION
def flush(design, args, chains, report):
    graph = design.graph(args.top)
    width = len(graph.module.pins["scan_in"][1] or [0])
    edges = max([chain["flops"] for chain in chains] + [0]) + WINDOW + EXTRA_EDGES
    patterns = {chain["index"]: pattern(chain["index"], edges) for chain in chains}
    os.makedirs(args.out, exist_ok=True)
    stream_path = os.path.abspath(os.path.join(args.out, "stream.mem"))
    out_path = os.path.abspath(os.path.join(args.out, "scan_out.txt"))
    bench_path = os.path.abspath(os.path.join(args.out, "scan_flush_tb.v"))
    log_path = os.path.abspath(os.path.join(args.out, "sim.log"))
    with open(stream_path, "w") as handle:
        for edge in range(edges):
            handle.write("".join(str(patterns.get(index, [0] * edges)[edge]) for index in range(width - 1, -1, -1)) + "\n")
    settings = dict(item.split("=") for item in args.set)
    with open(bench_path, "w") as handle:
        handle.write(harness(graph, args.top, args.clock_pins, settings, edges, stream_path, out_path))
    if os.path.exists(out_path):
        os.remove(out_path)

    command = shlex.split(args.simulator) + [bench_path] + [os.path.abspath(path) for path in args.netlist + args.models]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"not started ({error.strerror})"
    seconds = time.time() - start
    with open(log_path, errors="replace") as handle:
        log_text = handle.read()
    done = f"SCAN FLUSH DONE {edges}" in log_text
    samples = []
    if os.path.exists(out_path):
        with open(out_path) as handle:
            samples = [line.strip().lower() for line in handle if line.strip()]
    complete = len(samples) == edges + 1 and all(len(line) == width and set(line) <= set("01xz") for line in samples)
    ran = status == 0 and done and complete
    report.item("simulation", ran, f"{edges} shift edges in {seconds:.1f} s, exit {status}"
                + ("" if ran else f", {'finished' if done else 'no finish line'}, {len(samples)} samples; see {log_path}"))
    if not ran:
        return

    for chain in chains:
        index = chain["index"]
        seen = "".join(line[width - 1 - index] for line in samples)
        window = patterns[index][:WINDOW]
        true_text = "".join(str(bit) for bit in window)
        inverted_text = "".join(str(1 - bit) for bit in window)
        found = [(position, name) for position, name in ((seen.find(true_text), "true"), (seen.find(inverted_text), "inverted")) if position >= 0]
        expected = chain["flops"]
        polarity = "inverted" if chain["parity"] else "true"
        if not found:
            tail = seen[-WINDOW:]
            values = "/".join(value for value in "01xz" if value in tail)
            strays = [other for other in patterns if other != index and
                      any("".join(str(bit ^ flip) for bit in patterns[other][:WINDOW]) in seen for flip in (0, 1))]
            text = f"the pattern never came out, scan_out[{index}] showed {values} at the end"
            if strays:
                text += f", and the pattern of scan_in[{strays[0]}] came out there"
            report.item(f"flush/{index}", False, text)
            continue
        position, came = min(found)
        if not chain["traced"]:
            report.item(f"flush/{index}", False,
                        f"came out {came} after {position} edges, but the trace stopped after {expected} flops")
        elif position < expected:
            report.item(f"flush/{index}", False, f"too short: came out after {position} edges, traced {expected} flops")
        elif position > expected:
            report.item(f"flush/{index}", False, f"too long: came out after {position} edges, traced {expected} flops")
        elif came != polarity:
            report.item(f"flush/{index}", False, f"came out {came}, the netlist gives {polarity}")
        else:
            report.item(f"flush/{index}", True, f"came out {came} after exactly {position} edges")


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}", flush=True)
        if not ok:
            self.failed.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="structural netlist, parsed in full")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, read for their ports")
    parser.add_argument("--clock", action="append", default=[], help="clock port pulsed in the shift; the first runs every chain")
    parser.add_argument("--chain-clock", action="append", default=[], help="INDEX=CLOCK for a chain on another clock")
    parser.add_argument("--block-chains", type=int, help="chains of each numbered block, which take the scan ports in order")
    parser.add_argument("--set", action="append", default=[],
                        help="PORT=VALUE held during the shift, in the top and in every block with such a port")
    parser.add_argument("--simulator", help="simulator command, given the harness and the files")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    clocks = {None: args.clock[0]} if args.clock else {}
    for item in args.chain_clock:
        index, name = item.split("=")
        clocks[int(index)] = name
    args.clock_pins = args.clock

    start = time.time()
    try:
        missing = [path for path in args.netlist + args.models if not os.path.isfile(path)]
        if missing:
            raise NetlistError(f"no file {', '.join(missing)}")
        design = Design(args.netlist, args.models, dict(item.split("=") for item in args.set))
        if args.top not in design.modules:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        design.graph(args.top)
    except NetlistError as error:
        report.item("netlist", False, str(error))
        print(f"{args.top}: FAIL (netlist)")
        return 1
    print(f"INFO  {args.top} from {', '.join(args.netlist)}, read in {time.time() - start:.1f} s")
    chains = trace(design, args.top, clocks, args.block_chains, report)
    if args.simulator and chains:
        flush(design, args, chains, report)
    elif not args.simulator:
        report.item("simulation", False, "no simulator given")
    lengths = [chain["flops"] for chain in chains if chain["traced"]]
    if lengths:
        print(f"INFO  {len(lengths)} chains traced, {min(lengths)} to {max(lengths)} flops")
    print(f"{args.top}: {'FAIL (' + ', '.join(report.failed) + ')' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
