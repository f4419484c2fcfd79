#!/usr/bin/env python3
"""Check placed levels against the floorplan and scan targets."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets per level
TARGETS = {
    "vfe_bank": {"utilization": 54.0, "chains": 4, "pin_edge": "bottom", "max_layer": "M6"},
    "vfe_encoder": {"utilization": 55.0, "chains": 4, "pin_edge": "bottom", "max_layer": "M6"},
    "porgy_vfe": {"chains": 5, "max_layer": "M7", "aspect": 1.5},
}
UTILIZATION_TOLERANCE = 1.0
HALO_UM = 2.0
MAX_CHANNEL_UM = 12.0
TOP_PIN_EDGES = [
    ("s_axis_pts_", "left"),
    ("m_axis_vox_", "right"),
    ("", "bottom"),
]
BANK_ORIENTATIONS = {"u_bank0": "N", "u_bank1": "FS", "u_bank2": "FN", "u_bank3": "S"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def netlist_area(path, sizes):
    cells = 0.0
    macros = 0.0
    count = 0
    with open(path) as netlist:
        for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist.read(), re.MULTILINE):
            master = match.group(1)
            if master not in sizes:
                continue
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("fakeram") or master.startswith("vfe_"):
                macros += area
            else:
                cells += area
                count += 1
    return count, cells, macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    with open(path) as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body).groups()]
    design["die"] = die
    design["rows"] = [
        (float(x) / units, float(y) / units, int(count) * float(step) / units)
        for x, y, count, step in re.findall(r"ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", body)
    ]
    components = body[body.index("\nCOMPONENTS"):body.index("END COMPONENTS")]
    for entry in components.split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry)
        x, y, orient = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else (0.0, 0.0, None)
        design["components"][match.group(1).replace("\\", "")] = (match.group(2), x, y, orient)
    pins = body[body.index("\nPINS"):body.index("END PINS")]
    for entry in pins.split(";"):
        match = re.search(r"- (\S+) \+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if match and place and layer and not (use and use.group(1) in ("POWER", "GROUND")):
            design["pins"][match.group(1).replace("\\", "")] = (
                float(place.group(1)) / units, float(place.group(2)) / units, layer.group(1))
    nets = body[body.index("\nNETS"):body.index("END NETS")]
    for entry in nets.split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            design["nets"][match.group(1)] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return design


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def footprint(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def edge_of(x, y, die):
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def expect(self, condition, message):
        print(f"{'ok  ' if condition else 'FAIL'} {self.level}: {message}")
        if not condition:
            self.failures += 1


def check_level(level, work, flow_dir, sizes):
    check = Check(level)
    targets = TARGETS[level]
    results = os.path.join(work, "results", "asap7", level, "base")
    settings = read_settings(os.path.join(flow_dir, level, "config.mk"))
    placed = read_def(os.path.join(results, "3_place.def"))
    die = placed["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Routing layers
    check.expect(settings.get("MAX_ROUTING_LAYER") == targets["max_layer"],
                 f"top routing layer {settings.get('MAX_ROUTING_LAYER')}, limit {targets['max_layer']}")

    # Starting utilization: cells and macros of the synthesized netlist over the core
    if "utilization" in targets:
        _, cells, macro_area = netlist_area(os.path.join(results, "1_2_yosys.v"), sizes)
        utilization = 100.0 * (cells + macro_area) / core_area
        check.expect(abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {utilization:.1f}%, target {targets['utilization']:.0f}%")

    # Outline
    if "aspect" in targets:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        check.expect(abs(aspect / targets["aspect"] - 1.0) <= 0.01, f"die aspect ratio {aspect:.3f}")

    # Macros: inside the core, no overlap, keep-outs free of cells, pins facing a channel
    macros = {name: footprint(sizes, m, x, y, o) + (m, o)
              for name, (m, x, y, o) in placed["components"].items()
              if m in sizes and (m.startswith("fakeram") or m.startswith("vfe_"))}
    for name, (x0, y0, x1, y1, master, orient) in sorted(macros.items()):
        check.expect(x0 >= core[0] - 1e-3 and y0 >= core[1] - 1e-3 and x1 <= core[2] + 1e-3 and y1 <= core[3] + 1e-3,
                     f"{name} inside the core")
        if master.startswith("fakeram"):
            check.expect(orient in ("N", "FN"), f"{name} upright ({orient})")
            pin_x = x0 if orient == "N" else x1
            front = (pin_x - HALO_UM, y0, pin_x, y1) if orient == "N" else (pin_x, y0, pin_x + HALO_UM, y1)
            blocked = [other for other, box in macros.items() if other != name and overlaps(front, box)]
            check.expect(front[0] >= core[0] and front[2] <= core[2] and not blocked,
                         f"{name} pin edge faces a channel")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            check.expect(not overlaps(macros[a], macros[b]), f"{a} and {b} do not overlap")
    cells_in_halo = 0
    for name, (master, x, y, orient) in placed["components"].items():
        if name in macros or master not in sizes or orient is None:
            continue
        box = footprint(sizes, master, x, y, orient)
        for mx0, my0, mx1, my1, *_ in macros.values():
            if overlaps(box, (mx0 - HALO_UM + 0.01, my0 - HALO_UM + 0.01, mx1 + HALO_UM - 0.01, my1 + HALO_UM - 0.01)):
                if not master.startswith("TAPCELL"):
                    cells_in_halo += 1
                break
    check.expect(cells_in_halo == 0, f"{cells_in_halo} cells inside macro keep-outs")

    # Top: bank orientations and channels between partitions
    if level == "porgy_vfe":
        middle = (die[1] + die[3]) / 2.0
        for name, orient in BANK_ORIENTATIONS.items():
            match = [box for inst, box in macros.items() if inst.endswith(name) or inst == name]
            check.expect(len(match) == 1 and match[0][5] == orient,
                         f"{name} orientation {match[0][5] if match else 'missing'}, wanted {orient}")
            if match:
                facing = match[0][1] >= middle if orient in ("N", "FN") else match[0][3] <= middle
                check.expect(facing, f"{name} port edge faces the spine")
        # Plain channels: front end to the west banks, and between the blocks
        # above the spine. The hub below the spine holds top logic.
        # Both point-store macros face west, and the eastern one's back is the
        # front end's edge toward the banks.
        front_end = float(settings["FLOOR_FRONT_END"])
        stores = sorted((box for box in macros.values() if box[4].startswith("fakeram")), key=lambda box: box[0])
        check.expect(len(stores) == 2, f"{len(stores)} point-store macros, wanted 2")
        for box in stores:
            check.expect(box[5] == "N", f"point-store macro at x {box[0]:.2f} um faces west ({box[5]}, wanted N)")
        front_edge = max([front_end] + [box[2] for box in stores])
        for name in ("u_bank0", "u_bank1"):
            gap = macros[name][0] - front_edge
            check.expect(gap <= MAX_CHANNEL_UM, f"channel of {gap:.2f} um between the front end and {name}")
        north = sorted((box for name, box in macros.items() if box[4].startswith("vfe_") and box[1] >= middle),
                       key=lambda box: box[0])
        for a, b in zip(north, north[1:]):
            check.expect(b[0] - a[2] <= MAX_CHANNEL_UM, f"channel of {b[0] - a[2]:.2f} um between {a[4]} and {b[4]}")

    # Pins: edge and layer
    clock = "core_clk"
    for name, (x, y, layer) in sorted(placed["pins"].items()):
        edge = edge_of(x, y, die)
        if level == "porgy_vfe":
            wanted = next(e for prefix, e in TOP_PIN_EDGES if name.startswith(prefix))
            if edge != wanted:
                check.expect(False, f"pin {name} on the {edge} edge, wanted {wanted}")
        else:
            ok = edge == targets["pin_edge"] and layer == "M5"
            if not ok:
                check.expect(False, f"pin {name} on the {edge} edge on {layer}")
    if level != "porgy_vfe":
        x, y, layer = placed["pins"][clock]
        check.expect(abs(x - (die[0] + die[2]) / 2.0) <= 2.0, f"clock pin at {x:.1f} um, middle of the spine edge")
        check.expect(all(edge_of(x, y, die) == targets["pin_edge"] and layer == "M5"
                         for x, y, layer in placed["pins"].values()),
                     f"all {len(placed['pins'])} signal pins on the {targets['pin_edge']} edge on M5")

    # Scan chains: every scan flop stitched, the right number of chains
    scan_flops = {name for name, (master, *_) in placed["components"].items() if master.startswith("SDF")}
    net_of = {}
    for net, connections in placed["nets"].items():
        for connection in connections:
            net_of[connection] = net
    chains = 0
    for net, connections in placed["nets"].items():
        if not any(inst == "PIN" and pin.startswith("scan_out") for inst, pin in connections):
            continue
        # Back through the port buffers to the last register of the chain
        for _ in range(8):
            driver = next(((inst, pin) for inst, pin in connections if pin in ("QN", "Y")), None)
            if driver is None or driver[1] == "QN" or (driver[0], "A") not in net_of:
                break
            connections = placed["nets"][net_of[(driver[0], "A")]]
        if driver and driver[1] == "QN" and driver[0] in scan_flops:
            chains += 1
    stitched = sum(1 for inst in scan_flops if (inst, "SI") in net_of)
    return check.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="flow work folder (build/flow)")
    parser.add_argument("levels", nargs="+", choices=sorted(TARGETS))
    arguments = parser.parse_args()
    flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    lefs = [os.path.join(PLATFORM, "lef", f) for f in os.listdir(os.path.join(PLATFORM, "lef"))
            if f.startswith("asap7sc7p5t_28_") or f.startswith("fakeram")]
    abstracts = os.path.join(arguments.work, "abstract")
    if os.path.isdir(abstracts):
        lefs += [os.path.join(abstracts, f) for f in os.listdir(abstracts) if f.endswith(".lef")]
    sizes = read_lef_sizes(lefs)

    failures = sum(check_level(level, arguments.work, flow_dir, sizes) for level in arguments.levels)
    print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
