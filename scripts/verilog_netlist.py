import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name in self.order if self.ports[name] == direction for bit in self.bits(name)]


def _tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match[0]!r} at offset {match.start()}")
        value = match[0][1:] if kind == "escaped" else match[0]
        yield kind, value


def _constant(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return ["1'b0"] * 32
    width = int(match[1]) if match[1] else 32
    base, digits = match[2].lower(), match[3].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xXzZ?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in "xXzZ?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else "x" * width
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.at = 0
        self.modules = {}

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        value = self.tokens[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.at}")
        self.at += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def parse(self):
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                self.modules[module.name] = module
            elif word in ("`timescale", "`default_nettype"):
                continue
        return self.modules

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.declaration(module, word, header=True)
                    continue
                if word != ",":
                    module.order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif word in ("always", "initial", "function", "task", "specify", "primitive"):
                raise NetlistError(f"{module.name}: behavioural code ({word}) in a structural netlist")
            else:
                self.instance(module, word)

    def declaration(self, module, direction, header=False):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if direction:
                module.ports[name] = direction
                if header:
                    module.order.append(name)
            if self.peek() == ",":
                self.take(",")
                if header and self.peek() in ("input", "output", "inout"):
                    return
                continue
            if header:
                return
            self.take(";")
            return

    def instance(self, module, cell):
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
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        word = self.take()
        if word[0].isdigit():
            return _constant(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def read(*paths):
    modules = {}
    for path in paths:
        try:
            modules |= _Parser(Path(path).read_text()).parse()
        except (NetlistError, ValueError, IndexError) as error:
            raise NetlistError(f"{path}: {error}") from None
    return modules


def cell_types(*paths):
    """Names of every module that the netlists instantiate."""
    types = set()
    for module in read(*paths).values():
        types |= {cell for cell, _, _ in module.instances}
    return types


def port_directions(path):
    """{module: {port: direction}} of any Verilog models, read from their declarations alone."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    found = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = found.setdefault(name, {})
        for direction, names in re.findall(r"\b(input|output|inout)\b((?:\s*(?:wire|reg|logic|signed|\[[^\]]*\]))*[^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
            for port in re.findall(r"\b([A-Za-z_]\w*)\b", re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", "", names)):
                ports[port] = direction
    return found
