#!/usr/bin/env python3
"""Spare groups of a routed top or partition: contents, spread, and other nets over them.

Fails when a group lacks a kind, or when a net without a pin in a group has
Metal1 or Metal2 over that group's spares or tie cells.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
import def_wires  # noqa: E402

KINDS = ["inv_0", "inv_1", "nand2", "nor2", "aoi22", "oai21", "mux2", "xor2", "buf", "diode"]
UPPER = ["tie_high", "tie_low", "flop"]
KEPT_LAYERS = ("Metal1", "Metal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition", action="store_true", help="the DEF is a partition: groups serve all its logic")
    args = parser.parse_args()

    text = open(args.def_path).read()
    vias = def_wires.read_vias(args.lef[0])
    vias.update(def_wires.read_def_vias(text))
    sizes = def_wires.macro_sizes(args.lef[1:])
    cells = def_wires.components(text)
    lines = []
    failures = []

    # GROUPS
    groups = {}
    for name, (master, x, y, orient) in cells.items():
        match = re.match(r"spare_(g\d+)_(\w+)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (master, x, y)
    if not groups:
        failures.append("no spare groups")
    kinds = {}
    area = 0.0
    for group, members in sorted(groups.items()):
        missing = [kind for kind in KINDS + UPPER if kind not in members]
        if missing:
            failures.append("%s lacks %s" % (group, " ".join(missing)))
        for kind, (master, x, y) in members.items():
            kinds[master] = kinds.get(master, 0) + 1
            width, height = sizes[master]
            area += width * height / 1e6

    cell_area = 0.0
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", master):
            width, height = sizes[master]
            cell_area += width * height / 1e6

    lines.append("# spare groups of %s" % args.def_path)
    lines.append("groups %d" % len(groups))
    for master in sorted(kinds):
        lines.append("kind %-20s %d" % (master, kinds[master]))
    lines.append("spare_cells %d" % sum(kinds.values()))
    lines.append("spare_um2 %.1f" % area)
    lines.append("cell_um2 %.1f" % cell_area)
    lines.append("spare_share_percent %.2f" % (100.0 * area / cell_area))

    # BOXES
    # The first row's spares, and the tie cells above them.
    boxes = {}
    for group, members in groups.items():
        for part in (KINDS, ["tie_high", "tie_low"]):
            rects = []
            for kind in part:
                if kind in members:
                    master, x, y = members[kind]
                    width, height = sizes[master]
                    rects.append((x, y, x + width, y + height))
            if rects:
                boxes.setdefault(group, []).append((min(r[0] for r in rects), min(r[1] for r in rects),
                                                    max(r[2] for r in rects), max(r[3] for r in rects)))

    # SPREAD
    # Largest distance from a logic cell of the strip below the partitions to
    # the centre of its nearest group.
    ceiling = min((y for name, (master, x, y, orient) in cells.items() if master == "larch_lane"), default=None)
    if args.partition:
        ceiling = math.inf
    elif ceiling is None:
        failures.append("no partition found")
        ceiling = 0
    centres = []
    for group, rects in boxes.items():
        x0 = min(r[0] for r in rects)
        y0 = min(r[1] for r in rects)
        x1 = max(r[2] for r in rects)
        y1 = max(r[3] for r in rects)
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    farthest = (0.0, None)
    for name, (master, x, y, orient) in cells.items():
        if not master.startswith("sg13g2_") or re.match(r"sg13g2_(fill|decap)", master) or name.startswith("spare_"):
            continue
        if y >= ceiling:
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        distance = min(math.hypot(cx - gx, cy - gy) for gx, gy in centres) / 1000.0
        if distance > farthest[0]:
            farthest = (distance, name)
    lines.append("farthest_logic_cell_um %.1f %s" % farthest)

    # OTHER NETS OVER THE GROUPS
    statements = def_wires.net_statements(text)
    crossings = {}
    for name, pins, rest in statements:
        own = {re.match(r"spare_(g\d+)_", inst).group(1) for inst, pin in pins if re.match(r"spare_(g\d+)_", inst)}
        for piece in def_wires.wiring(rest):
            for layer, rect in def_wires.shapes(piece, vias):
                if layer not in KEPT_LAYERS:
                    continue
                for group, rects in boxes.items():
                    if group in own:
                        continue
                    if any(def_wires.overlaps(rect, box) for box in rects):
                        crossings.setdefault(group, set()).add(name)
    for group in sorted(boxes):
        names = sorted(crossings.get(group, ()))
        lines.append("crossing %s %d %s" % (group, len(names), " ".join(names)))
        if names:
            failures.append("%s: %d other nets on Metal1/Metal2 over the group" % (group, len(names)))

    lines.append("result %s" % ("FAIL" if failures else "PASS"))
    lines.extend("failure " + failure for failure in failures)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
