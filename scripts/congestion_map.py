#!/usr/bin/env python3
"""Draws the global router's overflow per gcell of one or more tops' strips, with macros and partitions."""
# python3 scripts/congestion_map.py OUT.png LABEL=REPORT:DEF ...
# REPORT is a global_route_congestion.rpt, DEF the level's DEF for the outlines.
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402

GCELL = 7.2
SHOWN_UM = 330.0
ENTRY = re.compile(r"violation type: (\w+) congestion\n.*?congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\)", re.S)


def fail(text):
    sys.exit(f"congestion_map.py: {text}")


def overflow(path):
    text = open(path).read()
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip() and not re.match(r"violation type: |\s+(srcs|comment|bbox)\b", line):
            fail(f"{path}:{number}: unparsed line: {line[:60]}")
    entries = [(int(m.group(2)), float(m.group(3)), float(m.group(4))) for m in ENTRY.finditer(text)]
    if text.count("violation type") != len(entries):
        fail(f"{path}: {text.count('violation type')} entries, {len(entries)} parsed")
    return entries


def outlines(path, sizes):
    text = open(path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not unit or not die:
        fail(f"{path}: no units or die area")
    scale = float(unit.group(1))
    boxes = []
    for m in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        name, master, x, y, orient = m.groups()
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((name.split("/")[-1].replace("\\", ""), int(x) / scale, int(y) / scale, w, h))
    return int(die.group(3)) / scale, boxes


def macro_sizes():
    sizes = {"larch_lane": (724.80, 1243.62)}
    pattern = re.compile(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", re.S)
    import glob
    import os
    for lef in glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/missing"),
                                      "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")):
        for m in pattern.finditer(open(lef).read()):
            sizes[m.group(1)] = (float(m.group(2)), float(m.group(3)))
    if len(sizes) == 1:
        fail("no SRAM LEF found under $PDK_ROOT")
    # Another partition's outline, such as the 5-beam derivative's, from its abstract.
    partition_lef = os.environ.get("LARCH_PARTITION_LEF")
    if partition_lef:
        found = re.search(r"MACRO larch_lane\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(partition_lef).read(), re.S)
        if not found:
            fail(f"{partition_lef}: no larch_lane size")
        sizes["larch_lane"] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    if len(sys.argv) < 3:
        fail("usage: congestion_map.py OUT.png LABEL=REPORT:DEF ...")
    sizes = macro_sizes()
    tops = []
    for arg in sys.argv[2:]:
        label, _, files = arg.partition("=")
        report, _, def_file = files.partition(":")
        if not label or not report or not def_file:
            fail(f"bad argument {arg}")
        tops.append((label, overflow(report), *outlines(def_file, sizes)))
    fig, axes = plt.subplots(len(tops), 1, figsize=(18, 4.2 * len(tops)), squeeze=False)
    for ax, (label, entries, width, boxes) in zip(axes[:, 0], tops):
        nx, ny = int(np.ceil(width / GCELL)), int(np.ceil(SHOWN_UM / GCELL)) + 1
        grid = np.zeros((ny, nx))
        for tracks, x0, y0 in entries:
            if y0 < SHOWN_UM:
                grid[int(y0 / GCELL), int(x0 / GCELL)] += tracks
        image = ax.imshow(np.ma.masked_equal(grid, 0), origin="lower", extent=(0, nx * GCELL, 0, ny * GCELL),
                          cmap="hot_r", vmin=0, vmax=8, interpolation="nearest")
        for name, x, y, w, h in boxes:
            ax.add_patch(Rectangle((x, y), w, h, fill=False, ec="tab:blue", lw=1))
            ax.text(x + w / 2, min(y + h / 2, SHOWN_UM - 12), name, color="tab:blue", ha="center", va="center",
                    fontsize=7)
        ax.set_xlim(0, width)
        ax.set_ylim(0, SHOWN_UM)
        ax.set_aspect("equal")
        ax.set_title(f"{label}: overflow per {GCELL} um gcell, tracks over adjusted capacity, "
                     f"total {sum(e[0] for e in entries)}; y 0 to {SHOWN_UM:.0f} um")
        fig.colorbar(image, ax=ax, fraction=0.015, pad=0.01, label="tracks")
    plt.tight_layout()
    plt.savefig(sys.argv[1], dpi=90)


main()
