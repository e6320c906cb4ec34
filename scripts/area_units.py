#!/usr/bin/env python3
"""Split a partition's standard-cell area by unit and by kind, from its floorplan or final DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import KIT, Netlist, ParseError, read_def, read_lef  # noqa: E402


# KINDS
# Cells that layout inserts carry the name prefix of the step that made them.
INSERTED = [
    (r"clkbuf_|clkload|cts_", "clock tree"),
    (r"hold\d", "hold fixing"),
    (r"input\d|output\d", "port buffers"),
    (r"rebuffer|split\d|fanout\d|load_slew|max_cap|max_length|wire\d|place\d|gate_sizing|repair", "repair"),
    (r"ANTENNA", "antenna diodes"),
]
FILL = r"sg13g2_(fill|decap)_"
TAP = r"TAP_|PHY_|WELLTAP"
# Register groups whose input cone is arithmetic: multipliers, squarers and
# adders of the MACs and the AGC.
ARITHMETIC = r"\.(product_\w+|square_\w+|power|energy|sum_(re|im)|aligned_(re|im)|total_(re|im)|acc_\w+|partial_\w+|k\d)$"
# Register groups whose input cone selects among words: the operand and
# window registers.
SELECTION = r"\.(operand_\w+|x_re|x_im|x_exp|word\w*|weight\w*)$"


def scan_twin(master):
    return re.sub(r"^sg13g2_(dfrbpq?_\d)$", r"sg13g2_s\1", master)


def stem(name):
    """A register's group: its instance name without bit index and synthesis suffix."""
    base = re.sub(r"\$_.*$", "", name).replace("\\", "")
    return re.sub(r"(\[\d+\])+$", "", base)


def unit_of(name):
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", name.replace("\\", ""))
    if not parts:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 1:
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "(top)"


def classify(name, master):
    """Kind of one cell by its master and, for inserted cells, its name."""
    if re.match(FILL, master):
        return "fill"
    if re.match(TAP, name) or master == "sg13g2_tapcell" or "tap" in master:
        return "tap"
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if re.match(r"sg13g2_s?df", master):
        return "register"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gate"
    if re.match(r"sg13g2_tie", master):
        return "tie"
    if master == "sg13g2_antennanp":
        return "inserted:antenna diodes"
    for pattern, kind in INSERTED:
        if re.match(pattern, name):
            return "inserted:" + kind
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffer"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF (as synthesized) or final DEF of larch_lane")
    parser.add_argument("--scan-twins", action="store_true", help="count each plain flop as its scan twin (floorplan DEF)")
    parser.add_argument("--expect", type=float, help="total in um2 that the split must reproduce within 1 um2")
    parser.add_argument("--top", type=int, default=25, help="register groups listed")
    arguments = parser.parse_args()

    library = {"macros": {}, "sites": {}, "layers": [], "vias": {}}
    for path in [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]:
        read_lef(path, library)
    with open(arguments.def_file) as handle:
        text = handle.read()
    for sram in sorted(set(re.findall(r"\bRM_IHPSG13_\w+", text))):
        read_lef(f"{KIT}/sg13g2_sram/lef/{sram}.lef", library)
    design = read_def(arguments.def_file, library, placed=False)
    netlist = Netlist(design, library)

    def area(master):
        if arguments.scan_twins:
            master = scan_twin(master)
        if master not in library["macros"]:
            raise ParseError(f"no LEF for {master}")
        width, height = library["macros"][master]["size"]
        return width * height

    kinds = {name: classify(name, component["master"]) for name, component in design["components"].items()}
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component != "PIN" and library["macros"][design["components"][component]["master"]]["pins"].get(pin) == "INPUT":
                loads.setdefault(net, []).append(component)

    # CONES
    # A logic or synthesis buffer cell belongs to the register groups that its
    # outputs reach through other such cells, in equal shares.
    memo = {}

    def endpoints(name, depth=0):
        if name in memo:
            return memo[name]
        if depth > 400:
            raise ParseError(f"cone through {name} deeper than 400 cells")
        memo[name] = set()
        found = set()
        for pin, net in netlist.pins_of.get(name, {}).items():
            if library["macros"][design["components"][name]["master"]]["pins"].get(pin) != "OUTPUT":
                continue
            for load in loads.get(net, []):
                kind = kinds[load]
                if kind in ("logic", "buffer") or kind.startswith("inserted:repair"):
                    found |= endpoints(load, depth + 1)
                elif kind == "register":
                    found.add(stem(load))
                elif kind == "clock gate":
                    found.add(unit_of(load) + ".(clock gates)")
                elif kind == "macro":
                    found.add(load)
            if net in netlist.port_net.values():
                found.add("(output ports)")
        memo[name] = found
        return found

    sys.setrecursionlimit(20000)
    by_kind, by_unit, by_group, widths = {}, {}, {}, {}
    total = 0.0
    for name, component in design["components"].items():
        kind = kinds[name]
        if kind in ("fill", "tap", "macro"):
            continue
        cell_area = area(component["master"])
        total += cell_area
        if kind == "register":
            group = stem(name)
            widths[group] = widths.get(group, 0) + 1
            shares = {group: 1.0}
            label = "scan flops"
        elif kind in ("logic", "buffer"):
            reached = endpoints(name) or {"(unloaded)"}
            shares = {group: 1.0 / len(reached) for group in reached}
            label = None
        elif kind == "clock gate":
            shares = {unit_of(name) + ".(clock gates)": 1.0}
            label = "clock gates"
        elif kind == "tie":
            shares = {unit_of(name) + ".(ties)": 1.0}
            label = "tie cells"
        else:
            shares = {"(" + kind.split(":")[1] + ")": 1.0}
            label = "inserted: " + kind.split(":")[1]
        for group, share in shares.items():
            part = cell_area * share
            if label is None:
                if kind == "buffer":
                    this = "buffers and inverters of synthesis"
                elif re.search(ARITHMETIC, group):
                    this = "arithmetic logic"
                elif re.search(SELECTION, group):
                    this = "selection logic"
                else:
                    this = "other logic"
            else:
                this = label
            by_kind[this] = by_kind.get(this, 0.0) + part
            unit = unit_of(group) if not group.startswith("(") else group
            by_unit.setdefault(unit, {}).setdefault(this, 0.0)
            by_unit[unit][this] += part
            by_group[group] = by_group.get(group, 0.0) + part

    print(f"Cell area of {design['name']} in {arguments.def_file}" + (", flops as scan twins" if arguments.scan_twins else ""))
    print(f"total {total:,.0f} um2 (fill, decap, taps and macros aside)")
    print()
    print(f"{'kind':<40} {'um2':>10} {'share':>7}")
    for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"{kind:<40} {value:>10,.0f} {100 * value / total:>6.1f}%")
    print()
    columns = ["scan flops", "clock gates", "arithmetic logic", "selection logic", "other logic", "buffers and inverters of synthesis"]
    print(f"{'unit':<22} {'total':>9} " + " ".join(f"{c.split()[0][:10]:>10}" for c in columns) + f" {'rest':>9}")
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        rest = sum(v for k, v in parts.items() if k not in columns)
        print(f"{unit:<22} {sum(parts.values()):>9,.0f} " + " ".join(f"{parts.get(c, 0.0):>10,.0f}" for c in columns) + f" {rest:>9,.0f}")
    print()
    print(f"{'register group (with its input cone)':<52} {'flops':>6} {'um2':>9}")
    for group, value in sorted(by_group.items(), key=lambda item: -item[1])[:arguments.top]:
        print(f"{group:<52} {widths.get(group, 0):>6} {value:>9,.0f}")
    if arguments.expect is not None and abs(total - arguments.expect) > 1.0:
        print(f"FAIL: the split adds up to {total:,.1f} um2, not {arguments.expect:,.1f}")
        sys.exit(1)
    if arguments.expect is not None:
        print(f"PASS: the split adds up to {total:,.1f} um2, as expected ({arguments.expect:,.1f})")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, KeyError) as error:
        print(f"FAIL: could not run: {type(error).__name__}: {error}")
        sys.exit(1)
