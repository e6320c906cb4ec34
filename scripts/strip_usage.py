#!/usr/bin/env python3
"""Routed use of the horizontal layers in the top's strip: a table across cut lines and a density map."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

HORIZONTAL = ("Metal1", "Metal3", "Metal5")
BLOCKED_BY_SRAM = ("Metal1", "Metal2", "Metal3", "Metal4")

# Share of the track length in a tile: colour
BANDS = [(0.2, (255, 255, 255)), (0.4, (198, 219, 239)), (0.6, (107, 174, 214)), (0.75, (254, 224, 139)),
         (0.9, (253, 141, 60)), (float("inf"), (215, 25, 28))]
MACRO = (150, 150, 150)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    tracks, macros, segments = {}, [], []
    units, section, layer = 1000, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[6]) / units, int(words[7]) / units)
            elif words[0] == "TRACKS" and words[1] == "Y":
                tracks[words[-2]] = (int(words[2]) / units, int(words[4]), int(words[6]) / units)
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "COMPONENTS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                macros.append((words[2], (x, y, x + width, y + height)))
            elif section == "NETS":
                if words[0] == "-":
                    layer = None
                tokens = re.findall(r"\+ ROUTED|NEW|[\w$\[\].\\/]+|\(|\)|\*", line)
                index, points = 0, []
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("+ ROUTED", "NEW"):
                        layer, points = tokens[index + 1], []
                        index += 2
                        continue
                    if token == "(" and layer and re.fullmatch(r"-?\d+|\*", tokens[index + 1]):
                        previous = points[-1] if points else (None, None)
                        x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1]) / units
                        y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2]) / units
                        if points and y == points[-1][1] and x != points[-1][0] and layer in HORIZONTAL:
                            segments.append((layer, min(x, points[-1][0]), max(x, points[-1][0]), y))
                        points.append((x, y))
                        index += 4
                        continue
                    index += 1
    return die, tracks, macros, segments


def free_tracks(layer, tracks, macros, x0, x1, y0, y1):
    """Track positions of a layer within y0..y1 that no SRAM covers between x0 and x1."""
    start, count, step = tracks[layer]
    result = []
    for number in range(count):
        y = start + number * step
        if y < y0 or y > y1:
            continue
        covered = any(master.startswith("RM_") and layer in BLOCKED_BY_SRAM and box[1] <= y <= box[3]
                      and box[0] < x1 and box[2] > x0 for master, box in macros)
        if not covered:
            result.append(y)
    return result


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of larch_bf")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--cut", action="append", type=float, default=[], help="x of a cut line, um")
    parser.add_argument("--map", help="PNG of the routed density of the horizontal layers over the strip")
    parser.add_argument("--tile", type=float, default=20.0)
    args = parser.parse_args()

    die, tracks, macros, segments = read_def(args.def_file, read_sizes(args.lef))
    partitions = [box for master, box in macros if not master.startswith("RM_")]
    if not partitions or not segments:
        sys.exit(f"no partitions or no routed segments in {args.def_file}")
    strip_top = min(box[1] for box in partitions)

    for cut in args.cut:
        print(f"cut x = {cut:.2f} um, strip y 0 to {strip_top:.2f} um")
        print(f"  {'layer':8} {'free tracks':>11} {'used':>6} {'use':>7}")
        for layer in HORIZONTAL:
            free = set(free_tracks(layer, tracks, macros, cut, cut, 0.0, strip_top))
            used = {round(y, 3) for name, x0, x1, y in segments if name == layer and x0 < cut < x1 and y <= strip_top}
            print(f"  {layer:8} {len(free):11d} {len(used):6d} {100.0 * len(used) / max(len(free), 1):6.1f}%")

    if args.map:
        columns = int(die[0] // args.tile) + 1
        rows = int(strip_top // args.tile) + 1
        length = defaultdict(float)
        for name, x0, x1, y in segments:
            if y > strip_top:
                continue
            row = int(y // args.tile)
            for column in range(int(x0 // args.tile), int(x1 // args.tile) + 1):
                left, right = column * args.tile, (column + 1) * args.tile
                length[column, row] += max(0.0, min(x1, right) - max(x0, left))
        scale = 8
        width, height = columns * scale, rows * scale
        pixels = bytearray([255] * (width * height * 3))
        for column in range(columns):
            for row in range(rows):
                left, bottom = column * args.tile, row * args.tile
                capacity = sum(len(free_tracks(layer, tracks, macros, left, left + args.tile, bottom,
                                               min(bottom + args.tile, strip_top) - 1e-6)) for layer in HORIZONTAL)
                share = length[column, row] / (capacity * args.tile) if capacity else 0.0
                colour = next(c for limit, c in BANDS if share <= limit)
                if any(master.startswith("RM_") and box[0] <= left + args.tile / 2 <= box[2]
                       and box[1] <= bottom + args.tile / 2 <= box[3] for master, box in macros):
                    colour = tuple((a + b) // 2 for a, b in zip(colour, MACRO))
                for y in range(scale):
                    for x in range(scale):
                        offset = (((rows - 1 - row) * scale + y) * width + column * scale + x) * 3
                        pixels[offset:offset + 3] = bytes(colour)
        write_png(args.map, width, height, pixels)
        print(f"{args.map}: {columns} x {rows} tiles of {args.tile:g} um; bands of track length used on "
              f"{', '.join(HORIZONTAL)}: 20, 40, 60, 75, 90% and over; SRAMs shaded")


if __name__ == "__main__":
    main()
