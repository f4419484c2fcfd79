#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the workload run's activity on the netlist,
split into the clock trees, registers and other logic."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import netlist
import scan_chains
import sim_check

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent
PLATFORM = scan_chains.PLATFORM
LIMIT = 0.15
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
FLOP = re.compile(r"^(SDF[HL]|DFF[HL]QN|DFFASRHQN)x\d")
GATE = re.compile(r"^ICGx")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
TREE_CELL = re.compile(r"^(BUF|CKBUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLASSES = ("ungated", "gated", "register", "logic")
INDEX = re.compile(r"\[(\d+)\]")


def figures(text):
    found = {}
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 3 and parts[0] == "FIGURE":
            found[parts[1]] = float(parts[2])
    return found


def rtl_bit(name):
    """Scope, variable and bit of the RTL register behind a netlist register name."""
    name = name.split("$", 1)[0]
    *scopes, leaf = name.split(".")
    indices = INDEX.findall(leaf)
    base = INDEX.sub("", leaf)
    if not indices:
        return tuple(scopes), [(base, 0)]
    array = base + "".join(f"[{index}]" for index in indices[:-1])
    return tuple(scopes), [(array, int(indices[-1])), (base + "".join(f"[{index}]" for index in indices), 0)]


class Vcd:
    """Toggle counts and high time of chosen bits of a VCD, in time windows."""

    def __init__(self, path):
        self.path = path
        self.variables = {}
        self.timescale_ps = 1.0

    def read_header(self):
        scopes = []
        with open(self.path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = " ".join(words[1:]).replace("$end", "").strip() or next(stream).strip()
                    match = re.match(r"(\d+)\s*(\w+)", text)
                    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
                    self.timescale_ps = int(match.group(1)) * units[match.group(2)]
                elif words[0] == "$scope":
                    scopes.append(words[2])
                elif words[0] == "$upscope":
                    scopes.pop()
                elif words[0] == "$var":
                    code, name = words[3], words[4]
                    low = 0
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5].strip("[]").split(":")
                        low = int(bounds[-1])
                    self.variables[(tuple(scopes), name)] = (code, int(words[2]), low)
                elif words[0] == "$enddefinitions":
                    break

    def find(self, scopes, candidates):
        for name, bit in candidates:
            found = self.variables.get((scopes, name))
            if found and 0 <= bit - found[2] < found[1]:
                return found[0], found[1], bit - found[2]
        return None

    def measure(self, wanted, windows):
        """For each (code, position from the LSB): toggles and high time in each window."""
        by_code = defaultdict(list)
        for code, width, position in wanted:
            by_code[code].append((width, position))
        state = {key: "x" for key in wanted}
        since = {key: 0.0 for key in wanted}
        toggles = {name: defaultdict(int) for name in windows}
        high = {name: defaultdict(float) for name in windows}
        now = 0.0

        def close(key, value, start, end):
            for window, (low, top) in windows.items():
                overlap = min(end, top) - max(start, low)
                if overlap > 0 and value == "1":
                    high[window][key] += overlap

        def change(code, text):
            for width, position in by_code[code]:
                bit = text[-1 - position] if position < len(text) else (text[0] if text[0] in "xz" else "0")
                key = (code, width, position)
                old = state[key]
                if bit == old:
                    continue
                close(key, old, since[key], now)
                if old in "01" and bit in "01":
                    for window, (low, top) in windows.items():
                        if low <= now < top:
                            toggles[window][key] += 1
                state[key] = bit
                since[key] = now

        with open(self.path, errors="replace") as stream:
            for line in stream:
                if line.startswith("$enddefinitions"):
                    break
            for line in stream:
                first = line[:1]
                if first == "#":
                    now = int(line[1:]) * self.timescale_ps
                elif first in "bB":
                    value, code = line[1:].split()
                    if code in by_code:
                        change(code, value.lower())
                elif first in "01xXzZ":
                    code = line[1:].strip()
                    if code in by_code:
                        change(code, first.lower())
        for key in wanted:
            close(key, state[key], since[key], now)
        return toggles, high


def level_netlists(flow_work, work):
    """The latest netlist of every level, with the stage it comes from."""
    chosen = {}
    for level in scan_chains.LEVELS:
        results, _ = scan_chains.level_paths(flow_work, level)
        stage, path, _ = scan_chains.latest_layout(results)
        if path is not None:
            chosen[level] = (stage, scan_chains.write_netlist(path, level, work / "netlists" / f"{level}_{stage}.v", flow_work))
        else:
            chosen[level] = ("synthesis", PROJECT / "build/synth" / level / "synth.v")
    return chosen


def annotations(modules, top):
    """Register outputs, whose activity comes from the RTL register of the same name."""
    found = []

    def walk(module, path, scopes):
        for instance in module.instances:
            full_name = "/".join(path + [instance.name])
            if instance.cell in modules:
                walk(modules[instance.cell], path + [instance.name], scopes + (instance.name,))
            elif FLOP.match(instance.cell):
                inner, candidates = rtl_bit(instance.name)
                found.append((full_name + "/QN", scopes + inner, candidates, True))

    walk(modules[top], [], ())
    return found


class Design:
    """Every leaf cell of the linked levels, with nets joined across the partition ports."""

    def __init__(self, modules, top):
        self.parent = {}
        self.cells = {}
        self.scopes = {}
        self.local = {}
        self.loads = defaultdict(list)
        self.walk(modules, modules[top], "", ())
        for name, instance in self.cells.items():
            for pin, net in instance.pins.items():
                self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def walk(self, modules, module, prefix, scopes):
        for left, right in module.aliases:
            self.join(prefix + left, prefix + right)
        for instance in module.instances:
            if instance.cell in modules:
                inner = prefix + instance.name + "/"
                for pin, net in instance.pins.items():
                    self.join(inner + pin, prefix + net)
                self.walk(modules, modules[instance.cell], inner, scopes + (instance.name,))
            else:
                name = prefix + instance.name
                pins = {pin: prefix + net for pin, net in instance.pins.items()}
                self.cells[name] = netlist.Instance(instance.cell, name)
                self.cells[name].pins = pins
                self.scopes[name] = scopes
                self.local[name] = instance.name


def clock_trees(design, clocks, macros):
    """Trace each clock from its port through buffers, inverters and clock gates.

    Every pin on a clock net gets a source: the port (ungated) or the clock gate that
    drives its branch (gated), with the number of inversions on the way."""
    classes = {}
    sources = {}
    strays = []
    for port, period in clocks.items():
        frontier = [(design.find(port), port, None, 0)]
        seen = set()
        while frontier:
            net, clock, gate, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in design.loads.get(net, []):
                cell = design.cells[name].cell
                source = (clock, gate, inversions)
                if TREE_CELL.match(cell) and pin in ("A", "Y"):
                    classes[name] = "ungated" if gate is None else "gated"
                    sources[f"{name}/{pin}"] = source
                    if pin == "A":
                        output = design.cells[name].pins.get("Y")
                        if output is not None:
                            frontier.append((design.find(output), clock, gate, inversions + bool(INVERTER.match(cell))))
                elif GATE.match(cell) and pin in ("CLK", "GCLK"):
                    classes[name] = "gated"
                    if pin == "CLK":
                        sources[f"{name}/CLK"] = source
                        output = design.cells[name].pins.get("GCLK")
                        if output is not None:
                            frontier.append((design.find(output), clock, name, 0))
                    else:
                        sources[f"{name}/GCLK"] = source
                elif (SEQUENTIAL.match(cell) and pin == "CLK") or (cell in macros and pin == "clk"):
                    sources[f"{name}/{pin}"] = source
                else:
                    strays.append(f"{name}/{pin}")
    return classes, sources, strays


def tcl_name(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", help="command template with {top}, {files}, {args} and {vcd}")
    parser.add_argument("--flow-work", type=Path, default=PROJECT / "build/flow")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/idle_power")
    parser.add_argument("--design", type=Path, default=PROJECT / "design.json", help="design JSON whose RTL and bench are run")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS"])
    parser.add_argument("--activity", type=Path, metavar="FOLDER",
                        help="take the window files (load.tcl, idle.tcl, windows.json) of an earlier run from FOLDER "
                             "in place of a new workload run")
    options = parser.parse_args()
    if not options.simulator and not options.activity:
        parser.error("--simulator is needed for a new workload run")
    options.work.mkdir(parents=True, exist_ok=True)
    design = json.loads(options.design.read_text())
    bench = design["bench"]
    top = design["top"]
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    macros = set(design["macros"])

    # netlists and their clock trees
    chosen = level_netlists(options.flow_work, options.work)
    modules = {}
    for level, (stage, path) in chosen.items():
        modules.update(netlist.parse(path.read_text(errors="replace")))
    linked = Design(modules, top)
    classes, sources, strays = clock_trees(linked, clocks, macros)
    for name, instance in linked.cells.items():
        if name in classes:
            continue
        if instance.cell in macros:
            classes[name] = "macro"
        elif SEQUENTIAL.match(instance.cell):
            classes[name] = "register"
    ungated = sorted(pin for pin, (_, gate, _) in sources.items() if gate is None)
    if not ungated:
        return sim_check.report("idle_power", False, "-", "cannot run: no clock tree found from the clock ports")

    if options.activity:
        windows = json.loads((options.activity / "windows.json").read_text())
        scripts = [options.activity / f"{window}.tcl" for window in WINDOWS]
        for script in scripts:
            if not script.exists():
                return sim_check.report("idle_power", False, "-", f"cannot run: no {script}")
        activity_note = f"window files of {options.activity}"
    else:
        # workload run of the RTL with a dump of the design
        workload = next((run for run in bench["plusargs"] if "workload" in run), None)
        if workload is None:
            return sim_check.report("idle_power", False, "-", "cannot run: the bench has no workload run")
        files = [PROJECT / name for name in design["files"]] + sorted((PROJECT / "rtl/models").glob("*.sv"))
        files += [PROJECT / name for name in bench["files"]]
        vcd_path = options.work / "workload.vcd"
        code, text = sim_check.run(options.simulator, bench["top"], files, options.work, args=workload,
                                   vcd=vcd_path, cwd=PROJECT)
        found = figures(text)
        missing = [name for pair in WINDOWS.values() for name in pair if name not in found]
        if missing:
            print(sim_check.tail(text), file=sys.stderr)
            return sim_check.report("idle_power", False, "-", f"cannot run: the workload run printed no FIGURE {missing[0]}")
        if not vcd_path.exists():
            return sim_check.report("idle_power", False, "-", "cannot run: the simulator wrote no dump")
        if "BENCH PASS" not in text:
            print("note: the workload run did not end with BENCH PASS, so its activity may not be the intended one")
        windows = {name: (found[start] * 1000.0, found[end] * 1000.0) for name, (start, end) in WINDOWS.items()}
        scripts, activity_note = write_activity(options.work, windows, modules, top, linked, sources, clocks, vcd_path,
                                                (bench["top"], "dut"))

    # classes of the split and the ungated clock pins
    class_file = options.work / "classes.txt"
    class_file.write_text("".join(f"{kind} {name}\n" for name, kind in sorted(classes.items())))
    ungated_file = options.work / "ungated.txt"
    ungated_file.write_text("".join(f"{pin} {clocks[sources[pin][0]] * 1000.0:g}\n" for pin in ungated))

    # power in each window
    flavours = ("LVT", "RVT", "SLVT")
    corner = options.corner
    libraries = []
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in flavours:
            libraries += sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
    libraries += [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in design["macros"] if (PLATFORM / f"lib/NLDM/{macro}.lib").exists()]
    spefs = parasitics(chosen, modules, top)
    environment = dict(os.environ,
                       CHECK_LIBS=" ".join(map(str, libraries)),
                       CHECK_NETLISTS=" ".join(str(path) for _, path in chosen.values()),
                       CHECK_TOP=top,
                       CHECK_SPEFS=" ".join(f"{instance} {path}" for instance, path in spefs),
                       CHECK_CLOCKS=" ".join(f"{port} {period * 1000.0:g}" for port, period in clocks.items()),
                       CHECK_WINDOWS=" ".join(map(str, scripts)),
                       CHECK_CLASSES=str(class_file),
                       CHECK_UNGATED=str(ungated_file))
    log = options.work / "power.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "idle_power.tcl")],
                                env=environment, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    power = parse_power(text)
    split = parse_split(text)
    rates = parse_rates(text)
    if result.returncode != 0 or set(power) != set(WINDOWS) or set(split) != set(WINDOWS) or "idle" not in rates:
        print(sim_check.tail(text), file=sys.stderr)
        return sim_check.report("idle_power", False, "-", f"cannot run: no power report, see {log}")

    stages = ", ".join(f"{level} {stage}" for level, (stage, _) in chosen.items())
    gates = sum(1 for name, kind in classes.items() if kind == "gated" and GATE.match(linked.cells[name].cell))
    print(activity_note)
    print(f"netlists: {stages}; parasitics: {'extracted' if spefs else 'none'}; Liberty: {corner}")
    print(f"clock trees: {sum(kind == 'ungated' for kind in classes.values())} ungated cells, {gates} clock gates and "
          f"{sum(kind == 'gated' for kind in classes.values()) - gates} cells behind them; "
          f"{len(strays)} clock net loads that are not clock pins")
    for pin in strays[:5]:
        print(f"  clock net load: {pin}")
    for window in WINDOWS:
        cells = power[window]
        print(f"{window}: {cells['cells'] * 1e3:.3f} mW standard cells (sequential {cells['Sequential'] * 1e3:.3f}, "
              f"combinational {cells['Combinational'] * 1e3:.3f}, clock {cells['Clock'] * 1e3:.3f}), "
              f"macros {cells['Macro'] * 1e3:.3f} mW, {windows[window][0] / 1e3:.0f} to {windows[window][1] / 1e3:.0f} ns")
    print_split(split, power)

    # the ungated clock tree runs at full rate while idle
    checked, slow = rates["idle"]
    tree_ok = checked == len(ungated) and not slow
    for pin, annotated, used in slow[:10]:
        print(f"  idle ungated clock pin {pin}: annotated {annotated} and used {used} transitions per period")
    tree_note = f"transitions per period on {checked} of {len(ungated)} ungated clock pins in the idle window"
    if slow:
        tree_note += f", {len(slow)} of them not at 2"
    tree_status = sim_check.report("idle_clock_tree", tree_ok, "2" if tree_ok else "-", f"({tree_note})")

    ratio = power["idle"]["cells"] / power["load"]["cells"]
    note = (f"(idle {power['idle']['cells'] * 1e3:.3f} mW, full load {power['load']['cells'] * 1e3:.3f} mW, "
            f"limit {LIMIT:.0%}, {corner} Liberty, RTL activity on the {stages.split(',')[0].split()[1]} netlists)")
    status = sim_check.report("idle_power", ratio <= LIMIT, f"{ratio:.1%}", note)
    return status or tree_status


def write_activity(work, windows, modules, top, linked, sources, clocks, vcd_path, dut):
    """Window files of pin activities from the dump: register outputs and clock pins, and the inputs."""
    vcd = Vcd(vcd_path)
    vcd.read_header()
    pins = []
    unmatched = 0
    for pin, scopes, candidates, invert in annotations(modules, top):
        located = vcd.find(dut + scopes, candidates)
        if located is None:
            unmatched += 1
            continue
        pins.append((pin, located, invert))

    # clock pins take their port's or their gate's output, inverted where the tree inverts
    unmatched_clock = 0
    for pin, (clock, gate, inversions) in sources.items():
        if gate is None:
            located = vcd.find(dut, [(clock, 0)])
        else:
            located = vcd.find(dut + linked.scopes[gate] + tuple(linked.local[gate].split(".")), [("GCLK", 0)])
        if located is None:
            unmatched_clock += 1
            continue
        pins.append((pin, located, inversions % 2 == 1))

    inputs = []
    top_module = modules[top]
    for port in top_module.ports:
        if top_module.directions.get(port) != "input" or port in clocks:
            continue
        for bit in top_module.bits(port):
            indices = INDEX.findall(bit)
            located = vcd.find(dut, [(port, int(indices[0]) if indices else 0)])
            if located:
                inputs.append((bit, located))

    wanted = {located for _, located, _ in pins} | {located for _, located in inputs}
    toggles, high = vcd.measure(wanted, windows)

    core_period_ps = clocks["core_clk"] * 1000.0
    scripts = []
    for window, (start, end) in windows.items():
        cycles = (end - start) / core_period_ps
        lines = []
        for pin, located, invert in pins:
            duty = high[window][located] / (end - start)
            duty = 1.0 - duty if invert else duty
            lines.append(f"activity {tcl_name(pin)} {toggles[window][located] / cycles:.6g} {duty:.6g}")
        for port, located in inputs:
            duty = high[window][located] / (end - start)
            lines.append(f"input_activity {tcl_name(port)} {toggles[window][located] / cycles:.6g} {duty:.6g}")
        script = work / f"{window}.tcl"
        script.write_text("\n".join(lines) + "\n")
        scripts.append(script)
    (work / "windows.json").write_text(json.dumps(windows) + "\n")
    note = (f"activity: RTL workload run, {len(pins)} register and clock pins and {len(inputs)} input bits annotated, "
            f"{unmatched} netlist registers and {unmatched_clock} clock pins without an RTL match")
    return scripts, note


def parasitics(chosen, modules, top):
    """Each level's extracted parasitics, as (instance, SPEF) pairs with . for the top, or none
    unless every level is at its final stage."""
    found = {}
    for level, (stage, path) in chosen.items():
        spef = path.with_suffix(".spef")
        if stage != "6_final" or not spef.exists():
            return []
        found[level] = spef
    pairs = [(".", found[top])]
    for instance in modules[top].instances:
        if instance.cell in found and instance.cell != top:
            pairs.append((instance.name, found[instance.cell]))
    return pairs


def print_split(split, power):
    """Standard-cell power of each window by class, dynamic power apart from the leakage of all cells."""
    names = {"ungated": "clock tree ahead of the gates", "gated": "gated clock branches", "register": "registers",
             "logic": "other logic"}
    print(f"{'class':32} " + " ".join(f"{window + ', mW':>12} {'share':>6}" for window in WINDOWS))
    rows = [(names[kind], {window: sum(split[window][kind][:2]) for window in WINDOWS}) for kind in CLASSES]
    rows.append(("leakage, all standard cells", {window: sum(split[window][kind][2] for kind in CLASSES) for window in WINDOWS}))
    for label, values in rows:
        print(f"{label:32} " + " ".join(f"{values[window] * 1e3:12.3f} {values[window] / power[window]['cells']:6.1%}"
                                         for window in WINDOWS))
    for window in WINDOWS:
        total = sum(sum(split[window][kind]) for kind in CLASSES)
        if abs(total - power[window]["cells"]) > 0.001 * power[window]["cells"]:
            raise RuntimeError(f"the classes of the {window} window add up to {total * 1e3:.3f} mW, "
                               f"the report to {power[window]['cells'] * 1e3:.3f} mW")


def parse_split(text):
    """{window: {class: [internal, switching, leakage]}} in watts."""
    split = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["SPLIT"] and len(words) == 6:
            split.setdefault(words[1], {kind: [0.0, 0.0, 0.0] for kind in CLASSES + ("macro",)})
            split[words[1]][words[2]] = [float(value) for value in words[3:]]
    return split


def parse_rates(text):
    """{window: (pins checked, [(pin, annotated, used)] off the full rate)}"""
    rates = {}
    slow = defaultdict(list)
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["RATE_OFF"] and len(words) == 5:
            slow[words[1]].append((words[2], words[3], words[4]))
        elif words[:1] == ["RATES"] and len(words) == 3:
            rates[words[1]] = int(words[2])
    return {window: (count, slow[window]) for window, count in rates.items()}


def parse_power(text):
    """Group totals of each window's report, in watts, with the standard-cell sum."""
    power = {}
    window = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["WINDOW"]:
            window = words[1]
            power[window] = {}
        elif window and words and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad") and len(words) >= 5:
            power[window][words[0]] = float(words[4])
    for groups in power.values():
        groups["cells"] = sum(groups.get(name, 0.0) for name in ("Sequential", "Combinational", "Clock"))
    return {window: groups for window, groups in power.items() if "Sequential" in groups}


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(sim_check.report("idle_power", False, "-", f"cannot run: {error!r}"))
