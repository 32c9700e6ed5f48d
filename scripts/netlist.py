# ============================================================================
# netlist.py : structural Verilog reader and flattener
# ============================================================================

import collections
import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<attribute>\(\*)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<symbol>\S)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


# ============================================================================
# Tokens
# ============================================================================
def tokens(text):
    words = []
    in_attribute = False
    closing = False
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("line_comment", "block_comment"):
            continue
        value = match.group(kind)
        if closing:
            closing = False
            continue
        if kind == "attribute":
            in_attribute = True
            continue
        if in_attribute:
            if kind == "symbol" and value == "*" and text.startswith(")", match.end()):
                in_attribute = False
                closing = True
            continue
        words.append(("name" if kind == "escaped" else kind, value))
    return words


def constant_bits(text):
    found = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.+)$", text)
    width = int(found.group(1)) if found.group(1) else 32
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    bits = ""
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("x" * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"<const{bit}>" for bit in bits]


# ============================================================================
# Modules
# ============================================================================
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bits of a declared net, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(port, self.directions.get(port, "inout"), self.bits(port)) for port in self.ports]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.words[index][1] if index < len(self.words) else None

    def take(self, expected=None):
        value = self.words[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.words[self.position][0]
        self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"32'd{value}")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_to(")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in DECLARATIONS or word == ",":
                    continue
                if word == "[":
                    self.position -= 1
                    self.range_()
                    continue
                module.ports.append(word)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise ValueError(f"{module.name}: '{word}' is not structural")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = self.range_() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width is not None:
                module.ranges[name] = width
            if self.take() == ";":
                return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.position < len(parser.words):
            if parser.peek() == "module":
                module = parser.module()
                if module.name in modules:
                    raise ValueError(f"module {module.name} is defined twice")
                modules[module.name] = module
            else:
                parser.take()
    return modules


# ============================================================================
# Flat view
# ============================================================================
class Flat:
    """Leaf cells of a design, with nets joined across hierarchy and assigns."""

    def __init__(self, modules, top):
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.scopes = {}
        self.masters = collections.Counter()
        self._flatten(modules, self.top, "", {}, ())
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                root = self.find(net)
                self.pins[(name, pin)] = root
                self.loads[root].append((name, pin))
        self.port_nets = {}
        for port, direction, bits in self.top.port_bits():
            for bit in bits:
                self.port_nets[bit] = self.find(bit)
                self.loads[self.find(bit)].append(("PORT", bit))

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay the root, so that a tie is seen as one
        if second.startswith("<const"):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, modules, module, prefix, port_map, scope):
        def net(bit):
            if bit.startswith("<const"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left[::-1], right[::-1]):
                self.join(net(target), net(source))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                child_map = {}
                for pin, bits in pins.items():
                    child_bits = child.bits(pin)
                    for child_bit, bit in zip(child_bits[::-1], bits[::-1]):
                        child_map[child_bit] = net(bit)
                self._flatten(modules, child, path + "/", child_map, scope + (name,))
                continue
            leaf = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    leaf[pin] = net(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        leaf[f"{pin}[{index}]"] = net(bit)
            self.cells[path] = (master, leaf)
            self.scopes[path] = scope + (name,)
            self.masters[master] += 1


def pin_directions(paths):
    """Output pins of each cell model, from Verilog module headers."""
    outputs = collections.defaultdict(set)
    current = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"^\s*module\s+\\?(\S+?)\s*[(;]", line)
                if found:
                    current = found.group(1)
                    continue
                found = re.match(r"^\s*output\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?(.+?);", line)
                if found and current:
                    for name in found.group(1).split(","):
                        outputs[current].add(name.strip())
    return outputs
