#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace against the chain list, extract, and bench parameters."""
import argparse
import re
import sys

TOKEN = re.compile(
    r"\\\S+"                                        # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"                     # identifier
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"     # based number
    r"|\d+"                                         # decimal
    r"|[()\[\]{}:;,.#=]"                            # punctuation
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

# output pins of the kit cells and macro models; everything else is an input
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
PORT_OUT = re.compile(r"^scan_out\[(\d+)\]$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []   # (cell, name, {pin: [bits]})
        self.assigns = []     # (lhs bits, rhs bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENTS.sub(" ", text))
        self.pos = 0

    def peek(self, offset=0):
        index = self.pos + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.pos]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.pos}")
        self.pos += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "({[":
                depth += 1
            elif token in ")}]":
                depth -= 1
            elif token == ";" and depth == 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_parens()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout", "wire", "logic", "reg"):
                    continue
                if token == "[":
                    self.pos -= 1
                    self.range()
                    continue
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif token in ("parameter", "localparam", "specify", "initial", "always", "defparam"):
                self.skip_statement()
            else:
                self.instance(module)

    def skip_parens(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = plain(self.take())
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            token = self.take()
            if token == ";":
                return
            if token == "=":
                self.skip_statement()
                return

    def instance(self, module):
        cell = plain(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_parens()
        name = plain(self.take())
        if self.peek() == "[":
            self.range()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise SyntaxError(f"positional connection on {cell} {name}")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        if token.isdigit():
            return constant_bits(f"32'd{self.take()}")
        name = plain(self.take())
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


class Design:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            with open(path) as handle:
                self.modules.update(Parser(handle.read()).modules())
        self.drivers = {}
        self.loads = {}

    def index(self, module_name):
        """Driver of every net bit of a module: (kind, instance, pin or bit)."""
        if module_name in self.drivers:
            return self.drivers[module_name], self.loads[module_name]
        module = self.modules[module_name]
        drivers = {}
        loads = {}
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    port_bits = child.bits(pin)
                    output = child.direction.get(pin) == "output"
                    count = min(len(port_bits), len(bits))
                    for port_bit, net in zip(port_bits[len(port_bits) - count:], bits[len(bits) - count:]):
                        if output:
                            drivers[net] = ("child", name, port_bit)
                        else:
                            loads.setdefault((name, port_bit), net)
                elif pin in CELL_OUTPUTS:
                    for net in bits:
                        drivers[net] = ("cell", name, pin)
        for lhs, rhs in module.assigns:
            for net, source in zip(lhs, rhs):
                drivers[net] = ("assign", source, None)
        self.drivers[module_name] = drivers
        self.loads[module_name] = loads
        return drivers, loads

    def cell_of(self, module_name):
        module = self.modules[module_name]
        if not hasattr(module, "by_name"):
            module.by_name = {name: (cell, pins) for cell, name, pins in module.instances}
        return module.by_name

    def is_test_mode(self, module_name, net):
        """True if the net is the module's test_mode or scan_en input, directly or through buffers."""
        drivers, _ = self.index(module_name)
        for _ in range(64):
            base = net.split("[")[0]
            if base in ("test_mode", "scan_en") and self.modules[module_name].direction.get(base) == "input":
                return True
            driver = drivers.get(net)
            if driver is None:
                return False
            kind, instance, _pin = driver
            if kind == "assign":
                net = instance
                continue
            if kind == "child":
                return False
            cell, pins = self.cell_of(module_name)[instance]
            if not cell.startswith(("BUF", "HB")) or not pins.get("A"):
                return False
            net = pins["A"][0]
        return False

    def trace(self, top, scan_out):
        """Walk back from a top output bit to a top input; return (input bit, flops, inversions)."""
        flops = []
        inversions = 0
        stack = []            # (module, instance path, instance name in parent) of the levels above
        module_name = top
        prefix = ""
        net = scan_out
        seen = set()
        for _ in range(1_000_000):
            key = (prefix, net)
            if key in seen:
                return None, flops[::-1], inversions, f"loop at {prefix}{net}"
            seen.add(key)
            module = self.modules[module_name]
            base = net.split("[")[0]
            if module.direction.get(base) == "input":
                if not stack:
                    return net, flops[::-1], inversions, None
                parent_name, parent_prefix, instance = stack.pop()
                _, loads = self.index(parent_name)
                source = loads.get((instance, net))
                if source is None:
                    return None, flops[::-1], inversions, f"{prefix}{net} is not connected above"
                module_name, prefix, net = parent_name, parent_prefix, source
                continue
            drivers, _ = self.index(module_name)
            driver = drivers.get(net)
            if driver is None:
                return None, flops[::-1], inversions, f"{prefix}{net} has no driver"
            kind, instance, pin = driver
            if kind == "assign":
                net = instance
                if net.startswith("1'b"):
                    return None, flops[::-1], inversions, f"{prefix} chain tied to {net}"
                continue
            if kind == "child":
                cell, _ = self.cell_of(module_name)[instance]
                stack.append((module_name, prefix, instance))
                module_name = cell
                prefix = f"{prefix}{instance}/"
                net = pin
                continue
            cell, pins = self.cell_of(module_name)[instance]
            if cell.startswith("SDF"):
                flops.append(prefix + instance)
                inversions += 1
                next_pin = "SI"
            elif cell.startswith("DLL") or cell.startswith("DHL"):
                next_pin = "D"
            elif cell.startswith(("BUF", "HB")):
                next_pin = "A"
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                next_pin = "A"
            elif cell.startswith("AND2"):
                # the gate that holds scan_out at 0 outside test: one input is test_mode or scan_en
                next_pin = None
                for gate_pin, other_pin in (("B", "A"), ("A", "B")):
                    if pins.get(gate_pin) and self.is_test_mode(module_name, pins[gate_pin][0]):
                        next_pin = other_pin
                        break
                if next_pin is None:
                    return None, flops[::-1], inversions, f"{prefix}{net} driven by {cell} {instance}.{pin}, no input on test_mode or scan_en"
            else:
                return None, flops[::-1], inversions, f"{prefix}{net} driven by {cell} {instance}.{pin}"
            if not pins.get(next_pin):
                return None, flops[::-1], inversions, f"{prefix}{instance}.{next_pin} is open"
            net = pins[next_pin][0]
        return None, flops[::-1], inversions, "chain too long to trace"


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5:
                sys.exit(f"{path}:{number}: fewer than five fields")
            name, scan_in, scan_out, length, inversions = fields[:5]
            flops = fields[5:]
            if int(length) != len(flops):
                sys.exit(f"{path}:{number}: {name} gives length {length} and lists {len(flops)} flops")
            chains.append({"name": name, "in": scan_in, "out": scan_out, "length": int(length),
                           "inversions": int(inversions), "flops": flops})
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def command_trace(arguments):
    chains = read_chains(arguments.chains)
    design = Design(arguments.netlist)
    if arguments.top not in design.modules:
        sys.exit(f"no module {arguments.top} in the netlists")
    failures = 0
    listed = set()
    for chain in chains:
        source, flops, inversions, problem = design.trace(arguments.top, chain["out"])
        faults = []
        if problem:
            faults.append(problem)
        elif source != chain["in"]:
            faults.append(f"starts at {source}, listed {chain['in']}")
        if len(flops) != chain["length"]:
            faults.append(f"{len(flops)} scan flops traced, listed {chain['length']}")
        notes = []
        if inversions % 2 != chain["inversions"] % 2:
            faults.append(f"{inversions} inversions traced, listed {chain['inversions']}")
        elif inversions != chain["inversions"]:
            notes.append(f"{inversions} inversions traced, listed {chain['inversions']} (same parity)")
        if not faults and flops != chain["flops"]:
            index = next(i for i, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b)
            faults.append(f"flop {index + 1} is {flops[index]}, listed {chain['flops'][index]}")
        listed.update(chain["flops"])
        if faults:
            failures += 1
            print(f"TRACE FAIL {chain['name']} {chain['in']} -> {chain['out']}: " + "; ".join(faults))
        else:
            print(f"TRACE PASS {chain['name']} {chain['in']} -> {chain['out']}: "
                  f"{chain['length']} flops, {inversions} inversions" + "".join(f"; {n}" for n in notes))

    # every scan flop of the design must be on a listed chain
    unlisted = [flop for flop in scan_flops(design, arguments.top, "") if flop not in listed]
    if unlisted:
        failures += 1
        print(f"TRACE FAIL {len(unlisted)} scan flops on no listed chain, e.g. {unlisted[0]}")
    return 1 if failures else 0


def scan_flops(design, module_name, prefix):
    for cell, name, _ in design.modules[module_name].instances:
        if cell.startswith("SDF"):
            yield prefix + name
        elif cell in design.modules:
            yield from scan_flops(design, cell, f"{prefix}{name}/")


def command_extract(arguments):
    """Chain list as traced from the netlist, for a netlist that came without one."""
    design = Design(arguments.netlist)
    lines = []
    failures = 0
    for port in range(arguments.ports):
        source, flops, inversions, problem = design.trace(arguments.top, f"scan_out[{port}]")
        if problem:
            failures += 1
            print(f"scan_out[{port}]: {problem}", file=sys.stderr)
            continue
        name = f"{arguments.prefix}{port}"
        lines.append(f"{name} {source} scan_out[{port}] {len(flops)} {inversions} " + " ".join(flops))
    with open(arguments.out, "w") as handle:
        handle.write(f"# traced from the netlist by scan_chains.py extract, not written by the layout run\n")
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def command_bench(arguments):
    chains = read_chains(arguments.chains)
    ports = {}
    for chain in chains:
        match_in = re.match(r"^scan_in\[(\d+)\]$", chain["in"])
        match_out = PORT_OUT.match(chain["out"])
        if not match_in or not match_out or match_in.group(1) != match_out.group(1):
            sys.exit(f"{chain['name']}: ports {chain['in']} and {chain['out']} are not one scan_in/scan_out bit")
        port = int(match_in.group(1))
        if port in ports:
            sys.exit(f"{chain['name']}: port {port} used twice")
        ports[port] = chain
    width = max(max(ports) + 1, arguments.ports)
    used = [1 if port in ports else 0 for port in range(width)]
    length = [ports[port]["length"] if port in ports else 0 for port in range(width)]
    invert = [ports[port]["inversions"] % 2 if port in ports else 0 for port in range(width)]
    names = [ports[port]["name"] if port in ports else "" for port in range(width)]
    with open(arguments.out, "w") as handle:
        handle.write(f"localparam int PORTS = {width};\n")
        handle.write(f"localparam int LONGEST = {max(length)};\n")
        handle.write("localparam bit USED [PORTS] = '{" + ", ".join(map(str, used)) + "};\n")
        handle.write("localparam int LENGTH [PORTS] = '{" + ", ".join(map(str, length)) + "};\n")
        handle.write("localparam bit INVERT [PORTS] = '{" + ", ".join(map(str, invert)) + "};\n")
        handle.write("localparam string NAME [PORTS] = '{" + ", ".join(f'"{n}"' for n in names) + "};\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    trace = sub.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--chains", required=True)
    trace.add_argument("netlist", nargs="+")
    bench = sub.add_parser("bench")
    bench.add_argument("--chains", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("--ports", type=int, default=0, help="width of scan_in and scan_out")
    extract = sub.add_parser("extract")
    extract.add_argument("--top", required=True)
    extract.add_argument("--ports", type=int, required=True)
    extract.add_argument("--prefix", default="chain")
    extract.add_argument("--out", required=True)
    extract.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    if arguments.command == "extract":
        return command_extract(arguments)
    return command_bench(arguments)


if __name__ == "__main__":
    sys.exit(main())
