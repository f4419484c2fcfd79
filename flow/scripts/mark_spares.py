#!/usr/bin/env python3
"""Rings around the spare groups on a layout picture of the whole die."""

import argparse
import json
import re

from PIL import Image, ImageDraw

RING_PX = 5


def die_area(def_path):
    with open(def_path) as text:
        for line in text:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise SystemExit(f"mark_spares: no DIEAREA in {def_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the picture shows")
    parser.add_argument("--record", required=True, help="places of the spare groups")
    parser.add_argument("--image", required=True, help="picture of the die, marked in place")
    options = parser.parse_args()

    x0, y0, x1, y1 = die_area(options.def_path)
    with open(options.record) as stream:
        groups = json.load(stream)["groups"]
    if not groups:
        raise SystemExit("mark_spares: the record holds no group")

    image = Image.open(options.image).convert("RGBA")
    scale_x = image.width / (x1 - x0)
    scale_y = image.height / (y1 - y0)
    draw = ImageDraw.Draw(image)
    for group in groups:
        xs = [cell["x"] for cell in group["cells"]]
        ys = [cell["y"] for cell in group["cells"]]
        centre_x = ((min(xs) + max(xs)) / 2 - x0) * scale_x
        centre_y = image.height - ((min(ys) + max(ys)) / 2 - y0) * scale_y
        draw.ellipse([centre_x - RING_PX, centre_y - RING_PX, centre_x + RING_PX, centre_y + RING_PX],
                     outline=(255, 255, 0, 255), width=2)
    image.save(options.image)
    print(f"mark_spares: {len(groups)} groups marked on {options.image}")


if __name__ == "__main__":
    main()
