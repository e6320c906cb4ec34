#!/usr/bin/env python3
"""ECO 2's edit of the spared base's netlist, mapped onto named spares.

STATUS[15:12] (the four lanes' aligned flags) is ORed into the standing D net
of each read-data register s_axil_rdata[12 + n]: an AOI22 of a spare group
takes (STATUS select, lane_aligned[n]) and (old D, tie-high), and an inverter
of the same group drives the register's D pin. The STATUS select and the
aligned flags are standing nets, found by their function. The revision byte
goes from 0x01 to 0x02 by moving two jumpers between the revision cells' tie
nets. Each bit takes, among the groups within reach of its register that still
have a free AOI22 and a free inverter, the one nearest to all the pins that
it reaches (register, select, flag); the script stops with an error when no
such group lies within reach.

Writes the edited netlist, the edit as JSON for the layout stage, and a
report of the endpoints, spares, distances and nets touched.
"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402

OLD_REVISION = 0x01
NEW_REVISION = 0x02
STATUS_WORD = 0x0002
WAIT_ACK = 3
LANES = 4
FIRST_BIT = 12


# NETLIST
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            direction = re.search(r'direction : "?(\w+)', pin.group(2))
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    """Module text split into header, instances (master, name, pins) and the rest."""
    text = open(path).read()
    instances = []
    for match in re.finditer(r"\n (sg13g2_\w+|RM_\w+|larch_lane) (\\\S+ |\S+) \((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        instances.append([master, name.strip(), pins, match.span()])
    return text, instances


def plain(name):
    return name.replace("\\", "").strip()


def def_name(name):
    name = plain(name)
    return re.sub(r"([\[\]])", r"\\\1", name)


# FUNCTIONS
def truth_tables(instances, liberty, variables):
    """Function of each net over the variables, as bit vectors; None where the
    cone reaches anything else."""
    count = len(variables)
    patterns = 1 << count
    full = (1 << patterns) - 1
    value = {}
    for index, net in enumerate(variables):
        block = ((1 << (1 << index)) - 1) << (1 << index)
        size = 1 << (index + 1)
        while size < patterns:
            block |= block << size
            size *= 2
        value[net] = block & full
    drivers = {}
    for master, name, pins, span in instances:
        cell = liberty.get(master)
        if not cell or re.match(r"sg13g2_(s?df|dl|slgcp|lgcp)", master):
            continue
        for pin, net in pins:
            if pin in cell and cell[pin][0] == "output" and cell[pin][1]:
                drivers[net] = (master, dict(pins), pin)
    memo = {}
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in value:
            return value[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        if net not in drivers:
            return None
        master, pins, output = drivers[net]
        arguments = {}
        for pin, (direction, function) in liberty[master].items():
            if direction == "input":
                if pin not in pins:
                    return None
                result = evaluate(pins[pin])
                if result is None:
                    return None
                arguments[pin] = result
        expression = liberty[master][output][1].replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"([A-Za-z_]\w*)", r"a['\1']", expression)
        expression = re.sub(r"(?<![\w'])1(?![\w'])", "full", expression)
        memo[net] = eval(expression, {}, {"a": arguments, "full": full}) & full
        return memo[net]

    return evaluate, full, patterns


def table(patterns, predicate):
    bits = 0
    for index in range(patterns):
        if predicate(index):
            bits |= 1 << index
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance from a register to its group (um)")
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    text, instances = read_netlist(args.netlist)
    by_name = {plain(name): (master, pins) for master, name, pins, span in instances}
    cells = def_wires.components(open(args.def_path).read())
    sizes = def_wires.macro_sizes(args.lef)

    def centre(instance):
        master, x, y, orient = cells[def_name(instance)]
        width, height = sizes[master]
        return (x + width / 2) / 1000.0, (y + height / 2) / 1000.0

    def pin_net(instance, pin):
        master, pins = by_name[instance]
        for name, net in pins:
            if name == pin:
                return net
        raise SystemExit("error: %s has no %s connection" % (instance, pin))

    def register(name):
        found = [instance for instance in by_name if instance.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit("error: %d registers named %s" % (len(found), name))
        return found[0]

    loads = {}
    for master, name, pins, span in instances:
        for pin, net in pins:
            loads.setdefault(net, []).append((plain(name), pin))

    # STANDING NETS
    # The STATUS select is (word == STATUS) and not WAIT_ACK, over the slave's
    # word and state registers; an aligned flag is its register's output or
    # any buffered copy of it.
    word = [pin_net(register("u_axil.word[%d]" % bit), "Q") for bit in range(14)]
    state = [pin_net(register("u_axil.state[%d]" % bit), "Q") for bit in range(3)]
    evaluate, full, patterns = truth_tables(instances, liberty, word + state)
    select = table(patterns, lambda index: (index & 0x3FFF) == STATUS_WORD and (index >> 14) != WAIT_ACK)
    select_nets = sorted(net for net in loads if evaluate(net) == select)
    if not select_nets:
        raise SystemExit("error: no standing net carries the STATUS select")

    aligned_nets = []
    for lane in range(LANES):
        flag = pin_net(register("u_lane_status.aligned[%d]" % lane), "Q")
        evaluate_flag, full_flag, _ = truth_tables(instances, liberty, [flag])
        aligned_nets.append(sorted(net for net in loads if evaluate_flag(net) == 0b10))

    def nearest_pin(nets, place, skip=()):
        best = None
        for net in nets:
            for instance, pin in loads[net]:
                if (instance, pin) in skip or def_name(instance) not in cells:
                    continue
                x, y = centre(instance)
                distance = math.hypot(x - place[0], y - place[1])
                if best is None or distance < best[0]:
                    best = (distance, net, instance, pin)
        return best

    # GROUPS
    groups = {}
    for name in by_name:
        match = re.match(r"spare_(g\d+)_(\w+)$", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name

    def free(instance, group):
        master, pins = by_name[instance]
        low = "spare_%s_low" % group
        outputs = [pin for pin, (direction, function) in liberty[master].items() if direction == "output"]
        connected = dict(pins)
        return all(connected.get(pin) == low for pin, (direction, function) in liberty[master].items()
                   if direction == "input") and not any(pin in connected for pin in outputs)

    edits = []
    new_nets = []
    touched = {}
    report = ["# ECO 2 on the spared base: edit of %s" % args.netlist, ""]

    def change(instance, pin, old, new):
        edits.append({"instance": instance, "pin": pin, "old": old, "new": new})
        for net, change_kind in ((old, "loses"), (new, "gains")):
            if net:
                touched.setdefault(net, []).append("%s %s/%s" % (change_kind, instance, pin))

    # STATUS BITS
    used = set()
    report.append("## STATUS[15:12]")
    report.append("bit register group distance_um aoi22 inverter select aligned")
    for lane in range(LANES):
        target = register("u_axil.s_axil_rdata[%d]" % (FIRST_BIT + lane))
        place = centre(target)
        choices = []
        for group, members in groups.items():
            inverters = [members[kind] for kind in ("inv_0", "inv_1") if kind in members
                         and members[kind] not in used and free(members[kind], group)]
            aoi = members.get("aoi22")
            if not aoi or aoi in used or not free(aoi, group) or not inverters:
                continue
            x, y = centre(aoi)
            distance = math.hypot(x - place[0], y - place[1])
            if distance > args.reach:
                continue
            # Among the groups in reach, the one nearest to all the pins that
            # the bit reaches: the register, the select and the flag.
            wire = distance + nearest_pin(select_nets, (x, y))[0] + nearest_pin(aligned_nets[lane], (x, y))[0]
            choices.append((wire, distance, group, aoi, inverters[0]))
        if not choices:
            raise SystemExit("error: no group with a free AOI22 and inverter within %.0f um of %s" % (args.reach, target))
        wire, distance, group, aoi, inverter = min(choices)
        if distance > args.reach:
            raise SystemExit("error: the nearest free AOI22 and inverter for %s, in %s, lie %.1f um away, beyond the reach of %.1f um"
                             % (target, group, distance, args.reach))
        used.update((aoi, inverter))
        low = "spare_%s_low" % group
        high = "spare_%s_high" % group
        old_d = pin_net(target, "D")
        select_pin = nearest_pin(select_nets, centre(aoi))
        aligned_pin = nearest_pin(aligned_nets[lane], centre(aoi))
        term = "eco2_status%d_n" % (FIRST_BIT + lane)
        d_net = "eco2_status%d_d" % (FIRST_BIT + lane)
        new_nets.extend([term, d_net])
        change(aoi, "A1", low, select_pin[1])
        change(aoi, "A2", low, aligned_pin[1])
        change(aoi, "B1", low, old_d)
        change(aoi, "B2", low, high)
        change(aoi, "Y", None, term)
        change(inverter, "A", low, term)
        change(inverter, "Y", None, d_net)
        change(target, "D", old_d, d_net)
        report.append("%d %s %s %.1f %s %s %s %s" % (FIRST_BIT + lane, target, group, distance, aoi, inverter,
                                                     select_pin[1], aligned_pin[1]))

    # REVISION JUMPERS
    report.append("")
    report.append("## Revision 0x%02X to 0x%02X" % (OLD_REVISION, NEW_REVISION))
    for bit in range(8):
        prefix = "u_registers.u_revision.g_bit[%d]." % bit
        instance = prefix + "u_cell"
        old_value = (OLD_REVISION >> bit) & 1
        new_value = (NEW_REVISION >> bit) & 1
        standing = pin_net(instance, "A")
        ties = {1: (prefix + "u_tie_high", "L_HI"), 0: (prefix + "u_tie_low", "L_LO")}
        if standing != pin_net(*ties[old_value]):
            raise SystemExit("error: %s is not on its 0x%02X tie net" % (instance, OLD_REVISION))
        if new_value != old_value:
            tie, pin = ties[new_value]
            master, pins = by_name[tie]
            target = dict(pins).get(pin)
            if target is None:
                target = "eco2_revision%d_%s" % (bit, "high" if new_value else "low")
                new_nets.append(target)
                change(tie, pin, None, target)
            change(instance, "A", standing, target)
            report.append("bit %d %s A %s -> %s (%s)" % (bit, instance, standing, target, tie))

    # EDITED NETLIST
    edited_pins = {}
    for edit in edits:
        edited_pins.setdefault(edit["instance"], {})[edit["pin"]] = edit["new"]
    pieces = []
    last = 0
    for master, name, pins, (start, end) in instances:
        if plain(name) not in edited_pins:
            continue
        changes = edited_pins[plain(name)]
        connected = dict(pins)
        connected.update(changes)
        body = ",\n    ".join(".%s(%s)" % (pin, net + " " if net.startswith("\\") else net) for pin, net in connected.items())
        pieces.append(text[last:start])
        pieces.append("\n %s %s (%s);" % (master, name, body))
        last = end
    pieces.append(text[last:])
    edited = "".join(pieces)
    declarations = "".join(" wire %s;\n" % net for net in new_nets)
    edited = re.sub(r"(\n wire )", "\n" + declarations.rstrip("\n").replace("\\", "\\\\") + r"\1", edited, count=1)
    with open(args.netlist_out, "w") as out:
        out.write(edited)

    # NETS TOUCHED
    report.append("")
    report.append("## Nets that gain or lose a pin")
    for net in sorted(touched):
        report.append("%s: %s" % (net, ", ".join(touched[net])))
    report.append("")
    report.append("changed_pins %d" % len(edits))
    report.append("nets_touched %d" % len(touched))
    report.append("cells_added 0")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    with open(args.edit, "w") as out:
        json.dump({"edits": edits, "new_nets": new_nets, "nets": sorted(touched)}, out, indent=1)
    print("\n".join(report))


if __name__ == "__main__":
    main()
