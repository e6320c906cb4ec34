#!/usr/bin/env python3
"""Split a sign-off power run's per-instance power by unit, register group and macro instance."""

import argparse
import json
import math
import os
import re
import shlex
import sys

import power_split
from power_split import ParseError, need


# NAMES

def stem(name):
    """A register's group: its name without bit index and synthesis suffix."""
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def scope(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def unit_of(path):
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", path)
    if not parts:
        return "(unnamed)"
    if parts[0].startswith("g_") and len(parts) > 1:
        return parts[0] + "." + parts[1]
    return parts[0]


CLOCK_UNIT = "clock tree"
PORT_UNIT = "(port buffers)"
SPARE_UNIT = "spare cells"
PORTS = "(output ports)"


def own_group(name, kind):
    """The group an instance belongs to by its own name, or None for a flat name."""
    if name.startswith("spare_"):
        return SPARE_UNIT
    if re.fullmatch(r"(input|output)\d+", name):
        return PORT_UNIT
    if "." not in name:
        return None
    if kind == "register":
        return stem(name)
    if kind in ("macro", "block"):
        return name
    return scope(name) + ".(cells)"


def group_unit(group):
    if group in (CLOCK_UNIT, PORT_UNIT, SPARE_UNIT, PORTS):
        return group
    return unit_of(group)


# ACTIVITY

def read_activity(path):
    """Toggle density per second and duty of every pin, as sign-off annotated them."""
    found = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line)
            if not match:
                raise ParseError(f"{path}:{number}: unparsed activity line")
            try:
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed number")
    if not found:
        raise ParseError(f"{path}: no activity")
    return found


# SIMULATION COUNTS

def read_counts(path):
    """COUNT and CHANGE lines of tools/power_counts.sh, keyed by path below the bench's dut."""
    counts, changes = {}, {}
    count_line = re.compile(r"COUNT (\S+) edges (\d+) events (\d+) from (\d+) ns to (\S+) ns$")
    change_line = re.compile(r"CHANGE (\S+) width (\d+) edges (\d+) changes (\d+) from (\d+) ns to (\S+) ns$")
    window = None
    passed = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith(("COUNT ", "CHANGE ")):
                continue
            match = count_line.match(line) or change_line.match(line)
            if not match:
                raise ParseError(f"{path}:{number}: unparsed count line")
            where = match.group(1)
            if ".dut." not in where:
                raise ParseError(f"{path}:{number}: counter outside the bench's dut")
            where = where.split(".dut.", 1)[1]
            this = (int(match.groups()[-2]), float(match.groups()[-1]))
            if window not in (None, this):
                raise ParseError(f"{path}:{number}: counters over different windows")
            window = this
            if line.startswith("COUNT "):
                counts[where] = (int(match.group(2)), int(match.group(3)))
            else:
                changes[where] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if not passed:
        raise ParseError(f"{path}: the bench run did not pass")
    if not counts:
        raise ParseError(f"{path}: no counts")
    return counts, changes, window


def access_energies(libraries):
    """Read and write energy (J) of each macro's port clock, from its Liberty's state-dependent power."""
    found = {}
    for library in libraries:
        text = open(need(library), errors="replace").read()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell or "memory" not in text:
            continue
        energies = {}
        for port in ("A", "B"):
            for kind, condition in (("read", rf"{port}_MEN\s*&\s*!{port}_WEN\s*&\s*{port}_REN"),
                                    ("write", rf"{port}_MEN\s*&\s*{port}_WEN\s*&\s*!{port}_REN")):
                match = re.search(r'when\s*:\s*"' + condition + r'"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*'
                                  r'values\s*\(\s*"?([0-9.eE+-]+)"?\s*\)', text)
                if match:
                    energies[(port, kind)] = float(match.group(1)) * 1e-12
        if energies:
            found[cell.group(1)] = energies
    return found


# PARTITION OUTPUT NETS

def pin_capacitances(libraries):
    """Input pin capacitance (pF) of every cell pin, and the nominal voltage."""
    found, volts = {}, None
    for library in libraries:
        text = re.sub(r"/\*.*?\*/", " ", open(need(library), errors="replace").read(), flags=re.S)
        if volts is None:
            match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
            volts = float(match.group(1)) if match else None
        depth, cell, pin = 0, None, None
        for token in power_split.LIBERTY_TOKEN.finditer(text):
            if token.group("group"):
                depth += 1
                name = token.group("group_args").strip().strip('"')
                if token.group("group") == "cell" and depth == 2:
                    cell = name
                elif token.group("group") == "pin" and cell is not None and depth in (3, 4):
                    pin = name
            elif token.group("close"):
                if depth in (3, 4):
                    pin = None
                if depth == 2:
                    cell = None
                depth -= 1
            elif token.group("key") == "capacitance" and cell and pin:
                try:
                    found[(cell, pin)] = float(token.group("value").strip('"'))
                except ValueError:
                    raise ParseError(f"{library}: unparsed capacitance of {cell}/{pin}")
    if volts is None:
        raise ParseError("no nom_voltage in the libraries")
    return found, volts


def spef_wire_caps(path, wanted):
    """Total wire capacitance (pF) of the wanted nets from a SPEF written with PIN_CAP NONE."""
    names, caps = {}, {}
    with open(need(path)) as handle:
        section = None
        for number, line in enumerate(handle, 1):
            if line.startswith("*DESIGN_FLOW") and "PIN_CAP NONE" not in line:
                raise ParseError(f"{path}:{number}: net totals include pin capacitance")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                if words:
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise ParseError(f"{path}:{number}: unparsed net header")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2])
    missing = wanted - set(caps)
    if missing:
        raise ParseError(f"{path}: no parasitics for {len(missing)} nets, e.g. {sorted(missing)[0]}")
    return caps


# CONES

def build_graph(instances, nets, cells):
    drivers, loads = {}, {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner is None:
                continue
            cell = cells.get(instances.get(owner, ""), None)
            if cell is None:
                continue
            if pin in cell["outputs"]:
                drivers.setdefault(owner, []).append(net)
    for net, members in nets.items():
        for owner, pin in members:
            cell = cells.get(instances.get(owner, ""), None) if owner else None
            if owner is None or cell is None or pin not in cell["outputs"]:
                loads.setdefault(net, []).append((owner, pin))
    return drivers, loads


def cone_shares(name, instances, cells, drivers, loads, endpoint, memo, active):
    """Shares of the endpoint groups that a combinational cell's outputs reach, weighted by load pin."""
    if name in memo:
        return memo[name]
    if name in active:
        return {}
    active.add(name)
    total = {}
    weight = 0
    for net in drivers.get(name, []):
        for owner, pin in loads.get(net, []):
            shares = endpoint(owner, pin)
            if shares is None:
                shares = cone_shares(owner, instances, cells, drivers, loads, endpoint, memo, active)
            if not shares:
                continue
            weight += 1
            for key, value in shares.items():
                total[key] = total.get(key, 0.0) + value
    active.discard(name)
    result = {key: value / weight for key, value in total.items()} if weight else {}
    memo[name] = result
    return result


# TABLES

def mw(watts):
    return f"{watts * 1e3:9.4f}"


def rule(widths):
    return "|" + "|".join("-" * (width + 2) for width in widths) + "|"


def row(values, widths):
    cells = []
    for value, width in zip(values, widths):
        text = str(value)
        numeric = re.fullmatch(r"[-+]?[0-9.]+", text) is not None
        cells.append(f" {text:>{width}} " if numeric else f" {text:<{width}} ")
    return "|" + "|".join(cells) + "|"


def table(header, rows, widths):
    print(row(header, widths))
    print(rule(widths))
    for values in rows:
        print(row(values, widths))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="the power step's folder (instances.tsv, power.tcl, mode.sdc)")
    parser.add_argument("netlist", help="the routed DEF that the power step read")
    parser.add_argument("--report", required=True, help="report.json whose power_mw the split must match")
    parser.add_argument("--activity", required=True, help="the activity that the power step annotated (activity.tcl)")
    parser.add_argument("--partition", nargs=2, metavar=("CELL", "REPORT"),
                        help="a hardened partition's cell and its own sign-off report.json")
    parser.add_argument("--counts", help="a log of tools/power_counts.sh on the run that gave the activity")
    parser.add_argument("--estimate", metavar="LOG", action="append", default=[],
                        help="a log of tools/power_counts.sh on another workload: estimate this level's power there")
    parser.add_argument("--estimate-instance", default="", metavar="PATH",
                        help="the level's instance in that workload's bench (u_lane0 in the top)")
    parser.add_argument("--group-floor", type=float, default=0.02, help="list register groups from this many mW")
    arguments = parser.parse_args()

    print("Generated by scripts/power_units.py: python3 " + " ".join(shlex.quote(word) for word in sys.argv))
    print()

    # INPUTS
    libraries = power_split.read_libraries(arguments.power_dir)
    cells = {}
    for library in libraries:
        power_split.read_liberty(library, cells)
    blocks = {}
    if arguments.partition:
        cell_name, report = arguments.partition
        blocks[cell_name] = json.load(open(need(report)))["figures"]["power_mw"] * 1e-3
    power_split.finish_cells(cells, blocks)
    roots = power_split.read_clocks(os.path.join(arguments.power_dir, "mode.sdc"))
    rows = power_split.read_instances(os.path.join(arguments.power_dir, "instances.tsv"))
    if not arguments.netlist.endswith(".def"):
        raise ParseError(f"{arguments.netlist}: a DEF is needed")
    instances, nets = power_split.read_def(arguments.netlist)
    roles, sinks = power_split.trace_clocks(roots, instances, nets, cells)
    classes = power_split.classify(rows, instances, cells, roles, sinks)
    activity = read_activity(arguments.activity)
    figures = json.load(open(need(arguments.report)))["figures"]

    def power(name):
        _, internal, switching, leakage = rows[name]
        return internal + switching + leakage

    def kind(name):
        return cells[instances[name]]["kind"]

    # GROUPS
    # Registers, macros and named cells belong to their own group; clock
    # buffers to the clock tree; flat logic to the groups whose inputs it
    # reaches, in proportion to the load pins; a clock gate with a flat name
    # to the registers it clocks.
    drivers, loads = build_graph(instances, nets, cells)
    clock_cells = {name for name, (role, _) in roles.items() if role in ("tree", "gated", "ungated")}

    def endpoint(owner, pin):
        if owner is None:
            return {PORTS: 1.0}
        if owner in clock_cells:
            return {CLOCK_UNIT: 1.0}
        mine = own_group(owner, kind(owner))
        if mine is None and kind(owner) == "clock_gate":
            return clocked_shares(owner) or {"(unassigned)": 1.0}
        if kind(owner) == "physical":
            return {}
        if mine is None and kind(owner) in ("register", "macro", "block"):
            return {owner: 1.0}
        return None if mine is None else {mine: 1.0}

    def clocked_shares(name):
        found = {}
        pending = [name]
        seen = set()
        while pending:
            current = pending.pop()
            for net in drivers.get(current, []):
                for owner, pin in loads.get(net, []):
                    if owner is None or owner in seen:
                        continue
                    seen.add(owner)
                    if owner in clock_cells or (kind(owner) == "clock_gate" and "." not in owner):
                        pending.append(owner)
                    elif kind(owner) in ("register", "macro", "clock_gate"):
                        group = own_group(owner, kind(owner)) or owner
                        found[group] = found.get(group, 0) + 1
        total = sum(found.values())
        return {key: value / total for key, value in found.items()} if total else {}

    memo, active = {}, set()
    shares = {}
    for name in rows:
        this = classes[name][0]
        if this in ("tree", "gated"):
            shares[name] = {CLOCK_UNIT: 1.0}
            continue
        mine = own_group(name, kind(name))
        if mine is not None:
            shares[name] = {mine: 1.0}
        elif this == "gate":
            shares[name] = clocked_shares(name) or {"(unassigned)": 1.0}
        elif this == "physical":
            shares[name] = {"(physical)": 1.0}
        elif this == "block":
            shares[name] = {name: 1.0}
        else:
            shares[name] = cone_shares(name, instances, cells, drivers, loads, endpoint, memo, active) \
                or {"(unassigned)": 1.0}

    columns = ("tree", "gate", "free", "gated_registers", "logic", "macro", "other")

    def column(name):
        this = classes[name][0]
        if this in ("tree", "gated"):
            return "tree"
        if this in ("gate", "free", "gated_registers", "logic", "macro"):
            return this
        return "other"

    units, groups = {}, {}
    for name, parts in shares.items():
        watts = power(name)
        place = column(name)
        for group, share in parts.items():
            entry = groups.setdefault(group, {key: 0.0 for key in columns} | {"cells": 0.0, "bits": 0})
            entry[place] += share * watts
            entry["cells"] += share
            if classes[name][0] in ("free", "gated_registers"):
                entry["bits"] += 1
            unit = group_unit(group)
            total = units.setdefault(unit, {key: 0.0 for key in columns} | {"cells": 0.0})
            total[place] += share * watts
            total["cells"] += share

    # CHECK
    partitions = 0.0
    for cell_name, watts in blocks.items():
        partitions += sum(1 for name in rows if instances[name] == cell_name) * watts
    own = sum(power(name) for name in rows)
    split_total = sum(sum(entry[key] for key in columns) for entry in units.values())
    signed = figures["power_mw"]
    if abs(split_total - own) > 1e-9 * max(own, 1e-9):
        raise ParseError(f"the unit split holds {split_total * 1e3:.6f} mW of the instances' {own * 1e3:.6f} mW")
    if abs(signed - (own + partitions) * 1e3) > 1e-6 * signed:
        raise ParseError(f"the split total {(own + partitions) * 1e3:.6f} mW does not match sign-off's "
                         f"power_mw {signed:.6f}")

    clocks = ", ".join(f"{name} {period:.3f} ns" for _, (name, period) in roots.items())
    print(f"power run   {arguments.power_dir} (typical, on the annotated activity)")
    print(f"netlist     {arguments.netlist}")
    print(f"clocks      {clocks}")
    print(f"workload    {figures['workload_ns']:.1f} ns")
    print(f"sign-off power_mw {signed:.6f}, split total {(own + partitions) * 1e3:.6f}"
          + (f" (own cells {own * 1e3:.4f}, partitions {partitions * 1e3:.4f})" if blocks else ""))
    print()

    # UNITS
    print("Power by unit (mW). Flat logic is shared among the groups whose inputs it drives; clock buffers")
    print("before and after the gates form the clock tree; a clock gate counts with the registers it clocks.")
    print()
    widths = [26, 8, 9, 9, 9, 9, 9, 9, 9, 9, 6]
    header = ["unit", "cells", "clock", "gates", "free reg", "gated reg", "logic", "macros", "other", "total", "%"]
    order = sorted(units, key=lambda unit: -sum(units[unit][key] for key in columns))
    listed = []
    for unit in order:
        entry = units[unit]
        total = sum(entry[key] for key in columns)
        if unit == "(physical)" and total < 1e-6:
            continue
        listed.append([unit, f"{entry['cells']:.0f}"] + [mw(entry[key]).strip() for key in columns]
                      + [mw(total).strip(), f"{100 * total / own:.1f}"])
    listed.append(["total", f"{sum(entry['cells'] for entry in units.values()):.0f}"]
                  + [mw(sum(entry[key] for entry in units.values())).strip() for key in columns]
                  + [mw(own).strip(), "100.0"])
    table(header, listed, widths)

    # MACROS
    energies = access_energies(libraries)
    counts, changes, window = read_counts(arguments.counts) if arguments.counts else ({}, {}, None)
    macros = sorted(name for name in rows if classes[name][0] == "macro")
    print("Macro instances (mW, sign-off)")
    print()
    table(["instance", "macro", "internal", "switching", "leakage", "total"],
          [[name, instances[name], mw(rows[name][1]).strip(), mw(rows[name][2]).strip(), mw(rows[name][3]).strip(),
            mw(power(name)).strip()] for name in macros], [52, 32, 9, 9, 9, 9])

    print("Enables at the macro pins (sign-off's activity: duty, and the port clock's rising edges a microsecond)")
    print()
    listed = []
    for name in macros:
        for port in ("A", "B"):
            if f"{name}.{port}_CLK" not in activity:
                continue
            clock = activity[f"{name}.{port}_CLK"][0] / 2 * 1e-6
            duty = {pin: activity.get(f"{name}.{port}_{pin}", (math.nan, math.nan))[1] for pin in ("MEN", "WEN", "REN")}
            listed.append([name, port, f"{clock:.2f}", f"{duty['MEN']:.4f}", f"{duty['WEN']:.4f}", f"{duty['REN']:.4f}"])
    table(["instance", "port", "edges/us", "MEN", "WEN", "REN"], listed, [52, 4, 8, 7, 7, 7])

    if counts:
        start, end = window
        span = (end - start) * 1e-9
        edges, instants = releases(counts, arguments.counts)
        print(f"Accesses counted in the simulation ({arguments.counts}, {start} to {end:.1f} ns): "
              f"{instants} releases, {instants / span * 1e-6:.3f} instants a microsecond, "
              f"core_clk {edges} rising edges ({edges * roots_period(roots, 'core_clk') * 1e-9 / span * 100:.1f}% of the span)")
        print("Energy at the Liberty's figures for a read and a write (typical; none with the macro disabled).")
        print()
        listed = []
        for name in macros:
            (read_edges, reads), (write_edges, writes) = macro_counts(counts, name, arguments.counts)
            read_energy, write_energy = macro_energies(energies, instances[name])
            energy = (reads * read_energy + writes * write_energy) / span
            listed.append([name, f"{reads}", f"{reads / instants:.3f}", f"{100 * reads / read_edges:.1f}",
                           f"{writes}", f"{writes / instants:.3f}", f"{100 * writes / write_edges:.1f}",
                           f"{read_energy * 1e12:.3f}", f"{write_energy * 1e12:.3f}", mw(energy).strip(),
                           mw(power(name)).strip()])
        table(["instance", "reads", "/instant", "% edges", "writes", "/instant", "% edges", "pJ read", "pJ write",
               "by count", "sign-off"], listed, [52, 6, 8, 7, 6, 8, 7, 7, 8, 8, 8])
        held_report(counts, changes, instants)

    # CLOCK NETWORK
    print("Clock network (mW)")
    print()
    listed = []
    for _, (clock, _) in roots.items():
        for label, wanted in (("tree before the gates", "tree"), ("clock gates", "gate"), ("tree after the gates", "gated")):
            chosen = [name for name in rows if classes[name] == (wanted, clock)]
            if not chosen:
                continue
            kinds = {}
            for name in chosen:
                kinds[instances[name]] = kinds.get(instances[name], 0) + 1
            mix = ", ".join(f"{count} {cell.replace('sg13g2_', '')}" for cell, count in sorted(kinds.items()))
            listed.append([f"{clock} {label}", f"{len(chosen)}", mw(sum(power(name) for name in chosen)).strip(), mix])
    table(["part", "cells", "mW", "cells by kind"], listed, [32, 5, 8, 70])

    after = {}
    for name in rows:
        if classes[name][0] == "gated":
            for group, share in clocked_shares(name).items():
                unit = group_unit(group)
                after[unit] = after.get(unit, 0.0) + share * power(name)
    if after:
        print("Tree after the gates by the unit of its registers (mW): "
              + ", ".join(f"{unit} {watts * 1e3:.4f}" for unit, watts in sorted(after.items(), key=lambda item: -item[1])))
        print()

    # PARTITION OUTPUTS
    # Sign-off gives a partition instance its own run's power, and the net
    # that its output drives in the top belongs to that instance, so the
    # wire's switching is counted in neither run; the partition's own run
    # loads each output with its SDC's pin load alone.
    if blocks:
        driven = {}
        for net, members in nets.items():
            for owner, pin in members:
                outputs = cells[instances[owner]]["outputs"] if owner is not None else ()
                if owner is not None and kind(owner) == "block" and re.sub(r"\[\d+\]$", "", pin) in outputs:
                    driven[net] = (owner, pin)
        if not driven:
            raise ParseError("no net is driven by a partition output")
        capacitances, volts = pin_capacitances(libraries)
        spef = re.search(r'set ::so::spef "([^"]+)"', open(need(os.path.join(arguments.power_dir, "power.tcl"))).read())
        if not spef:
            raise ParseError("power.tcl names no parasitics")
        # An unused output's net has no wire, so no parasitics either.
        wires = spef_wire_caps(spef.group(1), {net for net in driven if len(nets[net]) > 1})
        toggles = wire_total = pin_total = watts = 0.0
        unknown = 0
        for net, (owner, pin) in driven.items():
            density = activity.get(f"{owner}.{pin}")
            if density is None:
                raise ParseError(f"no activity at {owner}.{pin}")
            load = 0.0
            for other, other_pin in nets[net]:
                if other is None or (other, other_pin) == (owner, pin):
                    continue
                found = capacitances.get((instances[other], other_pin))
                if found is None:
                    unknown += 1
                    continue
                load += found
            toggles += density[0]
            wire = wires.get(net, 0.0)
            wire_total += wire
            pin_total += load
            watts += 0.5 * (wire + load) * 1e-12 * volts * volts * density[0]
        print(f"Nets driven by partition outputs: {len(driven)} nets, {toggles * 1e-9:.3f} G toggles a second, "
              f"wire {wire_total:.3f} pF and load pins {pin_total:.3f} pF"
              + (f" ({unknown} load pins without a capacitance)" if unknown else "")
              + f"; their switching at {volts} V is {watts * 1e3:.4f} mW, counted in neither sign-off run")
        print()

    # REGISTER GROUPS
    # A register takes a new value at an edge exactly when its Q toggles, so
    # Q's toggles over the clock pin's rising edges is the fraction of
    # cycles with D unlike Q. The group's own fraction (any bit new) lies
    # between its busiest bit and the sum of its bits; the simulation
    # counters give it exactly for the groups they watch.
    # A register's internal power is fitted as a share per clock edge and a
    # share per new value, over every register of the level; the first share
    # is what a clock gate saves in each held cycle.
    def register_activity(name):
        cell = cells[instances[name]]
        clock_pins = sorted(cell["clocks"])
        outputs = sorted(cell["outputs"], key=lambda pin: pin != "Q")
        if len(clock_pins) != 1 or not outputs:
            raise ParseError(f"{name}: {instances[name]} has no single clock pin and output")
        clock_pin = activity.get(f"{name}.{clock_pins[0]}")
        q_pin = activity.get(f"{name}.{outputs[0]}")
        if clock_pin is None or q_pin is None:
            raise ParseError(f"no activity at {name}.{clock_pins[0]} or {name}.{outputs[0]}")
        return clock_pin, q_pin

    samples = []
    for name in rows:
        if classes[name][0] not in ("free", "gated_registers"):
            continue
        clock_pin, q_pin = register_activity(name)
        samples.append((clock_pin[0] / 2, q_pin[0], rows[name][1], rows[name][2]))
    if len(samples) < 2:
        raise ParseError("too few registers to fit their power")
    sum_rr = sum(r * r for r, q, _, _ in samples)
    sum_rq = sum(r * q for r, q, _, _ in samples)
    sum_qq = sum(q * q for r, q, _, _ in samples)
    sum_ry = sum(r * y for r, q, y, _ in samples)
    sum_qy = sum(q * y for r, q, y, _ in samples)
    determinant = sum_rr * sum_qq - sum_rq * sum_rq
    if abs(determinant) < 1e-30 * max(sum_rr * sum_qq, 1e-300):
        raise ParseError("register power cannot be fitted: clock and data activity are not independent")
    per_edge = (sum_ry * sum_qq - sum_qy * sum_rq) / determinant
    per_value = (sum_qy * sum_rr - sum_ry * sum_rq) / determinant
    switching = sum(q * w for r, q, _, w in samples) / sum_qq if sum_qq else 0.0
    error = math.sqrt(sum((y - per_edge * r - per_value * q) ** 2 for r, q, y, _ in samples) / len(samples))
    mean = sum(y for _, _, y, _ in samples) / len(samples)
    print(f"Register power model, fitted over {len(samples)} registers: {per_edge * 1e15:.1f} fJ internal a clock edge, "
          f"{per_value * 1e15:.1f} fJ internal and {switching * 1e15:.1f} fJ switching a new value "
          f"(rms error {error * 1e6:.2f} uW against a mean of {mean * 1e6:.2f} uW internal)")
    print()

    free = {}
    for name in rows:
        this, clock = classes[name]
        if this != "free":
            continue
        clock_pin, q_pin = register_activity(name)
        entry = free.setdefault((clock, stem(name)), {"bits": 0, "watts": 0.0, "clock": 0.0, "rates": []})
        entry["bits"] += 1
        entry["watts"] += power(name)
        entry["clock"] += per_edge * clock_pin[0] / 2
        entry["rates"].append(q_pin[0] / (clock_pin[0] / 2) if clock_pin[0] else 0.0)
    print("Free-running registers by group: new value in % of clock edges (sign-off's activity)")
    print()
    listed = []
    totals = {}
    for (clock, group), entry in sorted(free.items()):
        rates = entry["rates"]
        listed.append([clock, group, f"{entry['bits']}", mw(entry["watts"]).strip(), mw(entry["clock"]).strip(),
                       f"{100 * sum(rates) / len(rates):.1f}", f"{100 * max(rates):.1f}", f"{100 * (1 - max(rates)):.1f}"])
        total = totals.setdefault(clock, [0, 0.0, 0.0])
        total[0] += entry["bits"]
        total[1] += entry["watts"]
        total[2] += entry["clock"]
    table(["clock", "group", "bits", "mW", "clock mW", "mean bit", "busiest", "held at most"], listed,
          [8, 48, 4, 8, 8, 8, 7, 12])
    for clock, (bits, watts, clock_part) in totals.items():
        print(f"{clock}: {bits} free-running registers, {watts * 1e3:.4f} mW, of which {clock_part * 1e3:.4f} mW "
              f"by the fitted share a clock edge")
    print()

    if changes:
        print("Register groups watched in the simulation: edges at which any bit took a new value")
        print()
        listed = []
        for where, (width, edges, changed) in sorted(changes.items()):
            listed.append([where, f"{width}", f"{edges}", f"{changed}", f"{100 * changed / edges:.2f}",
                           f"{100 * (1 - changed / edges):.2f}"])
        table(["counter", "bits", "edges", "new", "% new", "% held"], listed, [58, 4, 6, 6, 6, 6])
        valid = sorted((where, value) for where, value in counts.items() if "_valid" in where)
        if valid:
            print("Stage valid flags (edges high of all edges): "
                  + ", ".join(f"{where} {100 * events / edges:.2f}%" for where, (edges, events) in valid))
            print()

    # ESTIMATE
    # The project's method of scaling each class by the rate that drives
    # it: clock edges for the ungated trees, the gates and the clock share
    # of free-running registers; releases for the rest of the core side;
    # lane words for the lane side's data; counted accesses for each SRAM.
    if arguments.estimate and not counts:
        raise ParseError("--estimate needs --counts of the run that gave this power")
    for estimate in arguments.estimate:
        other, _, other_window = read_counts(estimate)
        prefix = arguments.estimate_instance + "." if arguments.estimate_instance else ""
        span = (window[1] - window[0]) * 1e-9
        other_span = (other_window[1] - other_window[0]) * 1e-9
        edges, instants = releases(counts, arguments.counts)
        other_edges, other_instants = releases(other, estimate, prefix)
        buffers = [name for name in macros if energies.get(instances[name], {}).get(("B", "read"))]
        if len(buffers) != 1:
            raise ParseError("expected one two-port buffer, whose writes give the lane words")
        (_, _), (lane_edges, words) = macro_counts(counts, buffers[0], arguments.counts)
        (_, _), (other_lane_edges, other_words) = macro_counts(other, buffers[0], estimate, prefix)
        rate = {
            "core edges": (edges / span, other_edges / other_span),
            "releases": (instants / span, other_instants / other_span),
            "lane edges": (lane_edges / span, other_lane_edges / other_span),
            "lane words": (words / span, other_words / other_span),
        }
        core = roots_clock(roots, "core_clk")
        parts = {}

        def add(label, basis, watts):
            entry = parts.setdefault(label, [basis, 0.0])
            entry[1] += watts

        for name in rows:
            this, clock = classes[name]
            internal, switching, leakage = rows[name][1:]
            dynamic = internal + switching
            add("leakage", None, leakage)
            side = "core" if clock == core else "lane"
            if this in ("tree", "gate"):
                add(f"{clock} tree before the gates and gates", f"{side} edges", dynamic)
            elif this == "gated":
                add(f"{clock} tree after the gates", "releases" if side == "core" else "lane words", dynamic)
            elif this == "free":
                clock_pin, _ = register_activity(name)
                share = min(per_edge * clock_pin[0] / 2, internal)
                add(f"{clock} free-running registers, clock share", f"{side} edges", share)
                add(f"{clock} free-running registers, data share", "releases" if side == "core" else "lane words",
                    dynamic - share)
            elif this == "gated_registers":
                add(f"{clock} gated registers", "releases" if side == "core" else "lane words", dynamic)
            elif this == "macro":
                continue
            else:
                add("logic", "releases", dynamic)
        print(f"Estimate of this level under {estimate}"
              + (f" (instance {arguments.estimate_instance})" if prefix else "")
              + f", {other_window[0]} to {other_window[1]:.1f} ns")
        print()
        print("Rates (a microsecond): " + ", ".join(
            f"{basis} {mine * 1e-6:.3f} here, {theirs * 1e-6:.3f} there" for basis, (mine, theirs) in rate.items()))
        print()
        listed = []
        total = [0.0, 0.0]
        for label, (basis, watts) in parts.items():
            factor = 1.0 if basis is None else rate[basis][1] / rate[basis][0]
            listed.append([label, basis or "none", f"{factor:.4f}", mw(watts).strip(), mw(watts * factor).strip()])
            total[0] += watts
            total[1] += watts * factor
        by_count = [0.0, 0.0]
        scaled_macros = 0.0
        for name in macros:
            (_, reads), (_, writes) = macro_counts(counts, name, arguments.counts)
            (_, other_reads), (_, other_writes) = macro_counts(other, name, estimate, prefix)
            read_energy, write_energy = macro_energies(energies, instances[name])
            mine = (reads * read_energy + writes * write_energy) / span
            theirs = (other_reads * read_energy + other_writes * write_energy) / other_span
            dynamic = rows[name][1] + rows[name][2]
            listed.append([name, "accesses", f"{theirs / mine:.4f}", mw(dynamic).strip(), mw(dynamic * theirs / mine).strip()])
            total[0] += dynamic
            total[1] += dynamic * theirs / mine
            scaled_macros += dynamic * theirs / mine
            by_count[0] += mine
            by_count[1] += theirs
        listed.append(["total", "", "", mw(total[0]).strip(), mw(total[1]).strip()])
        table(["part", "scaled by", "factor", "here mW", "there mW"], listed, [52, 10, 7, 9, 9])
        print(f"estimate {total[1] * 1e3:.2f} mW against {total[0] * 1e3:.4f} mW here; with every SRAM at its counted "
              f"accesses instead ({by_count[0] * 1e3:.4f} mW here, {by_count[1] * 1e3:.4f} mW there): "
              f"{(total[0] - sum(rows[n][1] + rows[n][2] for n in macros) + by_count[0]) * 1e3:.2f} mW here, "
              f"{(total[1] - scaled_macros + by_count[1]) * 1e3:.2f} mW there")
        print()

    # GROUPS WITH THEIR LOGIC
    print(f"Groups from {arguments.group_floor} mW, with the logic that feeds them (mW)")
    print()
    listed = []
    for group, entry in sorted(groups.items(), key=lambda item: (group_unit(item[0]), -sum(item[1][key] for key in columns))):
        total = sum(entry[key] for key in columns)
        if total * 1e3 < arguments.group_floor:
            continue
        listed.append([group_unit(group), group, f"{entry['bits']}", f"{entry['cells']:.0f}",
                       mw(entry["free"] + entry["gated_registers"]).strip(), mw(entry["gate"]).strip(),
                       mw(entry["logic"]).strip(), mw(entry["macro"]).strip(), mw(total).strip()])
    table(["unit", "group", "bits", "cells", "registers", "gates", "logic", "macro", "total"], listed,
          [20, 52, 4, 6, 9, 7, 8, 8, 8])


def held_report(counts, changes, instants):
    """Fills and held-word captures and updates of MACs with weight hold registers, where counted."""
    macs = sorted(where[:-len(".u_count_fill")] for where in counts if where.endswith(".u_count_fill"))
    if not macs:
        return
    print("Fills and held words counted in the simulation (MACs with weight hold registers): fills started,")
    print("bank reads of fills, held-word captures, writes copied into a held word, register reads, and edges")
    print("at which any held word took a new value")
    print()
    listed = []
    for mac in macs:
        found = []
        for name in ("u_count_fill", "u_count_fill_read", "u_count_capture", "u_count_update", "u_count_register_read"):
            if f"{mac}.{name}" not in counts:
                raise ParseError(f"no {name} counter in {mac}")
            found.append(counts[f"{mac}.{name}"][1])
        if f"{mac}.u_change_held" not in changes:
            raise ParseError(f"no u_change_held counter in {mac}")
        held = changes[f"{mac}.u_change_held"][2]
        listed.append([mac] + [f"{value}" for value in found] + [f"{held}", f"{found[1] / instants:.4f}"])
    table(["MAC", "fills", "fill reads", "captures", "updates", "register reads", "held new", "fill reads/instant"],
          listed, [30, 5, 10, 8, 7, 14, 8, 18])


def releases(counts, path, prefix=""):
    """Core clock edges and releases, from the release counter (every partition releases alike)."""
    found = {value for where, value in counts.items()
             if where.startswith(prefix) and where.endswith("u_sequencer.u_count_go")}
    if len(found) != 1:
        raise ParseError(f"{path}: expected one release count{' under ' + prefix if prefix else ''}, found {sorted(found)}")
    return found.pop()


def macro_counts(counts, name, path, prefix=""):
    """Reads and writes of a macro instance, from the counters bound into its nearest wrapper."""
    wrapper = scope(name)
    while wrapper:
        read = counts.get(f"{prefix}{wrapper}.u_count_read")
        write = counts.get(f"{prefix}{wrapper}.u_count_write")
        if read and write:
            return read, write
        wrapper = scope(wrapper)
    raise ParseError(f"{path}: no counts for {prefix}{name}")


def macro_energies(energies, cell):
    macro = energies.get(cell)
    if macro is None or ("A", "write") not in macro:
        raise ParseError(f"no read or write energy for {cell} in its Liberty")
    return macro.get(("B", "read")) or macro[("A", "read")], macro[("A", "write")]


def roots_clock(roots, name):
    for clock, _ in roots.values():
        if clock == name:
            return clock
    raise ParseError(f"no clock {name} in mode.sdc")


def roots_period(roots, clock):
    for name, period in roots.values():
        if name == clock:
            return period
    raise ParseError(f"no clock {clock} in mode.sdc")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"power_units.py: error: {error}", file=sys.stderr)
        sys.exit(1)
