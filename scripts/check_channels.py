#!/usr/bin/env python3
"""Width of the plain channels between the top's partitions and macros."""

import argparse
import os
import sys

from checklib import (BUILD, PARTITIONS, TOP, CannotRun, footprint, level_file, need, partition_lefs, platform_lefs,
                      read_def, read_lef, run)

LIMIT_UM = 12.0
MARGIN_UM = 0.01


def facing(a, b, axis):
    """Gap from a to b along the axis, with the span they share across it, or None."""
    low, high = (0, 2) if axis == "x" else (1, 3)
    across_low, across_high = (1, 3) if axis == "x" else (0, 2)
    gap = b[low] - a[high]
    start = max(a[across_low], b[across_low])
    end = min(a[across_high], b[across_high])
    if gap < -MARGIN_UM or end - start <= MARGIN_UM:
        return None
    box = (a[high], start, b[low], end) if axis == "x" else (start, a[high], end, b[low])
    return gap, box


def overlaps(a, b):
    return a[0] < b[2] - MARGIN_UM and b[0] < a[2] - MARGIN_UM and a[1] < b[3] - MARGIN_UM and b[1] < a[3] - MARGIN_UM


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default=level_file(TOP, "6_final.def"), help="the top's DEF")
    parser.add_argument("--abstracts", default=os.path.join(BUILD, "flow", "abstract"), help="folder of the partition LEFs")
    options = parser.parse_args()

    def body():
        need(options.layout)
        masters = read_lef(platform_lefs() + partition_lefs(options.abstracts))
        design = read_def(options.layout)
        die = design["die"]
        middle = (die[1] + die[3]) / 2.0
        blocks = {}
        for name, (master, x, y, orientation) in design["components"].items():
            if master in masters and masters[master]["class"].startswith("BLOCK"):
                blocks[name] = (footprint(masters[master]["size"], x, y, orientation), master)
        partitions = {name for name, (_, master) in blocks.items() if master in PARTITIONS}
        encoders = [box for name, (box, master) in blocks.items() if master == "vfe_encoder"]
        if not partitions:
            raise CannotRun(f"{os.path.relpath(options.layout)} places no partition")

        channels = []
        for first, (box_a, _) in blocks.items():
            for second, (box_b, _) in blocks.items():
                if first == second or not {first, second} & partitions:
                    continue
                for axis in ("x", "y"):
                    found = facing(box_a, box_b, axis)
                    if not found:
                        continue
                    gap, box = found
                    if any(overlaps(box, other) for name, (other, _) in blocks.items() if name not in (first, second)):
                        continue
                    # The spine runs across the die at mid height, and the hub
                    # across the spine from the encoder holds the top's own
                    # units. Neither is a plain channel.
                    if axis == "y" and box[1] <= middle <= box[3]:
                        kind = "spine"
                    elif axis == "x" and any(overlaps((box[0], die[1], box[2], die[3]), encoder)
                                             and (encoder[1] >= middle) != (box[1] >= middle) for encoder in encoders):
                        kind = "hub"
                    else:
                        kind = "channel"
                    channels.append((kind, gap, first, second))

        widths = []
        for kind, gap, first, second in sorted(channels, key=lambda entry: (entry[0], entry[2], entry[3])):
            judged = kind == "channel"
            print(f"{kind:7} {gap:7.2f} um  {first} to {second}" + ("" if judged else "  (not judged)"))
            if judged:
                widths.append((gap, first, second))
        if not widths:
            raise CannotRun("no channel between partitions was found")
        wide = [f"{first} to {second} {gap:.2f} um" for gap, first, second in widths if gap > LIMIT_UM]
        figure = f"{len(widths)} channels, widest {max(widths)[0]:.2f} um (limit {LIMIT_UM:g} um)"
        if wide:
            figure += " [too wide: " + "; ".join(wide) + "]"
        return not wide, figure

    run("channels", body)


if __name__ == "__main__":
    sys.exit(main())
