#!/usr/bin/env python3
"""Writes an ECO's removed cells and the reason from its record into the frozen table of a sign-off configuration."""

import argparse
import json
import re
import sys
from pathlib import Path

BEGIN = "    # removed by the patch, written by flow/scripts/frozen_except.py from its removed.txt"
END = "    # end of the removed cells"
REASON = re.compile(r'^# reason written by flow/scripts/frozen_except\.py from the (?:patch\'s counts|ECO\'s record)\n'
                    r'reason = "[^"\n]*"$', re.M)


def number(counts, key):
    try:
        return int(counts[key])
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"frozen_except: the record lacks a count ({key}: {error})")


def frozen_reason(record):
    """The frozen table's reason, from the ECO's own record: the patch stage's patch.json, or
    metal.json of a metal-only change, whose counts sit under "counts" beside its "change"."""
    counts = record.get("counts", record)
    change = record.get("change")
    added = number(counts, "cells_added")
    removed = number(counts, "cells_removed")
    if "spares_used" in counts:
        moved = number(counts, "cells_moved")
        resized = number(counts, "cells_resized")
        if added or removed or moved or resized:
            sys.exit("frozen_except: the metal record adds, removes, moves or resizes cells")
        name = f"the metal-only change ({change})" if change else "the metal-only change"
        return (f'reason = "{name} rewires {number(counts, "spares_used")} spare cells and '
                f'{number(counts, "nets_rewired")} nets and reroutes {number(counts, "nets_rerouted")} nets; '
                f'every released cell keeps its master and place"')
    flops = number(counts, "registers_added")
    latches = number(counts, "lockup_latches_added")
    others = added - flops - latches
    if others < 0:
        sys.exit("frozen_except: the record counts more flops and latches than cells added")
    name = f"the functional ECO ({change})" if change else "the functional ECO"
    return (f'reason = "{name} adds {flops} scan flops, clocked from the leaf nets '
            f'of their neighbours, {latches} lockup latches that splice them into the scan chains, '
            f'and {others} other cells, and removes the {removed} released cells '
            f'that its new logic replaces; every other released cell keeps its place"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=Path, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("removed", type=Path, help="the patch stage's removed.txt, a cell name a line")
    parser.add_argument("counts", type=Path, help="the ECO's record: the patch stage's patch.json or a metal.json")
    parser.add_argument("--check", action="store_true", help="only compare, and fail if the table differs")
    options = parser.parse_args()

    text = options.config.read_text()
    names = sorted(line.strip() for line in options.removed.read_text().splitlines() if line.strip())
    for name in names:
        if not re.fullmatch(r"[\w.\[\]/$]+", name):
            sys.exit(f"frozen_except: unexpected cell name {name!r} in {options.removed}")
    # A change that removes nothing needs no block of removed cells.
    if (text.count(BEGIN) != 1 or text.count(END) != 1) and (names or BEGIN in text or END in text):
        sys.exit(f"frozen_except: {options.config} has no single block of removed cells")
    if len(REASON.findall(text)) != 1:
        sys.exit(f"frozen_except: {options.config} has no single generated reason")
    record = json.loads(options.counts.read_text())
    if number(record.get("counts", record), "cells_removed") != len(names):
        sys.exit(f"frozen_except: {options.counts.name} gives {record.get('counts', record).get('cells_removed')} "
                 f"removed cells, {options.removed.name} {len(names)}")

    updated = text
    if BEGIN in text:
        rows = [", ".join(f'"{name}"' for name in names[i:i + 8]) + "," for i in range(0, len(names), 8)]
        block = "\n".join([BEGIN] + [f"    {row}" for row in rows] + [END])
        start = text.index(BEGIN)
        stop = text.index(END) + len(END)
        updated = text[:start] + block + text[stop:]
    reason = "# reason written by flow/scripts/frozen_except.py from the ECO's record\n" + frozen_reason(record)
    updated = REASON.sub(lambda match: reason, updated)
    if options.check:
        if updated != text:
            sys.exit(f"frozen_except: the frozen table of {options.config} differs from the ECO's removed cells or record")
        print(f"frozen_except: {len(names)} removed cells listed, reason matches the ECO's record")
        return
    options.config.write_text(updated)
    print(f"frozen_except: {len(names)} removed cells and the reason written")


if __name__ == "__main__":
    main()
