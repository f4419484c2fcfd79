#!/usr/bin/env python3
"""Writes the design JSON of the patched copy, with its sources named from the project's root."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the copy's own design.json, naming files inside the copy")
    parser.add_argument("prefix", help="the copy's folder, relative to the project's root")
    options = parser.parse_args()

    design = json.loads(options.design.read_text())
    copy = options.design.parent

    def moved(name):
        if not (copy / name).exists():
            sys.exit(f"eco_design: {name} is missing from the copy at {copy}")
        return f"{options.prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
