#!/usr/bin/env python3
"""Sign-off supply sources from the package's bump grid and the top's M9 straps."""

import argparse
import math
import re
import sys


def read_def(path, layer):
    """Die box, database units and the straps of each supply net on one layer."""
    units, die, straps, uses = 1000, None, {}, {}
    net, in_special = None, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named.group(1)
                    straps.setdefault(net, [])
                use = re.search(r"\+ USE (POWER|GROUND)", line)
                if use:
                    uses[net] = use.group(1)
                wire = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE "
                                 r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if wire:
                    width = int(wire.group(1)) / units
                    x0, y0 = int(wire.group(2)), int(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
                    straps[net].append((width, x0 / units, y0 / units, x1 / units, y1 / units))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, {net: straps[net] for net in uses}, uses


def bump_points(bump, pad, straps):
    """Points on each strap under one pad, spaced by the strap's width so that their squares cover it."""
    half = pad / 2
    points = []
    for width, x0, y0, x1, y1 in straps:
        vertical = x0 == x1
        across, along = (bump[0], bump[1]) if vertical else (bump[1], bump[0])
        centre = x0 if vertical else y0
        low, high = sorted((y0, y1) if vertical else (x0, x1))
        if abs(centre - across) > half:
            continue
        start, end = max(low, along - half), min(high, along + half)
        if end <= start:
            continue
        count = max(1, math.ceil((end - start) / width - 1e-6))
        step = (end - start) / count
        for index in range(count):
            position = start + step * (index + 0.5)
            points.append((centre, position) if vertical else (position, centre))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad size, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="first power bump, um; by default the grid of both rails is centred on the die")
    arguments = parser.parse_args()

    die, straps, uses = read_def(arguments.def_file, arguments.layer)
    power = [net for net, use in uses.items() if use == "POWER"]
    ground = [net for net, use in uses.items() if use == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        sys.exit(f"expected one power and one ground net, found {power} and {ground}")

    # Both rails together form a grid of half the pitch, ground offset by half a pitch
    # in x and y from power.
    half = arguments.pitch / 2
    width, height = die[2] - die[0], die[3] - die[1]
    columns = math.floor((width - arguments.pad) / half) + 1
    rows = math.floor((height - arguments.pad) / half) + 1
    if arguments.origin:
        origin = arguments.origin
    else:
        origin = (die[0] + (width - (columns - 1) * half) / 2, die[1] + (height - (rows - 1) * half) / 2)

    print("[power]")
    missed = []
    for net, offset in ((power[0], 0), (ground[0], 1)):
        if not straps[net]:
            sys.exit(f"{net} has no straps on {arguments.layer}")
        lines = []
        for column in range(offset, columns, 2):
            for row in range(offset, rows, 2):
                bump = (round(origin[0] + column * half, 3), round(origin[1] + row * half, 3))
                if bump[0] + arguments.pad / 2 > die[2] or bump[1] + arguments.pad / 2 > die[3]:
                    continue
                points = bump_points(bump, arguments.pad, straps[net])
                if not points:
                    missed.append(f"{net} at {bump}")
                    continue
                cells = ", ".join(f'["{arguments.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
                lines.append(f"    # bump at ({bump[0]:g}, {bump[1]:g})\n    {cells},")
        print(f"sources.{net} = [")
        print("\n".join(lines))
        print("]")
    if missed:
        sys.exit("no strap under the pad of " + "; ".join(missed))


if __name__ == "__main__":
    main()
