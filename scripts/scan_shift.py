import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

PREFIX = "scan-shift:"

# The simulation has no cell delays, so a flop whose clock passes more buffers than its
# neighbour's could take the neighbour's new output in the same edge. Flop outputs are
# delayed by this much to keep every shift to one stage.
FLOP_OUTPUT_DELAY_NS = 0.05


class CheckError(Exception):
    pass


# CELL MODELS

class Cell:
    def __init__(self, name, inputs, outputs, widths, kind):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.widths = widths
        self.kind = kind


DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([^;]+);", re.M)
GATE = re.compile(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", re.M)
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def classify(inputs, outputs, body):
    if re.search(r"\baltos_dff", body):
        return "flop"
    if re.search(r"\baltos_latch", body):
        return "clock gate" if outputs == ["GCLK"] and "CLK" in inputs else "latch"
    function = body.split("specify")[0]
    gates = GATE.findall(function)
    if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
        kind, terms = gates[0]
        if [term.strip() for term in terms.split(",")] == [outputs[0], inputs[0]]:
            return {"buf": "buffer", "not": "inverter"}.get(kind, "logic")
    return "logic"


def read_cells(paths, kind=None):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no cell model file {path}")
        text = strip_comments(open(path, errors="replace").read())
        for module in MODULE.finditer(text):
            name, body = module.group(1), module.group(3)
            inputs, outputs, widths = [], [], {}
            for direction, msb, lsb, names in DECLARATION.findall(body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if not re.fullmatch(r"\w+", pin):
                        raise CheckError(f"{path}: cannot read the pins of {name}")
                    widths[pin] = (int(msb), int(lsb)) if msb else None
                    (inputs if direction == "input" else outputs).append(pin)
            cells[name] = Cell(name, inputs, outputs, widths, kind or classify(inputs, outputs, body))
    return cells


def library_name(master, cells):
    match = re.fullmatch(r"(\w+_ASAP7_75t_)(R|L|SL)", master)
    if match and match.group(1) + "R" in cells:
        return match.group(1) + "R"
    return master if master in cells else None


# NETLIST

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bB][01xXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.X | re.S)


class Instance:
    __slots__ = ("master", "name", "pins", "master_span", "spans")

    def __init__(self, master, name, master_span):
        self.master = master
        self.name = name
        self.pins = {}
        self.master_span = master_span
        self.spans = {}


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.text = open(path, errors="replace").read()
        self.cells = cells
        self.ports = {}
        self.port_widths = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.aliases = {}
        self.tokens = self.tokenize()
        self.lookahead = next(self.tokens)
        self.parse()

    def line_of(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, position=None):
        if position is None:
            position = self.lookahead[2]
        raise CheckError(f"{self.path}:{self.line_of(position)}: {message}")

    def tokenize(self):
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(f"cannot read '{self.text[position:position + 20]}'", position)
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            yield kind, match.group(), match.start()
        if position != len(self.text):
            self.fail(f"cannot read '{self.text[position:position + 20]}'", position)
        while True:
            yield "end", "", len(self.text)

    def take(self, kind=None, text=None):
        token = self.lookahead
        if (kind and token[0] != kind) or (text is not None and token[1] != text):
            self.fail(f"expected {text or kind}, found '{token[1]}'")
        self.lookahead = next(self.tokens)
        return token

    def peek(self, text):
        return self.lookahead[1] == text and self.lookahead[0] == "symbol"

    def identifier(self):
        if self.lookahead[0] not in ("name", "escaped"):
            self.fail(f"expected a name, found '{self.lookahead[1]}'")
        return self.take()[1]

    def parse(self):
        self.take("name", "module")
        self.top = self.identifier()
        self.take("symbol", "(")
        while not self.peek(")"):
            self.port_order.append(self.identifier())
            if not self.peek(")"):
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, word, _ = self.lookahead
            if kind == "name" and word == "endmodule":
                self.take()
                break
            if kind == "name" and word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "name" and word == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(f"unexpected '{word}'")
        if self.lookahead[0] != "end":
            self.fail("a second module, where the netlist must be flat")
        for name in self.port_order:
            if name not in self.port_widths:
                raise CheckError(f"{self.path}: port {name} has no direction")

    def declaration(self):
        direction = self.take()[1]
        span = None
        if self.peek("["):
            self.take()
            msb = int(self.take("number")[1])
            self.take("symbol", ":")
            lsb = int(self.take("number")[1])
            self.take("symbol", "]")
            span = (msb, lsb)
        while True:
            name = self.identifier()
            if span:
                self.vectors[name] = span
            if direction != "wire":
                self.port_widths[name] = span
                for bit in self.bits_of(name):
                    self.ports[bit] = direction
            if self.peek(";"):
                break
            self.take("symbol", ",")
        self.take("symbol", ";")

    def bits_of(self, name):
        span = self.vectors.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]

    def expression(self):
        if self.peek("{"):
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek("}"):
                    break
                self.take("symbol", ",")
            self.take("symbol", "}")
            return bits
        if self.lookahead[0] == "constant":
            text = self.take()[1]
            size, digits = text.split("'")
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        name = self.identifier()
        if self.peek("["):
            self.take()
            index = self.take("number")[1]
            self.take("symbol", "]")
            return [f"{name}[{index}]"]
        return self.bits_of(name)

    def assignment(self):
        self.take()
        target = self.expression()
        self.take("symbol", "=")
        source = self.expression()
        self.take("symbol", ";")
        if len(target) != len(source):
            self.fail("assignment of unequal widths")
        for left, right in zip(target, source):
            self.aliases.setdefault(left, []).append(right)

    def instance(self):
        master_token = self.take()
        master = master_token[1]
        name = self.identifier()
        library = library_name(master, self.cells)
        if library is None:
            self.fail(f"no cell model for {master}", master_token[2])
        cell = self.cells[library]
        instance = Instance(master, name, (master_token[2], master_token[2] + len(master)))
        self.take("symbol", "(")
        while not self.peek(")"):
            self.take("symbol", ".")
            pin = self.identifier()
            if pin not in cell.widths:
                self.fail(f"{master} has no pin {pin}")
            self.take("symbol", "(")
            start = self.lookahead[2]
            bits = [] if self.peek(")") else self.expression()
            end = self.lookahead[2]
            self.take("symbol", ")")
            span = cell.widths[pin]
            if span is None:
                if len(bits) > 1:
                    self.fail(f"{name} pin {pin} takes {len(bits)} bits")
                if bits:
                    instance.pins[pin] = bits[0]
                    instance.spans[pin] = (start, end)
            else:
                width = abs(span[0] - span[1]) + 1
                if bits and len(bits) != width:
                    self.fail(f"{name} pin {pin} takes {len(bits)} bits, not {width}")
                step = -1 if span[0] >= span[1] else 1
                for index, bit in zip(range(span[0], span[1] + step, step), bits):
                    instance.pins[f"{pin}[{index}]"] = bit
            if not self.peek(")"):
                self.take("symbol", ",")
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.instances.append(instance)


# CONNECTIVITY

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.canonical = {}
        for left, rights in netlist.aliases.items():
            for right in rights:
                self.join(left, right)
        self.drivers = {}
        self.problems = []
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.add_driver(self.find(port), ("port", port))
        for net, rights in netlist.aliases.items():
            for right in rights:
                if right.startswith("'"):
                    self.add_driver(self.find(net), ("constant", right[1:]))
        for instance in netlist.instances:
            cell = self.cell_of(instance)
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.outputs and not net.startswith("'"):
                    self.add_driver(self.find(net), (instance, pin))

    def cell_of(self, instance):
        return self.cells[library_name(instance.master, self.cells)]

    def find(self, net):
        while self.canonical.get(net, net) != net:
            net = self.canonical[net]
        return net

    def join(self, first, second):
        if first.startswith("'") or second.startswith("'"):
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.canonical[second] = first

    def add_driver(self, net, driver):
        if net in self.drivers:
            self.problems.append(f"net {net} has more than one driver")
        self.drivers[net] = driver

    def driver(self, net):
        if net.startswith("'"):
            return ("constant", net[1:])
        return self.drivers.get(self.find(net))

    def describe(self, driver):
        if driver is None:
            return "an undriven net"
        if driver == ("constant", "z"):
            return "an unconnected pin"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "constant":
            return f"constant {driver[1]}"
        instance, pin = driver
        return f"{instance.name} ({instance.master}) pin {pin}"

    # The port behind a net through buffers, inverters and, for clocks, clock gates
    def source(self, net, memo, through_gates):
        path = []
        parity = 0
        result = None
        while True:
            if net in memo:
                result = memo[net]
                break
            path.append((net, parity))
            driver = self.driver(net)
            if driver is None or driver[0] == "constant":
                result = (None, self.describe(driver), 0)
                break
            if driver[0] == "port":
                result = (driver[1], None, 0)
                break
            instance, pin = driver
            kind = self.cell_of(instance).kind
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = instance.pins.get(self.cell_of(instance).inputs[0], "'z")
            elif kind == "clock gate" and through_gates:
                net = instance.pins.get("CLK", "'z")
            else:
                result = (None, self.describe(driver), 0)
                break
            if len(path) > 10000:
                result = (None, "a loop of buffers", 0)
                break
        port, problem, tail = result
        for visited, at in path:
            memo[visited] = (port, problem, tail ^ parity ^ at)
        return memo[path[0][0]] if path else result


# CHAINS

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverting = 0
        self.buffers = 0
        self.inverters = 0
        self.clock = None
        self.problems = []


def trace_chain(design, index, chain_max):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        key = design.find(net) if not net.startswith("'") else net
        if key in seen:
            chain.problems.append(f"the scan path loops at net {net}")
            break
        seen.add(key)
        driver = design.driver(net)
        if driver is None or driver[0] == "constant":
            chain.problems.append(f"the scan path ends on {design.describe(driver)} after {len(chain.flops)} flops")
            break
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                chain.problems.append(f"the scan path reaches {driver[1]} instead of scan_in[{index}]")
            break
        instance, pin = driver
        cell = design.cell_of(instance)
        if cell.kind in ("buffer", "inverter"):
            chain.buffers += cell.kind == "buffer"
            chain.inverters += cell.kind == "inverter"
            chain.inverting += cell.kind == "inverter"
            net = instance.pins.get(cell.inputs[0], "'z")
        elif cell.kind == "flop" and "SI" in cell.inputs and pin in ("Q", "QN"):
            chain.flops.append(instance)
            chain.inverting += pin == "QN"
            net = instance.pins.get("SI", "'z")
        else:
            chain.problems.append(f"the scan path reaches {design.describe(driver)}")
            break
    chain.flops.reverse()
    if not chain.flops:
        chain.problems.append("the chain holds no flop")
    if len(chain.flops) > chain_max:
        chain.problems.append(f"{len(chain.flops)} flops, more than {chain_max}")
    return chain


def check_clocks_and_enables(design, chain, clock_ports, clock_memo, enable_memo):
    clocks, bad_clocks, bad_enables = {}, [], []
    for flop in chain.flops:
        port, problem, parity = design.source(flop.pins.get("CLK", "'z"), clock_memo, True)
        if port in clock_ports:
            clocks.setdefault((port, "negedge" if parity else "posedge"), []).append(flop)
        else:
            bad_clocks.append(f"{flop.name} from {problem or 'port ' + port}")
        port, problem, parity = design.source(flop.pins.get("SE", "'z"), enable_memo, False)
        if port != "scan_en" or parity:
            bad_enables.append(f"{flop.name} from {problem or ('inverted ' if parity else '') + 'port ' + port}")
    if bad_clocks:
        chain.problems.append(f"{len(bad_clocks)} flops take no clock port, first {bad_clocks[0]}")
    if bad_enables:
        chain.problems.append(f"{len(bad_enables)} flops take no scan_en, first {bad_enables[0]}")
    if len(clocks) > 1:
        counts = ", ".join(f"{edge} {port} ({len(flops)})" for (port, edge), flops in sorted(clocks.items()))
        chain.problems.append(f"the chain changes clock: {counts}")
    if clocks:
        chain.clock = max(clocks, key=lambda key: len(clocks[key]))


def trace_all(design, chains_expected, chain_max, clock_ports, off_chain):
    netlist = design.netlist
    problems = list(design.problems)
    widths = {}
    for name in ("scan_in", "scan_out"):
        bits = [port for port in netlist.ports if re.fullmatch(rf"{name}\[\d+\]", port)]
        widths[name] = len(bits)
    for port in clock_ports + ["core_rst_n", "ring_rst_n", "scan_en", "scan_mode"]:
        if port not in netlist.ports:
            problems.append(f"the netlist has no port {port}")
    if widths["scan_in"] != chains_expected or widths["scan_out"] != chains_expected:
        problems.append(f"{widths['scan_in']} scan inputs and {widths['scan_out']} scan outputs, not {chains_expected}")

    chains = []
    clock_memo, enable_memo = {}, {}
    for index in range(min(widths["scan_in"], widths["scan_out"])):
        chain = trace_chain(design, index, chain_max)
        check_clocks_and_enables(design, chain, clock_ports, clock_memo, enable_memo)
        chains.append(chain)

    # Flops off the chains
    member = {}
    for chain in chains:
        for flop in chain.flops:
            if id(flop) in member:
                problems.append(f"{flop.name} is on chains {member[id(flop)]} and {chain.index}")
            member[id(flop)] = chain.index
    unreached, plain, allowed = [], [], []
    for instance in netlist.instances:
        cell = design.cell_of(instance)
        if cell.kind != "flop" or id(instance) in member:
            continue
        name = instance.name.lstrip("\\")
        if any(name.startswith(prefix) for prefix in off_chain):
            allowed.append(name)
        elif "SI" in cell.inputs:
            unreached.append(name)
        else:
            plain.append(name)
    notes = [f"{len(member)} flops on the chains, {len(unreached) + len(plain) + len(allowed)} off them"]
    notes += [f"off the chains by design: {name}" for name in allowed]
    if unreached:
        problems.append(f"{len(unreached)} scan flops are on no chain, first {', '.join(unreached[:5])}")
    if plain:
        problems.append(f"{len(plain)} flops without a scan input outside the reset synchronizers, first {', '.join(plain[:5])}")
    return chains, problems, notes


# FAULTS FOR THE NEGATIVE TEST

def splice(text, edits):
    pieces, position = [], 0
    for (start, end), replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = end
    return "".join(pieces + [text[position:]])


def put_fault(netlist, chains, design, fault, path):
    chain = max((chain for chain in chains if not chain.problems), key=lambda chain: len(chain.flops), default=None)
    if chain is None:
        raise CheckError("no clean chain to put a fault into")
    if fault == "swap":
        first, second = chain.flops[len(chain.flops) // 3], chain.flops[2 * len(chain.flops) // 3]
        edits = [
            (first.spans["SI"], netlist.text[slice(*second.spans["SI"])]),
            (second.spans["SI"], netlist.text[slice(*first.spans["SI"])]),
        ]
        note = f"scan inputs of {first.name} and {second.name} (chain {chain.index}) swapped"
    else:
        gates = {}
        for flop in chain.flops:
            net = flop.pins.get("CLK", "'z")
            for _ in range(1000):
                driver = design.driver(net)
                if driver is None or driver[0] in ("port", "constant"):
                    break
                cell = design.cell_of(driver[0])
                if cell.kind == "clock gate":
                    gates.setdefault(id(driver[0]), [driver[0], 0])[1] += 1
                    break
                if cell.kind not in ("buffer", "inverter"):
                    break
                net = driver[0].pins.get(cell.inputs[0], "'z")
        if not gates:
            raise CheckError(f"no clock gate clocks chain {chain.index}")
        gate = max(gates.values(), key=lambda entry: (entry[1], entry[0].name))[0]
        edits = [(gate.spans["SE"], "1'b0")]
        note = f"test enable of clock gate {gate.name} (chain {chain.index}) tied low"
    with open(path, "w") as handle:
        handle.write(splice(netlist.text, edits))
    return note


# SIMULATION INPUTS

# The L and SL cells take their RVT model, and flops a delayed wrapper.
def write_models(netlist, design, directory):
    cells = design.cells
    edits, flops = [], {}
    for instance in netlist.instances:
        library = library_name(instance.master, cells)
        if cells[library].kind == "flop":
            flops[library] = cells[library]
            library = f"{library}_delayed"
        if library != instance.master:
            edits.append((instance.master_span, library))
    with open(os.path.join(directory, "netlist.v"), "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift.py from {netlist.path}.\n")
        handle.write(splice(netlist.text, edits))

    lines = ["// Generated by scripts/scan_shift.py.", "`timescale 1ns/1ps", ""]
    for name, cell in sorted(flops.items()):
        pins = cell.outputs + cell.inputs
        lines += [f"module {name}_delayed ({', '.join(pins)});"]
        lines += [f"  output {pin};" for pin in cell.outputs]
        lines += [f"  input {pin};" for pin in cell.inputs]
        lines += [f"  wire {pin}_undelayed;" for pin in cell.outputs]
        connections = [f".{pin}({pin}_undelayed)" for pin in cell.outputs] + [f".{pin}({pin})" for pin in cell.inputs]
        lines += [f"  {name} model ({', '.join(connections)});"]
        lines += [f"  assign #{FLOP_OUTPUT_DELAY_NS} {pin} = {pin}_undelayed;" for pin in cell.outputs]
        lines += ["endmodule", ""]
    with open(os.path.join(directory, "flops.v"), "w") as handle:
        handle.write("\n".join(lines))


def write_bench(netlist, chains, directory, margin):
    chains = [chain for chain in chains if chain.clock and chain.flops]
    longest = max(len(chain.flops) for chain in chains)
    segment = longest + margin
    cycles = 4 * segment + longest
    count = len(chains)
    groups = sorted({chain.clock for chain in chains})

    connections = []
    driven = {"core_rst_n": "1'b1", "ring_rst_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in"}
    clocks = sorted({port for port, _ in groups} | {"core_clk", "ring_clk"})
    group_of = [groups.index(chain.clock) for chain in chains]
    for port in netlist.port_order:
        direction = netlist.ports[netlist.bits_of(port)[0]]
        if direction == "input":
            connections.append(f".{port}({port if port in clocks else driven.get(port, chr(39) + '0')})")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        else:
            connections.append(f".{port}()")
    width = len(netlist.bits_of("scan_in"))

    lines = [
        "// Generated by scripts/scan_shift.py.",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int SEGMENT = {segment};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int NUMBER [CHAINS] = '{{{', '.join(str(chain.index) for chain in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain.flops)) for chain in chains)}}};",
        f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(str(chain.inverting % 2) for chain in chains)}}};",
        f"  localparam int GROUP [CHAINS] = '{{{', '.join(str(group) for group in group_of)}}};",
        "",
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "  bit sent [CHAINS][CYCLES];",
        "  int checked [CHAINS];",
        "  int mismatches [CHAINS];",
        "",
        "  // CLOCKS",
        "  // Both at 10 ns. The ring clock is a quarter period late, as the two are unrelated.",
    ]
    for clock in clocks:
        offset = "#2.5 " if clock == "ring_clk" else ""
        lines += [f"  initial begin", f"    {offset}forever #5 {clock} = ~{clock};", "  end"]
    lines += [
        "",
        "  ddm_demux dut (",
        ",\n".join(f"    {connection}" for connection in connections),
        "  );",
        "",
        "  // PATTERNS",
        "  // Zeros, ones, alternating and pseudo-random bits, a segment of each, then the last",
        "  // segment is shifted out.",
        "  initial begin",
        "    for (int position = 0; position < CHAINS; position++) begin",
        "      logic [31:0] state;",
        "      state = 32'h2545f491 ^ (32'h9e3779b9 * (NUMBER[position] + 1));",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "        case (cycle / SEGMENT)",
        "          0: sent[position][cycle] = 1'b0;",
        "          1: sent[position][cycle] = 1'b1;",
        "          2: sent[position][cycle] = cycle[0];",
        "          default: begin",
        "            state = state ^ (state << 13);",
        "            state = state ^ (state >> 17);",
        "            state = state ^ (state << 5);",
        "            sent[position][cycle] = state[0];",
        "          end",
        "        endcase",
        "      end",
        "      scan_in[NUMBER[position]] = sent[position][0];",
        "    end",
        "  end",
        "",
        "  task automatic compare(input int position, input int edges);",
        "    logic expected;",
        "    if (edges < LENGTH[position])",
        "      return;",
        "    expected = sent[position][edges - LENGTH[position]] ^ INVERTING[position];",
        "    checked[position]++;",
        "    if (scan_out[NUMBER[position]] !== expected) begin",
        "      mismatches[position]++;",
        "      if (mismatches[position] <= 3)",
        f"        $display(\"{PREFIX} mismatch chain %0d cycle %0d expected %b got %b\", NUMBER[position], edges, expected, scan_out[NUMBER[position]]);",
        "    end",
        "  endtask",
        "",
    ]
    done = []
    for group, (port, edge) in enumerate(groups):
        opposite = "negedge" if edge == "posedge" else "posedge"
        edges, finished = f"edges_{group}", f"done_{group}"
        done.append(finished)
        lines += [
            f"  // {port.upper()} CHAINS, {edge.upper()}",
            f"  // Outputs are read and inputs changed half a period after each shift.",
            f"  int {edges} = 0;",
            f"  bit {finished} = 1'b0;",
            f"  always @({edge} {port})",
            f"    {edges} <= {edges} + 1;",
            f"  always @({opposite} {port}) begin",
            f"    if ({edges} > 0 && !{finished}) begin",
            "      for (int position = 0; position < CHAINS; position++) begin",
            f"        if (GROUP[position] == {group}) begin",
            f"          compare(position, {edges});",
            f"          if ({edges} < CYCLES)",
            f"            scan_in[NUMBER[position]] = sent[position][{edges}];",
            "        end",
            "      end",
            f"      if ({edges} >= CYCLES)",
            f"        {finished} = 1'b1;",
            "    end",
            "  end",
            "",
        ]
    lines += [
        "  // RESULTS",
        "  initial begin",
        f"    $display(\"{PREFIX} start chains %0d cycles %0d\", CHAINS, CYCLES);",
        f"    wait ({' && '.join(done)});",
        "    for (int position = 0; position < CHAINS; position++)",
        f"      $display(\"{PREFIX} chain %0d checked %0d mismatches %0d\", NUMBER[position], checked[position], mismatches[position]);",
        f"    $display(\"{PREFIX} end\");",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        "    #(10.0 * (CYCLES + 10));",
        f"    $display(\"{PREFIX} stopped before the last cycle\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(os.path.join(directory, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    return {chain.index: cycles - len(chain.flops) + 1 for chain in chains}


# SIMULATION AND LOG

def simulate(command, files, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command) + files, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def read_log(log_path, expected_checks):
    results, mismatches, problems, other = {}, [], [], []
    started = ended = False
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if not line.startswith(PREFIX):
            if line.strip():
                other.append(line)
            continue
        text = line[len(PREFIX):].strip()
        if match := re.fullmatch(r"chain (\d+) checked (\d+) mismatches (\d+)", text):
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif re.fullmatch(r"mismatch chain \d+ cycle \d+ expected [01] got [01xz]", text):
            mismatches.append(text)
        elif re.fullmatch(r"start chains \d+ cycles \d+", text):
            started = True
        elif text == "end":
            ended = True
        else:
            problems.append(f"cannot read the simulation line '{line}'")
    if other:
        problems.append(f"the simulation log has {len(other)} lines that the bench did not write")
    if not started or not ended:
        problems.append("the simulation did not reach its end")
        return results, mismatches, problems, other
    for index, checks in expected_checks.items():
        if index not in results:
            problems.append(f"the simulation gave no result for chain {index}")
        elif results[index][0] != checks:
            problems.append(f"chain {index} was checked {results[index][0]} times, not {checks}")
    return results, mismatches, problems, other


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--sim", required=True)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--chain-max", type=int, default=1500)
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--clocks", default="core_clk,ring_clk")
    parser.add_argument("--off-chain", default="u_core_reset_sync.,u_ring_reset_sync.")
    parser.add_argument("--fault", choices=["swap", "gate"])
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    problems = []
    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"no netlist {arguments.netlist}")
        cells = read_cells(arguments.cells)
        cells.update(read_cells(arguments.models, kind="macro"))
        netlist = Netlist(arguments.netlist, cells)
        design = Design(netlist, cells)
        off_chain = [prefix for prefix in arguments.off_chain.split(",") if prefix]
        clock_ports = [port for port in arguments.clocks.split(",") if port]
        chains, problems, notes = trace_all(design, arguments.chains, arguments.chain_max, clock_ports, off_chain)

        if arguments.fault:
            faulty = os.path.join(arguments.out, f"{arguments.fault}.v")
            print(f"{PREFIX} fault: {put_fault(netlist, chains, design, arguments.fault, faulty)}")
            netlist = Netlist(faulty, cells)
            design = Design(netlist, cells)
            chains, problems, notes = trace_all(design, arguments.chains, arguments.chain_max, clock_ports, off_chain)

        print(f"{PREFIX} {netlist.path}: {len(netlist.instances)} cells, {len(chains)} chains traced")
        for note in notes:
            print(f"{PREFIX} {note}")
        for chain in chains:
            problems += [f"chain {chain.index}: {problem}" for problem in chain.problems]

        results, mismatches, other, seconds = {}, [], [], 0.0
        if any(chain.clock and chain.flops for chain in chains):
            write_models(netlist, design, arguments.out)
            expected_checks = write_bench(netlist, chains, arguments.out, arguments.margin)
            files = [os.path.join(arguments.out, name) for name in ("flops.v", "netlist.v", "scan_shift_tb.sv")]
            log_path = os.path.join(arguments.out, "sim.log")
            status, seconds = simulate(arguments.sim, arguments.models + files, log_path, arguments.timeout)
            if status is None:
                problems.append(f"the simulation passed its time limit of {arguments.timeout:.0f} s, see {log_path}")
            elif status != 0:
                problems.append(f"the simulator exited with {status}, see {log_path}")
            results, mismatches, log_problems, other = read_log(log_path, expected_checks)
            problems += log_problems
            print(f"{PREFIX} simulation took {seconds:.0f} s, log {log_path}")
        else:
            problems.append("no chain could be simulated")

        print(f"{PREFIX} {'chain':>5} {'clock':>16} {'flops':>6} {'buffers':>7} {'inverters':>9} {'parity':>6} {'checked':>7} {'mismatches':>10}")
        for chain in chains:
            clock = f"{chain.clock[1]} {chain.clock[0]}" if chain.clock else "-"
            checked, wrong = results.get(chain.index, ("-", "-"))
            parity = "odd" if chain.inverting % 2 else "even"
            print(f"{PREFIX} {chain.index:>5} {clock:>16} {len(chain.flops):>6} {chain.buffers:>7} {chain.inverters:>9} {parity:>6} {checked:>7} {wrong:>10}")
            if isinstance(wrong, int) and wrong:
                problems.append(f"chain {chain.index}: {wrong} mismatches on scan_out[{chain.index}]")
        for line in mismatches[:20]:
            print(f"{PREFIX} {line}")
        for line in other[:10]:
            print(f"{PREFIX} simulator: {line}")
    except CheckError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the check stopped: {error!r}")

    for problem in problems:
        print(f"{PREFIX} FAIL {problem}")
    print("SCAN-SHIFT FAIL" if problems else "SCAN-SHIFT PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
