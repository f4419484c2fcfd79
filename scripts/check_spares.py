#!/usr/bin/env python3
"""Spare cell groups of each level: their mix, reach, placement and tie-offs."""

import argparse
import json
import os
import re
import sys

import numpy

from checklib import (LEVELS, PARTITIONS, RESULTS, ROOT, CannotRun, footprint, level_file, need, pairs,
                      platform_lefs, read_lef, run)

SPARES = os.path.join(ROOT, "flow", "spares.json")
PHYSICAL = ("FILLER", "TAPCELL", "DECAPx")
SPARE_NAME = re.compile(r"^(spare_g\d+_\d+)_([a-z0-9]+)_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def keep(net, connections, nets):
    if net is not None and "spare_" in connections:
        nets[net] = CONNECTION.findall(connections)


def read_layout(path):
    """Units, {component: (master, status, x, y, orientation)} in database units, and the
    connections of the nets that reach a spare cell, {net: [(instance, pin)]}."""
    need(path)
    units = None
    components = {}
    nets = {}
    declared = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    section = None
    entry = ""
    net = None
    pending = ""
    connecting = False
    with open(path) as text:
        for line in text:
            words = line.split(None, 2)
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "UNITS":
                    units = int(line.split()[3])
                continue
            if words[0] == "END" and len(words) > 1 and words[1].strip() == section:
                section = None
                continue

            # Components, one entry up to its semicolon
            if section == "COMPONENTS":
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                head = entry.split()
                if len(head) < 3 or head[0] != "-":
                    raise CannotRun(f"unparsed component in {path}: {entry.strip()[:80]}")
                place = PLACEMENT.search(entry)
                if place:
                    components[head[1]] = (head[2], place.group(1), int(place.group(2)), int(place.group(3)),
                                           place.group(4))
                else:
                    components[head[1]] = (head[2], "UNPLACED", 0, 0, "N")
                counted[section] += 1
                entry = ""
                continue

            # Nets: connections come first, then the routing after the first "+"
            if words[0] == "-":
                keep(net, pending, nets)
                counted[section] += 1
                net = words[1]
                pending = words[2] if len(words) > 2 else ""
                connecting = True
            elif connecting and words[0].startswith("("):
                pending += line
            else:
                connecting = False
                continue
            cut = pending.find("+")
            if cut >= 0:
                pending = pending[:cut]
                connecting = False
            if pending.rstrip().endswith(";"):
                connecting = False
        keep(net, pending, nets)

    if units is None:
        raise CannotRun(f"no UNITS line in {path}")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise CannotRun(f"no {name} section in {path}")
        if section == name or counted[name] != declared[name]:
            raise CannotRun(f"{name} of {path} declares {declared[name]} entries, {counted[name]} were read")
    return units, components, nets


def read_metal(path, level, faults):
    """{instance: entry} of the spares that a metal-only change uses, and the nets it rewired."""
    need(path)
    with open(path) as text:
        record = json.load(text)
    for key, kind in (("change", str), ("spares_used", list), ("nets_rewired", list), ("nets_rerouted", list),
                      ("counts", dict)):
        if not isinstance(record.get(key), kind):
            raise CannotRun(f"{path} has no {key} {kind.__name__}")
    used = {}
    for entry in record["spares_used"]:
        if not isinstance(entry, dict) or not isinstance(entry.get("instance"), str) \
                or not isinstance(entry.get("master"), str) or not isinstance(entry.get("pins"), list):
            raise CannotRun(f"unparsed entry of spares_used in {path}: {str(entry)[:80]}")
        name = plain(entry["instance"])
        if name in used:
            faults.append(f"{level}: the metal record lists {name} twice")
        used[name] = entry
    counts = record["counts"]
    for key in ("spares_used", "nets_rewired", "nets_rerouted"):
        if counts.get(key) != len(record[key]):
            faults.append(f"{level}: the metal record counts {counts.get(key)} {key}, its list holds {len(record[key])}")
    for key in ("cells_added", "cells_removed", "cells_moved", "cells_resized"):
        if counts.get(key) != 0:
            faults.append(f"{level}: the metal record gives {key} {counts.get(key)}, a metal-only change needs 0")
    return used, {plain(net) for net in record["nets_rewired"]}


def wanted_mix(spares, level):
    """{kind: (master, number)} of one group of the level, tie cells included."""
    repeat = spares["repeat"][level]
    mix = {cell["kind"]: (cell["master"], cell["count"] * repeat) for cell in spares["cells"]}
    mix["tie"] = (spares["tie"], repeat)
    return mix


def group_faults(group, cells, mix):
    """What keeps a group's {name: master} from holding exactly the mix."""
    faults = []
    for kind, (master, number) in mix.items():
        for index in range(number):
            name = f"{group}_{kind}_{index}"
            if name not in cells:
                faults.append(f"{name} missing")
            elif cells[name] != master:
                faults.append(f"{name} is a {cells[name]}, not a {master}")
    expected = {f"{group}_{kind}_{index}" for kind, (_, number) in mix.items() for index in range(number)}
    faults += [f"{name} is not part of the mix" for name in sorted(set(cells) - expected)]
    return faults


def worst_reach(points, groups):
    """The cell farthest from its nearest group, and that distance, where a cell's distance to
    a group is the largest Manhattan distance to any of the group's cells (all in um)."""
    centres = numpy.array([point for _, point in points])
    u = centres[:, 0] + centres[:, 1]
    v = centres[:, 0] - centres[:, 1]
    bounds = []
    for members in groups:
        mu = members[:, 0] + members[:, 1]
        mv = members[:, 0] - members[:, 1]
        bounds.append((mu.min(), mu.max(), mv.min(), mv.max()))
    umin, umax, vmin, vmax = (numpy.array(column) for column in zip(*bounds))
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        part = slice(start, start + 4096)
        uu = u[part, None]
        vv = v[part, None]
        distance = numpy.maximum(numpy.maximum(uu - umin, umax - uu), numpy.maximum(vv - vmin, vmax - vv))
        nearest[part] = distance.min(axis=1)
    worst = int(nearest.argmax())
    return points[worst][0], float(nearest[worst])


def check_level(level, layout, record, spares, masters, faults, misses, metal=None):
    units, components, nets = read_layout(layout)
    used, rewired = read_metal(metal, level, faults) if metal else ({}, set())
    need(record)
    with open(record) as text:
        inserted = json.load(text)
    if inserted.get("level") != level:
        raise CannotRun(f"{record} is the record of {inserted.get('level')}, not {level}")
    reach = float(spares["reach_um"])
    if float(inserted["reach_um"]) != reach:
        faults.append(f"{level}: the record was planned for a reach of {inserted['reach_um']} um, "
                      f"the description gives {reach:g} um")
    mix = wanted_mix(spares, level)
    group_size = sum(number for _, number in mix.values())

    # Record against the description
    recorded = {}
    for group in inserted["groups"]:
        cells = {cell["name"]: cell for cell in group["cells"]}
        for fault in group_faults(group["name"], {name: cell["master"] for name, cell in cells.items()}, mix):
            faults.append(f"{level}: record of {group['name']}: {fault}")
        recorded.update(cells)

    # Groups as the layout holds them
    in_layout = {}
    for name, (master, *_) in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            group = match.group(1) if match else name
            in_layout.setdefault(group, {})[name] = master
    complete = []
    provided = []
    for group, cells in sorted(in_layout.items()):
        problems = group_faults(group, cells, mix)
        if problems:
            faults.append(f"{level}: {group} is incomplete: {problems[0]}"
                          + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
        else:
            provided.append(group)
            if not used.keys() & cells.keys():
                complete.append(group)

    # Spares that the metal change uses, against the layout
    for name, entry in sorted(used.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tie":
            faults.append(f"{level}: the metal record uses {name}, which is not a spare logic cell")
        elif name not in components:
            faults.append(f"{level}: the metal record uses {name}, which is not in the layout")
        elif components[name][0] != entry["master"]:
            faults.append(f"{level}: the metal record uses {name} as a {entry['master']}, "
                          f"the layout holds a {components[name][0]}")
        else:
            master, _, x, y, orientation = components[name]
            if master not in masters:
                raise CannotRun(f"{master} of {name} is in no LEF")
            unknown = sorted(set(entry["pins"]) - set(masters[master]["pins"]))
            if unknown or not entry["pins"]:
                faults.append(f"{level}: the metal record gives {name} the pins {entry['pins']}, "
                              f"{master} has {sorted(masters[master]['pins'])}")
            left, bottom, right, top = footprint(masters[master]["size"], x / units, y / units, orientation)
            if not (left <= float(entry.get("x", "nan")) <= right and bottom <= float(entry.get("y", "nan")) <= top):
                faults.append(f"{level}: the metal record places {name} at ({entry.get('x')}, {entry.get('y')}) um, "
                              f"outside its cell at ({left:.3f} {bottom:.3f}) to ({right:.3f} {top:.3f})")

    # Placement against the record
    moved = 0
    missing = {}
    for name, cell in sorted(recorded.items()):
        if name not in components:
            missing.setdefault(name.rsplit("_", 2)[0], []).append(name)
            continue
        master, status, x, y, orientation = components[name]
        place = (master, status, x, y, orientation)
        wanted = (cell["master"], "FIXED", int(cell["x"]), int(cell["y"]), cell["orient"])
        if place != wanted:
            moved += 1
            faults.append(f"{level}: {name} is {status} {master} at ({x} {y}) {orientation}, "
                          f"inserted FIXED {cell['master']} at ({cell['x']} {cell['y']}) {cell['orient']}")
    for group, names in sorted(missing.items()):
        faults.append(f"{level}: {len(names)} cells of {group} in the record are missing from the layout, "
                      f"such as {names[0]}")
    for name in sorted(set(components) - set(recorded)):
        if name.startswith("spare_"):
            faults.append(f"{level}: {name} is in the layout but not in the record")

    # Tie-offs and open outputs
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    ties = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            match = SPARE_NAME.match(instance)
            if match and match.group(2) == "tie" and pin == "L":
                ties.setdefault(match.group(1), set()).add(net)
    loose = 0
    for name in sorted(recorded):
        match = SPARE_NAME.match(name)
        if name not in components or not match or match.group(2) == "tie":
            continue
        group = match.group(1)
        master = components[name][0]
        if master not in masters:
            raise CannotRun(f"{master} of {name} is in no LEF")
        connected = set(used[name]["pins"]) if name in used else set()
        unlisted = " and the metal record does not list it" if metal and name not in used else ""
        for pin, direction in sorted(masters[master]["pins"].items()):
            net = net_of.get((name, pin))
            if pin in connected:
                if net is None or (direction == "INPUT" and net in ties.get(group, ())) \
                        or (direction == "OUTPUT" and len(nets[net]) < 2):
                    loose += 1
                    faults.append(f"{level}: {name} {pin} is used by the metal change but is on "
                                  f"{net or 'no net'}" + (", a tie net" if net in ties.get(group, ()) else "")
                                  + (" with no load" if net and direction == "OUTPUT" else ""))
                elif plain(net) not in rewired:
                    faults.append(f"{level}: {name} {pin} is on {net}, which the metal record does not list as rewired")
            elif direction == "INPUT" and net not in ties.get(group, ()):
                loose += 1
                faults.append(f"{level}: {name} {pin} is on {net or 'no net'}, not on a tie net of {group}{unlisted}")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                loose += 1
                others = [f"{plain(instance)} {other}" for instance, other in nets[net] if instance != name]
                faults.append(f"{level}: {name} {pin} drives {net} ({', '.join(others[:3])}){unlisted}")

    # Reach of the complete groups from every placed standard cell
    scale = float(units)
    points = []
    for name, (master, status, x, y, orientation) in components.items():
        if name.startswith("spare_") or master.startswith(PHYSICAL) or master in PARTITIONS:
            continue
        if master not in masters:
            raise CannotRun(f"{master} of {name} is in no LEF")
        if not masters[master]["class"].startswith("CORE"):
            continue
        if status == "UNPLACED":
            raise CannotRun(f"{name} in {layout} is not placed")
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        points.append((name, (x / scale + width / 2, y / scale + height / 2)))
    def group_centres(groups):
        centres = []
        for group in groups:
            members = []
            for name in in_layout[group]:
                master, _, x, y, orientation = components[name]
                width, height = masters[master]["size"]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                members.append((x / scale + width / 2, y / scale + height / 2))
            centres.append(numpy.array(members))
        return centres

    if not points:
        raise CannotRun(f"no placed standard cell in {layout}")
    # The reach is a provision of the layout as released, so it is judged with
    # every group counted. The reach that a metal change leaves, to the groups
    # it did not touch, is a figure for the next change.
    centres = group_centres(provided)
    if centres:
        worst_cell, worst = worst_reach(points, centres)
        if worst > reach:
            faults.append(f"{level}: {plain(worst_cell)} is {worst:.1f} um from the nearest complete group, "
                          f"more than {reach:g} um")
    else:
        worst_cell, worst = None, float("inf")
        faults.append(f"{level}: no complete group, so no cell is within reach")
    reach_text = f"{worst:.1f} um at {plain(worst_cell)}" if worst_cell else "none"
    left_text = ""
    if metal:
        left = group_centres(complete)
        if left:
            left_cell, left_worst = worst_reach(points, left)
            left_text = f"; after the metal change {len(complete)} complete groups, worst reach " \
                        f"{left_worst:.1f} um at {plain(left_cell)}"
        else:
            left_text = "; after the metal change no complete group"

    mix_text = ", ".join(f"{kind} {number}" for kind, (_, number) in mix.items())
    planned = inserted.get("planned_reach_um")
    if metal:
        touched = {SPARE_NAME.match(name).group(1) for name in used if SPARE_NAME.match(name)}
        mix_text += f"; {len(used)} spares of {len(touched)} groups used by the metal change"
    print(f"{level:12} {len(in_layout)} groups of {group_size} cells ({mix_text}), {len(complete)} complete, "
          f"{len(inserted['groups'])} groups and {len(recorded)} cells in the record, {moved} off their place, "
          f"{loose} pins not tied or not open; "
          f"worst reach {reach_text} over {len(points)} cells "
          f"(planned {planned} um, limit {reach:g} um){left_text}")
    figure = f"{level} {len(provided)} groups " + (f"{worst:.1f} um" if worst_cell else "no reach")
    if metal:
        figure += f", {len(complete)} left " + (f"{left_worst:.1f} um" if left else "with no reach")
    return figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--stage", default="final", choices=("3_place", "final"),
                        help="placed DEF, or the final layout's")
    parser.add_argument("--def", dest="defs", action="append", metavar="LEVEL=PATH", help="in place of the level's DEF")
    parser.add_argument("--record", action="append", metavar="LEVEL=PATH", help="in place of the level's record")
    parser.add_argument("--metal-record", action="append", metavar="LEVEL=PATH",
                        help="metal.json of a metal-only change; its folder's 6_final.def is checked unless --def names one")
    options = parser.parse_args()

    def body():
        need(SPARES)
        with open(SPARES) as text:
            spares = json.load(text)
        defs = {}
        for level in options.levels:
            if options.stage == "final":
                defs[level] = level_file(level, "6_final.def")
            else:
                defs[level] = os.path.join(RESULTS, level, "base", "3_place.def")
        metal = pairs(options.metal_record, options.levels)
        for level, path in metal.items():
            defs[level] = os.path.join(os.path.dirname(path), "6_final.def")
        defs.update(pairs(options.defs, options.levels))
        records = {level: os.path.join(RESULTS, level, "base", "spares.json") for level in options.levels}
        records.update(pairs(options.record, options.levels))
        masters = read_lef(platform_lefs())
        faults = []
        misses = []
        figures = [check_level(level, defs[level], records[level], spares, masters, faults, misses, metal.get(level))
                   for level in options.levels]
        for fault in faults:
            print(f"fault: {fault}")
        for miss in misses:
            print(f"MISS {miss}")
        figure = ", ".join(figures) + f" (limit {spares['reach_um']:g} um, {options.stage})"
        if faults:
            figure += f" [{len(faults)} faults, first: {faults[0]}]"
        if misses:
            figure += f" [{len(misses)} misses, first: {misses[0]}]"
        return not faults and not misses, figure

    run("spares", body)


if __name__ == "__main__":
    sys.exit(main())
