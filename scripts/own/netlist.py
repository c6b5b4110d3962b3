"""Reader for flat gate-level Verilog netlists and the port directions of cells."""

import glob
import gzip
import os
import re

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\(\*.*?\*\))"
    r"|(\\\S+)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(.))",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        comment, block, attribute, escaped, constant, word, number, other = match.groups()
        if comment or block or attribute:
            continue
        if escaped:
            yield ("name", escaped)
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif other and not other.isspace():
            yield ("punct", other)
    if text[position:].strip():
        raise NetlistError(f"{path}: text that can't be read near offset {position}")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for port in self.port_order:
            for bit in self.bits(port):
                yield port, bit


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.items = list(tokens(text, path))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value in ("`timescale", "`celldefine", "`endcelldefine"):
                continue
        return found

    def module(self):
        _, name = self.take()
        module = Module(plain(name))
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: module {name} has parameters")
        self.take("(")
        ansi_direction = None
        ansi_range = None
        while self.peek()[1] != ")":
            kind, value = self.take()
            if value in ("input", "output", "inout"):
                ansi_direction = value
                ansi_range = None
                continue
            if value in ("wire", "reg", "logic"):
                continue
            if value == "[":
                self.index -= 1
                ansi_range = self.range()
                continue
            if value == ",":
                continue
            port = plain(value)
            module.port_order.append(port)
            if ansi_direction:
                module.directions[port] = ansi_direction
                if ansi_range:
                    module.ranges[port] = ansi_range
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        _, keyword = self.take()
        bus = None
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "[":
            bus = self.range()
        while True:
            _, name = self.take()
            name = plain(name)
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if bus:
                module.ranges[name] = bus
            _, separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        _, cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: instance of {cell} has parameters")
        _, name = self.take()
        instance = Instance(plain(cell), plain(name))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            _, pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[plain(pin)] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Bits of a net expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                _, separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation")
        if kind == "const":
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base == "b" and len(digits) == int(width):
                return [f"1'b{digit}" for digit in digits]
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection")
        name = plain(value) if not value.startswith("\\") else value
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return Parser(text, path).modules()


def read_directions(paths):
    """Pin directions of every module in the given Verilog files, by module."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*primitive\b.*?endprimitive", "", text, flags=re.S | re.M)
        text = re.sub(r"specify\b.*?endspecify", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\?[\w$]+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            header = header or ""
            pins = {}
            for part in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=\binput\b|\boutput\b|\binout\b|$)", header, re.S):
                direction, names = part.groups()
                for word in re.findall(r"[A-Za-z_\\][\w$\\]*", re.sub(r"\[[^\]]*\]", "", names)):
                    if word not in ("wire", "reg", "logic", "signed"):
                        pins[plain(word)] = direction
            for part in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                direction, names = part.groups()
                for word in re.findall(r"[A-Za-z_\\][\w$\\]*", re.sub(r"\[[^\]]*\]", "", names)):
                    if word not in ("wire", "reg", "logic", "signed"):
                        pins[plain(word)] = direction
            directions[plain(name)] = pins
    return directions


def cell_model_files(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.v")))
    if not files:
        raise NetlistError(f"no cell models in {folder}")
    return files
