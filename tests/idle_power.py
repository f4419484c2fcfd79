#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the workload run's activity on the netlist."""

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
    """Netlist pins whose activity comes from the RTL: register outputs, clock gate outputs
    and the clock pins behind the gates."""
    found = []

    def walk(module, path, scopes):
        drivers = {}
        for instance in module.instances:
            for pin in ("GCLK", "Y"):
                if pin in instance.pins:
                    drivers[instance.pins[pin]] = instance

        def clock_gate(net):
            driver = drivers.get(net)
            while driver is not None and netlist_buffer(driver.cell):
                driver = drivers.get(driver.pins.get("A"))
            return driver if driver is not None and GATE.match(driver.cell) else None

        for instance in module.instances:
            full_name = "/".join(path + [instance.name])
            if instance.cell in modules:
                walk(modules[instance.cell], path + [instance.name], scopes + (instance.name,))
            elif FLOP.match(instance.cell):
                inner, candidates = rtl_bit(instance.name)
                found.append((full_name + "/QN", scopes + inner, candidates, True))
                gate = clock_gate(instance.pins.get("CLK"))
                if gate is not None:
                    found.append((full_name + "/CLK", scopes + tuple(gate.name.split(".")), [("GCLK", 0)], False))
            elif GATE.match(instance.cell):
                inner = tuple(instance.name.split("."))
                found.append((full_name + "/GCLK", scopes + inner, [("GCLK", 0)], False))

    walk(modules[top], [], ())
    return found


def netlist_buffer(cell):
    return bool(re.match(r"^(BUF|CKBUF|HB\d)", cell))


def tcl_name(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files}, {args} and {vcd}")
    parser.add_argument("--flow-work", type=Path, default=PROJECT / "build/flow")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/idle_power")
    parser.add_argument("--corner", default="TT", choices=["TT", "SS"])
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)

    # workload run of the RTL with a dump of the design
    design = json.loads((PROJECT / "design.json").read_text())
    bench = design["bench"]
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

    # netlists and the RTL bits behind their registers
    chosen = level_netlists(options.flow_work, options.work)
    modules = {}
    for level, (stage, path) in chosen.items():
        modules.update(netlist.parse(path.read_text(errors="replace")))
    top = design["top"]
    vcd = Vcd(vcd_path)
    vcd.read_header()
    dut = (bench["top"], "dut")
    pins = []
    unmatched = 0
    for pin, scopes, candidates, invert in annotations(modules, top):
        located = vcd.find(dut + scopes, candidates)
        if located is None:
            unmatched += 1
            continue
        pins.append((pin, located, invert))
    inputs = []
    top_module = modules[top]
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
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
        script = options.work / f"{window}.tcl"
        script.write_text("\n".join(lines) + "\n")
        scripts.append(script)

    # power in each window
    flavours = ("LVT", "RVT", "SLVT")
    corner = options.corner
    libraries = []
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in flavours:
            libraries += sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
    libraries += [PLATFORM / f"lib/NLDM/{macro}.lib" for macro in design["macros"] if (PLATFORM / f"lib/NLDM/{macro}.lib").exists()]
    environment = dict(os.environ,
                       CHECK_LIBS=" ".join(map(str, libraries)),
                       CHECK_NETLISTS=" ".join(str(path) for _, path in chosen.values()),
                       CHECK_TOP=top,
                       CHECK_CLOCKS=" ".join(f"{port} {period * 1000.0:g}" for port, period in clocks.items()),
                       CHECK_WINDOWS=" ".join(map(str, scripts)))
    log = options.work / "power.log"
    with open(log, "w") as out:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "idle_power.tcl")],
                                env=environment, stdout=out, stderr=subprocess.STDOUT)
    power = parse_power(log.read_text(errors="replace"))
    if result.returncode != 0 or set(power) != set(WINDOWS):
        print(sim_check.tail(log.read_text(errors="replace")), file=sys.stderr)
        return sim_check.report("idle_power", False, "-", f"cannot run: no power report, see {log}")

    stages = ", ".join(f"{level} {stage}" for level, (stage, _) in chosen.items())
    print(f"activity: RTL workload run, {len(pins)} register and clock gate outputs and {len(inputs)} input bits annotated, "
          f"{unmatched} netlist registers without an RTL match")
    print(f"netlists: {stages}; Liberty: {corner}")
    for window in WINDOWS:
        cells = power[window]
        print(f"{window}: {cells['cells'] * 1e3:.3f} mW standard cells (sequential {cells['Sequential'] * 1e3:.3f}, "
              f"combinational {cells['Combinational'] * 1e3:.3f}, clock {cells['Clock'] * 1e3:.3f}), "
              f"macros {cells['Macro'] * 1e3:.3f} mW, {windows[window][0] / 1e3:.0f} to {windows[window][1] / 1e3:.0f} ns")
    ratio = power["idle"]["cells"] / power["load"]["cells"]
    note = (f"(idle {power['idle']['cells'] * 1e3:.3f} mW, full load {power['load']['cells'] * 1e3:.3f} mW, "
            f"limit {LIMIT:.0%}, {corner} Liberty, RTL activity on the {stages.split(',')[0].split()[1]} netlists)")
    return sim_check.report("idle_power", ratio <= LIMIT, f"{ratio:.1%}", note)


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
