"""Write the metal stage's record from its mapping, its rewired nets and the two layouts' wiring."""

import argparse
import json
import re
import sys
from collections import Counter


def routed_nets(path):
    """Each net's routing statements, as a multiset of its segments and vias."""
    nets = {}
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
            nets[name] = Counter()
            continue
        for statement in re.split(r"\+ ROUTED |\bNEW ", line):
            statement = " ".join(statement.replace(";", "").split())
            if re.match(r"M\d|V\d", statement):
                nets[name][statement] += 1
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--released", required=True, help="DEF of the released top")
    parser.add_argument("--changed", required=True, help="DEF of the metal change")
    args = parser.parse_args()

    mapping = json.load(open(args.mapping))
    routing = json.load(open(args.routing))
    if routing["cells_changed"]:
        sys.exit("the stage changed a cell")
    before = routed_nets(args.released)
    after = routed_nets(args.changed)
    if not before or not after:
        sys.exit("no routed nets read from the DEFs")
    rerouted = sorted(name for name in after if before.get(name) != after[name])
    gone = sorted(name for name in before if name not in after)
    if gone:
        sys.exit(f"released nets missing from the change: {gone[:5]}")
    layers = Counter()
    for name in rerouted:
        difference = (after[name] - before.get(name, Counter())) + (before.get(name, Counter()) - after[name])
        for statement in difference:
            layers[statement.split()[0]] += 1
            for via in re.findall(r"\b(VIA\d\d)\w*", statement):
                layers[via] += 1
    spares = [{key: cell[key] for key in ("instance", "master", "role", "pins", "x", "y")} for cell in mapping["spares"]]
    record = {
        "change": mapping["change"],
        "spares_used": sorted(spares, key=lambda cell: cell["instance"]),
        "nets_rewired": routing["nets_rewired"],
        "nets_rerouted": rerouted,
        "layers_changed": dict(sorted(layers.items())),
        "counts": {
            "spares_used": len(spares),
            "nets_rewired": len(routing["nets_rewired"]),
            "nets_rerouted": len(rerouted),
            "cells_added": 0, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0,
        },
    }
    json.dump(record, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
