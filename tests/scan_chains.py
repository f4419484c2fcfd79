#!/usr/bin/env python3
"""Scan shift check: trace every chain of every level and shift a pattern through it."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import netlist
import sim_check

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"

PARTITIONS = ["vfe_bank", "vfe_encoder"]
LEVELS = PARTITIONS + ["porgy_vfe"]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLLx\d")
SPARE = re.compile(r"^spare_")
FLOW_CHAIN = re.compile(r"Scan chain (\d+): (\S+), (\d+) registers, (\S+) to (\S+)\.")
PATCH_THROUGH = re.compile(r"Scan chain through (\S+): (\S+), (\d+) registers of the top after (\S+), (\S+) to (\S+)\.")
PATCH_FLOP = re.compile(r"Scan chain (?:\d+|through \S+): (?:inserted (\S+) after \S+|appended (\S+))\.$")
PATTERN_BITS = 96


def level_paths(work, level):
    results = work / "results/asap7" / level / "base"
    logs = work / "logs/asap7" / level / "base"
    return results, logs


def latest_layout(results):
    """The latest stage's netlist or DEF, and the stages that have neither.
    A metal change's, a patch's or the ECO step's final layout, where one was
    written, comes before the rest."""
    skipped = []
    for variant in ("metal", "patch", "eco"):
        final = results.parent / variant / "6_final.v"
        if final.exists():
            return "6_final", final, skipped
    for stage in STAGES:
        for suffix in (".v", ".def"):
            path = results / f"{stage}{suffix}"
            if path.exists():
                return stage, path, skipped
        if (results / f"{stage}.odb").exists():
            skipped.append(stage)
    return None, None, skipped


def flow_chains(logs):
    """Chains as the stitching step reported them, keyed by scan_in port."""
    chains = {}
    for log in sorted(logs.glob("*.log")):
        found = {}
        for line in log.read_text(errors="replace").splitlines():
            match = FLOW_CHAIN.search(line)
            if match:
                index, clock, length, port_in, port_out = match.groups()
                found[port_in] = {"clock": clock, "length": int(length), "out": port_out}
        if found:
            chains = found
    return chains


def patch_chains(logs, chains):
    """The chains that the patch stage changed, laid over the stitching's, and
    the new registers that it put on them."""
    log = logs.parent / "eco" / "7_patch.log"
    if not log.exists():
        raise RuntimeError(f"the patched layout has no patch log {log}")
    chains = dict(chains)
    flops = set()
    for line in log.read_text(errors="replace").splitlines():
        match = FLOW_CHAIN.search(line)
        if match:
            index, clock, length, port_in, port_out = match.groups()
            chains[port_in] = {"clock": clock, "length": int(length), "out": port_out}
        match = PATCH_THROUGH.search(line)
        if match:
            partition, clock, length, after, port_in, port_out = match.groups()
            chains[port_in] = {"clock": clock, "top": int(length), "out": port_out, "after": after}
        match = PATCH_FLOP.search(line)
        if match:
            flops.add(match.group(1) or match.group(2))
    return chains, flops


def metal_spares(path):
    """Names of the spares that a metal-only change uses, from its metal.json."""
    record = json.loads(Path(path).read_text())
    used = record.get("spares_used")
    if not isinstance(used, list) or not all(isinstance(entry, dict) and "instance" in entry for entry in used):
        raise ValueError(f"{path} has no spares_used list of instances")
    return {verilog_name(entry["instance"]) for entry in used}


def verilog_name(name):
    """An instance name as the netlist writes it, from the router's own form."""
    return name.replace("\\", "")


def write_netlist(layout, level, target, work):
    """A Verilog netlist of the layout, written again only when the layout is newer."""
    if layout.suffix == ".v":
        return layout
    if target.exists() and target.stat().st_mtime > layout.stat().st_mtime:
        return target
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += sorted(PLATFORM.glob("lef/fakeram*.lef"))
    if level not in PARTITIONS:
        lefs += [work / "abstract" / f"{partition}.lef" for partition in PARTITIONS]
    environment = dict(os.environ, CHECK_LEFS=" ".join(map(str, lefs)), CHECK_DEF=str(layout), CHECK_NETLIST=str(target))
    target.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(HERE / "def_to_verilog.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        raise RuntimeError(f"no netlist from {layout}: {sim_check.tail(result.stdout + result.stderr, 5)}")
    return target


class Tracer:
    """Follows scan links through buffers, inverters and partition blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.nets = netlist.Nets(module)
        self.blocks = blocks
        self.outputs = {}
        for port in module.ports:
            if module.directions.get(port) == "output" and port.startswith("scan_out"):
                for bit in module.bits(port):
                    self.outputs[self.nets.find(bit)] = bit

    def next_links(self, net):
        """Scan inputs, ports and block pins that a net reaches, with the inversions and the
        lockup latches on the way. A lockup latch passes its bit in the same shift cycle."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            net, inversions, lockups = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], inversions, lockups))
            for instance, pin in self.nets.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inversions, lockups))
                elif instance.cell in self.blocks and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inversions, lockups))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = self.nets.pin_net(instance, "Y")
                    if output is not None:
                        frontier.append((output, inversions + bool(INVERTER.match(instance.cell)), lockups))
                elif pin == "D" and LOCKUP.match(instance.cell):
                    output = self.nets.pin_net(instance, "Q")
                    if output is not None:
                        frontier.append((output, inversions, lockups + 1))
        return found

    def trace(self, port_in):
        """The chain from one scan input: its registers, inversions and end."""
        chain = {"in": port_in, "flops": [], "length": 0, "inversions": 0, "lockups": 0, "through": [], "out": None,
                 "fault": None}
        net = self.nets.find(port_in)
        while True:
            links = self.next_links(net)
            if not links:
                chain["fault"] = f"open after {chain['length']} registers"
                return chain
            if len(links) > 1:
                chain["fault"] = f"forks after {chain['length']} registers"
                return chain
            kind, target, inversions, lockups = links[0]
            chain["inversions"] += inversions
            chain["lockups"] += lockups
            if kind == "port":
                chain["out"] = target
                return chain
            if kind == "flop":
                if target in chain["flops"]:
                    chain["fault"] = f"loops back at {target.name}"
                    return chain
                chain["flops"].append(target)
                chain["length"] += 1
                chain["inversions"] += 1
                net = self.nets.pin_net(target, "QN")
                if net is None:
                    chain["fault"] = f"ends at {target.name}, whose output is open"
                    return chain
                continue
            instance, pin = target
            inner = self.blocks[instance.cell].get(pin)
            if inner is None or inner["out"] is None:
                chain["fault"] = f"enters {instance.name}.{pin}, which has no chain"
                return chain
            chain["through"].append(f"{instance.name}.{pin}")
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            chain["lockups"] += inner["lockups"]
            net = self.nets.pin_net(instance, inner["out"])
            if net is None or not self.next_links(net):
                chain["fault"] = (f"runs through {instance.name} ({inner['length']} registers) and ends open "
                                  f"at {instance.name}.{inner['out']}")
                return chain


def scan_inputs(module):
    bits = []
    for port in module.ports:
        if module.directions.get(port) == "input" and port.startswith("scan_in"):
            bits += module.bits(port)
    return bits


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def cell_models(target):
    """The kit's cell models in all three flavours, each primitive once."""
    blocks = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.DOTALL | re.MULTILINE)
    seen = set()
    parts = ["`timescale 1ns/1ps\n"]
    for source in sorted((PLATFORM / "verilog/stdcell").glob("asap7sc7p5t_*.v")) + [PLATFORM / "verilog/stdcell/empty.v"]:
        text = source.read_text(errors="replace")
        for match in blocks.finditer(text):
            kind, name = match.groups()
            body = match.group(0)
            flavours = ("R", "L", "SL") if kind == "module" and name.endswith("_ASAP7_75t_R") else (None,)
            for flavour in flavours:
                copy = body if flavour in (None, "R") else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
                copy_name = name if flavour is None else name[:-1] + flavour
                if copy_name in seen:
                    continue
                seen.add(copy_name)
                parts.append(copy + "\n")
    target.write_text("".join(parts))
    return target


def write_bench_level(module, chains, target):
    """The table of chains and the level's wrapper with every other input held."""
    ports = max(len(scan_inputs(module)), 1)
    lines = ["package scan_table;", f'  localparam string LEVEL = "{module.name}";',
             f"  localparam int PORTS = {ports};", f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int PATTERN_BITS = {PATTERN_BITS};"]
    for name, values in (("CHAIN_IN", [port_index(chain["in"]) for chain in chains]),
                         ("CHAIN_OUT", [port_index(chain["out"]) for chain in chains]),
                         ("CHAIN_LENGTH", [chain["length"] for chain in chains]),
                         ("CHAIN_INVERTS", [chain["inversions"] % 2 for chain in chains])):
        lines.append(f"  localparam int {name} [CHAINS] = '{{{', '.join(map(str, values))}}};")
    lines.append("endpackage")
    lines.append("")

    lines.append("module scan_level (input logic clk, input logic scan_en, input logic [scan_table::PORTS-1:0] scan_in,")
    lines.append("                   output logic [scan_table::PORTS-1:0] scan_out);")
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out", "scan_en"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port.endswith("clk"):
            connections.append(f".{port}(clk)")
        elif direction == "input" and (port.endswith("rst_n") or port.endswith("resetn")):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut (" + ",\n    ".join(connections) + ");")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {args}")
    parser.add_argument("--flow-work", type=Path, default=PROJECT / "build/flow")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/scan")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="take this netlist for a level in place of the layout's")
    parser.add_argument("--metal-record", action="append", default=[], metavar="LEVEL=FILE",
                        help="metal.json of a metal-only change; its folder's 6_final.v is checked unless --netlist names one")
    options = parser.parse_args()
    replaced = dict(item.split("=", 1) for item in options.netlist)
    metal = dict(item.split("=", 1) for item in options.metal_record)
    unknown = sorted((set(replaced) | set(metal)) - set(LEVELS))
    if unknown:
        raise ValueError(f"no level {unknown[0]}")

    faults = []
    summary = []
    modules = {}
    traced = {}
    simulated = 0
    options.work.mkdir(parents=True, exist_ok=True)
    models = cell_models(options.work / "cells.v")

    # Every level needs its partitions' chains, so partitions come first.
    levels = [level for level in LEVELS if level in options.levels or (level in PARTITIONS and "porgy_vfe" in options.levels)]
    for level in levels:
        results, logs = level_paths(options.flow_work, level)
        reported = flow_chains(logs)
        # The longest chain of the release bounds every chain of a patch, which
        # may append its flops as a segment. A metal change splices each flop
        # behind its neighbour, and the length check below counts it there.
        limit = max((chain["length"] for chain in reported.values()), default=0)
        patched = (results.parent / "patch" / "6_final.v").exists()
        patch_flops = set()
        if patched:
            try:
                reported, patch_flops = patch_chains(logs, reported)
            except RuntimeError as error:
                faults.append(f"{level}: {error}")
        used = metal_spares(metal[level]) if level in metal else set()
        if level in replaced:
            stage, path, skipped = "given", Path(replaced[level]), []
        elif level in metal:
            stage, path, skipped = "metal", Path(metal[level]).parent / "6_final.v", []
            if not path.exists():
                faults.append(f"{level}: the metal change has no netlist {path}")
                continue
        elif (results.parent / "metal" / "6_final.v").exists():
            faults.append(f"{level}: a metal change was written but no --metal-record names its spares")
            continue
        else:
            stage, path, skipped = latest_layout(results)
        if path is None:
            faults.append(f"{level}: no layout with stitched chains yet")
            continue
        if not reported:
            faults.append(f"{level}: the flow reported no stitched chain")
        if skipped:
            print(f"{level}: {', '.join(skipped)} has no netlist or DEF, so {stage} is checked")
        try:
            source = write_netlist(path, level, options.work / level / f"{stage}.v", options.flow_work)
        except RuntimeError as error:
            faults.append(f"{level}: {error}")
            continue
        module = netlist.parse(source.read_text(errors="replace"))[level]
        modules[level] = (module, source)

        blocks = {name: {chain["in"]: chain for chain in traced[name]} for name in PARTITIONS if name in traced}
        tracer = Tracer(module, blocks)
        chains = [tracer.trace(bit) for bit in scan_inputs(module)]
        traced[level] = chains

        # structure against the flow's report
        on_chain = {id(flop) for chain in chains for flop in chain["flops"]}
        # Spare flops are left unclocked and tied off for a later metal-only
        # ECO, so they stay off the chains until the change uses them.
        scan_flops = [instance for instance in module.instances
                      if SCAN_FLOP.match(instance.cell) and not SPARE.match(instance.name)]
        off_chain = [instance.name for instance in scan_flops if id(instance) not in on_chain]
        if off_chain:
            faults.append(f"{level}: {len(off_chain)} scan registers on no chain, such as {off_chain[0]}")
        if level in metal:
            found = {instance.name: instance for instance in module.instances if instance.name in used}
            for name in sorted(used - set(found)):
                faults.append(f"{level}: the metal change uses {name}, which is not in the netlist")
            used_flops = [instance for instance in found.values() if SCAN_FLOP.match(instance.cell)]
            for instance in used_flops:
                if id(instance) not in on_chain:
                    faults.append(f"{level}: spare flop {instance.name} is used by the metal change but is on no chain")
            print(f"{level}: {len(found)} spares used by the metal change, {len(used_flops)} of them scan flops")
        # new registers of the patch, against the release's netlist
        if patched:
            released = netlist.parse((results.parent / "eco" / "6_final.v").read_text(errors="replace"))[level]
            released_names = {instance.name for instance in released.instances}
            on_chain_names = {flop.name for chain in chains for flop in chain["flops"]}
            logged = {verilog_name(name) for name in patch_flops}
            new_registers = [instance for instance in module.instances
                             if instance.name not in released_names and re.match(r"^(SDF|DFF)", instance.cell)]
            if not new_registers:
                faults.append(f"{level}: the patched layout has no new register")
            for instance in new_registers:
                if not SCAN_FLOP.match(instance.cell):
                    faults.append(f"{level}: new register {instance.name} is a {instance.cell}, not a scan flop")
                elif instance.name not in on_chain_names:
                    faults.append(f"{level}: new register {instance.name} is on no chain")
                elif instance.name not in logged:
                    faults.append(f"{level}: new register {instance.name} is on a chain that the patch log does not list it in")
            print(f"{level}: {len(new_registers)} new registers, {len(logged)} listed by the patch")

        expected = []
        for chain in chains:
            own = reported.get(chain["in"])
            if limit and patched and chain["length"] > limit:
                faults.append(f"{level}: {chain['in']} has {chain['length']} registers, more than the release's "
                              f"longest chain of {limit}")
            if own is None and not chain["through"]:
                if chain["out"] is None:
                    print(f"{level}: {chain['in']} has no chain")
                else:
                    expected.append(chain)
                continue
            # A spare flop that the metal change puts on a chain lengthens it
            # past what the stitching reported.
            spliced = sum(1 for flop in chain["flops"] if flop.name in used)
            if own and "top" in own:
                found = (len(chain["flops"]), chain["out"])
                wanted = (own["top"] + spliced, own["out"])
            elif own:
                found = (chain["length"], chain["out"])
                wanted = (own["length"] + spliced, own["out"])
            if chain["fault"]:
                faults.append(f"{level}: {chain['in']} {chain['fault']}")
            elif own and found != wanted:
                faults.append(f"{level}: {chain['in']} reaches {chain['out']} after {found[0]} registers of its own, "
                              f"the flow reported {wanted[1]} after {wanted[0]}")
            elif chain["out"] is not None:
                expected.append(chain)
                continue
            # A chain that the netlist breaks is still shifted as the flow
            # reported it, taking one inversion for each register.
            if own and "length" in own:
                expected.append({"in": chain["in"], "out": own["out"], "length": own["length"], "inversions": own["length"]})

        # shift simulation of every chain that ends at a port
        if not expected:
            faults.append(f"{level}: no chain reaches a scan output")
            continue
        level_work = options.work / level
        level_work.mkdir(parents=True, exist_ok=True)
        bench_level = write_bench_level(module, expected, level_work / "scan_level.sv")
        files = [models] + sorted((PROJECT / "rtl/models").glob("fakeram*.sv"))
        if level not in PARTITIONS:
            files += [modules[name][1] for name in PARTITIONS if name in modules]
        files += [source, bench_level, HERE / "scan_shift_tb.sv"]
        code, text = sim_check.run(options.simulator, "scan_shift_tb", files, level_work)
        results_seen = [line for line in text.splitlines() if line.startswith("CHAIN ")]
        for line in results_seen:
            print(f"{level}: {line}")
            if not line.endswith(" ok"):
                faults.append(f"{level}: {line}")
        if code != 0 or len(results_seen) != len(expected):
            print(sim_check.tail(text), file=sys.stderr)
            faults.append(f"{level}: the shift simulation did not finish (exit {code}), see {level_work}/sim.log")
        simulated += len(results_seen)
        lengths = "/".join(str(chain["length"]) for chain in expected)
        lockups = sum(chain.get("lockups", 0) for chain in expected)
        summary.append(f"{level} {stage} {lengths}, {lockups} lockup latches")

    for fault in faults:
        print(f"fault: {fault}")
    figure = f"{simulated} chains shifted"
    note = "; ".join(summary)
    if faults:
        note = f"{len(faults)} faults, first: {faults[0]}; {note}"
    return sim_check.report("scan_shift", not faults, figure, f"({note})")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        sys.exit(sim_check.report("scan_shift", False, "-", f"cannot run: {error!r}"))
