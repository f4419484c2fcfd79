#!/usr/bin/env python3
"""Share of SLVT standard cells in each level's netlist."""

import argparse
import re
import sys

from checklib import LEVELS, level_file, need, pairs, run

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\\?\S+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH", help="in place of the level's 6_final.v")
    options = parser.parse_args()

    def body():
        netlists = {level: level_file(level, "6_final.v") for level in LEVELS}
        netlists.update(pairs(options.netlist, LEVELS))
        need(*netlists.values())
        figures = []
        over = []
        for level, path in netlists.items():
            with open(path) as text:
                cells = [match.group(2) for match in CELL.finditer(text.read()) if not PHYSICAL.match(match.group(1))]
            if not cells:
                over.append(f"{level} has no standard cells")
                continue
            share = 100.0 * cells.count("SL") / len(cells)
            print(f"{level:12} {cells.count('SL'):6} SLVT of {len(cells):6} cells, {share:.1f}%")
            figures.append(f"{level} {share:.1f}%")
            if share > LIMIT_PCT:
                over.append(level)
        figure = ", ".join(figures) + f" (limit {LIMIT_PCT:g}%)"
        if over:
            figure += " [over: " + ", ".join(over) + "]"
        return not over, figure

    run("slvt", body)


if __name__ == "__main__":
    sys.exit(main())
