"""Write the metal stage's record from its mapping and its routing."""

import json
import sys

mapping = json.load(open(sys.argv[1]))
routing = json.load(open(sys.argv[2]))
if routing["cells_changed"]:
    sys.exit("the stage changed a cell")
spares = [{key: cell[key] for key in ("instance", "master", "role", "pins", "x", "y")} for cell in mapping["spares"]]
record = {
    "change": mapping["change"],
    "spares_used": sorted(spares, key=lambda cell: cell["instance"]),
    "nets_rewired": routing["nets_rewired"],
    "nets_rerouted": routing["nets_rerouted"],
    "counts": {
        "spares_used": len(spares),
        "nets_rewired": len(routing["nets_rewired"]),
        "nets_rerouted": len(routing["nets_rerouted"]),
        "cells_added": 0, "cells_removed": 0, "cells_moved": 0, "cells_resized": 0,
    },
}
json.dump(record, sys.stdout, indent=1)
print()
