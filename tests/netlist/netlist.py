# Structural netlist reader

import re
from pathlib import Path

TOKEN = re.compile(
    r"\s*(?:(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S))",
    re.S,
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    result = []
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        escaped, sized, word, number, mark = match.groups()
        if escaped is not None:
            result.append(escaped)
        elif sized is not None:
            result.append(sized)
        elif word is not None:
            result.append(word)
        elif number is not None:
            result.append(number)
        elif mark is not None:
            result.append(mark)
    return result


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(c, 16), "04b") if c not in "xXzZ" else c.lower() * 4 for c in digits)
    elif base == "o":
        bits = "".join(format(int(c, 8), "03b") if c not in "xXzZ" else c.lower() * 3 for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"const{b.lower()}" for b in bits]


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.index}")
        self.index += 1
        return item

    def until(self, mark):
        start = self.index
        while self.items[self.index] != mark:
            self.index += 1
        part = self.items[start:self.index]
        self.index += 1
        return part


def parse_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def expression_bits(module, reader):
    # Read one connection expression and return its bits, MSB first
    item = reader.peek()
    if item == ")":
        return []
    if item == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(expression_bits(module, reader))
            if reader.take() == "}":
                return bits
    if "'" in item:
        reader.take()
        return constant_bits(item)
    name = reader.take()
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def parse_module(reader):
    reader.take("module")
    module = Module(reader.take())
    reader.take("(")
    for item in reader.until(")"):
        if item != ",":
            module.ports.append(item)
    reader.take(";")
    while True:
        keyword = reader.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire"):
            width = parse_range(reader) if reader.peek() == "[" else None
            for item in reader.until(";"):
                if item == ",":
                    continue
                if width is not None:
                    module.width[item] = width
                if keyword != "wire":
                    module.direction[item] = keyword
            continue
        if keyword == "assign":
            left = expression_bits(module, reader)
            reader.take("=")
            right = expression_bits(module, reader)
            reader.take(";")
            module.assigns.extend(zip(left, right))
            continue
        if reader.peek() == "#":
            reader.take("#")
            reader.take("(")
            depth = 1
            while depth:
                item = reader.take()
                depth += {"(": 1, ")": -1}.get(item, 0)
        instance = Instance(keyword, reader.take())
        reader.take("(")
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            instance.pins[pin] = expression_bits(module, reader)
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        module.instances.append(instance)


def read_netlist(path):
    reader = Reader(tokens(Path(path).read_text()))
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            reader.take()
            continue
        module = parse_module(reader)
        modules[module.name] = module
    return modules


MODEL_HEADER = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
MODEL_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?([\w\s,]+);", re.M)
ANSI_PORT = re.compile(r"(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")


def read_cell_models(paths):
    # Return {cell: (ports in order, {port: direction})} from Verilog cell models
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for chunk in re.split(r"\bendmodule\b", text):
            header = MODEL_HEADER.search(chunk)
            if header is None:
                continue
            name = header.group(1)
            direction = {}
            for kind, names in MODEL_DECLARATION.findall(chunk[header.end():]):
                for port in names.split(","):
                    direction[port.strip()] = kind
            ports = [p.strip() for p in header.group(2).split(",") if p.strip()]
            cells[name] = (ports, direction)
    return cells


def read_ansi_model(path):
    # Read the ports of a SystemVerilog model with an ANSI header
    text = COMMENT.sub(" ", Path(path).read_text())
    header = re.search(r"module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
    direction = {}
    for kind, _, port in ANSI_PORT.findall(header.group(2)):
        direction[port] = kind
    return header.group(1), (list(direction), direction)
