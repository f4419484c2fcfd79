#!/usr/bin/env python3
"""Map of the static IR drop of a level, drawn from the sign-off command's per-node voltages."""

import argparse
import csv
import glob
import os
import re
import sys

import matplotlib
import numpy

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

from checklib import BUILD, PLATFORM, ROOT, level_file  # noqa: E402

RAILS = ("VDD", "VSS")
BIN_UM = 1.0
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def supply_volts(log):
    with open(log) as text:
        for line in text:
            if line.startswith("Supply voltage"):
                return float(line.split(":")[1].split()[0])
    raise ValueError(f"{log} gives no supply voltage")


def drops(folder, rail, volts):
    """Points of one rail with their drop in mV: below the supply on VDD, above ground on VSS."""
    xs, ys, values = [], [], []
    with open(os.path.join(folder, f"{rail}.voltage.csv")) as text:
        for row in csv.DictReader(text):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            values.append(1000.0 * ((volts - voltage) if rail == "VDD" else voltage))
    if not values:
        raise ValueError(f"{folder}/{rail}.voltage.csv has no points")
    return xs, ys, values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def blocks(def_path, sizes):
    """Die box and the placed partitions and macros, in um."""
    units = 1000.0
    die = None
    found = []
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            match = PLACED.match(line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                found.append((name, master, float(x) / units, float(y) / units, width, height))
            if line.startswith("END COMPONENTS"):
                break
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="porgy_vfe")
    parser.add_argument("--ir", help="folder with RAIL.voltage.csv and RAIL.log (default: the level's sign-off ir/)")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "images", "porgy_vfe_ir.png"))
    options = parser.parse_args()
    folder = options.ir or os.path.join(BUILD, "signoff", options.level, "ir")

    sizes = lef_sizes(glob.glob(os.path.join(BUILD, "flow", "abstract", "*.lef"))
                      + glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
    die, placed = blocks(level_file(options.level, "6_final.def"), sizes)
    volts = supply_volts(os.path.join(folder, "VDD.log"))
    rails = {rail: drops(folder, rail, volts) for rail in RAILS}
    highest = max(max(values) for _, _, values in rails.values())

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(1, 2, figsize=(13, 13 * height / width / 2 + 0.4), constrained_layout=True)
    for axis, (rail, (xs, ys, values)) in zip(axes, rails.items()):
        # Each 1 um bin shows the worst node in it, and bins without a node stay blank.
        grid = numpy.full((int(height / BIN_UM) + 1, int(width / BIN_UM) + 1), numpy.nan)
        columns = ((numpy.array(xs) - die[0]) / BIN_UM).astype(int).clip(0, grid.shape[1] - 1)
        rows = ((numpy.array(ys) - die[1]) / BIN_UM).astype(int).clip(0, grid.shape[0] - 1)
        grid[rows, columns] = -numpy.inf
        numpy.maximum.at(grid, (rows, columns), numpy.array(values))
        points = axis.imshow(grid, origin="lower", extent=(die[0], die[0] + grid.shape[1] * BIN_UM, die[1],
                             die[1] + grid.shape[0] * BIN_UM), cmap="inferno", vmin=0.0, vmax=highest,
                             interpolation="nearest")
        worst_index = max(range(len(values)), key=values.__getitem__)
        axis.plot(xs[worst_index], ys[worst_index], marker="x", color="#00d0ff", markersize=8)
        for name, master, x, y, block_width, block_height in placed:
            axis.add_patch(Rectangle((x, y), block_width, block_height, fill=False, edgecolor="#3fa7d6", linewidth=0.8))
            if not master.startswith("fakeram"):
                axis.text(x + block_width / 2, y + block_height / 2, name, color="#3fa7d6", ha="center", va="center",
                          fontsize=8)
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_aspect("equal")
        axis.set_xlabel("x, um")
        axis.set_ylabel("y, um")
        worst = max(values)
        axis.set_title(f"{options.level} {rail}: worst {worst:.2f} mV ({100.0 * worst / 1000.0 / volts:.2f}%)", fontsize=10)
    figure.colorbar(points, ax=axes, shrink=0.8, label="static drop, mV")
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    figure.savefig(options.out, dpi=150, metadata={
        "Software": f"scripts/ir_picture.py --level {options.level} (rerun: make ir-picture)",
        "Source": os.path.relpath(folder, ROOT)})
    print(f"{options.out}: {', '.join(f'{rail} worst {max(v[2]):.2f} mV' for rail, v in rails.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
