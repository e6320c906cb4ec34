#!/usr/bin/env python3
"""Picture of the logic strip of a spared top: standing cells grey, macros
and partitions outlined, spare groups red, the revision cells blue, and the
spares that an edit uses (its JSON, optional) black.

    spare_image.py --lef LEF... --def TOP.def --area X1 Y1 X2 Y2 --scale PIXELS_PER_UM --png OUT.png [--edit EDIT.json]
"""

import argparse
import json
import re

import numpy as np

from eco_image import COLOURS, macro_sizes, read_def, write_png

MARKS = {
    "spare": (220, 40, 40),
    "revision": (40, 90, 230),
    "used": (0, 0, 0),
    "macro": (250, 250, 250),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--edit")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, cells, nets = read_def(args.def_path)
    used = set()
    if args.edit:
        for item in json.load(open(args.edit))["edits"]:
            used.add(re.sub(r"([\[\]])", r"\\\1", item["instance"]))
    x1, y1, x2, y2 = args.area
    width = int((x2 - x1) * args.scale)
    height = int((y2 - y1) * args.scale)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(x, y, w, h, colour, fill=True):
        left = int((x - x1) * args.scale)
        right = max(int((x + w - x1) * args.scale), left + 1)
        top = int((y2 - y - h) * args.scale)
        bottom = max(int((y2 - y) * args.scale), top + 1)
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left >= right or top >= bottom:
            return
        if fill:
            image[top:bottom, left:right] = colour
        else:
            image[top, left:right] = colour
            image[bottom - 1, left:right] = colour
            image[top:bottom, left] = colour
            image[top:bottom, right - 1] = colour

    marked = []
    for name, (master, x, y, _) in cells.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        w, h = sizes[master]
        if not master.startswith("sg13g2_"):
            box(x, y, w, h, COLOURS["edge"], fill=False)
        elif name in used:
            marked.append((x, y, w, h, MARKS["used"]))
        elif name.startswith("spare_"):
            marked.append((x, y, w, h, MARKS["spare"]))
        elif name.startswith("u_registers.u_revision."):
            marked.append((x, y, w, h, MARKS["revision"]))
        else:
            box(x, y, w, h, COLOURS["standing"])
    for x, y, w, h, colour in marked:
        box(x, y, w, h, colour)
    write_png(args.png, image)


if __name__ == "__main__":
    main()
