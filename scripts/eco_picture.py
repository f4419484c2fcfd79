#!/usr/bin/env python3
"""Map of the top's functional patch: its new cells and flops, and the places of the released cells it removed."""

import argparse
import glob
import json
import os
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

from checklib import BUILD, PLATFORM, RESULTS, ROOT  # noqa: E402
from ir_picture import blocks, lef_sizes  # noqa: E402

TOP = "porgy_vfe"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGISTER_MASTERS = ("SDF", "DFF", "ASYNC_DFF")
LATCH_MASTERS = ("DHL", "DLL")
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")


def places(def_path, wanted):
    """Masters and origins in um of the instances that wanted() accepts, fill, decap and tap cells left out."""
    units = 1000.0
    found = {}
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = COMPONENT.match(line)
            if match and wanted(match.group(1)) and not match.group(2).startswith(FILL_MASTERS):
                found[match.group(1)] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "images", "porgy_vfe_patch.png"))
    options = parser.parse_args()
    patched = os.path.join(RESULTS, TOP, "patch", "6_final.def")
    released = os.path.join(RESULTS, TOP, "eco", "6_final.def")
    removed_list = os.path.join(RESULTS, TOP, "patch", "removed.txt")
    record_path = os.path.join(RESULTS, TOP, "patch", "patch.json")
    for path in (patched, released, removed_list, record_path):
        if not os.path.exists(path):
            sys.exit(f"eco_picture: {path} is missing")
    with open(record_path) as text:
        record = json.load(text)
    if "cells_added" not in record or "cells_removed" not in record:
        sys.exit(f"eco_picture: {record_path} has no cells_added or cells_removed")
    change = record.get("change", "the functional patch")

    sizes = lef_sizes(glob.glob(os.path.join(BUILD, "flow", "abstract", "*.lef"))
                      + glob.glob(os.path.join(PLATFORM, "lef", "fakeram*.lef")))
    die, placed = blocks(patched, sizes)
    before = places(released, lambda name: True)
    after = places(patched, lambda name: True)
    new = {name: place[1:] for name, place in after.items() if name not in before}
    removed_names = {line.strip() for line in open(removed_list) if line.strip()}
    removed = {name: place[1:] for name, place in before.items() if name in removed_names}
    if not new or len(removed) != len(removed_names):
        sys.exit(f"eco_picture: {len(new)} new cells, {len(removed)} of {len(removed_names)} removed cells found")

    flops = {name: xy for name, xy in new.items() if after[name][0].startswith(REGISTER_MASTERS + LATCH_MASTERS)}
    gates = {name: xy for name, xy in new.items() if name not in flops}
    xs = [x for x, _ in list(new.values()) + list(removed.values())]
    ys = [y for _, y in list(new.values()) + list(removed.values())]
    margin = 15.0
    zoom = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    width = die[2] - die[0]
    height = die[3] - die[1]
    figure, axes = plt.subplots(1, 2, figsize=(13, 13 * height / width / 2 + 0.6), constrained_layout=True)
    for axis, box, title in ((axes[0], die, f"{TOP}: {change} on the whole die"),
                             (axes[1], zoom, "the patched region")):
        for name, master, x, y, block_width, block_height in placed:
            axis.add_patch(Rectangle((x, y), block_width, block_height, facecolor="#e8eef2", edgecolor="#7f9fb3",
                                     linewidth=0.6))
            if not master.startswith("fakeram"):
                axis.text(x + block_width / 2, y + block_height / 2, name, color="#7f9fb3", ha="center",
                          va="center", fontsize=8, clip_on=True)
        axis.scatter([x for x, _ in removed.values()], [y for _, y in removed.values()], marker="x", s=10,
                     color="#555555", linewidths=0.6, label=f"removed released cells ({len(removed)})")
        axis.scatter([x for x, _ in gates.values()], [y for _, y in gates.values()], s=6, color="#d62728",
                     label=f"new gates ({len(gates)})")
        axis.scatter([x for x, _ in flops.values()], [y for _, y in flops.values()], s=16, color="#1f77b4",
                     marker="s", label=f"new flops and latches ({len(flops)})")
        axis.set_xlim(box[0], box[2])
        axis.set_ylim(box[1], box[3])
        axis.set_aspect("equal")
        axis.set_xlabel("x, um")
        axis.set_ylabel("y, um")
        axis.set_title(title, fontsize=10)
    axes[0].add_patch(Rectangle((zoom[0], zoom[1]), zoom[2] - zoom[0], zoom[3] - zoom[1], fill=False,
                                edgecolor="#d62728", linewidth=0.8, linestyle="--"))
    axes[1].legend(loc="upper right", fontsize=8)
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    figure.savefig(options.out, dpi=150, metadata={
        "Software": "scripts/eco_picture.py (rerun: make picture-patch-porgy_vfe)",
        "Source": os.path.relpath(patched, ROOT)})
    print(f"{options.out}: {len(gates)} new gates, {len(flops)} new flops and latches, {len(removed)} removed cells "
          f"({record['cells_added']} added and {record['cells_removed']} removed in {os.path.basename(record_path)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
