#!/usr/bin/env python3
"""Utilization of each partition's placed layout against its band."""

import argparse
import sys

from checklib import PARTITIONS, core_box, level_file, need, pairs, platform_lefs, read_def, read_lef, run

# Starting figure from the floorplan, and the band that the placed layout must
# stay in. The band reaches 14 points above the start to leave room for taps,
# scan, the clock tree and repair buffers.
BANDS = {
    "vfe_bank": (54.0, 52.0, 68.0),
    "vfe_encoder": (55.0, 53.0, 69.0),
}
PHYSICAL = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="3_place", help="layout stage whose DEF is read")
    parser.add_argument("--def", dest="defs", action="append", metavar="LEVEL=PATH", help="in place of the level's DEF")
    options = parser.parse_args()

    def body():
        defs = {level: level_file(level, f"{options.stage}.def") for level in PARTITIONS}
        defs.update(pairs(options.defs, PARTITIONS))
        need(*defs.values())
        masters = read_lef(platform_lefs())
        figures = []
        outside = []
        for level, path in defs.items():
            design = read_def(path)
            heights = sorted({y for _, y, _, _ in design["rows"]})
            row_height = min(b - a for a, b in zip(heights, heights[1:]))
            x0, y0, x1, y1 = core_box(design, row_height)
            cells = macros = 0.0
            for name, (master, *_) in design["components"].items():
                if master.startswith(PHYSICAL):
                    continue
                width, height = masters[master]["size"]
                if masters[master]["class"].startswith("BLOCK"):
                    macros += width * height
                else:
                    cells += width * height
            share = 100.0 * (cells + macros) / ((x1 - x0) * (y1 - y0))
            start, low, high = BANDS[level]
            print(f"{level:12} cells {cells:9.1f} um2, macros {macros:9.1f} um2, core {(x1 - x0):.2f} x {(y1 - y0):.2f} um, "
                  f"{share:.1f}% (start {start:g}%, band {low:g} to {high:g}%)")
            figures.append(f"{level} {share:.1f}%")
            if not low <= share <= high:
                outside.append(level)
        figure = ", ".join(figures) + f" ({options.stage})"
        if outside:
            figure += " [outside the band: " + ", ".join(outside) + "]"
        return not outside, figure

    run("utilization", body)


if __name__ == "__main__":
    sys.exit(main())
