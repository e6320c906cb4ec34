#!/usr/bin/env python3
"""Pin map of an abstract, and its pin order against a reference abstract.

Reads the signal pins of a LEF abstract (the first port shape of each), puts
each on the edge that it is nearest to, and writes per edge the pins in
order (west to east on the north and south edges, south to north on the
west and east edges; pins at one place are ordered by layer), grouped into
runs of one bus or port name. With --reference, it compares each edge with
the reference abstract's: the pin sets, the order of the groups along the
edge and the order of the pins. A pin without a port shape, a LEF without a
size or no signal pin at all fails the run (exit 1); a difference is
reported, not judged.

    python3 scripts/pin_map.py views/b5/larch_bf.lef --reference views/larch_bf.lef
"""
import argparse
import itertools
import re
import sys

EDGES = ("N", "S", "W", "E")
EDGE_NAMES = {"N": "north", "S": "south", "W": "west", "E": "east"}


def read_abstract(path):
    with open(path) as channel:
        text = channel.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not macro or not size:
        sys.exit(f"pin_map: {path}: no MACRO or SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        shape = re.search(r"PORT\s+LAYER (\S+) ;\s+RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ;", body)
        if not shape:
            sys.exit(f"pin_map: {path}: pin {name} has no port shape that this script reads")
        layer = shape.group(1)
        x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        distance = {"S": cy, "N": height - cy, "W": cx, "E": width - cx}
        edge = min(distance, key=distance.get)
        place = cx if edge in "NS" else cy
        pins[name] = (edge, round(place, 3), layer)
    if not pins:
        sys.exit(f"pin_map: {path}: no signal pin")
    return macro.group(1), width, height, pins


def edge_order(pins, edge):
    names = [name for name in pins if pins[name][0] == edge]
    return sorted(names, key=lambda name: (pins[name][1], pins[name][2], name))


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def runs(order):
    return [(key, len(list(group))) for key, group in itertools.groupby(order, key=base_name)]


def family(pin):
    """The interface a pin belongs to: s_axil, m_axis, slot, scan, lane0 and so on."""
    parts = base_name(pin).split("_")
    return "_".join(parts[:2]) if parts[0] in ("s", "m") else parts[0]


def families(order):
    """Each interface in the order of its first pin along the edge."""
    seen = []
    for pin in order:
        if family(pin) not in seen:
            seen.append(family(pin))
    return seen


def group_sequence(order):
    """The port names in the order of their first pin along the edge."""
    seen = []
    for pin in order:
        if base_name(pin) not in seen:
            seen.append(base_name(pin))
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("lef", help="abstract whose pin map is written")
    parser.add_argument("--reference", help="abstract whose pin order is compared")
    args = parser.parse_args()

    macro, width, height, pins = read_abstract(args.lef)
    print(f"Pin map of {macro} ({args.lef}): {width:.2f} x {height:.2f} um, {len(pins)} signal pins")
    for edge in EDGES:
        order = edge_order(pins, edge)
        if not order:
            print(f"\n{EDGE_NAMES[edge]} edge: no pins")
            continue
        print(f"\n{EDGE_NAMES[edge]} edge: {len(order)} pins, {pins[order[0]][1]:.2f} to {pins[order[-1]][1]:.2f} um")
        place = 0
        for key, count in runs(order):
            first, last = order[place], order[place + count - 1]
            layers = sorted({pins[pin][2] for pin in order[place:place + count]})
            print(f"  {key:<18} {count:>3}  {pins[first][1]:>9.2f} to {pins[last][1]:>9.2f}  {' '.join(layers)}")
            place += count

    if not args.reference:
        return 0
    reference_macro, reference_width, reference_height, reference = read_abstract(args.reference)
    print(f"\nAgainst {reference_macro} ({args.reference}): {reference_width:.2f} x {reference_height:.2f} um,"
          f" {len(reference)} signal pins")
    only_here = sorted(set(pins) - set(reference))
    only_there = sorted(set(reference) - set(pins))
    print(f"  pins only here: {len(only_here)}{': ' + ' '.join(only_here[:20]) if only_here else ''}")
    print(f"  pins only in the reference: {len(only_there)}{': ' + ' '.join(only_there[:20]) if only_there else ''}")
    moved = sorted(pin for pin in set(pins) & set(reference) if pins[pin][0] != reference[pin][0])
    print(f"  pins on another edge: {len(moved)}{': ' + ' '.join(moved[:20]) if moved else ''}")
    for edge in EDGES:
        here = [pin for pin in edge_order(pins, edge) if pin in reference]
        there = [pin for pin in edge_order(reference, edge) if pin in pins]
        if not here and not there:
            continue
        groups_here, groups_there = group_sequence(here), group_sequence(there)
        pin_order = "same" if here == there else "differs"
        group_order = "same" if groups_here == groups_there else "differs"
        family_order = "same" if families(here) == families(there) else "differs"
        print(f"  {EDGE_NAMES[edge]} edge: pin order {pin_order}, order of first pins by port {group_order},"
              f" order of interfaces {family_order} ({' '.join(families(here))})")
        if here != there:
            first = next(index for index, (a, b) in enumerate(zip(here, there)) if a != b)
            print(f"    first difference at pin {first + 1}: {here[first]} here, {there[first]} in the reference")
            print(f"    runs here:          {' '.join(f'{key}x{count}' for key, count in runs(here))}")
            print(f"    runs in reference:  {' '.join(f'{key}x{count}' for key, count in runs(there))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
