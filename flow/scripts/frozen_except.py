#!/usr/bin/env python3
"""Writes the patch's removed cells and its counts into the frozen table of a sign-off configuration."""

import argparse
import json
import re
import sys
from pathlib import Path

BEGIN = "    # removed by the patch, written by flow/scripts/frozen_except.py from its removed.txt"
END = "    # end of the removed cells"
REASON = re.compile(r'^# reason written by flow/scripts/frozen_except\.py from the patch\'s counts\nreason = "[^"\n]*"$', re.M)


def frozen_reason(counts):
    """The frozen table's reason, from the counts in the patch stage's patch.json."""
    try:
        flops = int(counts["registers_added"])
        latches = int(counts["lockup_latches_added"])
        added = int(counts["cells_added"])
        removed = int(counts["cells_removed"])
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"frozen_except: patch.json lacks a count ({error})")
    others = added - flops - latches
    if others < 0:
        sys.exit("frozen_except: patch.json counts more flops and latches than cells added")
    return (f'reason = "the functional ECO for CLAMPED_POINTS adds {flops} scan flops, clocked from the leaf nets '
            f'of their neighbours, {latches} lockup latches that splice them into the scan chains, '
            f'and {others} other cells, and removes the {removed} released cells '
            f'that the new read mux, address decode and bridge logic replace; every other released cell keeps its place"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("removed", type=Path, help="the patch stage's removed.txt, a cell name a line")
    parser.add_argument("counts", type=Path, help="the patch stage's patch.json")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the table differs")
    options = parser.parse_args()

    text = options.config.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen_except: {options.config} has no single block of removed cells")
    if len(REASON.findall(text)) != 1:
        sys.exit(f"frozen_except: {options.config} has no single generated reason")
    names = sorted(line.strip() for line in options.removed.read_text().splitlines() if line.strip())
    for name in names:
        if not re.fullmatch(r"[\w.\[\]/$]+", name):
            sys.exit(f"frozen_except: unexpected cell name {name!r} in {options.removed}")
    counts = json.loads(options.counts.read_text())
    if int(counts.get("cells_removed", -1)) != len(names):
        sys.exit(f"frozen_except: patch.json gives {counts.get('cells_removed')} removed cells, removed.txt {len(names)}")

    rows = [", ".join(f'"{name}"' for name in names[i:i + 8]) + "," for i in range(0, len(names), 8)]
    block = "\n".join([BEGIN] + [f"    {row}" for row in rows] + [END])
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    updated = text[:start] + block + text[stop:]
    reason = "# reason written by flow/scripts/frozen_except.py from the patch's counts\n" + frozen_reason(counts)
    updated = REASON.sub(lambda match: reason, updated)
    if options.check:
        if updated != text:
            sys.exit(f"frozen_except: the frozen table of {options.config} differs from the patch's removed cells or counts")
        print(f"frozen_except: {len(names)} removed cells listed, reason matches the patch's counts")
        return
    options.config.write_text(updated)
    print(f"frozen_except: {len(names)} removed cells and the reason written")


if __name__ == "__main__":
    main()
