#!/usr/bin/env python3
"""Writes the patch's removed cells into the frozen table's except list of a sign-off configuration."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "    # removed by the patch, written by flow/scripts/frozen_except.py from its removed.txt"
END = "    # end of the removed cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("removed", type=Path, help="the patch stage's removed.txt, a cell name a line")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the list differs")
    options = parser.parse_args()

    text = options.config.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen_except: {options.config} has no single block of removed cells")
    names = sorted(line.strip() for line in options.removed.read_text().splitlines() if line.strip())
    for name in names:
        if not re.fullmatch(r"[\w.\[\]/$]+", name):
            sys.exit(f"frozen_except: unexpected cell name {name!r} in {options.removed}")
    rows = [", ".join(f'"{name}"' for name in names[i:i + 8]) + "," for i in range(0, len(names), 8)]
    block = "\n".join([BEGIN] + [f"    {row}" for row in rows] + [END])
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    updated = text[:start] + block + text[stop:]
    if options.check:
        if updated != text:
            sys.exit(f"frozen_except: the removed cells in {options.config} differ from {options.removed}")
        print(f"frozen_except: {len(names)} removed cells listed")
        return
    options.config.write_text(updated)
    print(f"frozen_except: {len(names)} removed cells written")


if __name__ == "__main__":
    main()
