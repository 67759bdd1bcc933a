# ============================================================================
# netlist.py : gate netlist reader, flattener and scan chain tracer
# ============================================================================

import os
import re

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


def kit_files():
    files = [os.path.join(KIT_MODELS, name) for name in KIT_FILES]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise NetlistError("kit cell models missing: " + " ".join(missing))
    return files


def base_cell(master):
    """The kit's RVT model that stands for a cell of any Vt."""
    match = VT_SUFFIX.match(master)
    return match.group(1) + "R" if match else master


def cell_kind(master):
    return master.split("_ASAP7")[0]


# ---------------------------------------------------------------- cell pins
def read_cell_pins():
    """Pin directions of every kit cell, from the kit's Verilog models."""
    pins = {}
    for name in kit_files():
        text = open(name).read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            directions = {}
            for decl in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(3)):
                for pin in decl.group(2).replace(" ", "").split(","):
                    if pin:
                        directions[pin] = decl.group(1)
            pins[match.group(1)] = directions
    if not pins:
        raise NetlistError("no cell models read from " + KIT_MODELS)
    return pins


# ---------------------------------------------------------------- tokens
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text: {gap.strip()[:60]!r}")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unparsed text at end: {text[position:].strip()[:60]!r}")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.i = 0

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else None

    def take(self, expected=None):
        if self.i >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.i]
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {self.i}")
        self.i += 1
        return token

    def until(self, stop):
        start = self.i
        while self.peek() != stop:
            self.take()
        return self.tokens[start:self.i]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                declared = self.until(";")
                self.take(";")
                width = None
                if declared and declared[0] == "[":
                    width = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in declared:
                    if name == ",":
                        continue
                    if token != "wire":
                        module.directions[name] = token
                    if width:
                        module.ranges[name] = width
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(token))

    def instance(self, master):
        if self.peek() == "#":
            raise NetlistError(f"parameterised instance of {master} is not read")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(master, name, connections)

    def expression(self):
        """A connection as a list of bit references, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while self.peek() != "}":
                if self.peek() == ",":
                    self.take()
                    continue
                bits.extend(self.expression())
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            width = int(width)
            return [("const", c) for c in digits.zfill(width)[-width:]]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("bit", token, i) for i in range(msb, lsb + step, step)]
            self.take("]")
            return [("bit", token, msb)]
        return [("net", token)]


def read_modules(files):
    modules = {}
    for name in files:
        if not os.path.isfile(name):
            raise NetlistError(f"netlist {name} is missing")
        try:
            modules.update(Parser(tokenize(open(name).read())).modules())
        except NetlistError as error:
            raise NetlistError(f"{name}: {error}") from None
    return modules


# ---------------------------------------------------------------- flat graph
class Flat:
    """Flat connectivity: cells with pin nets, and the top ports."""

    def __init__(self, modules, top, cell_pins):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.modules = modules
        self.cell_pins = cell_pins
        self.parent = []
        self.names = {}
        self.cells = {}
        self.macro_chains = {}
        self.top = modules[top]
        self.ports = {}
        for port in self.top.port_order:
            for bit in self.top.bits(port):
                self.ports[bit] = (self.top.directions[port], self.net("", bit))
        self.const = {"0": self.net("", "1'b0"), "1": self.net("", "1'b1")}
        self.expand(self.top, "", {})
        self.finish()

    def net(self, prefix, name):
        key = prefix + name
        if key not in self.names:
            self.names[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.names[key]

    def find(self, n):
        while self.parent[n] != n:
            self.parent[n] = self.parent[self.parent[n]]
            n = self.parent[n]
        return n

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def resolve(self, module, prefix, bindings, reference):
        if reference[0] == "const":
            return self.const[reference[1]]
        name = reference[1] if reference[0] == "net" else f"{reference[1]}[{reference[2]}]"
        if reference[0] == "net" and reference[1] in module.ranges:
            raise NetlistError(f"{module.name}: whole bus {name} used as one bit")
        if name in bindings:
            return bindings[name]
        return self.net(prefix, name)

    def expand(self, module, prefix, bindings):
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left, right):
                self.union(self.resolve(module, prefix, bindings, a), self.resolve(module, prefix, bindings, b))
        for inst in module.instances:
            path = prefix + inst.name.lstrip("\\")
            nets = {}
            for pin, bits in inst.connections.items():
                nets[pin] = [self.resolve(module, prefix, bindings, bit) for bit in bits]
            if inst.master in self.modules:
                child = self.modules[inst.master]
                child_bindings = {}
                for pin, connected in nets.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {inst.master} has no port {pin}")
                    targets = child.bits(pin)
                    if len(targets) != len(connected):
                        raise NetlistError(f"{path}: port {pin} width {len(targets)}, connected {len(connected)}")
                    child_bindings.update(zip(targets, connected))
                self.expand(child, path + "/", child_bindings)
                continue
            base = base_cell(inst.master)
            if PHYSICAL.match(inst.master):
                continue
            if base not in self.cell_pins:
                raise NetlistError(f"{path}: no kit model for cell {inst.master}")
            for pin, connected in nets.items():
                if pin not in self.cell_pins[base] or len(connected) != 1:
                    raise NetlistError(f"{path}: bad connection of pin {pin} of {inst.master}")
            self.cells[path] = (inst.master, {pin: c[0] for pin, c in nets.items() if c})

    def finish(self):
        self.drivers = {}
        self.loads = {}
        for name, (direction, n) in self.ports.items():
            n = self.find(n)
            if direction == "input":
                self.drivers.setdefault(n, []).append(("port", name))
            else:
                self.loads.setdefault(n, []).append(("port", name))
        for path, (master, pins) in self.cells.items():
            directions = self.cell_pins[base_cell(master)]
            for pin, n in list(pins.items()):
                n = self.find(n)
                pins[pin] = n
                if directions[pin] == "output":
                    self.drivers.setdefault(n, []).append((path, pin))
                else:
                    self.loads.setdefault(n, []).append((path, pin))

    def port_net(self, name):
        if name not in self.ports:
            raise NetlistError(f"no port {name}")
        return self.find(self.ports[name][1])


# ---------------------------------------------------------------- tracing
def output_pin(flat, path):
    master, pins = flat.cells[path]
    outputs = [p for p, d in flat.cell_pins[base_cell(master)].items() if d == "output" and p in pins]
    return pins[outputs[0]] if len(outputs) == 1 else None


def scan_successors(flat, net, out_base, parity=0, seen=None):
    """SI pins and scan output ports that a net reaches through buffers and inverters."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for load, pin in flat.loads.get(net, []):
        if load == "port":
            if pin.startswith(out_base + "["):
                found.append(("port", pin, parity))
            continue
        master = flat.cells[load][0]
        kind = cell_kind(master)
        if pin in flat.macro_chains.get(master, {}):
            found.append((load, pin, parity))
        elif pin == "SI" and SCAN_FLOP.match(kind):
            found.append((load, pin, parity))
        elif BUFFER.match(kind) or INVERTER.match(kind):
            out = output_pin(flat, load)
            if out is not None:
                found.extend(scan_successors(flat, out, out_base, parity ^ bool(INVERTER.match(kind)), seen))
    return found


def source_of(flat, net, through_gates, depth=0):
    """The port (and inversion) that drives a net through buffers, inverters and, if asked, clock gates."""
    drivers = flat.drivers.get(net, [])
    if len(drivers) != 1:
        return (f"{len(drivers)} drivers", 0)
    cell, pin = drivers[0]
    if cell == "port":
        return (pin, 0)
    if depth > 200:
        return ("loop", 0)
    master, pins = flat.cells[cell]
    kind = cell_kind(master)
    if BUFFER.match(kind) or INVERTER.match(kind):
        inputs = [n for p, n in pins.items() if flat.cell_pins[base_cell(master)][p] == "input"]
        name, parity = source_of(flat, inputs[0], through_gates, depth + 1)
        return (name, parity ^ bool(INVERTER.match(kind)))
    if through_gates and CLOCK_GATE.match(kind):
        return source_of(flat, pins["CLK"], through_gates, depth + 1)
    return (f"cell {cell} ({master})", 0)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.segments = []
        self.inversions = 0
        self.end = None
        self.errors = []
        self.domains = set()

    def length(self):
        return len(self.flops) + sum(length for _, _, length in self.segments)


def trace_chains(flat, in_base="scan_in", out_base="scan_out", enable="scan_en"):
    inputs = sorted((int(m.group(1)), name) for name in flat.ports
                    if (m := re.match(re.escape(in_base) + r"\[(\d+)\]$", name)))
    if not inputs:
        raise NetlistError(f"no {in_base} ports")
    chains = []
    on_chain = set()
    for index, port in inputs:
        chain = Chain(index)
        net = flat.port_net(port)
        while True:
            found = scan_successors(flat, net, out_base)
            if len(found) != 1:
                where = chain.flops[-1] if chain.flops else port
                names = ", ".join(f"{c}/{p}" if c != "port" else p for c, p, _ in found[:4])
                chain.errors.append(f"after {where}: {len(found)} scan successors {names}".rstrip())
                break
            cell, pin, parity = found[0]
            chain.inversions += parity
            if cell == "port":
                chain.end = pin
                break
            master, pins = flat.cells[cell]
            if pin in flat.macro_chains.get(master, {}):
                # a macro's chain counts with the length, inversions and
                # clock pin that its own level's check reported
                out_pin, length, inversions, clock_pin = flat.macro_chains[master][pin]
                if (cell, pin) in on_chain or out_pin not in pins or clock_pin not in pins:
                    chain.errors.append(f"macro chain {cell}/{pin} is reached twice or unconnected")
                    break
                on_chain.add((cell, pin))
                chain.segments.append((cell, pin, length))
                chain.inversions += inversions
                chain.domains.add(source_of(flat, pins[clock_pin], True)[0])
                net = pins[out_pin]
                continue
            if cell in on_chain:
                chain.errors.append(f"flop {cell} is reached twice")
                break
            on_chain.add(cell)
            chain.flops.append(cell)
            chain.inversions += 1
            net = output_pin(flat, cell)
        expected_end = f"{out_base}[{index}]"
        if chain.end is not None and chain.end != expected_end:
            chain.errors.append(f"ends on {chain.end}, not {expected_end}")
        for flop in chain.flops:
            master, pins = flat.cells[flop]
            clock, polarity = source_of(flat, pins["CLK"], True)
            if cell_kind(master).startswith("SDFL"):
                polarity ^= 1
            chain.domains.add(f"{clock}{' falling' if polarity else ''}")
            if "SE" not in pins or source_of(flat, pins["SE"], False) != (enable, 0):
                chain.errors.append(f"flop {flop} SE is not driven by {enable}")
        chains.append(chain)
    flops = {path for path, (master, _) in flat.cells.items() if FLOP.match(cell_kind(master))}
    return chains, sorted(flops - on_chain)



# ---------------------------------------------------------------- simulation copy
# Each cell becomes a wrapper around the kit's RVT model of the same
# function, since the kit ships models for RVT only. Flop outputs get a
# small delay in the wrapper: with zero-delay models, a flop behind a clock
# gate sees its clock edge a delta later than its ungated neighbour and
# would take the neighbour's new value.
def reference(bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    # an escaped name ends at the next space
    name = bit[1] + (" " if bit[1].startswith("\\") else "")
    return name if bit[0] == "net" else f"{name}[{bit[2]}]"


def expression(bits):
    if len(bits) == 1:
        return reference(bits[0])
    return "{" + ", ".join(reference(bit) for bit in bits) + "}"


def write_simulation(modules, cell_pins, copy, wrappers, flop_delay_ns):
    """Writes the netlist for Icarus to COPY and its cell wrappers to WRAPPERS."""
    used = set()
    with open(copy, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for module in modules.values():
            file.write(f"module {module.name} ({', '.join(module.port_order)});\n")
            for name, direction in module.directions.items():
                width = f"[{module.ranges[name][0]}:{module.ranges[name][1]}] " if name in module.ranges else ""
                file.write(f"  {direction} {width}{name};\n")
            for name, (msb, lsb) in module.ranges.items():
                if name not in module.directions:
                    file.write(f"  wire [{msb}:{lsb}] {name};\n")
            # Icarus binds a net that is first seen in an assign only if it is
            # declared, so every scalar net is declared ahead of the assigns.
            scalars = set()
            for left, right in module.assigns:
                scalars.update(bit[1] for bit in left + right if bit[0] == "net")
            for inst in module.instances:
                for bits in inst.connections.values():
                    scalars.update(bit[1] for bit in bits or [] if bit[0] == "net")
            for name in sorted(scalars - set(module.directions) - set(module.ranges)):
                file.write(f"  wire {reference(('net', name))};\n")
            for left, right in module.assigns:
                file.write(f"  assign {expression(left)} = {expression(right)};\n")
            for inst in module.instances:
                if PHYSICAL.match(inst.master):
                    continue
                master = inst.master
                if master not in modules:
                    used.add(master)
                    master = "sim_" + master
                pins = ", ".join(f".{pin}({expression(bits) if bits else ''})" for pin, bits in inst.connections.items())
                file.write(f"  {master} {inst.name} ({pins});\n")
            file.write("endmodule\n")

    with open(wrappers, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for master in sorted(used):
            base = base_cell(master)
            pins = cell_pins[base]
            delayed = bool(FLOP.match(cell_kind(master)))
            file.write(f"module sim_{master} ({', '.join(pins)});\n")
            for pin, direction in pins.items():
                file.write(f"  {direction} {pin};\n")
                if delayed and direction == "output":
                    file.write(f"  wire model_{pin};\n  assign #{flop_delay_ns} {pin} = model_{pin};\n")
            connections = ", ".join(f".{pin}({'model_' if delayed and d == 'output' else ''}{pin})"
                                    for pin, d in pins.items())
            file.write(f"  {base} u_cell ({connections});\nendmodule\n")
