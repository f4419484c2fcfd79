#!/usr/bin/env python3
"""Outline of a level from its synthesized netlist at a target utilization."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PLATFORM, netlist_area, read_lef_sizes  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
EDGE_ROWS = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, required=True, help="percent of the core")
    parser.add_argument("--height", type=float, help="die height in um; the width follows")
    parser.add_argument("--width", type=float, help="die width in um; the height follows")
    arguments = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", f) for f in os.listdir(os.path.join(PLATFORM, "lef"))
            if f.startswith("asap7sc7p5t_28_") or f.startswith("fakeram")]
    count, cells, macros = netlist_area(arguments.netlist, read_lef_sizes(lefs))
    core = (cells + macros) / (arguments.utilization / 100.0)
    print(f"cells {count}, cell area {cells:.1f} um2, macro area {macros:.1f} um2, core {core:.1f} um2")

    if arguments.height:
        rows = round(arguments.height / ROW_HEIGHT)
        core_height = (rows - EDGE_ROWS) * ROW_HEIGHT
        sites = math.ceil(core / core_height / SITE_WIDTH)
    else:
        sites = round(arguments.width / SITE_WIDTH)
        rows = math.ceil(core / (sites * SITE_WIDTH) / ROW_HEIGHT) + EDGE_ROWS
        core_height = (rows - EDGE_ROWS) * ROW_HEIGHT
    width = sites * SITE_WIDTH
    utilization = 100.0 * (cells + macros) / (width * core_height)
    print(f"die {width:.3f} x {rows * ROW_HEIGHT:.2f} um ({sites} sites by {rows} rows), "
          f"utilization {utilization:.1f}%")


if __name__ == "__main__":
    main()
