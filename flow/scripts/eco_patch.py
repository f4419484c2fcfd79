"""Write the edits that carry a new netlist's changed logic into a routed database."""

import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys

CELL = re.compile(r"^(.*?)(?:x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(?:R|L|SL)$")
SEQUENTIAL = {"DFFHQN": "QN", "SDFH": "QN", "DFFASRHQN": "QN", "DLL": "Q", "ICG": "GCLK"}
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = re.compile(r"^(N?AND\d|N?OR\d|XN?OR2|MAJI?|FA|HA)$")
SUM_OF_PRODUCTS = re.compile(r"^(AOI|OAI|AO|OA)\d+$")
# Pins that scan stitching rewires after synthesis
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_(in|out|en)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    """Instances as {name: (cell, {pin: net})}, with the module's ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", text), flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    body = text[text.index(");") + 2:]
    for cell, name, pins in re.findall(r"([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\)\s*;", body, re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", pins):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = plain(bit)
            elif net:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    return ports, instances


def kind(cell):
    match = CELL.match(cell)
    return match[1] if match else cell


def read_lefs(paths):
    """Output pins of every cell, and the names of the macros."""
    outputs, blocks = {}, set()
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                blocks.add(name)
            outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
                             if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs, blocks


WIDTH = 65536
INVERTER = "INVx1_ASAP7_75t_R"
MASK = (1 << WIDTH) - 1


def leaf_word(key):
    """Random words for a leaf, alike in both netlists. In half of the words a
    bus holds a value below 64, so that decodes of small addresses fire."""
    text = repr(key)
    bit = 0
    match = re.search(r"\[(\d+)\]", text)
    if match:
        bit = int(match[1])
        text = text.replace(match[0], "")
    seed = int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little")
    generator = random.Random(seed * 1000 + bit)
    word = generator.getrandbits(WIDTH)
    if bit >= 6:
        word &= MASK ^ ((1 << (WIDTH // 2)) - 1)
    return word


class Netlist:
    def __init__(self, path, outputs, blocks, functions=None, skip=()):
        self.ports, self.instances = parse(path)
        self.instances = {name: value for name, value in self.instances.items()
                          if not any(fnmatch.fnmatchcase(name, pattern) for pattern in skip)}
        self.outputs = outputs
        self.blocks = blocks
        self.functions = functions or {}
        self.compiled = {}
        self.values = {}
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def is_output(self, cell, pin):
        if cell not in self.outputs:
            sys.exit(f"no LEF view of cell {cell}")
        return pin in self.outputs[cell]

    def leaf(self, net):
        """Nets that a copied cone stops at, keyed alike in both netlists."""
        if re.fullmatch(r"1'b[01]", net):
            return ("constant", "TIEHI" if net.endswith("1") else "TIELO")
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        base = kind(cell)
        if cell in self.blocks:
            return ("block", name, pin)
        if base in SEQUENTIAL:
            return ("register", name, pin)
        if base in ("TIEHI", "TIELO"):
            return ("constant", base)
        return None

    def signature(self, net, shared):
        """Structural key of the logic behind a net, with buffers taken as wires."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = shared.code(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = [(p, n) for p, n in pins.items() if not self.is_output(cell, p)]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            base = kind(cell)
            codes = {p: self.memo[n] for p, n in inputs}
            if base in TRANSPARENT and len(codes) == 1:
                self.memo[current] = next(iter(codes.values()))
                continue
            if base == "INV":
                inner = shared.inverse.get(codes["A"])
                if inner is not None:
                    self.memo[current] = inner
                    continue
            if SYMMETRIC.match(base):
                form = tuple(sorted(codes.values()))
            elif SUM_OF_PRODUCTS.match(base):
                groups = {}
                for p, c in codes.items():
                    groups.setdefault(p.rstrip("0123456789"), []).append(c)
                form = tuple(sorted(tuple(sorted(g)) for g in groups.values()))
            else:
                form = tuple(sorted(codes.items()))
            value = shared.code((base, pin, form))
            if base == "INV":
                shared.inverse[value] = codes["A"]
            self.memo[current] = value
        return self.memo[net]


def read_functions(paths):
    """Boolean function of every output pin, from the Liberty views."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell, pin = match[1], None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match[1]
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match[1]
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over the pins' words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(~{factor()} & mask)"
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = "mask" if token == "1" else "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result} & mask)"
        return result

    def product():
        result = factor()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {factor()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    return eval(f"lambda v, mask: {expression()}")


class Codes:
    def __init__(self):
        self.table = {}
        self.inverse = {}

    def code(self, key):
        return self.table.setdefault(key, len(self.table))


def simulate(netlist, net):
    """Word of a net under the leaves' random words."""
    values = netlist.values
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf[0] == "constant":
                values[current] = MASK if leaf[1] == "TIEHI" else 0
            elif leaf[0] == "undriven":
                values[current] = 0
            else:
                values[current] = leaf_word(leaf)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        cell, pins = netlist.instances[name]
        inputs = {p: n for p, n in pins.items() if not netlist.is_output(cell, p)}
        pending = [n for n in inputs.values() if n not in values]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        key = (cell, pin)
        if key not in netlist.compiled:
            if key not in netlist.functions:
                sys.exit(f"no Liberty function for {cell}/{pin}")
            netlist.compiled[key] = compile_function(netlist.functions[key])
        values[current] = netlist.compiled[key]({p: values[n] for p, n in inputs.items()}, MASK)
    return values[net]


def telling(word):
    """Words that are nearly constant match too much to be trusted."""
    ones = bin(word).count("1")
    return WIDTH // 32 <= ones <= WIDTH - WIDTH // 32


def sinks(netlist):
    """Every pin whose driving logic must agree between the two netlists."""
    for name, (cell, pins) in netlist.instances.items():
        base = kind(cell)
        if base in SEQUENTIAL or cell in netlist.blocks:
            for pin, net in pins.items():
                if netlist.is_output(cell, pin) or pin in SCAN_PINS or pin in ("CLK", "clk"):
                    continue
                if cell in netlist.blocks and (SCAN_PORTS.match(pin) or pin.endswith("clk")):
                    continue
                yield (name, pin), net
    for port, direction in netlist.ports.items():
        if direction == "output" and not SCAN_PORTS.match(port):
            yield ("port", port), port


def database_name(name):
    """The database escapes the brackets of flat hierarchical names."""
    if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="views of the cells and macros")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty views of the cells")
    parser.add_argument("--registers", nargs="+", required=True, help="registers whose logic the change reaches")
    parser.add_argument("--skip", nargs="*", default=["spare_*"],
                        help="database cells that take no part, such as unused spares")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs, blocks = read_lefs(args.lef)
    shared = Codes()
    functions = read_functions(args.lib)
    new = Netlist(args.new, outputs, blocks, functions)
    base = Netlist(args.base, outputs, blocks, functions, args.skip)

    # Nets of the database by their logic, roots ahead of buffered copies
    available, roots = {}, set()
    for net, (name, pin) in base.driver.items():
        value = base.signature(net, shared)
        root = kind(base.instances[name][0]) not in TRANSPARENT
        if value not in available or (root and value not in roots):
            available[value] = net
            if root:
                roots.add(value)
    for port, direction in base.ports.items():
        if direction == "input":
            available.setdefault(base.signature(port, shared), port)

    # Nets of the database by their words under random leaves, which find the
    # logic that synthesis built another way
    behaving = {}
    for net, (name, pin) in base.driver.items():
        cell = base.instances[name][0]
        if base.leaf(net) is not None or kind(cell) in SEQUENTIAL:
            continue
        word = simulate(base, net)
        if telling(word) and (word not in behaving or kind(base.instances[base.driver[behaving[word]][0]][0]) in TRANSPARENT):
            behaving[word] = net

    # Sinks whose logic differs
    base_sinks = dict(sinks(base))
    changed = []
    added_registers = []
    for sink, net in sinks(new):
        owner = sink[0]
        if owner != "port" and owner not in base.instances:
            added_registers.append(owner)
            changed.append((sink, net))
            continue
        if sink not in base_sinks:
            sys.exit(f"sink {sink} of the new netlist has no counterpart in the database")
        if not any(fnmatch.fnmatchcase(owner, pattern) for pattern in args.registers):
            continue
        if new.signature(net, shared) != base.signature(base_sinks[sink], shared):
            changed.append((sink, net))
    added_registers = sorted(set(added_registers))
    missing = sorted(name for name, (cell, _) in base.instances.items()
                     if kind(cell) in ("DFFHQN", "SDFH", "DFFASRHQN") and name not in new.instances)
    if missing:
        sys.exit(f"registers of the database missing from the new netlist: {missing[:10]}")

    # Cones to copy, stopping at logic the database already has
    lines = []
    created_nets = {}
    created_cells = []
    counter = [0]
    matched = [0]

    # A net that reads a new register can only look like an old one where the
    # random words missed the difference, so it is never matched by behaviour.
    reaching = {}

    def reaches_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaching:
                stack.pop()
                continue
            leaf = new.leaf(current)
            if leaf is not None:
                reaching[current] = leaf[0] == "register" and leaf[1] in added_registers
                stack.pop()
                continue
            name, _ = new.driver[current]
            cell, pins = new.instances[name]
            inputs = [n for p, n in pins.items() if not new.is_output(cell, p)]
            pending = [n for n in inputs if n not in reaching]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            reaching[current] = any(reaching[n] for n in inputs)
        return reaching[net]

    def database_net(net):
        """A database net for a net of the new netlist, copying its driver if needed."""
        value = new.signature(net, shared)
        if value in available and net not in created_nets:
            return ("old", available[value])
        if net in created_nets:
            return ("new", created_nets[net])
        if new.leaf(net) is None and not reaches_new(net):
            word = simulate(new, net)
            if word in behaving:
                matched[0] += 1
                return ("old", behaving[word])
            # The complement of a database net costs one inverter, and keeps
            # the copy from rebuilding the logic behind it, such as an adder's
            # carry chain.
            if word ^ MASK in behaving:
                matched[0] += 1
                counter[0] += 1
                instance = f"{args.prefix}{counter[0]}"
                created_nets[net] = f"{args.prefix}net_{len(created_nets)}"
                lines.append(f"make_eco_net {{{created_nets[net]}}}")
                created_cells.append((instance, INVERTER, new.driver[net][0],
                                      [("A", "old", behaving[word ^ MASK]), ("Y", "new", created_nets[net])]))
                return ("new", created_nets[net])
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "register" and leaf[1] in added_registers:
            created_nets[net] = f"{args.prefix}net_{len(created_nets)}"
            lines.append(f"make_eco_net {{{created_nets[net]}}}")
            return ("new", created_nets[net])
        if leaf is not None and leaf[0] != "constant":
            sys.exit(f"net {net} ends at {leaf}, which the database lacks")
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        counter[0] += 1
        instance = f"{args.prefix}{counter[0]}"
        created_nets[net] = f"{args.prefix}net_{len(created_nets)}"
        lines.append(f"make_eco_net {{{created_nets[net]}}}")
        connections = []
        for input_pin, input_net in sorted(pins.items()):
            if new.is_output(cell, input_pin):
                if input_net == net:
                    connections.append((input_pin, "new", created_nets[net]))
                continue
            connections.append((input_pin, *database_net(input_net)))
        created_cells.append((instance, cell, name, connections))
        return ("new", created_nets[net])

    rewired = []
    for sink, net in changed:
        source = database_net(net)
        if sink[0] in base.instances and source == ("old", base_sinks.get(sink)):
            continue
        rewired.append((sink, source))
    for name in added_registers:
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if new.is_output(cell, pin):
                if net not in created_nets:
                    created_nets[net] = f"{args.prefix}net_{len(created_nets)}"
                    lines.append(f"make_eco_net {{{created_nets[net]}}}")

    def reference(kind_, net):
        return f"{kind_} {{{database_name(net) if kind_ == 'old' else net}}}"

    for instance, cell, origin, connections in created_cells:
        lines.append(f"make_eco_cell {instance} {cell} {{{database_name(origin)}}}")
        for pin, kind_, net in connections:
            lines.append(f"connect_eco {instance} {pin} {reference(kind_, net)}")
    for name in added_registers:
        cell, pins = new.instances[name]
        lines.append(f"make_eco_register {{{database_name(name)}}} {cell}")
        module = name.rsplit(".", 1)[0]
        neighbours = [other for other, (other_cell, other_pins) in new.instances.items()
                      if other in base.instances and other.rsplit(".", 1)[0] == module
                      and other_pins.get("CLK") == pins["CLK"]]
        if not neighbours:
            sys.exit(f"no register of {module} shares the clock of {name}")
        lines.append(f"clock_eco {{{database_name(name)}}} " + " ".join(f"{{{database_name(n)}}}" for n in sorted(neighbours)))
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if new.is_output(cell, pin):
                lines.append(f"connect_eco {{{database_name(name)}}} {pin} new {{{created_nets[net]}}}")
    for (owner, pin), (kind_, net) in rewired:
        if owner == "port":
            sys.exit(f"output port {pin} changed, which the patch does not handle")
        lines.append(f"rewire_eco {{{database_name(owner)}}} {pin} {reference(kind_, net)}")

    with open(args.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    summary = {
        "changed_sinks": [f"{owner}/{pin}" for (owner, pin), _ in changed],
        "added_registers": added_registers,
        "added_cells": len(created_cells),
        "rewired": [f"{owner}/{pin}" for (owner, pin), _ in rewired],
        "matched_by_behaviour": matched[0],
    }
    with open(args.summary, "w") as channel:
        json.dump(summary, channel, indent=1)
    print(f"{len(rewired)} sinks rewired, {len(added_registers)} registers and {len(created_cells)} cells added, "
          f"{matched[0]} nets found by behaviour")


if __name__ == "__main__":
    main()
