# ============================================================================
# netlist.py : reader of structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<literal>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)

DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in header order
        self.directions = {}       # port name -> input, output or inout
        self.ranges = {}           # bus name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bit nets, msb first]})
        self.assigns = []          # (left bit net, right bit net)

    def bits(self, name):
        """Bit nets of a port or wire, msb first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        yield ("name" if kind == "escaped" else kind), value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{value}' at token {self.at}")
        self.at += 1
        return value

    def skip_statement(self):
        while self.peek()[1] not in (";", None):
            self.at += 1
        self.take()

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bit nets of a connection, msb first; constants as 1'b0 and 1'b1."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "literal":
            self.take()
            width, _, base, digits = re.match(r"(\d*)'([sS]?)(\w)(.*)", value).groups()
            width = int(width) if width else 32
            digits = digits.replace("_", "").lower()
            if base.lower() != "b":
                if any(digit in "xz?" for digit in digits):
                    return ["1'bx"] * width
                digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base.lower()]), "b")
            digits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    continue
                if value == "[":
                    self.range()
                    continue
                if value == ",":
                    self.take()
                    continue
                module.ports.append(self.take())
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value is None:
                raise ValueError(f"netlist: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                bus = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if value in DIRECTIONS:
                        module.directions[name] = value
                        if name not in module.ports:
                            module.ports.append(name)
                    if bus:
                        module.ranges[name] = bus
                    if self.take() == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
                continue
            if kind == "name":
                cell = self.take()
                if self.peek()[1] == "#":
                    raise ValueError(f"netlist: parameters on {cell} are not read")
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
                continue
            self.skip_statement()


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek()[1] is not None:
            if parser.peek()[1] == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules
