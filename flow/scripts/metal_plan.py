"""Map a metal-only ECO's gate plan onto the spare cells of a routed top."""

import argparse
import json
import math
import re
import sys

import eco_patch as cone

# Ways to build each function from a spare cell. Input pins named in a list
# take the same net; pins left out stay on the group's tie cell (low).
REALIZATIONS = {
    "NOR2": [("nor2", [["A"], ["B"]]), ("aoi22", [["A1", "A2"], ["B1", "B2"]])],
    "NAND2": [("nand2", [["A"], ["B"]]), ("oai22", [["A1", "A2"], ["B1", "B2"]]), ("aoi22", [["A1"], ["A2"]])],
    "INV": [("inv", [["A"]]), ("xnor2", [["A"]]), ("nor2", [["A"]])],
    "AOI22": [("aoi22", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "OAI22": [("oai22", [["A1"], ["A2"], ["B1"], ["B2"]])],
}
FUNCTIONS = {
    "NOR2": lambda a, b: ~(a | b),
    "NAND2": lambda a, b: ~(a & b),
    "INV": lambda a: ~a,
    "AOI22": lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2)),
    "OAI22": lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2)),
}
# A cell of a less usual kind must be this much nearer to be taken (um)
KIND_PENALTY = 15.0
SPARE_NAME = re.compile(r"^(spare_g\d+_\d+)_([a-z0-9]+)_(\d+)$")


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match[1].replace("\\", "")] = (int(match[3]) / 1000, int(match[4]) / 1000)
    return places


def address_words(original):
    """Random words in which the high address bits of the host's hold register
    are mostly 0, so that register decodes fire often enough to be compared."""
    def word(key):
        value = original(key)
        match = re.search(r"hold_addr\[(\d+)\]", repr(key))
        if match and int(match[1]) >= 3:
            value |= (1 << (cone.WIDTH * 3 // 4)) - 1
        return value
    return word


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--base", required=True, help="netlist of the released top")
    parser.add_argument("--new", required=True, help="netlist of the ECO's synthesis")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the released top")
    parser.add_argument("--spares", required=True, help="spare record of the released top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mapping", required=True, help="JSON of the mapping, read by the stage's record")
    parser.add_argument("--table", help="reStructuredText table of the mapping")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    outputs, blocks = cone.read_lefs(args.lef)
    functions = cone.read_functions(args.lib)
    cone.leaf_word = address_words(cone.leaf_word)
    base = cone.Netlist(args.base, outputs, blocks, functions, ["spare_*"])
    new = cone.Netlist(args.new, outputs, blocks, functions)
    mask = cone.MASK
    faults = []

    # Function of the plan against the ECO's synthesis
    words = {}
    for name, net in plan["signals"].items():
        if net not in base.driver and net not in base.ports:
            sys.exit(f"signal {name}: the released netlist has no net {net}")
        words[name] = cone.simulate(base, net)
    for register in plan["registers"]:
        if register["synth"] not in new.instances:
            sys.exit(f"register {register['synth']} is not in the ECO's synthesis")
        words[register["qn"]] = cone.leaf_word(("register", register["synth"], "QN"))
    for gate in plan["gates"]:
        missing = [name for name in gate["inputs"] if name not in words]
        if missing:
            sys.exit(f"gate {gate['name']} reads {missing} before they are made")
        words[gate["name"]] = FUNCTIONS[gate["function"]](*(words[name] for name in gate["inputs"])) & mask
    checks = [(f"{sink['instance']}/{sink['pin']}", sink["signal"], new.instances[sink["instance"]][1][sink["pin"]])
              for sink in plan["sinks"]]
    checks += [(f"{register['synth']}/D", register["d"], new.instances[register["synth"]][1]["D"])
               for register in plan["registers"]]
    for pin, signal, net in checks:
        expected = cone.simulate(new, net)
        if words[signal] != expected:
            differing = bin(words[signal] ^ expected).count("1")
            faults.append(f"{pin}: the plan's {signal} differs from the synthesis in {differing} of {cone.WIDTH} words")
        elif not cone.telling(expected) and bin(expected).count("1") < 16:
            faults.append(f"{pin}: the synthesis' value is 0 in nearly every word, so the comparison proves little")
    if faults:
        sys.exit("\n".join(faults))

    # Spare cells and places
    places = read_places(args.layout)
    record = json.load(open(args.spares))
    free = {}
    for group in record["groups"]:
        for cell in group["cells"]:
            match = SPARE_NAME.match(cell["name"])
            free.setdefault(match[2], {})[cell["name"]] = (cell["x"] / 1000, cell["y"] / 1000, cell["master"])

    def take(kind, target, group=None):
        choices = {name: value for name, value in free.get(kind, {}).items()
                   if group is None or name.startswith(group + "_")}
        if not choices:
            return None
        name = min(choices, key=lambda cell: (distance(choices[cell], target), cell))
        return name, distance(choices[name], target)

    def driver_place(net):
        driver = base.driver.get(net)
        if driver is None:
            return None
        return places[driver[0]]

    sink_places = {sink["signal"]: places[sink["instance"]] for sink in plan["sinks"]}
    consumers = {}
    for gate in plan["gates"]:
        for name in gate["inputs"]:
            consumers.setdefault(name, []).append(gate["name"])
    assigned = {}

    # Flops first, near the logic that reads them
    for register in plan["registers"]:
        if "near" in register:
            points = [driver_place(plan["signals"][name]) for name in register["near"]]
        else:
            points = [sink_places[s] for s in sink_places]
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        found = take("flop", target, register.get("group"))
        if found is None:
            sys.exit(f"no spare flop left for register {register['name']}")
        name = found[0]
        assigned[register["name"]] = {"instance": name, "master": free["flop"][name][2],
                                      "place": free["flop"][name][:2], "function": "register"}
        for signal in (register["qn"],):
            assigned[signal] = assigned[register["name"]]
        del free["flop"][name]

    # Gates from the sinks back to the sources
    gate_by_name = {gate["name"]: gate for gate in plan["gates"]}
    drives_register = {register["d"]: register["name"] for register in plan["registers"]}
    # Gates on critical paths choose first, each set from its sinks back
    order = [gate for gate in reversed(plan["gates"]) if gate.get("first")]
    order += [gate for gate in reversed(plan["gates"]) if not gate.get("first")]
    for gate in order:
        points = []
        if gate["name"] in sink_places:
            points.append(sink_places[gate["name"]])
        if gate["name"] in drives_register:
            points.append(assigned[drives_register[gate["name"]]]["place"])
        for consumer in consumers.get(gate["name"], []):
            if consumer in assigned:
                points.append(assigned[consumer]["place"])
        for name in gate["inputs"]:
            if name in plan["signals"]:
                place = driver_place(plan["signals"][name])
                if place:
                    points.append(place)
            elif name in assigned:
                points.append(assigned[name]["place"])
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for rank, (kind, pins) in enumerate(REALIZATIONS[gate["function"]]):
            found = take(kind, target, gate.get("group"))
            if found and (best is None or found[1] + rank * KIND_PENALTY < best[0]):
                best = (found[1] + rank * KIND_PENALTY, kind, found[0], pins)
        if best is None:
            sys.exit(f"no spare cell left for gate {gate['name']} ({gate['function']})")
        _, kind, name, pins = best
        assigned[gate["name"]] = {"instance": name, "master": free[kind][name][2], "place": free[kind][name][:2],
                                  "function": gate["function"], "kind": kind, "pins": pins, "target": target}
        del free[kind][name]

    # Nets
    def net_of(signal):
        if signal in plan["signals"]:
            return ("old", plan["signals"][signal])
        return ("new", f"eco_{signal}")

    lines = []
    for register in plan["registers"]:
        lines.append(f"metal_net eco_{register['qn']}")
    for gate in plan["gates"]:
        lines.append(f"metal_net eco_{gate['name']}")
    rows = []
    for gate in plan["gates"]:
        cell = assigned[gate["name"]]
        used = []
        for signal, pins in zip(gate["inputs"], cell["pins"]):
            kind, net = net_of(signal)
            for pin in pins:
                lines.append(f"metal_connect {cell['instance']} {pin} {kind} {{{net}}}")
                used.append(pin)
        lines.append(f"metal_connect {cell['instance']} Y new eco_{gate['name']}")
        used.append("Y")
        cell["used_pins"] = used
        rows.append((gate["name"], gate["function"], cell["instance"], cell["place"],
                     ", ".join(net_of(signal)[1] for signal in gate["inputs"]), f"eco_{gate['name']}"))

    # Registers: clock, scan enable and chain from the nearest released flop
    # that shares the new register's clock net in the ECO's synthesis
    registers_out = []
    for register in plan["registers"]:
        cell = assigned[register["name"]]
        clock = new.instances[register["synth"]][1]["CLK"]
        candidates = [name for name, (master, pins) in new.instances.items()
                      if pins.get("CLK") == clock and name in base.instances and name != register["synth"]
                      and cone.kind(master) in ("DFFHQN", "SDFH")]
        if not candidates:
            sys.exit(f"no released flop shares the clock of {register['synth']}")
        neighbour = min(candidates, key=lambda name: (distance(places[name], cell["place"]), name))
        neighbour_pins = base.instances[neighbour][1]
        lines.append(f"metal_connect {cell['instance']} D new eco_{register['d']}")
        lines.append(f"metal_connect {cell['instance']} QN new eco_{register['qn']}")
        lines.append(f"metal_connect {cell['instance']} CLK old {{{neighbour_pins['CLK']}}}")
        lines.append(f"metal_connect {cell['instance']} SE old {{{neighbour_pins['SE']}}}")
        lines.append(f"metal_splice {cell['instance']} {{{cone.database_name(neighbour)}}}")
        cell["used_pins"] = ["D", "QN", "CLK", "SE", "SI"]
        cell["neighbour"] = neighbour
        registers_out.append(register["name"])
        rows.append((register["name"], "SDFH", cell["instance"], cell["place"],
                     f"D eco_{register['d']}, CLK {neighbour_pins['CLK']}, SE {neighbour_pins['SE']}",
                     f"eco_{register['qn']}"))
    for sink in plan["sinks"]:
        lines.append(f"metal_rewire {{{cone.database_name(sink['instance'])}}} {sink['pin']} eco_{sink['signal']}")

    with open(args.tcl, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    mapping = {
        "change": plan["change"],
        "spares": [{"role": role, "instance": cell["instance"], "master": cell["master"],
                    "pins": cell["used_pins"], "x": cell["place"][0], "y": cell["place"][1],
                    **({"neighbour": cell["neighbour"]} if "neighbour" in cell else {})}
                   for role, cell in assigned.items()
                   if role in gate_by_name or role in registers_out],
        "sinks": [f"{sink['instance']}/{sink['pin']}" for sink in plan["sinks"]],
        "compared_words": cone.WIDTH,
    }
    with open(args.mapping, "w") as channel:
        json.dump(mapping, channel, indent=1)
    if args.table:
        with open(args.table, "w") as channel:
            channel.write(".. Generated by flow/scripts/metal_plan.py from the ECO's plan; do not edit.\n\n")
            channel.write(".. list-table::\n   :header-rows: 1\n   :widths: 16 8 24 14 26 12\n\n")
            channel.write("   * - Signal\n     - Function\n     - Spare cell\n     - Place (um)\n     - Inputs\n     - Output\n")
            for signal, function, instance, place, inputs, output in rows:
                channel.write(f"   * - {signal}\n     - {function}\n     - ``{instance}``\n"
                              f"     - {place[0]:.1f}, {place[1]:.1f}\n     - {inputs}\n     - {output}\n")
    groups = sorted({SPARE_NAME.match(cell["instance"])[1] for cell in mapping["spares"]})
    print(f"{len(mapping['spares'])} spare cells from {len(groups)} groups, "
          f"{len(checks)} pins equal to the synthesis in {cone.WIDTH} random words")


if __name__ == "__main__":
    main()
