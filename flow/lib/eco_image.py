#!/usr/bin/env python3
"""Picture of an ECO's region: what it added, removed and rerouted.

    eco_image.py --lef LEF... --before RELEASED.def --after ECO.def --area X1 Y1 X2 Y2 --png OUT.png

Standing cells are grey, the places of removed cells blue and cells that
the ECO added red, on top. Wires of nets whose pins changed are orange, and
the pieces of wire that the router moved on other nets green. With --pieces,
the new wire of those nets is red and their removed wire blue. Areas are in
microns.
"""

import argparse
import re
import struct
import zlib

import numpy as np

SCALE = 4  # pixels a micron
COLOURS = {
    "standing": (215, 215, 215),
    "removed": (60, 110, 230),
    "added": (225, 40, 40),
    "touched": (240, 150, 20),
    "moved": (30, 160, 60),
    "edge": (120, 120, 120),
}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"\n    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in re.split(r"\n(?=    - )", section)[1:]:
        nets[entry.split()[1]] = entry
    return units, components, nets


def pins(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]))


def segments(entry, units):
    """Straight wire pieces of a net entry, in microns."""
    found = []
    if "+ ROUTED" not in entry:
        return found
    routing = entry.split("+ ROUTED", 1)[1]
    for piece in re.split(r"\bNEW\b", routing):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x) / units, int(y) / units)
                continue
            point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
            found.append((last, point))
            last = point
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--pieces", action="store_true",
                        help="on nets whose pins changed, draw new wire red and removed wire blue")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, before, before_nets = read_def(args.before)
    _, after, after_nets = read_def(args.after)
    x1, y1, x2, y2 = args.area
    width = int((x2 - x1) * SCALE)
    height = int((y2 - y1) * SCALE)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def box(x, y, w, h, colour, fill=True):
        left = int((x - x1) * SCALE)
        right = int((x + w - x1) * SCALE)
        top = int((y2 - y - h) * SCALE)
        bottom = int((y2 - y) * SCALE)
        left, right = max(left, 0), min(right, width)
        top, bottom = max(top, 0), min(bottom, height)
        if left >= right or top >= bottom:
            return
        if fill:
            image[top:bottom, left:right] = colour
        image[top, left:right] = COLOURS["edge"]
        image[bottom - 1, left:right] = COLOURS["edge"]
        image[top:bottom, left] = COLOURS["edge"]
        image[top:bottom, right - 1] = COLOURS["edge"]

    def line(a, b, colour):
        (ax, ay), (bx, by) = a, b
        steps = int(max(abs(bx - ax), abs(by - ay)) * SCALE) + 1
        for t in np.linspace(0.0, 1.0, steps + 1):
            px = int((ax + (bx - ax) * t - x1) * SCALE)
            py = int((y2 - (ay + (by - ay) * t)) * SCALE)
            if 0 <= px < width - 1 and 0 <= py < height - 1:
                image[py:py + 2, px:px + 2] = colour

    for name, (master, x, y, _) in before.items():
        if name not in after and master in sizes:
            w, h = sizes[master]
            box(x, y, w, h, COLOURS["removed"])
    for name, (master, x, y, _) in after.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        w, h = sizes[master]
        box(x, y, w, h, COLOURS["added"] if name not in before else COLOURS["standing"])
    for name, entry in after_nets.items():
        old = before_nets.get(name)
        if old == entry:
            continue
        if old is None or pins(old) != pins(entry):
            kept = set(segments(old, units)) if old else set()
            for a, b in segments(entry, units):
                line(a, b, COLOURS["touched"] if (a, b) in kept or not args.pieces else COLOURS["added"])
            if args.pieces and old:
                now = set(segments(entry, units))
                for a, b in kept - now:
                    line(a, b, COLOURS["removed"])
        else:
            kept = set(segments(old, units))
            for a, b in segments(entry, units):
                if (a, b) not in kept:
                    line(a, b, COLOURS["moved"])

    write_png(args.png, image)


def write_png(path, image):
    height, width = image.shape[:2]
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        channel.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
