#!/usr/bin/env python3
"""Port budgets of the partitions and the slack left on both sides of each interface."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

from checklib import PARTITIONS, ROOT, TOP, CannotRun, level_file, need, partition_instances

SIGNOFF = os.path.join(ROOT, "build", "signoff")
SCRIPT = os.path.join(ROOT, "scripts", "budgets.tcl")

# The block's own ports, by interface as the top SDC has them
BLOCK_PORTS = (
    ("Points (``s_axis_pts_*``)", "in", ["s_axis_pts_tvalid", "s_axis_pts_tlast", "s_axis_pts_tdata*"]),
    ("Points (``s_axis_pts_*``)", "out", ["s_axis_pts_tready"]),
    ("Features (``m_axis_vox_*``)", "in", ["m_axis_vox_tready"]),
    ("Features (``m_axis_vox_*``)", "out", ["m_axis_vox_tvalid", "m_axis_vox_tlast", "m_axis_vox_tdata*",
                                            "m_axis_vox_tuser*"]),
    ("Register bus (``ahb_*``, ``hresetn``)", "in", ["hresetn", "ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_haddr*",
                                                     "ahb_htrans*", "ahb_hsize*", "ahb_hburst*", "ahb_hprot*",
                                                     "ahb_hwdata*"]),
    ("Register bus (``ahb_*``, ``irq``)", "out", ["ahb_hrdata*", "ahb_hreadyout", "ahb_hresp", "irq"]),
    ("Test (``scan_en``, ``scan_in``)", "in", ["scan_en", "scan_in*"]),
    ("Test (``scan_out``)", "out", ["scan_out*"]),
    ("Core reset (``core_rst_n``)", "in", ["core_rst_n"]),
)


def read_groups(level):
    """[(interface, direction, patterns, delay)] from the level's SDC, in its order."""
    path = os.path.join(ROOT, "constraints", f"{level}.sdc")
    need(path)
    variables, groups, period = {}, [], None
    title, previous_blank = None, True
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            where = f"{os.path.relpath(path, ROOT)}:{number}"
            if not text:
                previous_blank = True
                continue
            if text.startswith("#"):
                if previous_blank:
                    title = text.lstrip("# ").strip()
                previous_blank = False
                continue
            previous_blank = False

            clock = re.match(r"create_clock .*-period (\S+)", text)
            if clock:
                period = float(clock.group(1))
            named = re.match(r"set (\w+) \[get_ports (.+)\]$", text)
            if named:
                variables[named.group(1)] = shlex.split(named.group(2).replace("{", "").replace("}", ""))
                continue
            if not text.startswith(("set_input_delay", "set_output_delay")):
                continue
            delay = re.match(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\S+) (.+)$", text)
            if not delay:
                raise CannotRun(f"{where}: cannot read this delay: {text}")
            direction, side, value, target = delay.groups()
            if side != "max":
                continue
            if target.startswith("$") and target[1:] in variables:
                patterns = variables[target[1:]]
            else:
                ports = re.match(r"\[get_ports (.+)\]$", target)
                if not ports:
                    raise CannotRun(f"{where}: cannot read the ports of this delay: {text}")
                patterns = shlex.split(ports.group(1).replace("{", "").replace("}", ""))
            groups.append((title, "in" if direction == "input" else "out", patterns, float(value)))
    if period is None or not groups:
        raise CannotRun(f"{os.path.relpath(path, ROOT)}: no clock period or no port delays")
    return period, groups


def signoff_setup(level):
    """Libraries and SPEF of the sign-off's func SS timing session of the level, and its effective SDC."""
    folder = os.path.join(SIGNOFF, level, "timing", "func", "SS")
    path = os.path.join(folder, "sta.tcl")
    need(path, os.path.join(folder, "effective.sdc"))
    with open(path) as stream:
        text = stream.read()
    found = {"sdc": os.path.join(folder, "effective.sdc")}
    for name in ("libs", "spef"):
        match = re.search(rf"^set ::so::{name} (.+)$", text, re.MULTILINE)
        if not match:
            raise CannotRun(f"{os.path.relpath(path, ROOT)}: no ::so::{name}")
        found[name] = re.findall(r'"([^"]*)"', match.group(1))
    return found


def effective_delays(path):
    """{(direction, port): (maximum delay in ps, clock)} of the sign-off's effective SDC, which is in ns."""
    delays = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith(("set_input_delay", "set_output_delay")) or " -max " not in line:
                continue
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] .*"
                             r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not match:
                raise CannotRun(f"{os.path.relpath(path, ROOT)}: cannot read: {line.strip()}")
            direction = "in" if match.group(1) == "input" else "out"
            delays[(direction, match.group(4))] = (float(match.group(2)) * 1000, match.group(3))
    return delays


def run_session(level, netlist, setup, spef, groups, log):
    """One OpenSTA session; returns its output lines, split."""
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "groups.txt")
        with open(listing, "w") as stream:
            for key, how, patterns in groups:
                stream.write(" ".join([key, how] + patterns) + "\n")
        output = os.path.join(folder, "out.txt")
        environment = dict(os.environ, BUDGET_LIBS=" ".join(setup["libs"]), BUDGET_NETLIST=netlist,
                           BUDGET_TOP=level, BUDGET_SPEF=spef, BUDGET_SDC=setup["sdc"],
                           BUDGET_GROUPS=listing, BUDGET_OUT=output)
        command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT]
        os.makedirs(os.path.dirname(log), exist_ok=True)
        with open(log, "w") as stream:
            try:
                status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=3600).returncode
            except subprocess.TimeoutExpired:
                raise CannotRun(f"the {level} session ran out of time, see {log}")
        if status != 0 or not os.path.isfile(output):
            raise CannotRun(f"the {level} session failed, see {log}")
        with open(output) as stream:
            lines = [line.split() for line in stream if line.strip()]
    if not lines or lines[-1] != ["end"]:
        raise CannotRun(f"the {level} session stopped early, see {log}")
    return lines[:-1]


def slacks(lines, log):
    """{key: (slack or None, count, start, end)}, after the annotation check."""
    found = {}
    for words in lines:
        if words[0] == "unannotated" and int(words[1]):
            raise CannotRun(f"{words[1]} drivers have no parasitics, see {log}")
        if words[0] == "slack":
            key, count = words[1], int(words[2])
            found[key] = (None, count, "", "") if words[3] == "none" else (float(words[3]), count, words[4], words[5])
    return found


def check_coverage(level, lines, prefix, expected, delays):
    """Every port but the clocks is in exactly one group, and where a group has a delay, it is the one in force."""
    ports = {words[1] for words in lines if words[0] == "port"}
    clocks = {words[2] for words in lines if words[0] == "clock"}
    owner = {}
    for words in lines:
        if words[0] != "member" or not words[1].startswith(prefix + "."):
            continue
        key, port = words[1], words[2]
        if port in owner:
            raise CannotRun(f"{level}: {port} is in two groups ({owner[port]} and {key})")
        owner[port] = key
        direction, delay = expected[key]
        if delay is None:
            continue
        found = delays.get((direction, port), (None, None))[0]
        if found is None or abs(found - delay) > 0.05:
            raise CannotRun(f"{level}: {port} has a maximum delay of {found} ps at sign-off, but {delay:.0f} ps in the SDC")
    missing = sorted(ports - clocks - set(owner))
    if missing:
        raise CannotRun(f"{level}: {len(missing)} ports have no budget: {', '.join(missing[:10])}")


def signed(value):
    return "no path" if value is None else f"{value:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name printed with the table")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "pins", "budgets.rst"))
    parser.add_argument("--ports-out", default=os.path.join(ROOT, "doc", "pins", "ports.rst"))
    parser.add_argument("--logs", default=os.path.join(ROOT, "build", "docs", "budgets"))
    parser.add_argument("--parasitics", choices=("signoff", "flow"), default="signoff",
                        help="the sign-off's own SS extraction, or the flow's final SPEF")
    options = parser.parse_args()
    try:
        outputs = build(options)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"budgets: {error}", file=sys.stderr)
        sys.exit(1)
    for path, body in zip((options.out, options.ports_out), outputs):
        with open(path, "w") as stream:
            stream.write("\n".join(body).rstrip() + "\n")
        print(f"wrote {os.path.relpath(path, ROOT)}")


def build(options):
    def spef_of(level, setup):
        return setup["spef"][0] if options.parasitics == "signoff" else level_file(level, "6_final.spef")

    # Groups of every partition, and the top's pins for them
    top_netlist = level_file(TOP, "6_final.v")
    need(top_netlist)
    instances = partition_instances(top_netlist)
    plan, top_groups = {}, []
    for level in PARTITIONS:
        period, groups = read_groups(level)
        plan[level] = (period, groups)
        placed = sorted(instance for instance, master in instances.items() if master == level)
        if not placed:
            raise CannotRun(f"the top netlist places no {level}")
        for index, (_, direction, patterns, _) in enumerate(groups):
            for instance in placed:
                top_groups.append((f"{level}.{index}.{instance}", "to" if direction == "in" else "through",
                                   [f"{instance}/{pattern}" for pattern in patterns]))

    # Partition sessions, then the top, one at a time
    results, spefs = {}, {}
    for level in PARTITIONS:
        setup = signoff_setup(level)
        spefs[level] = spef_of(level, setup)
        netlist = level_file(level, "6_final.v")
        need(netlist, spefs[level])
        groups = [(f"{level}.{index}", "from" if direction == "in" else "to", patterns)
                  for index, (_, direction, patterns, _) in enumerate(plan[level][1])]
        log = os.path.join(options.logs, f"{level}.log")
        print(f"timing {level} ...", flush=True)
        lines = run_session(level, netlist, setup, spefs[level], groups, log)
        expected = {f"{level}.{index}": (direction, delay)
                    for index, (_, direction, _, delay) in enumerate(plan[level][1])}
        check_coverage(level, lines, level, expected, effective_delays(setup["sdc"]))
        results.update(slacks(lines, log))
    setup = signoff_setup(TOP)
    spefs[TOP] = spef_of(TOP, setup)
    need(spefs[TOP])
    top_groups += [(f"block.{index}", "from" if direction == "in" else "to", patterns)
                   for index, (_, direction, patterns) in enumerate(BLOCK_PORTS)]
    log = os.path.join(options.logs, f"{TOP}.log")
    print(f"timing {TOP} ...", flush=True)
    lines = run_session(TOP, top_netlist, setup, spefs[TOP], top_groups, log)
    block_delays = effective_delays(setup["sdc"])
    check_coverage(TOP, lines, "block", {f"block.{index}": (direction, None)
                                         for index, (_, direction, _) in enumerate(BLOCK_PORTS)}, block_delays)
    results.update(slacks(lines, log))
    members = {}
    for words in lines:
        if words[0] == "member" and words[1].startswith("block."):
            members.setdefault(words[1], []).append(words[2])

    # Table
    source = "the sign-off's SS extraction" if options.parasitics == "signoff" else "the flow's final SPEF"
    lines = [
        ".. Generated by scripts/budgets.py from the final layouts and the sign-off's timing sessions.",
        f".. Regenerate with: make -f scripts/docs.mk budgets DOCS_RUN={options.run}",
        "",
        f"Port budgets in functional mode and the worst setup slack at SS on each side, run ``{options.run}``.",
        "The top keeps the partition SDC's maximum input or output delay of the cycle, and the",
        "partition keeps the rest. The partition's slack is that of the paths from or to the ports",
        "inside the routed partition. The top's slack is that of the paths to or from the same",
        "partition pins at the top, where each partition is its slow Liberty view. Both sessions",
        f"read the sign-off's libraries and effective constraints, with {source}. For the",
        "banks, the top's figure is the worst of the four instances, which is named.",
        "",
    ]
    for level in PARTITIONS:
        period, groups = plan[level]
        rows = []
        for index, (title, direction, patterns, delay) in enumerate(groups):
            inside, count, start, end = results[f"{level}.{index}"]
            print(f"{level} {title} {direction}: partition {signed(inside)} ({start} -> {end})")
            worst = None
            for key, value in results.items():
                if key.startswith(f"{level}.{index}.") and value[0] is not None:
                    if worst is None or value[0] < worst[0]:
                        worst = (value[0], key.split(".", 2)[2], value[2], value[3])
            if worst:
                print(f"{level} {title} {direction}: top {signed(worst[0])} ({worst[2]} -> {worst[3]})")
            top = "no path" if worst is None else f"{worst[0]:+.1f}" + (f" ({worst[1]})" if level == "vfe_bank" else "")
            rows.append([title, direction, str(count), f"{delay:.0f} ({delay / period:.0%})",
                         f"{period - delay:.0f}", signed(inside), top])
        lines += [f"``{level}``, clock period {period:.0f} ps:", ""]
        lines += table(["Interface", "Dir", "Ports", "Top keeps, ps", "Partition keeps, ps",
                        "Partition slack, ps", "Top slack, ps"], rows)

    # Block ports
    ports = [
        ".. Generated by scripts/budgets.py from the top's final layout and its sign-off timing session.",
        f".. Regenerate with: make -f scripts/docs.mk budgets DOCS_RUN={options.run}",
        "",
        f"Delays at the block's ports in functional mode and the worst setup slack at SS inside the",
        f"block, run ``{options.run}``. A delay is the maximum input or output delay in force at",
        "sign-off, which the chip keeps outside the block, counted from the mean clock arrival at",
        f"the block's registers. The session is the one that times the partition pins at the top.",
        "",
    ]
    rows = []
    for index, (title, direction, patterns) in enumerate(BLOCK_PORTS):
        slack, count, start, end = results[f"block.{index}"]
        print(f"block {title} {direction}: {signed(slack)} ({start} -> {end})")
        found = sorted({block_delays[(direction, port)] for port in members[f"block.{index}"]
                        if (direction, port) in block_delays})
        delay = ", ".join(f"{value:.0f} ({clock})" for value, clock in found) or "none"
        rows.append([title, direction, str(count), delay, signed(slack)])
    ports += table(["Interface", "Dir", "Ports", "Delay, ps (clock)", "Slack, ps"], rows)
    return lines, ports


if __name__ == "__main__":
    main()
