# Structural Verilog netlist reader

import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=#]))")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif name:
            yield ("name", name)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    size, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d.lower() * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value or kind}, found {token[1]!r} at token {self.index}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.index += 1
            return True
        return False

    def expression(self, module):
        kind, value = self.peek()
        if kind == "symbol" and value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take("name")
        if self.accept("["):
            high = self.take("number")
            if self.accept(":"):
                low = self.take("number")
                self.take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        bounds = None
        if self.accept("["):
            msb = self.take("number")
            self.take("symbol", ":")
            lsb = self.take("number")
            self.take("symbol", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.accept(";"):
                return
            self.take("symbol", ",")

    def instance(self, module, master):
        name = self.take("name")
        self.take("symbol", "(")
        pins = {}
        while not self.accept(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            pins[pin] = [] if self.peek() == ("symbol", ")") else self.expression(module)
            self.take("symbol", ")")
            self.accept(",")
        self.take("symbol", ";")
        if name in module.instances:
            raise NetlistError(f"instance {name} appears twice in {module.name}")
        module.instances[name] = (master, pins)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("name", "module")
            module = Module(self.take("name"))
            self.take("symbol", "(")
            while not self.accept(")"):
                self.take("name")
                self.accept(",")
            self.take("symbol", ";")
            while True:
                word = self.take("name")
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire"):
                    self.declaration(module, word)
                elif word == "assign":
                    left = self.expression(module)
                    self.take("symbol", "=")
                    right = self.expression(module)
                    self.take("symbol", ";")
                    if len(left) != len(right):
                        raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns += list(zip(left, right))
                else:
                    self.instance(module, word)
            found[module.name] = module
        return found


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()
