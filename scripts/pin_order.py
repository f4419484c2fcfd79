#!/usr/bin/env python3
"""Pin order of each level's final layout, by edge, as reStructuredText tables."""

import argparse
import collections
import os
import re
import sys

from checklib import LEVELS, ROOT, CannotRun, level_file, need, pairs

EDGES = (("W", "West"), ("N", "North"), ("E", "East"), ("S", "South"))
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def transform(rect, x, y, orientation):
    """A pin shape given about its placement point, moved to die coordinates."""
    x0, y0, x1, y1 = rect
    turn = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }[orientation]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [x + u for u, _ in corners]
    ys = [y + v for _, v in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pins(path):
    """Die box in um, the count that the PINS header gives, and every pin with its shapes in um."""
    need(path)
    units, die, declared = None, None, None
    pins, pin, shapes = [], None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:4]
            elif words[0] == "PINS" and declared is None:
                declared = int(words[1])
                pin = {}
            elif words[:2] == ["END", "PINS"]:
                break
            elif pin is None:
                continue
            elif words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "shapes": [], "direction": "", "use": "SIGNAL"}
                pins.append(pin)
                shapes = []
            if pin is None or not pins:
                continue
            for keyword, value in re.findall(r"\+ (DIRECTION|USE) (\S+)", line):
                pins[-1]["direction" if keyword == "DIRECTION" else "use"] = value
            if words[0] == "+" and words[1] == "PORT":
                shapes = []
            layer = re.search(r"\+ LAYER (\S+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if layer:
                shapes.append((layer.group(1), tuple(int(value) for value in layer.groups()[1:])))
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for name, rect in shapes:
                    box = transform(rect, x, y, orientation)
                    pins[-1]["shapes"].append((name, tuple(value / units for value in box)))
                shapes = []
    if units is None or die is None or declared is None:
        raise CannotRun(f"{os.path.relpath(path, ROOT)} has no units, die area or PINS section")
    die = tuple(value / units for value in die)
    if len(pins) != declared:
        raise CannotRun(f"{os.path.relpath(path, ROOT)} declares {declared} pins but {len(pins)} were read")
    return die, pins


def edge_of(pin, die):
    """Edge, layer and offset along the edge of a signal pin; None where it touches no edge or several."""
    if len(pin["shapes"]) != 1:
        return None
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    close = 1e-6
    touched = [edge for edge, hit in (("W", abs(x0 - die[0]) < close), ("E", abs(x1 - die[2]) < close),
                                      ("S", abs(y0 - die[1]) < close), ("N", abs(y1 - die[3]) < close)) if hit]
    if len(touched) != 1:
        return None
    edge = touched[0]
    offset = (y0 + y1) / 2 - die[1] if edge in ("W", "E") else (x0 + x1) / 2 - die[0]
    return edge, layer, offset


def group(entries):
    """Runs of bits of one bus that follow each other along the edge on one layer, one step apart."""
    runs = []
    for entry in entries:
        match = BIT.match(entry["name"])
        if runs and match:
            last = runs[-1]
            step = int(match.group(2)) - last["bits"][-1] if last["bits"] else None
            if (last["bus"] == match.group(1) and last["layer"] == entry["layer"]
                    and last["direction"] == entry["direction"] and step in (1, -1)
                    and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2])):
                last["bits"].append(int(match.group(2)))
                last["names"].append(entry["name"])
                last["last"] = entry["offset"]
                continue
        runs.append({"bus": match.group(1) if match else None, "bits": [int(match.group(2))] if match else [],
                     "names": [entry["name"]], "layer": entry["layer"], "direction": entry["direction"],
                     "first": entry["offset"], "last": entry["offset"]})
    return runs


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def supply_rows(pins):
    """One row per supply net and layer: the strap direction, shapes, centre lines, width and pitch."""
    rows = []
    for pin in pins:
        by_layer = collections.defaultdict(list)
        for layer, box in pin["shapes"]:
            by_layer[layer].append(box)
        for layer in sorted(by_layer, key=lambda name: (len(name), name)):
            boxes = by_layer[layer]

            # A strap's pin is often its two ends alone, so the direction is
            # taken from the centre lines, not from the shapes' own aspect.
            rows_y = {round((y0 + y1) / 2, 4) for x0, y0, x1, y1 in boxes}
            columns_x = {round((x0 + x1) / 2, 4) for x0, y0, x1, y1 in boxes}
            horizontal = len(rows_y) >= len(columns_x)
            centres = sorted(rows_y if horizontal else columns_x)
            widths = sorted({round(y1 - y0 if horizontal else x1 - x0, 4) for x0, y0, x1, y1 in boxes})
            steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            pitch = f"{steps.most_common(1)[0][0]:g}" if steps else ""
            rows.append([f"``{pin['name']}``", layer, "horizontal" if horizontal else "vertical",
                         str(len(boxes)), str(len(centres)), "/".join(f"{value:g}" for value in widths), pitch,
                         f"{centres[0]:.3f} to {centres[-1]:.3f}"])
    return rows


def write_level(level, path, output, run):
    die, pins = read_pins(path)
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]

    # Signal pins by edge
    placed = collections.defaultdict(list)
    stray = []
    for pin in signals:
        found = edge_of(pin, die)
        if found is None:
            stray.append(pin["name"])
            continue
        edge, layer, offset = found
        placed[edge].append({"name": pin["name"], "layer": layer, "offset": offset,
                             "direction": pin["direction"].lower()})
    if stray:
        raise CannotRun(f"{level}: {len(stray)} pins lie on no single edge: {', '.join(sorted(stray)[:10])}")

    width, height = die[2] - die[0], die[3] - die[1]
    relative = os.path.relpath(path, ROOT)
    lines = [
        f".. Generated by scripts/pin_order.py from {relative}.",
        f".. Regenerate with: make -f scripts/docs.mk pins DOCS_RUN={run}",
        "",
        f"Pins of ``{level}`` in run ``{run}``, from its final DEF. The die is {width:.3f} x {height:.3f} um,",
        "and an offset is the pin centre's distance from the die's lower left corner, along the edge.",
        "West and east pins are listed by y, north and south pins by x. Bits of one bus that follow",
        "each other on one layer are given as one range, its first bit at the first offset.",
        "",
    ]
    summary = [[title, str(len(placed.get(edge, []))),
                ", ".join(sorted({entry["layer"] for entry in placed.get(edge, [])})) or "none"] for edge, title in EDGES]
    lines += table(["Edge", "Pins", "Layers"], summary)

    listed = set()
    for edge, title in EDGES:
        entries = sorted(placed.get(edge, []), key=lambda entry: (entry["offset"], entry["name"]))
        if not entries:
            continue
        rows = []
        for run_of in group(entries):
            listed.update(run_of["names"])
            if len(run_of["names"]) > 1:
                name = f"``{run_of['bus']}[{run_of['bits'][0]}:{run_of['bits'][-1]}]``"
                span = f"{run_of['first']:.3f} to {run_of['last']:.3f}"
            else:
                name = f"``{run_of['names'][0]}``"
                span = f"{run_of['first']:.3f}"
            rows.append([name, run_of["direction"], run_of["layer"], str(len(run_of["names"])), span])
        lines += [f"{title} edge of ``{level}``, {len(entries)} pins:", ""]
        lines += table(["Pin", "Dir", "Layer", "Bits", "Offset, um"], rows)

    # Supply pins
    if supplies:
        lines += [f"Supply pins of ``{level}``, by layer. A line is the centre line of a strap that has pin",
                  "shapes, and the widths, pitch and offsets of the lines are in um.", ""]
        lines += table(["Net", "Layer", "Straps", "Shapes", "Lines", "Width", "Pitch", "Lines from, to"],
                       supply_rows(supplies))
        listed.update(pin["name"] for pin in supplies)

    missing = {pin["name"] for pin in pins} - listed
    if missing:
        raise CannotRun(f"{level}: {len(missing)} DEF pins are missing from the tables: {', '.join(sorted(missing)[:10])}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    return len(signals), len(supplies)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--def", dest="defs", action="append", metavar="LEVEL=PATH",
                        help="read this DEF instead of the level's final one")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "pins"))
    parser.add_argument("--run", required=True, help="run name printed with the tables")
    options = parser.parse_args()
    try:
        defs = {level: level_file(level, "6_final.def") for level in LEVELS}
        defs.update(pairs(options.defs, LEVELS))
        os.makedirs(options.out, exist_ok=True)
        for level in options.levels:
            if level not in LEVELS:
                raise CannotRun(f"unknown level {level}")
            output = os.path.join(options.out, f"{level}.rst")
            signals, supplies = write_level(level, defs[level], output, options.run)
            print(f"{os.path.relpath(output, ROOT)}: {signals} signal pins, {supplies} supply pins")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
