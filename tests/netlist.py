"""Reading of flat gate-level netlists as the layout writes them."""

import re
from collections import defaultdict

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)
  | (?P<number>\d+)
  | (?P<punct>[.(){},;:\[\]=])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "name":
            value = re.sub(r"\s+", "", value)
        yield kind, value


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        return [f"{port}[{index}]" for index in range(width)]


def parse(text):
    """Modules of a netlist, with each instance's pins bit by bit."""
    stream = list(tokens(text))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position][1] if position < len(stream) else None

    def connection():
        # One net, a constant or a concatenation, as a list of bits from the MSB
        kind, value = take()
        if value == "{":
            bits = []
            while peek() != "}":
                if peek() == ",":
                    take()
                    continue
                bits += connection()
            take()
            return bits
        if value == ")":
            nonlocal position
            position -= 1
            return []
        return [value]

    while position < len(stream):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        while peek() != ";":
            kind, value = take()
            if kind in ("name", "escaped") and value not in ("(", ")"):
                module.ports.append(value)
        take()

        while True:
            kind, value = take()
            if value == "endmodule":
                break
            if value in DECLARATIONS:
                direction = value
                width = None
                if peek() == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = abs(high - low) + 1
                while True:
                    kind, value = take()
                    if value == ";":
                        break
                    if value == ",":
                        continue
                    if direction in ("input", "output", "inout"):
                        module.directions[value] = direction
                        if width is not None:
                            module.widths[value] = width
                continue
            if value == "assign":
                left = connection()
                take()
                right = connection()
                take()
                module.aliases += list(zip(left, right))
                continue

            instance = Instance(value, take()[1])
            take()
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value == ",":
                    continue
                pin = take()[1]
                take()
                bits = connection()
                take()
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
            take()
            module.instances.append(instance)
    return modules


class Nets:
    """Net connectivity of one module, with assigned nets merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            for pin, net in instance.pins.items():
                self.loads[self.find(net)].append((instance, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin):
        net = instance.pins.get(pin)
        return None if net is None else self.find(net)
