"""Hand-off checks: the top's GDS against its partitions', its supply pins against its straps, and the hand-off timed alone against sign-off."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import BUILD, LEVELS, PARTITIONS, PLATFORM, ROOT, TOP, CannotRun, finish, level_file, need, run, signoff_name  # noqa: E402

FLAVOURS = ("RVT", "LVT", "SLVT")
VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}
# Setup is judged at the slow corner and hold at the fast one.
RUNS = (("setup", "max", "SS"), ("hold", "min", "FF"))
MODES = ("func", "shift")
TOLERANCE_PS = 1.0
HELPER = re.compile(r"^\s*source\b|mean_arrival|mean_clock_arrival|clock_arrival", re.MULTILINE)
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def check_gds(top_path, partition_paths):
    import klayout.db as db

    need(top_path, *partition_paths)
    top = db.Layout()
    top.read(top_path)
    shapes = lambda layout, cell: sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    found = []
    for path in partition_paths:
        partition = db.Layout()
        partition.read(path)
        own = partition.top_cell()
        cell = top.cell(own.name)
        if cell is None:
            return False, f"{own.name} is missing from {os.path.basename(top_path)}"
        placed = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == own.name)
        if placed == 0:
            return False, f"{own.name} is in {os.path.basename(top_path)} but not placed in its top cell"
        if (cell.bbox() != own.bbox() or cell.child_instances() != own.child_instances()
                or shapes(top, cell) != shapes(partition, own)):
            return False, f"{own.name} in {os.path.basename(top_path)} differs from its own GDS"
        found.append(f"{own.name} x{placed}")
    return True, f"{os.path.basename(top_path)} holds {', '.join(found)} as in their own GDS"


# Supply pins

def lef_supply_shapes(path, macro):
    """{pin: [(layer, x0, y0, x1, y1)]} of the macro's power and ground pins, in nm."""
    need(path)
    shapes, found = {}, False
    current, pin, use, layer, rects = None, None, None, None, []
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1]
                found = found or current == macro
            elif current != macro:
                continue
            elif words[0] == "PIN":
                pin, use, layer, rects = words[1], None, None, []
            elif pin is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rects.append((layer, *(round(float(value) * 1000) for value in words[-4:])))
            elif words[0] == "POLYGON":
                raise CannotRun(f"{os.path.basename(path)}: pin {pin} has a polygon, which this check cannot read")
            elif words[0] == "END" and words[1:] == [pin]:
                if use in ("POWER", "GROUND"):
                    shapes[pin] = rects
                pin = None
    if not found:
        raise CannotRun(f"{os.path.basename(path)} has no macro {macro}")
    return shapes


def def_supply_wires(path):
    """Pin-to-net map of the supply pins, and {net: {layer: [(x0, y0, x1, y1)]}} of the special wires, in nm."""
    need(path)
    pins, wires = {}, {}
    section, net = None, None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and words[3] != "1000":
                raise CannotRun(f"{os.path.basename(path)} has {words[3]} units a micron, not 1000")
            if words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "PINS":
                named = re.match(r"\s*- (\S+) \+ NET (\S+) .*\+ USE (POWER|GROUND)", line)
                if named:
                    pins[named.group(1)] = named.group(2)
            elif section == "SPECIALNETS":
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named.group(1)
                    wires.setdefault(net, {})
                words = line.replace(";", " ").split()
                if "RECT" in words:
                    at = words.index("RECT")
                    x0, y0, x1, y1 = (int(words[at + index]) for index in (3, 4, 7, 8))
                    wires[net].setdefault(words[at + 1], []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    continue
                if "POLYGON" in words:
                    raise CannotRun(f"{os.path.basename(path)}: a polygon of {net}, which this check cannot read")
                starts = [index for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]
                if not starts or int(words[starts[0] + 2]) == 0:
                    continue
                layer, half = words[starts[0] + 1], int(words[starts[0] + 2]) // 2
                points, x, y = [], None, None
                for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line):
                    x = int(point[0]) if point[0] != "*" else x
                    y = int(point[1]) if point[1] != "*" else y
                    points.append((x, y))
                # Special wires end flush with their points.
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    if xa == xb:
                        box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                    elif ya == yb:
                        box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                    else:
                        raise CannotRun(f"{os.path.basename(path)}: a diagonal wire of {net}")
                    wires[net].setdefault(layer, []).append(box)
    if not pins:
        raise CannotRun(f"{os.path.basename(path)} has no supply pin")
    return pins, wires


def grid_cells(box, size=20000):
    x0, y0, x1, y1 = box
    return [(x, y) for x in range(x0 // size, x1 // size + 1) for y in range(y0 // size, y1 // size + 1)]


def layer_index(layer):
    digits = re.search(r"\d+", layer)
    return int(digits.group()) if digits else -1


def check_supply(lef_path, def_path):
    lef_shapes = lef_supply_shapes(lef_path, TOP)
    pins, wires = def_supply_wires(def_path)
    if sorted(lef_shapes) != sorted(pins):
        raise CannotRun(f"the LEF has supply pins {', '.join(sorted(lef_shapes)) or 'none'}, the DEF {', '.join(sorted(pins))}")
    bad, counts, bump_layers = [], {}, {}
    for pin, shapes in sorted(lef_shapes.items()):
        net = pins[pin]
        own = wires.get(net)
        if not own:
            raise CannotRun(f"{os.path.basename(def_path)} has no special wire of {net}")
        if not shapes:
            bad.append(f"{pin} has no shape")
        grid = {}
        for layer, boxes in own.items():
            for box in boxes:
                for cell in grid_cells(box):
                    grid.setdefault((layer, cell), []).append(box)
        for layer, x0, y0, x1, y1 in shapes:
            under = grid.get((layer, grid_cells((x0, y0, x0, y0))[0]), [])
            if not any(a <= x0 and b <= y0 and x1 <= c and y1 <= d for a, b, c, d in under):
                bad.append(f"{pin} {layer} ({x0 / 1000:g} {y0 / 1000:g}) ({x1 / 1000:g} {y1 / 1000:g})")
        counts[pin] = len(shapes)

        # The straps on the net's highest layer, where the bumps land, must
        # all be pins of the abstract.
        top_layer = max(own, key=layer_index)
        pinned = {shape[1:] for shape in shapes if shape[0] == top_layer}
        straps = own[top_layer]
        bare = [box for box in straps if box not in pinned]
        if bare:
            bad.append(f"{pin}: {len(bare)} of its {len(straps)} {top_layer} straps are not pins")
        bump_layers[pin] = f"{len(straps)} {top_layer}"
    if bad:
        shown = "; ".join(bad[:3]) + (f" and {len(bad) - 3} more" if len(bad) > 3 else "")
        return False, f"{len(bad)} supply pin faults in {os.path.basename(lef_path)}: {shown}"
    summary = ", ".join(f"{pin} {counts[pin]} shapes ({bump_layers[pin]} straps as pins)" for pin in sorted(counts))
    return True, f"every supply pin shape of {os.path.basename(lef_path)} lies on its own net's strap in {os.path.basename(def_path)}: {summary}"


# Timing

def sram_libraries():
    names = set()
    for path in [os.path.join(ROOT, "design.json")] + [os.path.join(ROOT, "designs", f"{level}.json") for level in PARTITIONS]:
        with open(path) as text:
            names.update(json.load(text).get("macros", []))
    return [os.path.join(PLATFORM, "lib", "NLDM", f"{name}.lib") for name in sorted(names - set(PARTITIONS))]


def cell_libraries(corner, folder):
    """The kit's libraries of a corner, with the clock gates' condition taken out as sign-off does."""
    nldm = os.path.join(PLATFORM, "lib", "NLDM")
    paths = []
    for flavour in FLAVOURS:
        sequential = f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
        need(os.path.join(nldm, sequential))
        with open(os.path.join(nldm, sequential)) as text:
            lines = text.readlines()
        kept = [line for line in lines if line.strip() != GATE_CONDITION]
        if len(kept) == len(lines):
            raise CannotRun(f"{sequential} has no clock gate condition to take out")
        with open(os.path.join(folder, sequential), "w") as text:
            text.writelines(kept)
        paths += [os.path.join(nldm, f"asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz"),
                  os.path.join(nldm, f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz"),
                  os.path.join(nldm, f"asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz"),
                  os.path.join(folder, sequential),
                  os.path.join(nldm, f"asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz")]
    return paths


def signoff_figure(level, check, mode, corner):
    path = os.path.join(BUILD, "signoff", signoff_name(level), "report.json")
    need(path)
    with open(path) as text:
        figures = json.load(text).get("figures", {})
    name = f"{check}_slack_{mode}_{corner}_ns"
    if figures.get(name) is None:
        raise CannotRun(f"{os.path.relpath(path, ROOT)} has no {name}")
    return float(figures[name]) * 1000


def time_handoff(handoff, level, mode, check, side, corner, libraries, logs):
    folder = os.path.join(handoff, level)
    sdc = os.path.join(folder, f"{level}_{mode}_{corner}.sdc")
    netlist = os.path.join(folder, f"{level}.v")
    spef = os.path.join(folder, f"{level}.spef")
    need(sdc, netlist, spef)
    with open(sdc) as text:
        if HELPER.search(text.read()):
            raise CannotRun(f"{os.path.relpath(sdc, handoff)} still sources a file or calls the arrival helper")
    views = [os.path.join(handoff, partition, f"{partition}_{VIEWS[corner]}.lib") for partition in PARTITIONS] if level == TOP else []
    need(*views)
    log = os.path.join(logs, f"{level}_{mode}_{corner}_{check}.log")
    environment = dict(os.environ, HANDOFF_LIBS=" ".join(libraries[corner] + views), HANDOFF_NETLIST=netlist,
                       HANDOFF_TOP=level, HANDOFF_SDC=sdc, HANDOFF_SPEF=spef, HANDOFF_SIDE=side)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "flow", "handoff", "slack.tcl")]
    with open(log, "w") as stream:
        status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as text:
        found = re.findall(rf"^HANDOFF_SLACK {side} (\S+)$", text.read(), re.MULTILINE)
    if status != 0 or len(found) != 1:
        raise CannotRun(f"the {level} {mode} {corner} session failed, see {os.path.relpath(log, ROOT)}")
    return float(found[0])


def check_timing(options):
    handoff = os.path.abspath(options.handoff)
    logs = os.path.join(os.path.dirname(handoff), "handoff_work", "check")
    os.makedirs(logs, exist_ok=True)
    rows = []
    with tempfile.TemporaryDirectory() as folder:
        libraries = {}
        for corner in sorted({corner for _, _, corner in RUNS}):
            os.makedirs(os.path.join(folder, corner))
            libraries[corner] = cell_libraries(corner, os.path.join(folder, corner)) + sram_libraries()
            need(*libraries[corner])
        jobs = [(level, mode, check, side, corner) for level in options.levels for mode in MODES for check, side, corner in RUNS]
        # The top is timed last and alone, since its session is the heavy one.
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            partition_runs = {job: pool.submit(time_handoff, handoff, *job, libraries, logs) for job in jobs if job[0] != TOP}
            slacks = {job: future.result() for job, future in partition_runs.items()}
        for job in jobs:
            if job[0] == TOP:
                slacks[job] = time_handoff(handoff, *job, libraries, logs)
    for level, mode, check, side, corner in jobs:
        reference = signoff_figure(level, check, mode, corner)
        slack = slacks[(level, mode, check, side, corner)]
        rows.append((abs(slack - reference), f"{level} {mode} {check} {corner}", slack, reference))
    with open(os.path.join(logs, "slacks.txt"), "w") as table:
        table.write(f"{'level mode check corner':32} {'hand-off ps':>12} {'sign-off ps':>12} {'difference':>10}\n")
        for difference, name, slack, reference in rows:
            table.write(f"{name:32} {slack:12.3f} {reference:12.3f} {difference:10.3f}\n")
    worst = max(rows)
    failed = [name for difference, name, _, _ in rows if difference > TOLERANCE_PS]
    figure = f"{len(rows)} slacks within {worst[0]:.3f} ps of sign-off (at most {TOLERANCE_PS:g})"
    if failed:
        figure = f"{len(failed)} of {len(rows)} slacks differ from sign-off by over {TOLERANCE_PS:g} ps, worst {worst[1]} by {worst[0]:.3f} ps"
    return not failed, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="the top's GDS holds each partition's GDS")
    gds.add_argument("top")
    gds.add_argument("partitions", nargs="+")
    supply = commands.add_parser("supply", help="every supply pin shape of the top's LEF lies on a strap of its own net in the final DEF")
    supply.add_argument("--lef", default=os.path.join(BUILD, "handoff", TOP, f"{TOP}.lef"))
    supply.add_argument("--def", dest="def_file", default=level_file(TOP, "6_final.def"))
    timing = commands.add_parser("timing", help="setup at SS and hold at FF of every level and mode against sign-off")
    timing.add_argument("--handoff", default=os.path.join(BUILD, "handoff"))
    timing.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    timing.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()
    if options.command == "gds":
        run("handoff-gds", lambda: check_gds(os.path.abspath(options.top), [os.path.abspath(path) for path in options.partitions]))
    elif options.command == "supply":
        run("handoff-supply", lambda: check_supply(os.path.abspath(options.lef), os.path.abspath(options.def_file)))
    else:
        run("handoff", lambda: check_timing(options))


if __name__ == "__main__":
    main()
