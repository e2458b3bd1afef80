"""Structural Verilog and Liberty readers shared by the netlist checks."""

import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "reg", "logic")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.match(r"(\d+)?\s*'[sS]?([bBoOdDhH])\s*(\S+)", text)
    if not match:
        value = int(text)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = []
    if base == "d":
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    if len(bits) < width:
        bits = [bits[0] if bits and bits[0] == "x" else "0"] * (width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            self.index -= 1
            self.fail(f"expected '{value}', found '{token[1]}'")
        return token

    def name(self):
        token = self.next()
        if token[0] != "name":
            self.index -= 1
            self.fail(f"expected a name, found '{token[1]}'")
        return token[1]

    def integer(self):
        token = self.next()
        if token[0] != "number" or not token[1].isdigit():
            self.index -= 1
            self.fail(f"expected an index, found '{token[1]}'")
        return int(token[1])

    def range(self):
        self.expect("[")
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] in ("module", "macromodule"):
                self.next()
                module = self.module()
                found[module.name] = module
            else:
                self.fail(f"unexpected '{self.peek()[1]}' outside a module")
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.declaration(module, header=True)
                else:
                    module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.next()
            self.expect(")")
        self.expect(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.next()
                return module
            if word in DIRECTIONS or word in NET_KINDS:
                self.declaration(module)
                self.expect(";")
            elif word == "assign":
                self.next()
                while True:
                    left = self.expression(module)
                    self.expect("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.next()
                self.expect(";")
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected '{word}' in module {module.name}")

    def skip_group(self):
        self.expect("#")
        self.expect("(")
        depth = 1
        while depth:
            value = self.next()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def declaration(self, module, header=False):
        word = self.next()[1]
        direction = word if word in DIRECTIONS else None
        while self.peek()[1] in NET_KINDS or self.peek()[1] == "signed":
            self.next()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction:
                module.ports[name] = direction
                if header:
                    module.port_order.append(name)
            if self.peek()[1] != "," or self.peek(1)[1] in DIRECTIONS:
                return
            self.next()

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.name()
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} of {cell} connects by position, which is not read")
            self.next()
            pin = self.name()
            self.expect("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.expect(")")
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.next()
        if token[1] == "{":
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.next()
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.next()
            self.expect("}")
            return bits
        if token[0] == "number":
            return [("const", bit) for bit in constant_bits(token[1])]
        if token[0] != "name":
            self.index -= 1
            self.fail(f"unexpected '{token[1]}' in a connection")
        name = token[1]
        if self.peek()[1] == "[":
            self.next()
            msb = self.integer()
            if self.peek()[1] == ":":
                self.next()
                lsb = self.integer()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [(name, index) for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [(name, msb)]
        return module.bits_of(name)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name} in the netlist")
        return modules[name]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(m.name for m in tops)}")
    return tops[0]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


class Flat:
    """Leaf instances of a hierarchy with every bit joined to its net."""

    def __init__(self, modules, top):
        self.parent = {}
        self.leaves = []
        self.top = top
        self.expand(modules, top, "", {})

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second

    def node(self, prefix, bit):
        if bit[0] == "const":
            return f"const:{bit[1]}"
        return prefix + bit_name(*bit)

    def expand(self, modules, module, prefix, bindings):
        for name, node in bindings.items():
            self.join(prefix + name, node)
        for left, right in module.assigns:
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else [("const", "0")] * (len(left) - len(right)) + right
            for target, source in zip(left, right):
                self.join(self.node(prefix, target), self.node(prefix, source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, bits in pins.items():
                    if pin not in child.ports:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    port_bits = child.bits_of(pin)
                    if len(bits) > len(port_bits):
                        bits = bits[-len(port_bits):]
                    for port_bit, bit in zip(port_bits[len(port_bits) - len(bits):], bits):
                        child_bindings[bit_name(*port_bit)] = self.node(prefix, bit)
                self.expand(modules, child, path + "/", child_bindings)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = self.node(prefix, bits[0])
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{offset}]"] = self.node(prefix, bit)
                self.leaves.append((path, cell, connections))

    def nets(self):
        """Each net's leaf pins as (instance index, pin), keyed by the net's root."""
        loads = {}
        for index, (_, _, connections) in enumerate(self.leaves):
            for pin, node in connections.items():
                loads.setdefault(self.find(node), []).append((index, pin))
        return loads


# Liberty

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|state_function|clock_gate_\w+_pin)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flops = []
        self.gate = {}

    def direction(self, pin):
        return self.pins.get(pin, self.pins.get(pin.split("[")[0]))


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = GROUP.match(line) if "{" in line else None
                attribute = ATTRIBUTE.match(line) if not group and ":" in line else None
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell" and not stack[1:]:
                        cell = cells.setdefault(name, Cell(name))
                    elif kind == "ff" and cell:
                        cell.flops.append({"states": [part.strip() for part in name.split(",")]})
                    stack.append((kind, name))
                elif attribute and cell and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and key == "direction":
                        cell.pins[name] = value
                    elif kind in ("pin", "bus") and key in ("function", "state_function"):
                        cell.functions[name] = value
                    elif kind in ("pin", "bus") and key.startswith("clock_gate_") and value == "true":
                        cell.gate[key] = name
                    elif kind == "ff" and key in ("next_state", "clocked_on"):
                        cell.flops[-1][key] = value
                if "{" not in line and "}" not in line:
                    continue
                opened = line.count("{") - (1 if group else 0)
                stack.extend([("", "")] * max(opened, 0))
                for _ in range(line.count("}")):
                    if not stack:
                        raise NetlistError(f"{path}: unbalanced braces")
                    if stack.pop()[0] == "cell":
                        cell = None
        if stack:
            raise NetlistError(f"{path}: ends inside a group")
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values (0 or 1)."""
    tokens = FUNCTION_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise NetlistError(f"cannot read the function '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1 - primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced '{expression}'")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise NetlistError(f"'{token}' of '{expression}' has no value")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"cannot read the function '{expression}'")
    return result
