#!/usr/bin/env python3
"""Picture of a metal-only change of the top: the spares it uses and the nets it rerouted, over the released layout."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

from PIL import Image, ImageDraw, ImageFont

from checklib import BUILD, PLATFORM, RESULTS, ROOT, TOP, footprint, platform_lefs, read_lef

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RING_PX = 9
WIRE = (255, 255, 255, 255)
RING = (255, 40, 40, 255)


def connected_nets(path):
    """Nets of a DEF with two or more pins."""
    nets = set()
    inside = False
    name = None
    pins = 0
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            if name and pins > 1:
                nets.add(plain(name))
            name = line.split()[1]
            pins = 0
        pins += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", line.split("+")[0]))
    if name and pins > 1:
        nets.add(plain(name))
    return nets


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"metal_picture: {message}")


def read_metal_layout(path, spares, nets):
    """Units, die box, {spare: (master, x, y, orientation)} and {net: [polyline]} in database units."""
    units = None
    die = None
    placed = {}
    wires = {}
    section = None
    entry = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and plain(match.group(1)) in spares:
                    placed[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                     match.group(5))
                continue
            if words[0] == "-":
                entry = [] if plain(words[1]) in nets else None
                name = plain(words[1])
            if entry is not None:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    wires[name] = polylines(" ".join(entry))
                    entry = None
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    return units, die, placed, wires


def polylines(entry):
    """The routed segments of one net, each a list of (x, y); a via alone is a single point."""
    routing = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
    routing = re.sub(r"RECT\s*\([^)]*\)", " ", routing)
    lines = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        points = []
        for x, y in POINT.findall(statement):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if points:
            lines.append(points)
    return lines


def render_released(released, width, target):
    """The released layout drawn by the viewer, with the picture script of the flow's own pictures."""
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", FLOW_PLATFORM_DIR=PLATFORM, FLOW_DEF=released,
                       FLOW_IMAGE=target, FLOW_LEFS=" ".join(sorted(glob.glob(os.path.join(BUILD, "flow", "abstract", "*.lef")))),
                       FLOW_HIDDEN_LAYERS="M1 M2 V1 M8 V8 M9", FLOW_IMAGE_WIDTH=str(width))
    viewer = os.environ.get("VIEWER_EXE", "openroad")
    command = [viewer, "-gui", "-no_init", "-threads", "4", os.path.join(ROOT, "flow", "scripts", "picture.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(target):
        fail(f"the viewer drew no picture of {released}: {(result.stdout + result.stderr)[-400:]}")


def main():
    metal_folder = os.path.join(RESULTS, TOP, "metal")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", default=os.path.join(metal_folder, "metal.json"), help="the metal stage's metal.json")
    parser.add_argument("--def", dest="def_path", help="the metal stage's DEF, by default 6_final.def beside the record")
    parser.add_argument("--released", default=os.path.join(RESULTS, TOP, "eco", "6_final.def"),
                        help="the released layout drawn underneath")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "images", "porgy_vfe_metal.png"))
    options = parser.parse_args()
    metal_def = options.def_path or os.path.join(os.path.dirname(os.path.abspath(options.record)), "6_final.def")
    for path in (options.record, metal_def, options.released):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    with open(options.record) as text:
        record = json.load(text)
    try:
        change = str(record["change"])
        used = {plain(entry["instance"]): entry for entry in record["spares_used"]}
        rerouted = {plain(name) for name in record["nets_rerouted"]}
    except (KeyError, TypeError) as error:
        fail(f"{options.record} lacks {error}")
    if not used and not rerouted:
        fail(f"{options.record} uses no spare and reroutes no net")

    units, die, placed, wires = read_metal_layout(metal_def, set(used), rerouted)
    missing = sorted(set(used) - set(placed))
    if missing:
        fail(f"{len(missing)} used spares are not in {metal_def}, such as {missing[0]}")
    # A net that lost its last load also loses its wire, and only a net that
    # still connects two pins must be routed.
    unrouted = sorted(name for name in rerouted if not wires.get(name) and name in connected_nets(metal_def))
    if unrouted:
        fail(f"{len(unrouted)} rerouted nets have no routed wires in {metal_def}, such as {unrouted[0]}")

    # Released layout underneath, dimmed so that the change stands out
    with tempfile.TemporaryDirectory() as folder:
        background = os.path.join(folder, "released.png")
        render_released(os.path.abspath(options.released), options.width, background)
        layout = Image.open(background).convert("RGBA")
    layout = Image.blend(layout, Image.new("RGBA", layout.size, (0, 0, 0, 255)), 0.55)
    scale_x = layout.width / (die[2] - die[0])
    scale_y = layout.height / (die[3] - die[1])

    def pixel(x, y):
        return ((x - die[0]) * scale_x, layout.height - (y - die[1]) * scale_y)

    draw = ImageDraw.Draw(layout)
    segments = 0
    for name in sorted(rerouted):
        for line in wires[name]:
            points = [pixel(x, y) for x, y in line]
            if len(points) > 1:
                draw.line(points, fill=WIRE, width=3)
                segments += 1
            else:
                draw.rectangle([points[0][0] - 2, points[0][1] - 2, points[0][0] + 2, points[0][1] + 2], fill=WIRE)

    masters = read_lef(platform_lefs())
    font = ImageFont.load_default(size=14)
    stacked = {}
    for name, entry in sorted(used.items()):
        master, x, y, orientation = placed[name]
        size = masters[master]["size"] if master in masters else (0.0, 0.0)
        left, bottom, right, top = footprint(size, x / units, y / units, orientation)
        centre_x, centre_y = pixel((left + right) / 2 * units, (bottom + top) / 2 * units)
        draw.ellipse([centre_x - RING_PX, centre_y - RING_PX, centre_x + RING_PX, centre_y + RING_PX],
                     outline=RING, width=3)
        label = f"{name.removeprefix('spare_')} ({entry.get('role', '')})"
        # Spares of one group sit a few pixels apart, so their labels are stacked.
        group = name.rsplit("_", 2)[0]
        stacked[group] = stacked.get(group, -1) + 1
        draw.text((centre_x + RING_PX + 3, centre_y - RING_PX + 16 * stacked[group]), label, fill=RING, font=font, stroke_width=2,
                  stroke_fill=(0, 0, 0, 255))

    # Title strip
    strip = 44
    picture = Image.new("RGBA", (layout.width, layout.height + strip), (255, 255, 255, 255))
    picture.paste(layout, (0, strip))
    title = ImageDraw.Draw(picture)
    title.text((8, 4), f"{TOP}, metal-only change: {change}", fill=(0, 0, 0, 255), font=font)
    title.text((8, 23), f"red rings: {len(used)} spares used; white: the routed wires of {len(rerouted)} rerouted nets "
                        f"({segments} segments); underneath: the released layout", fill=(0, 0, 0, 255), font=font)
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    picture.convert("RGB").save(options.out)
    print(f"metal_picture: {options.out}: {len(used)} spares and {len(rerouted)} nets ({segments} segments) "
          f"of {os.path.relpath(metal_def, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
