#!/usr/bin/env python3
"""Mean-read round trip of every bank: register stages, and each hop timed on sign-off's extraction at both corners."""

import argparse
import collections
import concurrent.futures
import fnmatch
import os
import re
import sys
import tempfile

from checklib import (BUILD, ROOT, TOP, CannotRun, flat_inputs, platform_lefs, read_lef, read_verilog, run,
                      run_flat)

LIMIT_CYCLES = 8
MOST_STAGES = 16
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
CORNERS = ("slow", "fast")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def planned_latency():
    with open(os.path.join(ROOT, "rtl", "vfe_pkg.sv")) as package:
        match = re.search(r"\bMEAN_READ_LATENCY\s*=\s*(\d+)", package.read())
    if not match:
        raise CannotRun("MEAN_READ_LATENCY is not in the package")
    return int(match.group(1))


class Flat:
    """The top with one bank and the encoder, joined only at the ports of the mean read."""

    def __init__(self, modules, masters, bank, bank_ports, encoder, encoder_ports):
        self.parent = {}
        self.cells = []
        top = modules[TOP]
        for left, right in top.assigns:
            self.join_bits(top.bits(left), top.bits(right))
        for master, name, connections in top.instances:
            if name == bank or name == encoder:
                inner = modules[master]
                allowed = bank_ports if name == bank else encoder_ports
                self.add_module(inner, name + "/", masters)
                for port, net in connections.items():
                    if any(fnmatch.fnmatchcase(port, pattern) for pattern in allowed):
                        inside = [name + "/" + bit for bit in inner.port_bits(port)]
                        self.join_bits(inside, top.bits(net))
            elif master in modules:
                continue
            else:
                self.add_cell(master, name, connections, top, "", masters)
        self.index()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join_bits(self, left, right):
        for a, b in zip(reversed(left), reversed(right)):
            if a is not None and b is not None:
                self.parent[self.find(a)] = self.find(b)

    def add_module(self, module, prefix, masters):
        for left, right in module.assigns:
            self.join_bits([prefix + bit if bit else None for bit in module.bits(left)],
                           [prefix + bit if bit else None for bit in module.bits(right)])
        for master, name, connections in module.instances:
            self.add_cell(master, name, connections, module, prefix, masters)

    def add_cell(self, master, name, connections, module, prefix, masters):
        if master not in masters:
            raise CannotRun(f"no LEF view of {master} ({prefix}{name})")
        directions = masters[master]["pins"]
        widths = collections.Counter(re.sub(r"\[\d+\]$", "", pin) for pin in directions)
        pins = []
        for pin, net in connections.items():
            bits = module.bits(net)
            direction = directions.get(pin) or directions.get(f"{pin}[0]")
            if direction is None:
                raise CannotRun(f"{master} has no pin {pin}")
            for position, bit in enumerate(bits):
                if bit is None:
                    continue
                label = pin if len(bits) == 1 and widths[pin] <= 1 else f"{pin}[{len(bits) - 1 - position}]"
                pins.append((label, direction, prefix + bit))
        kind = "gate"
        if master.startswith("ICG"):
            kind = "stop"
        elif SEQUENTIAL.match(master) or masters[master]["class"].startswith("BLOCK"):
            kind = "register"
        self.cells.append((prefix + name, master, kind, pins))

    def index(self):
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.data_pins = collections.defaultdict(list)
        self.by_name = {}
        for number, (name, master, kind, pins) in enumerate(self.cells):
            self.by_name[name] = number
            for label, direction, net in pins:
                net = self.find(net)
                if direction == "OUTPUT":
                    self.drivers[net].append(number)
                    self.outputs[number].append(net)
                else:
                    self.loads[net].append((number, label))
                    base = re.sub(r"\[\d+\]$", "", label)
                    if kind == "register" and base not in CLOCK_PINS and base not in SCAN_PINS:
                        self.data_pins[number].append((label, net))

    def forward(self, registers):
        """Registers whose data pins the given registers reach through logic, with the pins reached."""
        reached = collections.defaultdict(set)
        seen = set()
        queue = [net for register in registers for net in self.outputs[register]]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for number, label in self.loads[net]:
                kind = self.cells[number][2]
                base = re.sub(r"\[\d+\]$", "", label)
                if kind == "register":
                    if base not in CLOCK_PINS and base not in SCAN_PINS:
                        reached[number].add(label)
                elif kind == "gate":
                    queue += self.outputs[number]
        return reached

    def backward(self, registers):
        """Registers that reach the data pins of the given registers through logic."""
        found = set()
        seen = set()
        queue = [net for register in registers for _, net in self.data_pins[register]]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for number in self.drivers[net]:
                kind = self.cells[number][2]
                if kind == "register":
                    found.add(number)
                elif kind == "gate":
                    queue += [self.find(pin_net) for _, direction, pin_net in self.cells[number][3] if direction != "OUTPUT"]
        return found


def trace(flat, starts, through, targets):
    """Layers of (register, passed) states on the shortest paths from starts through one register to any target."""
    layers = [{(register, False) for register in starts}]
    first = {state: 0 for state in layers[0]}
    while len(layers) <= MOST_STAGES:
        following = set()
        for passed in (False, True):
            frontier = [register for register, state in layers[-1] if state == passed]
            for register in flat.forward(frontier):
                state = (register, passed or register == through)
                if state not in first:
                    first[state] = len(layers)
                    following.add(state)
        if not following:
            return None
        layers.append(following)
        ends = {state for state in following if state[1] and state[0] in targets}
        if ends:
            break
    else:
        return None

    # Keep only the states on a shortest path
    chosen = [ends]
    for depth in range(len(layers) - 2, -1, -1):
        later = chosen[0]
        earlier = set()
        for register, passed in later:
            feeding = flat.backward([register])
            allowed = {False, True} if register == through and passed else {passed}
            earlier |= {(source, state) for source in feeding for state in allowed
                        if first.get((source, state)) == depth}
        chosen.insert(0, earlier)
    return [sorted({register for register, _ in layer}) for layer in chosen]


def tcl_list(words):
    return "{" + " ".join("{" + word + "}" for word in words) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH", help="in place of the level's 6_final.v")
    parser.add_argument("--spef", action="append", metavar="LEVEL=PATH",
                        help="in place of sign-off's extraction of the level at both corners, or none")
    parser.add_argument("--issue", default="u_pass2_seq.issue_slot*", help="issue register bits in the top")
    parser.add_argument("--accumulator", default="u_accumulator*", help="accumulator macro in the bank")
    parser.add_argument("--bank-ports", default="mrd_*")
    parser.add_argument("--encoder-ports", default="mean_x mean_y mean_z")
    parser.add_argument("--encoder", default="u_encoder")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--logs", default=os.path.join(BUILD, "checks", "roundtrip"))
    options = parser.parse_args()

    def body():
        inputs = {corner: flat_inputs(options, corner) for corner in CORNERS}
        netlists = inputs[CORNERS[0]][0]
        planned = planned_latency()
        modules = read_verilog([netlists[level] for level in netlists])
        masters = read_lef(platform_lefs())
        banks = sorted(name for master, name, _ in modules[TOP].instances if master == "vfe_bank")
        if not banks or options.encoder not in {name for _, name, _ in modules[TOP].instances}:
            raise CannotRun("the top netlist has no banks or no encoder")

        counts = {}
        hops = []
        for bank in banks:
            flat = Flat(modules, masters, bank, options.bank_ports.split(), options.encoder, options.encoder_ports.split())
            starts = [number for number, cell in enumerate(flat.cells)
                      if "/" not in cell[0] and cell[2] == "register" and fnmatch.fnmatchcase(cell[0], options.issue)]
            through = [number for number, cell in enumerate(flat.cells)
                       if cell[0].startswith(bank + "/") and cell[2] == "register" and cell[1].startswith("fakeram")
                       and fnmatch.fnmatchcase(cell[0][len(bank) + 1:], options.accumulator)]
            targets = {number for number, cell in enumerate(flat.cells)
                       if cell[0].startswith(options.encoder + "/") and cell[2] == "register"}
            if not starts or len(through) != 1:
                raise CannotRun(f"{bank}: found {len(starts)} issue register bits and {len(through)} accumulator macros")
            layers = trace(flat, starts, through[0], targets)
            if layers is None:
                raise CannotRun(f"{bank}: no path from the issue register through the accumulator to the encoder")
            counts[bank] = len(layers) - 1
            print(f"{bank}: {counts[bank]} stages: " + " -> ".join(
                f"{flat.cells[layer[0]][0]}" + (f" (+{len(layer) - 1})" if len(layer) > 1 else "") for layer in layers))

            for depth in range(len(layers) - 1):
                reached = flat.forward(layers[depth])
                pins = [f"{flat.cells[number][0]}/{label}" for number in layers[depth + 1] for label in sorted(reached[number])]
                hops.append((f"{bank}:{depth}-{depth + 1}", [flat.cells[number][0] for number in layers[depth]], pins))

        # Every hop at both corners, each with its own extraction
        os.makedirs(options.logs, exist_ok=True)
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=options.logs, delete=False) as script:
            script.write("set hops {\n")
            for name, sources, pins in hops:
                script.write(f"  {{{name} {tcl_list(sources)} {tcl_list(pins)}}}\n")
            script.write("}\n")
        try:
            with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
                sessions = {corner: pool.submit(run_flat, netlists, inputs[corner][1], "func", corner, ["hops"],
                                                hops=script.name, log=os.path.join(options.logs, f"func_{corner}.log"))
                            for corner in CORNERS}
                results = {corner: session.result() for corner, session in sessions.items()}
        finally:
            os.unlink(script.name)

        slacks = {corner: {} for corner in CORNERS}
        failures = []
        for corner in CORNERS:
            broken = []
            for line in results[corner]:
                if line[0] != "hop":
                    continue
                if len(line) < 5:
                    broken.append(line[1])
                    failures.append(f"hop {line[1]} {line[2]} at {corner}")
                    continue
                slacks[corner][line[1]] = float(line[2])
                print(f"  {corner:4} {line[1]:16} slack {float(line[2]):8.1f} ps  {line[3]} -> {line[4]}")
            failures += [f"hop {name} not reported at {corner}" for name, _, _ in hops
                         if name not in slacks[corner] and name not in broken]
            late = [name for name, slack in slacks[corner].items() if slack < 0]
            if late:
                failures.append(f"{len(late)} hops miss the period at {corner}, such as {late[0]}")

        if len(set(counts.values())) != 1:
            failures.append("banks differ")
        if max(counts.values()) > LIMIT_CYCLES:
            failures.append(f"more than {LIMIT_CYCLES} cycles")
        if any(count != planned for count in counts.values()):
            failures.append(f"the package's MEAN_READ_LATENCY is {planned}")
        missing = sorted({level for _, spefs in inputs.values() for level, path in spefs.items() if not path})
        if missing:
            failures.append(f"no parasitics for {', '.join(missing)}")
        worst = {corner: min(values.values()) if values else float("nan") for corner, values in slacks.items()}
        figure = (", ".join(f"{bank} {count}" for bank, count in counts.items()) + " cycles, worst hop slack "
                  + ", ".join(f"{worst[corner]:.1f} ps {corner}" for corner in CORNERS))
        if failures:
            figure += " [" + "; ".join(failures) + "]"
        return not failures, figure

    run("roundtrip", body)


if __name__ == "__main__":
    sys.exit(main())
