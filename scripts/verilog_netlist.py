"""Structural Verilog netlists (Yosys and OpenROAD output), read and flattened to leaf cells and nets."""

import re

from kit_cells import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  """, re.X)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: unparsed text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token[1]}' (token {self.index})")
        self.index += 1
        return token

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            kind, value = self.take()
            if value != "module":
                raise CheckError(f"{self.path}: expected 'module', found '{value}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}: module {module.name} has parameters, which a netlist should not")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout", "wire", "reg"):
                    raise CheckError(f"{self.path}: ANSI port lists are not read ({module.name})")
                if value != ",":
                    module.ports.append(value)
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
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in module {module.name}")

    def declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == "=":
                raise CheckError(f"{self.path}: declaration with a value in module {module.name}")
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        connections = {}
        self.take("(")
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                if self.peek()[1] == ")":
                    connections[pin] = None
                else:
                    connections[pin] = self.expression()
                self.take(")")
            else:
                connections[position] = self.expression()
            position += 1
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def expression(self):
        """A list of terms: ('net', name, index or None, range or None) or ('constant', width)."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            terms = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            while True:
                terms.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return terms
        if kind == "constant":
            self.take()
            width = value.split("'")[0].strip()
            return [("constant", int(width) if width else 32)]
        if kind == "number":
            self.take()
            return [("constant", 32)]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    return [("net", value, None, (high, low))]
                self.take("]")
                return [("net", value, high, None)]
            return [("net", value, None, None)]
        raise CheckError(f"{self.path}: expression at '{value}' not understood")


def bits_of(terms, module):
    """Bits of an expression, most significant first: net bit names, or None for a constant bit."""
    bits = []
    for term in terms:
        if term[0] == "constant":
            bits.extend([None] * term[1])
            continue
        _, name, index, part = term
        if index is not None:
            bits.append(f"{name}[{index}]")
            continue
        bounds = part or module.ranges.get(name)
        if bounds is None:
            bits.append(name)
            continue
        high, low = bounds
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{n}]" for n in range(high, low + step, step))
    return bits


class Netlist:
    """Leaf cells of a flattened design, with each pin bit on a net (a representative bit name)."""

    def __init__(self, path, top, leaf_pins):
        """leaf_pins(cell) gives the ordered pin names of a leaf cell, or None if the cell is unknown."""
        with open(path) as handle:
            text = handle.read()
        self.modules = Parser(tokenize(text, path), path).modules()
        if top not in self.modules:
            raise CheckError(f"{path}: no module {top}")
        self.top = self.modules[top]
        self.parent = {}
        self.leaves = []
        self.constant_bits = set()
        self.hierarchical = False
        self.flatten(self.top, "", leaf_pins)

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, prefix, leaf_pins):
        def scoped(bits):
            return [None if bit is None else prefix + bit for bit in bits]

        for left, right in module.assigns:
            left_bits = scoped(bits_of(left, module))
            right_bits = scoped(bits_of(right, module))
            if len(right_bits) < len(left_bits):
                right_bits = [None] * (len(left_bits) - len(right_bits)) + right_bits
            right_bits = right_bits[len(right_bits) - len(left_bits):]
            for target, source in zip(left_bits, right_bits):
                if source is None:
                    self.constant_bits.add(target)
                else:
                    self.union(target, source)

        for cell, name, connections in module.instances:
            instance = prefix + name
            if cell in self.modules:
                self.hierarchical = True
                child = self.modules[cell]
                child_prefix = instance + "/"
                for pin, terms in connections.items():
                    if isinstance(pin, int):
                        pin = child.ports[pin]
                    if terms is None:
                        continue
                    outer = scoped(bits_of(terms, module))
                    inner = [child_prefix + bit for bit in bits_of([("net", pin, None, None)], child)]
                    for inside, outside in zip(inner[::-1], outer[::-1]):
                        if outside is None:
                            self.constant_bits.add(inside)
                        else:
                            self.union(inside, outside)
                self.flatten(child, child_prefix, leaf_pins)
                continue
            pins = {}
            order = leaf_pins(cell)
            for pin, terms in connections.items():
                if isinstance(pin, int):
                    if order is None or pin >= len(order):
                        raise CheckError(f"{instance}: positional pin of unknown cell {cell}")
                    pin = order[pin]
                if terms is None:
                    pins[pin] = []
                    continue
                pins[pin] = scoped(bits_of(terms, module))
            self.leaves.append((instance, cell, pins))

    def net(self, bit):
        """The net of a pin bit, or None where the bit is a constant."""
        if bit is None:
            return None
        if not hasattr(self, "constant_nets"):
            self.constant_nets = {self.find(constant) for constant in self.constant_bits}
        root = self.find(bit)
        return None if root in self.constant_nets else root

    def top_inputs(self):
        inputs = set()
        for name, direction in self.top.directions.items():
            if direction == "input":
                for bit in bits_of([("net", name, None, None)], self.top):
                    inputs.add(self.find(bit))
        return inputs
