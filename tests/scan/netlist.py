# Structural netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """One flat module: ports with directions and widths, instances with pin connections, and assigns.

    A net is named as written: an escaped name keeps its backslash, a bus bit is name[index]."""

    def __init__(self, module, ports, directions, widths, instances, assigns):
        self.module = module
        self.ports = ports
        self.directions = directions
        self.widths = widths
        self.instances = instances
        self.assigns = assigns

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class ParseError(Exception):
    pass


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ParseError(f"expected '{value}' near token {position}: {' '.join(tokens[position:position + 8])}")
        position += 1

    # Read a net expression: a name, a bit, a constant or a concatenation, as a list of bits
    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                raise ParseError(f"constant {token} is not binary")
            return [f"1'b{digit.lower()}" for digit in digits.zfill(int(size))[-int(size):]]
        name = token.rstrip()
        if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return [name]

    while tokens[position] != "module":
        position += 1
    position += 1
    module = tokens[position]
    position += 1
    ports = []
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                ports.append(tokens[position])
            position += 1
        position += 1
    expect(";")

    directions = {}
    widths = {}
    instances = []
    assigns = []
    while tokens[position] != "endmodule":
        token = tokens[position]
        if token in KEYWORDS:
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if token in ("input", "output", "inout"):
                        directions[name] = token
                    if width is not None:
                        widths[name] = width
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ParseError(f"assign of {len(right)} bits to {len(left)}")
            assigns.extend(zip(left, right))
        else:
            cell = token
            name = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = expression()
                expect(")")
            position += 1
            expect(";")
            instances.append(Instance(name, cell, pins))
    return Netlist(module, ports, directions, widths, instances, assigns)


def plain(name):
    """A name as a report prints it, without the escape."""
    return name[1:] if name.startswith("\\") else name
