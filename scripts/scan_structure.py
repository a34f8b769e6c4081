#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

FLAVOR = re.compile(r"_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx|HB\d)")
INVERTER = re.compile(r"^INVx")
FLOP = re.compile(r"^(S?DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|`[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
                   r"|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATION = re.compile(r"(?:^|[;(,])\s*(input|output|inout)\b([^;()]*?)(?=;|\)\s*;|,\s*(?:input|output|inout)\b)",
                         re.M | re.S)
REPORT_LIMIT = 20


def base_name(cell):
    return FLAVOR.sub("", cell)


def display(name):
    return name[1:] if name.startswith("\\") else name


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(text):
    match = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text)
    if not match:
        return None, text
    return (int(match.group(1)), int(match.group(2))), text[match.end():]


# port directions of every cell and block, from their Verilog models or netlists
def read_ports(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"primitive\b.*?endprimitive", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            pins = {}
            body = "(" + match.group(2)
            for declaration in DECLARATION.finditer(body):
                bounds, rest = parse_range(re.sub(r"\b(wire|reg|logic|signed)\b", " ", declaration.group(2)))
                for name in rest.split(","):
                    name = name.strip()
                    if re.fullmatch(r"\\?\S+", name):
                        pins[name] = (declaration.group(1), bounds)
            cells[base_name(match.group(1))] = pins
    return cells


class Netlist:
    def __init__(self, path, cells, module=None):
        self.cells = cells
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.name = None
        self.problems = []
        self.read(path, module)

    def read(self, path, wanted):
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if token[0] not in "/`" or len(token) == 1]
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = tokens[position + 1]
            end = tokens.index("endmodule", position)
            if wanted in (None, name) and not found:
                self.name = name
                self.read_module(tokens[position + 2:end])
                found = True
            position = end + 1
        if not found:
            sys.exit(f"scan-structure: {path} has no module {wanted or ''}".rstrip())

    def read_module(self, tokens):
        statement = []
        header = True
        for token in tokens:
            if token != ";":
                statement.append(token)
                continue
            if header:
                header = False
            else:
                self.read_statement(statement)
            statement = []
        for port, (direction, bounds) in self.ports.items():
            for bit in bit_names(port, bounds):
                if direction == "input":
                    self.drivers[bit].append(("port", bit))
                else:
                    self.sinks[bit].append(("port", bit))

    def read_statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "logic"):
            bounds, names = self.declaration(tokens[1:])
            for name in names:
                self.ranges[name] = bounds
                if keyword in ("input", "output", "inout"):
                    self.ports[name] = (keyword, bounds)
            return
        if keyword == "assign":
            equals = tokens.index("=")
            for target, value in zip(self.bits(tokens[1:equals]), self.bits(tokens[equals + 1:])):
                self.connect(f"assign {target}", "assign", {"A": [value], "Y": [target]})
            return
        cell = keyword
        rest = tokens[1:]
        if rest and rest[0] == "#":
            rest = rest[self.closing(rest, 1) + 1:]
        instance = rest[0]
        connections = {}
        position = 2
        while position < len(rest) - 1:
            if rest[position] == ",":
                position += 1
                continue
            if rest[position] != ".":
                self.problems.append(f"instance {display(instance)} connects by position, which is not read")
                return
            pin = rest[position + 1]
            close = self.closing(rest, position + 2)
            connections[pin] = self.bits(rest[position + 3:close])
            position = close + 1
        self.connect(instance, cell, connections)

    @staticmethod
    def closing(tokens, opening):
        depth = 0
        for position in range(opening, len(tokens)):
            if tokens[position] in "({":
                depth += 1
            elif tokens[position] in ")}":
                depth -= 1
                if depth == 0:
                    return position
        raise ValueError("unbalanced parentheses")

    @staticmethod
    def declaration(tokens):
        bounds = None
        if tokens and tokens[0] == "[":
            bounds = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        return bounds, [token for token in tokens if token != ","]

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            parts = []
            depth = 0
            start = 1
            for position, token in enumerate(tokens[1:-1], 1):
                if token in "({":
                    depth += 1
                elif token in ")}":
                    depth -= 1
                elif token == "," and depth == 0:
                    parts.append(tokens[start:position])
                    start = position + 1
            parts.append(tokens[start:-1])
            return [bit for part in parts for bit in self.bits(part)]
        name = tokens[0]
        if "'" in name:
            width, value = name.split("'")
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = bin(int(re.sub(r"[^0-9a-fA-F]", "0", value[1:]), radix))
            return [f"1'b{bit}" for bit in digits[2:].zfill(int(width))[-int(width):]]
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                return bit_names(name, (int(tokens[2]), int(tokens[4])))
            return [f"{name}[{tokens[2]}]"]
        return bit_names(name, self.ranges.get(name))

    def connect(self, instance, cell, connections):
        pins = {}
        if cell == "assign":
            model = {"A": ("input", None), "Y": ("output", None)}
        else:
            model = self.cells.get(base_name(cell))
            if model is None:
                self.problems.append(f"cell {cell} of {display(instance)} has no model")
                return
        for pin, bits in connections.items():
            if pin not in model:
                self.problems.append(f"{cell} {display(instance)} has no pin {pin}")
                continue
            direction, bounds = model[pin]
            names = bit_names(pin, bounds)
            if bits and len(bits) != len(names):
                self.problems.append(f"{cell} {display(instance)} pin {pin} takes {len(names)} bits, given {len(bits)}")
                continue
            for name, net in zip(names, bits):
                if net.startswith("1'b"):
                    continue
                pins[name] = net
                if direction == "input":
                    self.sinks[net].append((instance, name))
                else:
                    self.drivers[net].append((instance, name))
        self.instances[instance] = (cell, pins, model)

    def cell(self, instance):
        return base_name(self.instances[instance][0])

    def output_of(self, instance):
        cell, pins, model = self.instances[instance]
        outputs = [pin for pin in pins if model.get(re.sub(r"\[\d+\]$", "", pin), ("input",))[0] == "output"]
        return pins[outputs[0]] if len(outputs) == 1 else None

    def input_of(self, instance):
        cell, pins, model = self.instances[instance]
        inputs = [pin for pin in pins if model.get(re.sub(r"\[\d+\]$", "", pin), ("output",))[0] == "input"]
        return pins[inputs[0]] if len(inputs) == 1 else None

    def describe(self, instance, pin):
        if instance == "port":
            return f"port {pin}"
        return f"pin {pin} of {self.instances[instance][0]} {display(instance)}"

    def is_block(self, instance):
        model = self.instances[instance][2]
        return all(port in model for port in ("scan_in", "scan_out", "scan_en"))

    def is_repeater(self, instance, inverters):
        cell = self.cell(instance)
        return cell == "assign" or bool(BUFFER.match(cell)) or (inverters and bool(INVERTER.match(cell)))


class Check:
    def __init__(self, netlist):
        self.netlist = netlist
        self.failures = defaultdict(list)
        self.repeaters = set()

    def fail(self, kind, text):
        self.failures[kind].append(text)

    # every sink reached from net through buffers (and inverters where allowed), with the repeaters passed
    def fanout(self, net, inverters):
        reached = []
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for instance, pin in self.netlist.sinks.get(current, []):
                if instance != "port" and self.netlist.is_repeater(instance, inverters):
                    self.repeaters.add(instance)
                    following = self.netlist.output_of(instance)
                    if following is not None and following not in seen:
                        seen.add(following)
                        stack.append(following)
                    continue
                reached.append((current, instance, pin))
        return reached

    # the driver of net behind buffers and inverters, with every net on the way
    def source(self, net):
        path = [net]
        while True:
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return None if not drivers else "many", None, path
            instance, pin = drivers[0]
            if instance == "port" or not self.netlist.is_repeater(instance, True):
                return instance, pin, path
            self.repeaters.add(instance)
            net = self.netlist.input_of(instance)
            if net is None or net in path:
                return instance, pin, path
            path.append(net)

    def run(self, chains):
        netlist = self.netlist
        scan_in = bit_names("scan_in", netlist.ports.get("scan_in", ("input", None))[1])
        scan_out = bit_names("scan_out", netlist.ports.get("scan_out", ("output", None))[1])
        scan_flops = sorted(instance for instance in netlist.instances if SCAN_FLOP.match(netlist.cell(instance)))
        clock_gates = sorted(instance for instance in netlist.instances if CLOCK_GATE.match(netlist.cell(instance)))
        blocks = sorted(instance for instance in netlist.instances if netlist.is_block(instance))
        for name in ("scan_in", "scan_out", "scan_en"):
            if name not in netlist.ports:
                self.fail("ports", f"{netlist.name} has no port {name}")
        if not scan_flops:
            self.fail("ports", f"{netlist.name} has no scan flop")

        # scan_in to SI pins or a block's scan_in alone
        starts = {}
        for bit in scan_in:
            reached = self.fanout(bit, True)
            allowed = []
            for net, instance, pin in reached:
                if instance != "port" and SCAN_FLOP.match(netlist.cell(instance)) and pin == "SI":
                    allowed.append((instance, pin))
                elif instance != "port" and netlist.is_block(instance) and pin.startswith("scan_in["):
                    allowed.append((instance, pin))
                else:
                    self.fail("scan_in", f"{bit} reaches {netlist.describe(instance, pin)} on net {display(net)}")
            if len(allowed) != 1:
                self.fail("scan_in", f"{bit} reaches {len(allowed)} scan inputs, where a chain takes exactly one")
            else:
                starts[bit] = allowed[0]

        # SI pins from a flop, a lockup latch or scan_in
        following = defaultdict(list)
        latches = set()
        for flop in scan_flops:
            net = netlist.instances[flop][1].get("SI")
            if net is None:
                self.fail("SI", f"{netlist.describe(flop, 'SI')} is not connected")
                continue
            instance, pin, path = self.source(net)
            if instance in (None, "many"):
                self.fail("SI", f"{netlist.describe(flop, 'SI')} is on net {display(path[-1])}, which has "
                                f"{'no driver' if instance is None else 'several drivers'}")
                continue
            if instance != "port" and LATCH.match(netlist.cell(instance)):
                latches.add(instance)
                instance, pin, path = self.source(netlist.instances[instance][1].get("D", ""))
                if instance in (None, "many") or instance == "port" or not FLOP.match(netlist.cell(instance)):
                    self.fail("SI", f"lockup latch before {display(flop)} is not driven by a flop")
                    continue
            if instance == "port" and pin.startswith("scan_in["):
                continue
            if instance != "port" and FLOP.match(netlist.cell(instance)):
                following[instance].append(flop)
            else:
                self.fail("SI", f"{netlist.describe(flop, 'SI')} is driven by {netlist.describe(instance, pin)} "
                                f"on net {display(path[-1])}")

        # scan_en to SE pins of flops and clock gates, or a block's scan_en, through buffers alone
        enabled = set()
        if "scan_en" in netlist.ports:
            for net, instance, pin in self.fanout("scan_en", False):
                if instance != "port" and pin == "SE" and (SCAN_FLOP.match(netlist.cell(instance))
                                                           or CLOCK_GATE.match(netlist.cell(instance))):
                    enabled.add(instance)
                elif instance != "port" and netlist.is_block(instance) and pin == "scan_en":
                    enabled.add(instance)
                else:
                    self.fail("scan_en", f"scan_en reaches {netlist.describe(instance, pin)} on net {display(net)}")
        for instance in scan_flops + clock_gates + blocks:
            if instance not in enabled:
                pin = "scan_en" if instance in blocks else "SE"
                net = netlist.instances[instance][1].get(pin)
                self.fail("scan_en", f"{netlist.describe(instance, pin)} is on net {display(net or 'none')}, "
                                     f"not driven from scan_en through buffers")

        # scan_out from a flop or a block's scan_out, through repeaters
        # functional logic may hang on the same nets, since scan_out shows the last flop's functional state anyway
        ends = {}
        for bit in scan_out:
            instance, pin, path = self.source(bit)
            if instance in (None, "many"):
                self.fail("scan_out", f"{bit} is on net {display(path[-1])}, which has "
                                      f"{'no driver' if instance is None else 'several drivers'}")
            elif instance != "port" and FLOP.match(netlist.cell(instance)):
                ends[bit] = (instance, None)
            elif instance != "port" and netlist.is_block(instance) and pin.startswith("scan_out["):
                ends[bit] = (instance, pin)
            else:
                self.fail("scan_out", f"{bit} is driven by {netlist.describe(instance, pin)} "
                                      f"on net {display(path[-1])}")

        # chains from each scan_in to the scan_out of the same index
        lengths = {}
        on_chain = set()
        for bit, (instance, pin) in starts.items():
            end = "scan_out" + bit[len("scan_in"):]
            if netlist.is_block(instance):
                leaving = ends.get(end)
                if leaving != (instance, "scan_out" + pin[len("scan_in"):]):
                    where = f"{display(leaving[0])} at {leaving[1]}" if leaving and leaving[1] else "no block"
                    self.fail("chain", f"{bit} enters {display(instance)} at {pin}, but {end} leaves {where}")
                continue
            length = 1
            current = instance
            on_chain.add(current)
            while following.get(current):
                if len(following[current]) > 1:
                    self.fail("chain", f"{display(current)} drives the SI of {len(following[current])} flops")
                    break
                current = following[current][0]
                if current in on_chain:
                    self.fail("chain", f"the chain from {bit} runs into {display(current)} a second time")
                    break
                on_chain.add(current)
                length += 1
            lengths[bit] = (length, instance, current)
            if ends.get(end, (None,))[0] != current:
                driver = ends.get(end, (None,))[0]
                self.fail("chain", f"the chain from {bit} ends at {display(current)}, but {end} is driven by "
                                   f"{display(driver) if driver else 'no flop'}")
        loose = [flop for flop in scan_flops if flop not in on_chain]
        if loose:
            self.fail("chain", f"scan flops on no chain from a scan_in: {len(loose)}, {display(loose[0])} first")

        # the chains against the chain report
        for number, length, first, last in chains:
            bit = f"scan_in[{number}]"
            if bit not in lengths:
                self.fail("report", f"chain {number} of the report has no stitched chain from {bit}")
                continue
            found, head, tail = lengths[bit]
            if (found, display(head), display(tail)) != (length, first, last):
                self.fail("report", f"chain {number} runs {found} flops from {display(head)} to {display(tail)}, "
                                    f"the report gives {length} from {first} to {last}")

        self.counts = (len(starts), len(scan_flops), len(latches), len(clock_gates), len(blocks), len(self.repeaters))


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length (\d+) .*first (\S+) last (\S+)", line)
            if match:
                chains.append((int(match.group(1)), int(match.group(2)), match.group(3).replace("\\", ""),
                               match.group(4).replace("\\", "")))
    if not chains:
        sys.exit(f"scan-structure: {path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check the scan nets of a final netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models or netlists of every cell and block")
    parser.add_argument("--module", help="module to check, the first in the netlist by default")
    parser.add_argument("--chains", help="chain report to compare, one 'chain N length L ... first F last L' line each")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_ports(arguments.cells), arguments.module)
        chains = read_chains(arguments.chains) if arguments.chains else []
    except OSError as error:
        sys.exit(f"scan-structure: FAIL, {error}")
    check = Check(netlist)
    for problem in netlist.problems:
        check.fail("netlist", problem)
    check.run(chains)

    total = sum(len(texts) for texts in check.failures.values())
    for kind, texts in check.failures.items():
        for text in texts[:REPORT_LIMIT]:
            print(f"scan-structure: {netlist.name}: {text}")
        if len(texts) > REPORT_LIMIT:
            print(f"scan-structure: {netlist.name}: {len(texts) - REPORT_LIMIT} more of kind {kind}")
    stitched, flops, latches, gates, blocks, repeaters = check.counts
    summary = (f"{stitched} chains, {flops} scan flops, {latches} lockup latches, {gates} clock gates, {blocks} blocks, "
               f"{repeaters} buffers and inverters on the scan nets")
    if total:
        print(f"scan-structure: {netlist.name}: FAIL, {total} {'fault' if total == 1 else 'faults'} ({summary})")
        return 1
    print(f"scan-structure: {netlist.name}: PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
