#!/usr/bin/env python3
"""Failing endpoints of the final layouts, linked flat at a new period, by class and level, with the worst path of
each class and the split of every partition interface."""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile

from budgets import read_groups
from check_slvt import CELL, LIMIT_PCT, PHYSICAL
from checklib import (BUILD, PARTITIONS, ROOT, TOP, CannotRun, flat_inputs, need, partition_instances,
                      ungated_libraries)

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SCRIPT = os.path.join(ROOT, "scripts", "grade_paths.tcl")
LEVEL_NAMES = {"vfe_bank": "bank", "vfe_encoder": "encoder", TOP: "top"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SECTIONS = ("unannotated", "slack", "failing", "through", "untimed", "listed", "mean", "reports", "end")


# Sessions

def run_session(netlists, spefs, sdc, corner, groups, log):
    """One OpenSTA session of grade_paths.tcl; returns its output lines."""
    instances = partition_instances(netlists[TOP])
    parasitics = [".", spefs[TOP]] if spefs.get(TOP) else []
    for instance, level in sorted(instances.items()):
        if spefs.get(level):
            parasitics += [instance, spefs[level]]
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "out.txt")
        listing = ""
        if groups:
            listing = os.path.join(folder, "groups.txt")
            with open(listing, "w") as stream:
                for key, pins in groups:
                    stream.write(" ".join([key] + pins) + "\n")
        environment = dict(os.environ,
                           FLAT_NETLISTS=" ".join([netlists[TOP]] + [netlists[level] for level in PARTITIONS]),
                           FLAT_TOP=TOP, FLAT_SPEFS=" ".join(parasitics), FLAT_CORNER=corner,
                           FLAT_SEQUENTIAL=ungated_libraries(corner), FLAT_SDC=sdc, FLAT_OUT=output,
                           GRADE_GROUPS=listing)
        command = ["sta", "-no_init", "-no_splash", "-exit", SCRIPT]
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(output):
            raise CannotRun(f"the session on {os.path.basename(sdc)} at {corner} failed, see {log}")
        with open(output) as stream:
            lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"the session on {os.path.basename(sdc)} at {corner} stopped early, see {log}")
    return lines


# Reports

def read_stages(report, start):
    """Cells of a path's data part from its report_checks text, with wire and cell delays in ps, and its
    capture clock's edge, uncertainty and credit for reconvergence pessimism."""
    points = []
    arrival = None
    for number, line in enumerate(report):
        if "data arrival time" in line:
            arrival = float(line.split()[0])
            break
        words = line.split()
        marks = [index for index, word in enumerate(words) if word in ("^", "v")]
        if not marks or len(words) < marks[0] + 3 or not words[-1].startswith("("):
            continue
        numbers = [float(word) for word in words[:marks[0]]]
        if len(numbers) not in (2, 3, 5):
            raise CannotRun(f"cannot read the report line {line.strip()!r}")
        fanout, cap = (int(numbers[0]), numbers[1]) if len(numbers) == 5 else (None, None)
        points.append({"pin": words[marks[0] + 1], "master": words[-1].strip("()"), "delay": numbers[-2],
                       "time": numbers[-1], "fanout": fanout, "cap": cap})
    if arrival is None:
        raise CannotRun("a report has no data arrival time")

    clock = {"edge": None, "uncertainty": 0.0, "pessimism": 0.0}
    for line in report[number + 1:]:
        words = line.split()
        if clock["edge"] is None and re.search(r"\((rise|fall) edge\)$|max_delay$", line):
            clock["edge"] = float(words[0])
        elif "clock uncertainty" in line:
            clock["uncertainty"] = -float(words[0])
        elif "clock reconvergence pessimism" in line:
            clock["pessimism"] = float(words[0])
        elif "data required time" in line:
            break
    if clock["edge"] is None:
        raise CannotRun("a report has no capture edge")

    # One stage per cell: the wire into its input pin and its arc to the output
    names = [point["pin"] for point in points]
    if start not in names:
        raise CannotRun(f"the report of a path from {start} does not pass its startpoint")
    stages = []
    for point in points[names.index(start):]:
        instance = point["pin"].rpartition("/")[0] or point["pin"]
        if not stages or stages[-1]["cell"] != instance:
            stages.append({"cell": instance, "master": point["master"], "delay": 0.0, "cap": None, "fanout": None,
                           "wire": point["delay"] if stages and point["fanout"] is None else 0.0,
                           "time": point["time"]})
            if point["fanout"] is None:
                continue
        stages[-1].update(delay=stages[-1]["delay"] + point["delay"], cap=point["cap"], fanout=point["fanout"],
                          time=point["time"])
    return stages, arrival, clock


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else "macro" if master.startswith("fakeram") else "-"


def split_reports(report, where):
    """report_checks text cut into one list of lines per path, with its endpoint and slack."""
    sections = []
    for line in report:
        if line.startswith("Startpoint:"):
            sections.append({"lines": [], "end": None, "slack": None})
        if not sections:
            continue
        sections[-1]["lines"].append(line)
        if line.startswith("Endpoint:"):
            sections[-1]["end"] = line.split()[1]
        elif "slack (" in line:
            sections[-1]["slack"] = float(line.split()[0])
    if not sections or any(section["end"] is None or section["slack"] is None for section in sections):
        raise CannotRun(f"{where}: cannot read a path report")
    return sections


def attach(paths, report, where):
    """Give each path the stages of its report; both lists come from the same search, in the same order."""
    sections = split_reports(report, where)
    if len(sections) < len(paths):
        raise CannotRun(f"{where}: {len(paths)} paths and {len(sections)} reports")
    for path, section in zip(paths, sections):
        if section["end"] not in (path["end"], path["end"].rpartition("/")[0]) or abs(section["slack"] - path["slack"]) > 0.15:
            raise CannotRun(f"{where}: the report of {section['end']} ({section['slack']}) does not match the path "
                            f"to {path['end']} ({path['slack']})")
        path["stages"], arrival, path["clock"] = read_stages(section["lines"], path["start"])
        if abs(arrival - path["arrival"]) > 0.15:
            raise CannotRun(f"{where}: the report of the path to {path['end']} gives an arrival of {arrival}, "
                            f"the path {path['arrival']}")
        path["report"] = section["lines"]


def parse(lines, where):
    """Sections of a session's output; every path record must be whole and its report readable."""
    found = {"paths": [], "slack": {}, "means": {}, "listed": {}, "untimed": []}
    position = 0
    while position < len(lines) - 1:
        words = lines[position].split()
        position += 1
        if not words:
            continue
        if words[0] not in SECTIONS:
            raise CannotRun(f"{where}: cannot read the line {lines[position - 1]!r}")
        if words[0] == "unannotated":
            found["unannotated"] = (int(words[1]), words[2:])
        elif words[0] == "slack":
            found["slack"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif words[0] == "listed":
            found["listed"][words[1]] = int(words[2])
        elif words[0] == "mean":
            found["means"][words[1]] = float(words[2])
        elif words[0] == "untimed":
            found["untimed"].append(words[1])
        elif words[0] in ("failing", "through"):
            if len(words) != 10:
                raise CannotRun(f"{where}: cannot read the path line {lines[position - 1]!r}")
            path = dict(zip(("kind", "key", "slack", "start", "end", "launch", "capture", "type", "start_master",
                             "end_master"), words))
            path["slack"] = float(path["slack"])
            times = lines[position].split() if position < len(lines) else []
            points = lines[position + 1].split() if position + 1 < len(lines) else []
            if times[:1] != ["times"] or points[:1] != ["points"] or len(times) != 5 or len(points) % 2 != 1:
                raise CannotRun(f"{where}: the path to {path['end']} is cut short")
            path.update(zip(("arrival", "required", "capture_delay", "margin"), map(float, times[1:])))
            path["points"] = [(points[index], float(points[index + 1])) for index in range(1, len(points), 2)]
            position += 2
            found["paths"].append(path)
        elif words[0] == "reports":
            report = []
            while position < len(lines) and lines[position].startswith("| "):
                report.append(lines[position][2:])
                position += 1
            if position >= len(lines) or lines[position] != "report end":
                raise CannotRun(f"{where}: the reports of {words[1]} are cut short")
            position += 1
            paths = [path for path in found["paths"] if path["key"] == words[1] and "stages" not in path]
            attach(paths if words[1] in ("max", "min") else paths[:1], report, f"{where}, {words[1]}")
    if lines[-1] != "end" or "unannotated" not in found or set(found["slack"]) != {"setup", "hold"}:
        raise CannotRun(f"{where}: the session's output lacks a section")
    for side in ("max", "min"):
        listed = [path for path in found["paths"] if path["kind"] == "failing" and path["key"] == side]
        if found["listed"].get(side) != len(listed):
            raise CannotRun(f"{where}: {found['listed'].get(side)} {side} paths were listed and {len(listed)} read")
    unreported = [path["end"] for path in found["paths"] if "stages" not in path]
    if unreported:
        raise CannotRun(f"{where}: {len(unreported)} paths have no report, such as the one to {unreported[0]}")
    return found


# Classes

def level_of(pin, instances):
    parts = pin.split("/")
    if len(parts) >= 3 and parts[0] in instances:
        return parts[0]
    return "."


def unit_of(pin):
    """The RTL unit of a cell, from its flattened name: u_host.u_regs.hold_rdata[2]$_DFFE_PP_ is u_host.u_regs."""
    cell = pin.split("/")[-2] if "/" in pin else pin
    names = [re.sub(r"\[\d+\]", "", part) for part in cell.split(".")]
    if cell.startswith("spare_"):
        return "spare"
    if len(names) == 1:
        return re.sub(r"\$.*", "", names[0])
    if names[0] in ("u_host", "u_xbar", "u_point_store", "u_accumulator", "u_weights") and len(names) > 2:
        return ".".join(names[:2])
    return names[0]


CLASSES = (
    "SRAM output",
    "encoder multiply and accumulate",
    "encoder features",
    "bank merge",
    "bank sweep divider",
    "bank directory and queue",
    "crossbar and round-trip hops",
    "quantizer",
    "front end queues",
    "drain",
    "host and control",
    "ports",
    "crossings",
    "reset",
    "others",
)

RESET = re.compile(r"(\w+_)?rst(_n)?|u_reset_sync|u_host\.u_reset_sync")


def classify(path, instances):
    """Class of a failing path from what its start and end do in the design."""
    start_level = level_of(path["start"], instances)
    end_level = level_of(path["end"], instances)
    start_unit = unit_of(path["start"])
    end_unit = unit_of(path["end"])
    units = {start_unit, end_unit}
    levels = {level_of(pin, instances) for pin, _ in path["points"]} | {start_level, end_level}
    end_master = instances.get(end_level, TOP)
    if path["start"] == "core_rst_n" or RESET.fullmatch(start_unit):
        return "reset"
    if path["type"] == "max_delay" or path["launch"] != path["capture"]:
        return "crossings"
    if path["start_master"] == "port" or path["end_master"] == "port" or path["type"] == "output":
        return "ports"
    if path["start_master"].startswith("fakeram"):
        return "SRAM output"
    if len(levels) > 1 or units & {"u_xbar", "u_xbar.g_slice", "u_pass2_seq"}:
        return "crossbar and round-trip hops"
    if end_master == "vfe_encoder":
        if end_unit in ("g_lane", "upd_data"):
            return "encoder multiply and accumulate"
        if end_unit == "u_features":
            return "encoder features"
    if end_master == "vfe_bank":
        if end_unit == "u_accumulator.u_divider":
            return "bank sweep divider"
        if end_unit in ("g_feature", "u_accumulator"):
            return "bank merge"
        if end_unit in ("u_directory", "u_queue"):
            return "bank directory and queue"
    if end_master == TOP:
        if end_unit == "u_quantizer":
            return "quantizer"
        if end_unit in ("u_input", "u_insert_queue", "u_response_buffer"):
            return "front end queues"
        if end_unit == "u_drain":
            return "drain"
        # The metal-only change put STATUS.CLAMPED's flop into a spare group.
        if end_unit.startswith("u_host") or end_unit in ("u_control", "spare"):
            return "host and control"
    return "others"


def own_cell(cell, instances):
    """The level and the level's own name of a cell, so that the four banks' copies count once."""
    instance, _, name = cell.partition("/")
    if name and instance in instances:
        return instances[instance], name
    return TOP, cell


def describe(path, instances):
    start_level = level_of(path["start"], instances)
    end_level = level_of(path["end"], instances)
    levels = {level_of(pin, instances) for pin, _ in path["points"]} | {start_level, end_level}
    level = LEVEL_NAMES[TOP] if end_level == "." else LEVEL_NAMES[instances[end_level]]
    return level, len(levels) > 1


# Tables

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def worst_per_endpoint(paths):
    """One path per endpoint, the worst, since an endpoint can fail in two path groups."""
    worst = {}
    for path in paths:
        if path["end"] not in worst or path["slack"] < worst[path["end"]]["slack"]:
            worst[path["end"]] = path
    return sorted(worst.values(), key=lambda path: path["slack"])


def stage_rows(path):
    rows = []
    for number, stage in enumerate(path["stages"]):
        endpoint = number == len(path["stages"]) - 1 and stage["fanout"] is None
        rows.append([stage["cell"], stage["master"], flavour(stage["master"]), f"{stage['wire']:.1f}",
                     "" if endpoint else f"{stage['delay']:.1f}", "" if stage["cap"] is None else f"{stage['cap']:.1f}",
                     "" if stage["fanout"] is None else str(stage["fanout"]), f"{stage['time']:.1f}"])
    return rows


def split_rows(found, groups, instances):
    """Inside and outside parts of the worst path through each partition port group."""
    rows = []
    for key, (level, title, direction, budget) in groups.items():
        path = next((path for path in found["paths"] if path["kind"] == "through" and path["key"] == key), None)
        if path is None:
            if key not in found["untimed"]:
                raise CannotRun(f"the port group {key} was neither timed nor reported untimed")
            rows.append([LEVEL_NAMES[level], title, direction, "", "no path", "", "", "", "", "", ""])
            continue
        own = [instance for instance, master in instances.items() if master == level]
        names = [level_of(pin, instances) for pin, _ in path["points"]]
        inside = [index for index, name in enumerate(names) if name in own]
        if not inside:
            raise CannotRun(f"the worst path through {key} has no point inside {level}")
        instance = names[inside[0]]
        if instance not in found["means"]:
            raise CannotRun(f"no mean clock arrival of {instance}")
        mean = found["means"][instance]
        clock_margin = path["clock"]["uncertainty"] - path["clock"]["pessimism"]
        period = path["clock"]["edge"]
        if direction == "in":
            cross = inside[0]
            if cross == 0:
                raise CannotRun(f"the worst path through {key} starts inside {instance}")
            outside_part = path["points"][cross - 1][1] - mean
            wire = path["points"][cross][1] - path["points"][cross - 1][1]
            inside_part = period - clock_margin - path["slack"] - outside_part - wire
        else:
            cross = next((index for index in range(inside[0], len(names)) if names[index] != instance), None)
            if cross is None:
                raise CannotRun(f"the worst path through {key} never leaves {instance}")
            inside_part = path["points"][cross - 1][1] - mean
            wire = path["points"][cross][1] - path["points"][cross - 1][1]
            outside_part = period - clock_margin - path["slack"] - inside_part - wire
        rows.append([LEVEL_NAMES[level], title, direction, instance, f"{path['slack']:+.1f}", f"{outside_part:.1f}",
                     f"{wire:.1f}", f"{inside_part:.1f}", f"{clock_margin:.1f}", f"{budget:.0f}",
                     f"{path['start']} -> {path['end']}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH", help="in place of the level's 6_final.v")
    parser.add_argument("--spef", action="append", metavar="LEVEL=PATH",
                        help="in place of sign-off's extraction of the level at both corners, or none")
    parser.add_argument("--constraints", default="porgy_vfe_1200",
                        help="stem of the top's SDC in constraints/, which has a _func and a _shift file")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--out", default=os.path.join(BUILD, "checks", "grade_paths"))
    options = parser.parse_args()
    try:
        report(options)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as error:
        print(f"grade-paths: {error}", file=sys.stderr)
        sys.exit(1)


def report(options):
    inputs = {corner: flat_inputs(options, corner) for corner in CORNERS}
    netlists = inputs[CORNERS[0]][0]
    missing = sorted({level for _, spefs in inputs.values() for level, path in spefs.items() if not path})
    if missing:
        raise CannotRun(f"no parasitics for {', '.join(missing)}")
    sdcs = {mode: os.path.join("constraints", f"{options.constraints}_{mode}.sdc") for mode in MODES}
    need(*[os.path.join(ROOT, path) for path in sdcs.values()])
    instances = partition_instances(netlists[TOP])

    # Port groups of every partition, on the pins of all its instances
    groups, session_groups = {}, []
    for level in PARTITIONS:
        _, found = read_groups(level)
        placed = sorted(instance for instance, master in instances.items() if master == level)
        for index, (title, direction, patterns, delay) in enumerate(found):
            key = f"{level}.{index}"
            groups[key] = (level, title, direction, delay)
            session_groups.append((key, [f"{instance}/{pattern}" for instance in placed for pattern in patterns]))

    os.makedirs(options.out, exist_ok=True)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        sessions = {key: pool.submit(run_session, netlists, inputs[key[1]][1], sdcs[key[0]], key[1],
                                     session_groups if key == ("func", "slow") else [],
                                     os.path.join(options.out, f"{key[0]}_{key[1]}.log")) for key in runs}
        outputs = {key: session.result() for key, session in sessions.items()}
    results = {}
    for key, lines in outputs.items():
        with open(os.path.join(options.out, f"{key[0]}_{key[1]}.txt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        results[key] = parse(lines, f"{key[0]} {key[1]}")
        count, pins = results[key]["unannotated"]
        if count:
            raise CannotRun(f"{key[0]} {key[1]}: {count} loaded drivers without parasitics, such as {' '.join(pins)}")
    counts = {}
    for level, path in netlists.items():
        with open(path) as stream:
            cells = [match.group(2) for match in CELL.finditer(stream.read()) if not PHYSICAL.match(match.group(1))]
        counts[level] = (cells.count("SL"), len(cells))
    tabulate(results, groups, instances, counts, options)


def tabulate(results, groups, instances, counts, options):
    text = [f"Failing endpoints, linked flat on sign-off's extraction, constraints {options.constraints}", ""]
    rows = []
    for (mode, corner), found in results.items():
        for check in ("setup", "hold"):
            wns, tns, count = found["slack"][check]
            rows.append([mode, corner, check, f"{wns:+.1f}", f"{tns:.1f}", str(count)])
            print(f"{mode:5} {corner:4} {check:5} WNS {wns:9.1f} ps  TNS {tns:11.1f} ps  {count} failing endpoints")
    text += table(["Mode", "Corner", "Check", "WNS, ps", "TNS, ps", "Endpoints"], rows)

    # Classes by mode, corner and check
    listing = []
    worst_paths = {}
    for (mode, corner), found in results.items():
        for side, check in (("max", "setup"), ("min", "hold")):
            paths = worst_per_endpoint([path for path in found["paths"] if path["kind"] == "failing" and path["key"] == side])
            if len(paths) != found["slack"][check][2]:
                raise CannotRun(f"{mode} {corner}: {len(paths)} failing {check} endpoints read, "
                                f"{found['slack'][check][2]} counted by the timer")
            if not paths:
                continue
            summary = collections.OrderedDict()
            for path in paths:
                name = classify(path, instances)
                level, crossing = describe(path, instances)
                listing.append([mode, corner, check, name, level, "yes" if crossing else "no", f"{path['slack']:.1f}",
                                path["start"], path["end"]])
                entry = summary.setdefault((name, level), {"count": 0, "wns": 0.0, "tns": 0.0, "crossing": 0,
                                                           "cells": {}})
                entry["count"] += 1
                entry["tns"] += path["slack"]
                entry["crossing"] += crossing
                entry["cells"].update((own_cell(stage["cell"], instances), flavour(stage["master"]))
                                      for stage in path["stages"])
                if entry["count"] == 1:
                    entry["wns"] = path["slack"]
                    worst_paths.setdefault((mode, corner, check, name), path)
            rows = []
            for (name, level), entry in sorted(summary.items(), key=lambda item: CLASSES.index(item[0][0])):
                mix = collections.Counter(entry["cells"].values())
                cells = sum(mix[kind] for kind in FLAVOURS.values())
                rows.append([name, level, str(entry["count"]), f"{entry['wns']:+.1f}", f"{entry['tns']:.1f}",
                             str(entry["crossing"]), str(cells),
                             f"{100.0 * mix['SLVT'] / cells:.0f}" if cells else "-"])
            text += [f"{mode} {corner} {check}, failing endpoints by class and level:", ""]
            text += table(["Class", "Level", "Endpoints", "WNS, ps", "TNS, ps", "Across a partition",
                           "Cells on the paths", "SLVT, %"], rows)

    # Room for SLVT cells in each level against the cells of its failing setup paths
    for (mode, corner), found in results.items():
        paths = [path for path in found["paths"] if path["kind"] == "failing" and path["key"] == "max"]
        if not paths:
            continue
        late = collections.defaultdict(dict)
        for path in paths:
            for stage in path["stages"]:
                level, name = own_cell(stage["cell"], instances)
                late[level][name] = flavour(stage["master"])
        rows = []
        for level in PARTITIONS + (TOP,):
            slvt, total = counts[level]
            mix = collections.Counter(late[level].values())
            rows.append([LEVEL_NAMES[level], str(total), f"{slvt} ({100.0 * slvt / total:.1f}%)",
                         str(int(total * LIMIT_PCT / 100) - slvt), str(sum(mix[kind] for kind in FLAVOURS.values())),
                         str(mix["RVT"]), str(mix["LVT"])])
        text += [f"{mode} {corner}, standard cells of each level on its failing setup paths, each counted once:", ""]
        text += table(["Level", "Cells", "SLVT now", f"Room to {LIMIT_PCT:g}%", "On failing paths", "RVT", "LVT"],
                      rows)

    # Worst path of each class
    for (mode, corner, check, name), path in worst_paths.items():
        stages = path["stages"]
        launch = stages[0]["time"] - stages[0]["delay"]
        begin = "Input delay at" if path["start_master"] == "port" else "Launch clock"
        mix = collections.Counter(flavour(stage["master"]) for stage in stages)
        cell_delay = sum(stage["delay"] for stage in stages)
        wire_delay = sum(stage["wire"] for stage in stages)
        text += [f"{mode} {corner} {check}, {name}: {path['slack']:+.1f} ps, {path['start']} -> {path['end']}", "",
                 f"{begin} {launch:.1f}, data arrival {path['arrival']:.1f}, capture clock {path['capture_delay']:.1f}, "
                 f"{'setup' if path['type'] == 'check' else 'margin'} {path['margin']:.1f}, required {path['required']:.1f} ps. "
                 f"{len(stages)} cells ({', '.join(f'{count} {kind}' for kind, count in mix.most_common())}), "
                 f"cell delay {cell_delay:.1f} ps, wire delay {wire_delay:.1f} ps.", ""]
        text += table(["Cell", "Master", "Flavour", "Wire, ps", "Cell, ps", "Load, fF", "Fanout", "Time, ps"],
                      stage_rows(path))

    # Partition interfaces
    rows = split_rows(results[("func", "slow")], groups, instances)
    text += ["func slow, worst setup path through each partition port group (ps):", ""]
    text += table(["Level", "Group", "Dir", "Instance", "Slack", "Top", "Wire at pin", "Partition",
                   "Uncertainty less CRPR", "Top delay in the partition SDC", "Path"], rows)

    with open(os.path.join(options.out, "endpoints.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "check", "class", "level", "across", "slack_ps", "start", "end"])
        writer.writerows(listing)
    with open(os.path.join(options.out, "tables.rst"), "w") as stream:
        stream.write("\n".join(text).rstrip() + "\n")
    print(f"wrote {os.path.join(options.out, 'tables.rst')} and endpoints.csv")


if __name__ == "__main__":
    main()
