"""Gate netlist reader of the target checks"""

import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
MACROS = ("fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64")
MACRO_ENABLES = ("ce_in", "ren_in", "wen_in", "we_in")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    # A flattened netlist keeps the hierarchy inside escaped names, so their slashes become bars
    return name[1:].replace("/", "|") if name.startswith("\\") else name


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d.lower() * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Reader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.words[self.position]
        if expected is not None and word != expected:
            raise ValueError("expected %s, found %s near word %d" % (expected, word, self.position))
        self.position += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low


def bits_of(name, ranges):
    span = ranges.get(name)
    if span is None:
        return [plain(name)]
    high, low = span
    step = -1 if high >= low else 1
    return ["%s[%d]" % (plain(name), index) for index in range(high, low + step, step)]


def expression(reader, ranges):
    word = reader.take()
    if word == "{":
        bits = []
        while True:
            bits += expression(reader, ranges)
            if reader.take() == "}":
                return bits
    if "'" in word:
        return constant_bits(word)
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (plain(word), index) for index in range(high, low + step, step)]
        reader.take("]")
        return ["%s[%d]" % (plain(word), high)]
    return bits_of(word, ranges)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens(handle.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(plain(reader.take()))
            modules[module.name] = module
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    word = reader.take()
                    if word != ",":
                        module.ports.append(plain(word))
                reader.take(")")
            reader.take(";")
            read_body(reader, module)
    return modules


def read_body(reader, module):
    # Declarations come before use in written netlists, so ranges are known when instances are read
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            span = reader.range()
            while True:
                name = plain(reader.take())
                if span:
                    module.ranges[name] = span
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if reader.take() == ";":
                    break
        elif word == "assign":
            left = expression(reader, module.ranges)
            reader.take("=")
            right = expression(reader, module.ranges)
            reader.take(";")
            module.assigns += list(zip(left, right))
        elif word in ("`timescale", "`default_nettype"):
            continue
        else:
            cell = plain(word)
            if reader.peek() == "#":
                reader.take("#")
                depth = 0
                while True:
                    token = reader.take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            name = plain(reader.take())
            reader.take("(")
            pins = {}
            order = 0
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                if reader.peek() == ".":
                    reader.take(".")
                    pin = plain(reader.take())
                    reader.take("(")
                    pins[pin] = expression(reader, module.ranges) if reader.peek() != ")" else []
                    reader.take(")")
                else:
                    pins[order] = expression(reader, module.ranges)
                    order += 1
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


class Flat:
    """Leaf instances of one top module, with nets joined across ports and assigns"""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.ports = {}
        root = modules[top]
        for port in root.ports:
            self.ports[port] = (root.directions.get(port), bits_of(port, root.ranges))
        self.expand(root, "", {})
        self.drivers = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = (index, pin, bit)
                    root_net = self.find(net)
                    if output_pin(cell, pin):
                        self.drivers[root_net] = key
                    else:
                        self.loads.setdefault(root_net, []).append(key)

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep constants and top-level names as the representative
            if second.startswith("1'b") or ("/" not in second and "/" in first):
                first, second = second, first
            self.parent[second] = first

    def expand(self, module, prefix, bindings):
        def local(net):
            if net.startswith("1'b"):
                return net
            return bindings.get(net, prefix + net)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            path = prefix + name
            child = self.modules.get(cell)
            if child is None:
                self.cells.append((cell, path, {pin: [local(net) for net in nets] for pin, nets in pins.items()}))
                continue
            inner = {}
            for pin, nets in pins.items():
                port = child.ports[pin] if isinstance(pin, int) else pin
                port_bits = bits_of(port, child.ranges)
                for port_bit, net in zip(reversed(port_bits), reversed(nets)):
                    inner[port_bit] = local(net)
            self.expand(child, path + "/", inner)

    def net(self, index, pin, bit=0):
        nets = self.cells[index][2].get(pin, [])
        return self.find(nets[bit]) if bit < len(nets) else None


def output_pin(cell, pin):
    if cell.startswith(MACROS):
        return str(pin).startswith("rd_out")
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_spare(name):
    return re.search(r"(^|[./])spare_[a-z]+_\d+_", plain(name)) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB", "CKINV"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_filler(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))


def threshold(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def kit_models():
    folder = os.path.join(PLATFORM, "verilog/stdcell")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(folder, "empty.v")]


def write_threshold_aliases(netlists, path):
    """Write wrappers that give the LVT and SLVT cells the behaviour of their RVT models"""
    headers = {}
    for model in kit_models():
        with open(model) as handle:
            text = handle.read()
        for match in re.finditer(r"^module (\S+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            directions = dict((name, kind) for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M)
                              for name in [n.strip() for n in names.split(",")] for kind in [kind])
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            headers[match.group(1)] = [(port, directions.get(port, "input")) for port in ports]
    wanted = set()
    for netlist in netlists:
        with open(netlist) as handle:
            wanted.update(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", handle.read(), re.M))
    wanted = {(base, suffix) for base, suffix in wanted if not re.match(SEQUENTIAL, base)}
    with open(path, "w") as out:
        for base, suffix in sorted(wanted):
            if is_filler(base):
                out.write("module %s_ASAP7_75t_%s;\nendmodule\n\n" % (base, suffix))
                continue
            if base not in headers:
                raise SystemExit("no RVT model for %s_ASAP7_75t_%s" % (base, suffix))
            ports = headers[base]
            out.write("module %s_ASAP7_75t_%s (%s);\n" % (base, suffix, ", ".join(port for port, _ in ports)))
            for port, kind in ports:
                out.write("  %s %s;\n" % (kind, port))
            out.write("  %s_ASAP7_75t_R rvt (%s);\n" % (base, ", ".join(".%s(%s)" % (port, port) for port, _ in ports)))
            out.write("endmodule\n\n")
    return sorted(wanted)


SEQUENTIAL = r"(DFFHQN|DFFHQ|SDFH|ICG)x"
SEQUENTIAL_BODIES = {
    "DFFHQN": ("QN", "D, CLK", "~D"),
    "DFFHQ": ("Q", "D, CLK", "D"),
    "SDFH": ("QN", "D, SE, SI, CLK", "~(SE ? SI : D)"),
}
# An edge from or to an unknown clock, as behind a clock gate whose enable is unknown, leaves the
# flop unknown unless it would keep its value
FLOP_BODY = """  reg before;
  always @(CLK) before <= CLK;
  always @(posedge CLK) %(output)s <= (before === 1'b0 && CLK === 1'b1) || %(output)s === (%(next)s) ? (%(next)s) : 1'bx;"""
GATE_BODY = """  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  always @(CLK or open) GCLK = CLK & open;"""


def write_sequential_models(netlists, path):
    """Write flop and clock gate models that update after the edge, in place of the kit's"""
    # The kit's flops change their outputs in the same step as the clock edge, so a flop behind a
    # clock gate samples its neighbour's new value; these models write with a nonblocking assignment.
    wanted = set()
    for netlist in netlists:
        with open(netlist) as handle:
            wanted.update(re.findall(r"^\s*(%s\w*_ASAP7_75t_(?:R|L|SL))\s" % SEQUENTIAL, handle.read(), re.M))
    with open(path, "w") as out:
        for cell in sorted(name for name, _ in wanted):
            kind = re.match(SEQUENTIAL, cell).group(1)
            if kind == "ICG":
                output, inputs, body = "GCLK", "ENA, SE, CLK", GATE_BODY
            else:
                output, inputs, next_state = SEQUENTIAL_BODIES[kind]
                body = FLOP_BODY % {"output": output, "next": next_state}
            out.write("module %s (%s, %s);\n  output reg %s;\n  input %s;\n%s\nendmodule\n\n"
                      % (cell, output, inputs, output, inputs, body))


def report(message):
    print(message)
    sys.stdout.flush()


def port_width(module, port):
    span = module.ranges.get(port)
    return abs(span[0] - span[1]) + 1 if span else 1


def declare_signals(module, skip=()):
    lines = []
    for port in module.ports:
        if port in skip:
            continue
        kind = "logic" if module.directions[port] == "input" else "wire"
        span = module.ranges.get(port)
        lines.append("  %s %s%s;" % (kind, "[%d:%d] " % span if span else "", port))
    return "\n".join(lines)


def connect_ports(module):
    return ",\n".join("    .%s(%s)" % (port, port) for port in module.ports)


def write_file_list(path, netlists, sources, aliases, library, include=None, folder=None):
    """Write the simulator's file list, with the cell models as libraries in the make include's form"""
    sequential = os.path.join(os.path.dirname(aliases), "sequential_models.v")
    write_sequential_models(netlists, sequential)
    with open(path, "w") as out:
        for model in kit_models() + [aliases]:
            out.write(library.format(file=os.path.abspath(model)) + "\n")
        out.write("%s\n" % os.path.abspath(sequential))
        for source in sources + netlists:
            out.write("%s\n" % os.path.abspath(source))
        if include and folder:
            out.write(include.format(folder=os.path.abspath(folder)) + "\n")


def simulate(template, file_list, top, log, extra=""):
    """Run the simulator command that the make include gives, with its output in log"""
    import shlex
    import subprocess
    command = template.format(files=file_list, top=top) + (" " + extra if extra else "")
    report("Running %s" % command)
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(command), stdout=out, stderr=subprocess.STDOUT)
    return result.returncode
