#!/usr/bin/env python3
"""Places of the spare cell groups on a staggered grid over a level's standard-cell area."""

import argparse
import bisect
import json
import sys

import numpy

# Most rows a group may take, and the width it packs into, which fits the
# 4.3 um of rows in the top's channels between partitions
GROUP_WIDTH_UM = 3.8
GROUP_ROWS = 12
# Pitch search
STEP_UM = 1.0
SAMPLE_UM = 1.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Obstacles:
    """Boxes in buckets of 10 um, for quick overlap tests."""

    def __init__(self, dbu):
        self.size = 10 * dbu
        self.buckets = {}

    def keys(self, box):
        for i in range(box[0] // self.size, box[2] // self.size + 1):
            for j in range(box[1] // self.size, box[3] // self.size + 1):
                yield i, j

    def add(self, box):
        for key in self.keys(box):
            self.buckets.setdefault(key, []).append(box)

    def hit(self, box):
        return any(overlaps(box, other) for key in self.keys(box) for other in self.buckets.get(key, ()))


def subtract(intervals, low, high):
    result = []
    for start, end in intervals:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def pin_bands(block, band):
    """Boxes just outside the block along each edge that holds its pins."""
    x0, y0, x1, y1 = block["box"]
    edges = {}
    for x, y in block["pins"]:
        distances = {"bottom": abs(y - y0), "top": abs(y1 - y), "left": abs(x - x0), "right": abs(x1 - x)}
        edge = min(distances, key=distances.get)
        edges[edge] = edges.get(edge, 0) + 1
    bands = []
    for edge, count in edges.items():
        if count * 20 < len(block["pins"]):
            continue
        bands.append({"bottom": (x0 - band, y0 - band, x1 + band, y0),
                      "top": (x0 - band, y1, x1 + band, y1 + band),
                      "left": (x0 - band, y0 - band, x0, y1 + band),
                      "right": (x1, y0 - band, x1 + band, y1 + band)}[edge])
    return bands


class Floor:
    def __init__(self, floor, port_band):
        self.dbu = floor["dbu"]
        self.core = floor["core"]
        self.masters = floor["masters"]

        # Rows cut around the macros come in several pieces at one height.
        pieces = {}
        for box, orient, site in floor["rows"]:
            pieces.setdefault(box[1], []).append((box[0], box[2], box[3] - box[1], orient, site))
        self.rows = []
        for y, items in sorted(pieces.items()):
            _, _, height, orient, site = items[0]
            self.rows.append((y, sorted((start, end) for start, end, *_ in items), height, orient, site))

        # Cells may stand anywhere on a row outside the blocks' halos and the
        # hard blockages; spares also keep out of the soft ones and the port bands.
        cuts = [(b["box"][0] - b["halo"], b["box"][1] - b["halo"], b["box"][2] + b["halo"], b["box"][3] + b["halo"])
                for b in floor["blocks"]]
        hard = [tuple(b["box"]) for b in floor["blockages"] if not b["soft"]]
        soft = [tuple(b["box"]) for b in floor["blockages"] if b["soft"]]
        band = int(port_band * self.dbu)
        self.bands = [box for block in floor["blocks"] for box in pin_bands(block, band)] if band else []

        self.cell_area = []
        for y, segments, height, orient, site in self.rows:
            intervals = list(segments)
            for box in cuts + hard:
                if box[1] < y + height and y < box[3]:
                    intervals = subtract(intervals, box[0], box[2])
            self.cell_area.append(intervals)

        self.blocked = Obstacles(self.dbu)
        for box in cuts + hard + soft + self.bands + [tuple(box) for box in floor["fixed"]]:
            self.blocked.add(box)
        self.row_starts = [row[0] for row in self.rows]

    def samples(self):
        """Centres that a placed cell can have, one per SAMPLE_UM along every row."""
        step = int(SAMPLE_UM * self.dbu)
        points = []
        for (y, _, height, _, _), intervals in zip(self.rows, self.cell_area):
            for start, end in intervals:
                for x in range(start, end, step):
                    points.append((x, y + height // 2))
        return numpy.array(points, dtype=float)

    def pack(self, row_index, x, cells):
        """Cells laid left to right in rows upward from a row, inside GROUP_WIDTH_UM; None where anything is in the way."""
        width = int(GROUP_WIDTH_UM * self.dbu)
        placed = []
        row = row_index
        cursor = x
        for name, master, net in cells:
            cell_width, cell_height = self.masters[master]
            if cursor + cell_width > x + width:
                row += 1
                cursor = x
            if row >= len(self.rows) or row - row_index >= GROUP_ROWS:
                return None
            y, segments, height, orient, site = self.rows[row]
            if height != cell_height or (cursor - segments[0][0]) % site:
                return None
            box = (cursor, y, cursor + cell_width, y + height)
            if not any(start <= box[0] and box[2] <= end for start, end in segments) or self.blocked.hit(box):
                return None
            placed.append((name, master, cursor, y, orient, net, box))
            cursor += cell_width
        return placed


def group_cells(name, mix, repeat, tie):
    ties = [(f"{name}_tie_{t}", tie, f"{name}_low_{t}") for t in range(repeat)]
    cells = []
    for entry in mix:
        for k in range(entry["count"] * repeat):
            cells.append((f"{name}_{entry['kind']}_{k}", entry["master"], f"{name}_low_{k % repeat}"))
    return ties, cells


def spread(floor, points, pitch, mix, repeat, tie):
    """A group for each grid point that some cell area is nearest to, where it fits closest to all of that area."""
    dbu = floor.dbu
    x0, y0, x1, y1 = floor.core
    step = pitch * dbu
    columns = int((x1 - x0) / step) + 2
    rows = int((y1 - y0) / step) + 2
    lattice = [(m, n, x0 + step / 2 + m * step, y0 + step / 2 + n * step)
               for m in range(-1, columns) for n in range(-1, rows) if (m + n) % 2 == 0]
    where = numpy.array([(x, y) for _, _, x, y in lattice])
    distance = numpy.abs(points[:, None, 0] - where[None, :, 0]) + numpy.abs(points[:, None, 1] - where[None, :, 1])
    nearest = numpy.argmin(distance, axis=1)

    # Moves of a group's centre, in steps of two sites and one row
    site = floor.rows[0][4]
    height = floor.rows[0][2]
    reach = int(2 * step)
    moves = numpy.array([(dx * site, dy * height) for dx in range(-reach // site, reach // site + 1, 2)
                         for dy in range(-reach // height, reach // height + 1)], dtype=float)

    groups = []
    width = int(GROUP_WIDTH_UM * dbu)
    for index in sorted(set(nearest.tolist())):
        m, n, x, y = lattice[index]
        name = f"spare_g{m + 1}_{n + 1}"
        ties, cells = group_cells(name, mix, repeat, tie)

        # Spots are tried in order of the farthest cell area that they serve.
        served = points[nearest == index]
        u = served[:, 0] + served[:, 1]
        v = served[:, 0] - served[:, 1]
        centres = moves + (x, y)
        cu = centres[:, 0] + centres[:, 1]
        cv = centres[:, 0] - centres[:, 1]
        cost = numpy.maximum.reduce([cu - u.min(), u.max() - cu, cv - v.min(), v.max() - cv])
        placed = None
        for choice in numpy.argsort(cost, kind="stable"):
            centre_x, centre_y = centres[choice]
            row = bisect.bisect_left(floor.row_starts, centre_y) - 2
            if row < 0 or row >= len(floor.rows):
                continue
            row_x0 = floor.rows[row][1][0][0]
            anchor = row_x0 + int(round((centre_x - width / 2 - row_x0) / site)) * site
            placed = floor.pack(row, anchor, ties + cells)
            if placed:
                break
        if not placed:
            print(f"spare_grid: no room for group {name} within {2 * pitch:.0f} um of its grid point")
            continue
        for item in placed:
            floor.blocked.add(item[6])
        groups.append({"name": name, "ties": len(ties), "cells": placed})
    return groups


def worst_reach(points, groups):
    """Largest distance from a cell centre to the farthest member of its nearest group."""
    best = numpy.full(len(points), numpy.inf)
    for group in groups:
        centres = numpy.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for *_, box in group["cells"]])
        u = centres[:, 0] + centres[:, 1]
        v = centres[:, 0] - centres[:, 1]
        pu = points[:, 0] + points[:, 1]
        pv = points[:, 0] - points[:, 1]
        far = numpy.maximum.reduce([pu - u.min(), u.max() - pu, pv - v.min(), v.max() - pv])
        best = numpy.minimum(best, far)
    worst = int(numpy.argmax(best))
    return best[worst], points[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floor", required=True, help="floorplan written by the spare stage")
    parser.add_argument("--mix", required=True, help="the group's cells and each level's repeat")
    parser.add_argument("--tcl", required=True, help="places of the cells, for the stage to create")
    parser.add_argument("--record", required=True, help="places of the groups, for the spare check")
    parser.add_argument("--port-band", type=float, default=0.0,
                        help="depth in um of the rows beside each block's pin edge that hold port registers")
    options = parser.parse_args()

    with open(options.floor) as stream:
        plan = json.load(stream)
    with open(options.mix) as stream:
        mix = json.load(stream)
    level = plan["level"]
    reach = mix["reach_um"]
    repeat = mix["repeat"][level]

    # The grid's rows are one pitch apart and its points two pitches apart in a
    # row, every other row shifted by one pitch. Every point of the plane is then
    # within one pitch, Manhattan, of a grid point, so the pitch starts at the
    # reach and shrinks until every cell's farthest spare is within it.
    pitch = reach
    while pitch > 10:
        floor = Floor(plan, options.port_band)
        points = floor.samples()
        groups = spread(floor, points, pitch, mix["cells"], repeat, mix["tie"])
        worst, where = worst_reach(points, groups)
        worst /= floor.dbu
        print(f"spare_grid: {level} pitch {pitch:.0f} um, {len(groups)} groups, worst reach {worst:.1f} um"
              f" at ({where[0] / floor.dbu:.1f}, {where[1] / floor.dbu:.1f})")
        if worst <= reach:
            break
        pitch -= STEP_UM
    else:
        sys.exit(f"spare_grid: no pitch keeps {level} within {reach} um")

    with open(options.tcl, "w") as stream:
        for kind, first, last in (("spare_ties", 0, None), ("spare_cells", None, None)):
            stream.write(f"set {kind} {{\n")
            for group in groups:
                items = group["cells"][:group["ties"]] if kind == "spare_ties" else group["cells"][group["ties"]:]
                for name, master, x, y, orient, net, _ in items:
                    stream.write(f"  {{{name} {master} {x} {y} {orient} {net}}}\n")
            stream.write("}\n")

    def_orient = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}
    record = {"level": level, "reach_um": reach, "pitch_um": [2 * pitch, pitch], "planned_reach_um": round(worst, 2),
              "groups": [{"name": group["name"],
                          "cells": [{"name": name, "master": master, "x": x, "y": y, "orient": def_orient[orient]}
                                    for name, master, x, y, orient, _, _ in group["cells"]]}
                         for group in groups]}
    with open(options.record, "w") as stream:
        json.dump(record, stream, indent=1)


if __name__ == "__main__":
    main()
