#!/usr/bin/env python3
"""Split a sign-off power run's per-instance power into clock network, registers, logic, macros, physical cells and leakage."""

import argparse
import json
import os
import re
import sys


class ParseError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise ParseError(f"{path}: missing")
    return path


# LIBERTY

LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*[^;\n{}\s])[ \t]*;?'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;'
    r'|(?P<close>\})')


def read_liberty(path, cells):
    with open(need(path), errors="replace") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    stack = []
    cell = pin = None
    position = 0
    for token in LIBERTY_TOKEN.finditer(text):
        gap = text[position:token.start()]
        if gap.strip(" \t\r\n\\"):
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: unparsed text {gap.strip()[:40]!r}")
        position = token.end()
        if token.group("group"):
            kind = token.group("group")
            name = token.group("group_args").strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"kind": "logic", "inputs": set(), "outputs": set(), "clocks": set()})
            elif cell is None:
                continue
            elif kind in ("pin", "bus") and len(stack) == 3:
                pin = name
            elif kind in ("ff", "latch", "statetable") and cell["kind"] == "logic":
                cell["kind"] = "register"
            elif kind == "memory":
                cell["kind"] = "macro"
        elif token.group("close"):
            if not stack:
                raise ParseError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif token.group("key") and cell is not None:
            key, value = token.group("key"), token.group("value").strip().strip('"')
            if key == "clock_gating_integrated_cell":
                cell["kind"] = "clock_gate"
            elif pin is None or len(stack) > 4:
                continue
            elif key == "direction" and value == "output":
                cell["outputs"].add(pin)
            elif key == "direction" and value in ("input", "inout"):
                cell["inputs"].add(pin)
            elif key == "clock" and value == "true":
                cell["clocks"].add(pin)
    if text[position:].strip() or stack:
        raise ParseError(f"{path}: unbalanced braces or trailing text")


def finish_cells(cells, blocks=()):
    # A cell with no output (decap, fill, antenna diode) only leaks. A
    # hardened partition's timing view is a block, whose power its own
    # sign-off gives.
    for name, cell in cells.items():
        if cell["kind"] == "logic" and not cell["outputs"]:
            cell["kind"] = "physical"
        if name in blocks:
            cell["kind"] = "block"


# NETLIST

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    instances, nets = {}, {}
    section = None
    statement = []
    skipping = False

    def finish(number):
        if statement and statement[-1] == ";":
            statement.pop()
        if section == "COMPONENTS":
            if len(statement) < 3:
                raise ParseError(f"{path}:{number}: unparsed component")
            instances[unescape(statement[1])] = statement[2]
            return
        name, pins = unescape(statement[1]), statement[2:]
        if len(pins) % 4:
            raise ParseError(f"{path}:{number}: unparsed connections of net {name}")
        members = []
        for index in range(0, len(pins), 4):
            opening, owner, pin, closing = pins[index:index + 4]
            if opening != "(" or closing != ")":
                raise ParseError(f"{path}:{number}: unparsed connection in net {name}")
            members.append((None if owner == "PIN" else unescape(owner), unescape(pin)))
        nets[name] = members

    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                continue
            ends = words[-1] == ";"
            if skipping:
                skipping = not ends
                continue
            if words[0] == "END":
                if words[1:] != [section] or statement:
                    raise ParseError(f"{path}:{number}: unexpected {line.strip()}")
                section = None
                continue
            if not statement and words[0] != "-":
                raise ParseError(f"{path}:{number}: unparsed line in {section}: {line.strip()}")

            # Connections come first in a net; its options and wires are not needed.
            if section == "NETS" and "+" in words:
                statement.extend(words[:words.index("+")])
                finish(number)
                statement = []
                skipping = not ends
                continue
            statement.extend(words)
            if ends:
                finish(number)
                statement = []
    if section is not None or statement:
        raise ParseError(f"{path}: {section} not closed")
    if not instances or not nets:
        raise ParseError(f"{path}: no COMPONENTS or NETS")
    return instances, nets


def verilog_statements(path):
    with open(need(path)) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    statement = []
    for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[^\s\w]", text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise ParseError(f"{path}: text after the last statement")


def split_commas(tokens):
    group = []
    for token in tokens:
        if token == ",":
            yield group
            group = []
        else:
            group.append(token)
    yield group


def read_verilog(path):
    instances, nets, aliases = {}, {}, {}
    for statement in verilog_statements(path):
        head = statement[0] if statement else ""
        if head in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if head == "assign":
            if "=" not in statement:
                raise ParseError(f"{path}: unparsed assign {' '.join(statement)}")
            split = statement.index("=")
            left, right = "".join(statement[1:split]), "".join(statement[split + 1:])
            aliases[unescape(left)] = unescape(right)
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise ParseError(f"{path}: unparsed statement {' '.join(statement[:8])}")
        cell, name = statement[0], unescape(statement[1])
        instances[name] = cell
        body = statement[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ParseError(f"{path}: unparsed connection of {name}")
            pin = body[index + 1]
            close = body.index(")", index + 3)
            inside = body[index + 3:close]
            if inside and inside[0] == "{":
                if inside[-1] != "}":
                    raise ParseError(f"{path}: unparsed concatenation on {name}.{pin}")
                bits = [unescape("".join(group)) for group in split_commas(inside[1:-1])]
                for position, net in enumerate(bits):
                    if net and not re.match(r"\d+'[bhdo]", net):
                        nets.setdefault(net, []).append((name, f"{pin}[{len(bits) - 1 - position}]"))
            elif inside:
                nets.setdefault(unescape("".join(inside)), []).append((name, pin))
            index = close + 1
    # An assign joins two names of one net.
    for left, right in aliases.items():
        nets.setdefault(right, []).extend(nets.pop(left, []))
    return instances, nets


# POWER RUN

def read_libraries(power_dir):
    text = open(need(os.path.join(power_dir, "power.tcl"))).read()
    found = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not found:
        raise ParseError(f"{power_dir}/power.tcl: no library list")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_clocks(sdc):
    roots = {}
    generated = []
    for number, line in enumerate(open(need(sdc)), 1):
        if line.startswith("create_generated_clock"):
            # A clock gate's output, such as the top's cfg_clk, is traced as
            # part of its source's tree, gated.
            found = re.search(r"-name (\S+) -source \[get_ports \{([^}]+)\}\].*\[get_pins \{([^}/]+)/(\w+)\}\]\s*$", line)
            if not found:
                raise ParseError(f"{sdc}:{number}: unparsed generated clock {line.strip()}")
            generated.append((number,) + found.groups())
        if line.startswith("create_clock"):
            found = re.search(r"-name (\S+) -period (\S+) \[get_ports \{([^}]+)\}\]", line)
            if not found:
                raise ParseError(f"{sdc}:{number}: unparsed clock {line.strip()}")
            name, period, port = found.groups()
            roots[port] = (name, float(period))
    if not roots:
        raise ParseError(f"{sdc}: no clocks")
    for number, name, source, instance, pin in generated:
        if source not in roots:
            raise ParseError(f"{sdc}:{number}: generated clock {name} from {source}, which is no traced clock")
    read_clocks.generated = [(name, source, instance, number) for number, name, source, instance, pin in generated]
    return roots


def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    rows = {}
    with open(need(path)) as handle:
        if handle.readline().rstrip("\n") != header:
            raise ParseError(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ParseError(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ParseError(f"{path}:{number}: unparsed number")
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-15:
                raise ParseError(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                raise ParseError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


# CLOCK TRACE

def trace_clocks(roots, instances, nets, cells):
    """Walk forward from each clock port through the tree; return net tags and instance roles."""
    pins_of = {}
    for net, members in nets.items():
        for owner, pin in members:
            if owner is not None:
                pins_of.setdefault(owner, {})[pin] = net
    tags, roles, sinks = {}, {}, {}
    pending = []
    for port, (clock, _) in roots.items():
        if port not in nets:
            raise ParseError(f"clock port {port} has no net")
        tags[port] = (clock, False)
        pending.append(port)
    while pending:
        net = pending.pop()
        clock, gated = tags[net]
        for owner, pin in nets[net]:
            if owner is None:
                continue
            cell = cells[instances[owner]]
            if pin in cell["outputs"]:
                continue
            kind = cell["kind"]
            if kind == "physical":
                continue
            if kind in ("register", "macro", "block"):
                role = "sink" if pin in cell["clocks"] else "data"
                sinks.setdefault(owner, []).append((clock, gated, role))
                continue
            if kind == "clock_gate" and pin not in cell["clocks"]:
                sinks.setdefault(owner, []).append((clock, gated, "data"))
                continue
            roles[owner] = ("gate" if kind == "clock_gate" else ("gated" if gated else "ungated"), clock)
            for output in cell["outputs"]:
                target = pins_of.get(owner, {}).get(output)
                if target is None or target in tags:
                    continue
                tags[target] = (clock, gated or kind == "clock_gate")
                pending.append(target)
    return roles, sinks


# REPORT

def class_order(roots):
    order = []
    for name, _ in roots.values():
        order += [
            (("tree", name), f"{name} tree before the gates"),
            (("gate", name), f"{name} clock gates"),
            (("gated", name), f"{name} tree after the gates"),
            (("free", name), f"{name} registers, free-running clock"),
            (("gated_registers", name), f"{name} registers, gated clock"),
        ]
    return order + [
        (("unclocked", None), "registers on no traced clock"),
        (("logic", None), "combinational logic"),
        (("macro", None), "macros (SRAM)"),
        (("block", None), "partitions, from their own sign-off"),
        (("physical", None), "decap, fill, antenna diodes"),
    ]


def classify(rows, instances, cells, roles, sinks):
    classes = {}
    for name, (cell_name, *_) in rows.items():
        if name not in instances:
            raise ParseError(f"instance {name} is in the power table but not in the netlist")
        if instances[name] != cell_name:
            raise ParseError(f"instance {name} is {cell_name} in the power table but {instances[name]} in the netlist")
        if cell_name not in cells:
            raise ParseError(f"cell {cell_name} is in no Liberty file")
        kind = cells[cell_name]["kind"]
        if name in roles:
            role, clock = roles[name]
            classes[name] = ({"gate": "gate", "gated": "gated", "ungated": "tree"}[role], clock)
        elif kind == "register":
            clocked = [entry for entry in sinks.get(name, []) if entry[2] == "sink"]
            if not clocked:
                classes[name] = ("unclocked", None)
            else:
                clock, gated, _ = clocked[0]
                classes[name] = ("gated_registers" if gated else "free", clock)
        elif kind == "clock_gate":
            classes[name] = ("unclocked", None)
        elif kind in ("macro", "physical", "block"):
            classes[name] = (kind, None)
        else:
            classes[name] = ("logic", None)
    missing = set(instances) - set(rows)
    if missing:
        raise ParseError(f"{len(missing)} netlist instances are not in the power table, e.g. {sorted(missing)[0]}")
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="the power step's folder (instances.tsv, power.tcl, mode.sdc)")
    parser.add_argument("netlist", help="the routed DEF or Verilog netlist that the power step read")
    parser.add_argument("--report", help="report.json whose power_mw the split must match")
    parser.add_argument("--instances", help="write each instance's class to this TSV")
    parser.add_argument("--partition", nargs=2, metavar=("CELL", "REPORT"),
                        help="a hardened partition's cell and its own sign-off report.json, whose power_mw each "
                             "instance of it draws")
    arguments = parser.parse_args()

    cells = {}
    for library in read_libraries(arguments.power_dir):
        read_liberty(library, cells)
    blocks = {}
    if arguments.partition:
        cell_name, report = arguments.partition
        blocks[cell_name] = json.load(open(need(report)))["figures"]["power_mw"] * 1e-3
    finish_cells(cells, blocks)
    roots = read_clocks(os.path.join(arguments.power_dir, "mode.sdc"))
    rows = read_instances(os.path.join(arguments.power_dir, "instances.tsv"))
    if arguments.netlist.endswith(".def"):
        instances, nets = read_def(arguments.netlist)
    else:
        instances, nets = read_verilog(arguments.netlist)
    roles, sinks = trace_clocks(roots, instances, nets, cells)
    for name, source, instance, number in read_clocks.generated:
        if roles.get(instance, (None, None)) != ("gate", roots[source][0]):
            raise ParseError(f"mode.sdc:{number}: generated clock {name} at {instance}, which is no clock gate "
                             f"on {source}'s tree")
    classes = classify(rows, instances, cells, roles, sinks)

    order = class_order(roots)
    totals = {key: [0, 0.0, 0.0, 0.0] for key, _ in order}
    for name, key in classes.items():
        _, internal, switching, leakage = rows[name]
        entry = totals[key]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    clocks = ", ".join(f"{name} {period:.3f} ns at {port}" for port, (name, period) in roots.items())
    print(f"power run  {os.path.abspath(arguments.power_dir)}")
    print(f"netlist    {os.path.abspath(arguments.netlist)}")
    print(f"clocks     {clocks} (mode.sdc; the power itself follows the annotated activity)")
    for name, source, instance, number in read_clocks.generated:
        print(f"generated  {name} at {instance}, counted in {source}'s tree after the gates")
    data_pins = sum(1 for entries in sinks.values() for entry in entries if entry[2] == "data")
    if data_pins:
        print(f"note       {data_pins} clock-net loads are data pins of registers, gates or macros")
    print()
    print(f"| {'class':40} | {'cells':>6} | {'internal mW':>11} | {'switching mW':>12} | {'dynamic mW':>10} | {'leakage mW':>10} |")
    print(f"|{'-' * 42}|{'-' * 8}|{'-' * 13}|{'-' * 14}|{'-' * 12}|{'-' * 12}|")
    grand = [0, 0.0, 0.0, 0.0]
    for key, label in order:
        count, internal, switching, leakage = totals[key]
        for index, value in enumerate(totals[key]):
            grand[index] += value
        print(f"| {label:40} | {count:6d} | {internal * 1e3:11.4f} | {switching * 1e3:12.4f} | "
              f"{(internal + switching) * 1e3:10.4f} | {leakage * 1e3:10.4f} |")
    dynamic = grand[1] + grand[2]
    print(f"| {'leakage, all cells':40} | {'':6} | {'':11} | {'':12} | {grand[3] * 1e3:10.4f} | {'':10} |")
    print(f"| {'total':40} | {grand[0]:6d} | {grand[1] * 1e3:11.4f} | {grand[2] * 1e3:12.4f} | "
          f"{(dynamic + grand[3]) * 1e3:10.4f} | {'':10} |")

    print()
    for title, kinds in (("clock network", ("tree", "gate", "gated")),
                         ("registers", ("free", "gated_registers", "unclocked"))):
        chosen = [entry for key, entry in totals.items() if key[0] in kinds]
        dynamic_part = sum(entry[1] + entry[2] for entry in chosen)
        leakage_part = sum(entry[3] for entry in chosen)
        print(f"{title:14} {dynamic_part * 1e3:8.4f} mW dynamic, {(dynamic_part + leakage_part) * 1e3:8.4f} mW with leakage")
    partitions = 0.0
    for cell_name, watts in blocks.items():
        count = sum(1 for name in classes if instances[name] == cell_name)
        partitions += count * watts
        print(f"{'partitions':14} {count} x {cell_name} at {watts * 1e3:.4f} mW from its own sign-off, "
              f"{count * watts * 1e3:.4f} mW")

    if arguments.report:
        figures = json.load(open(need(arguments.report)))["figures"]
        signed = figures["power_mw"]
        mine = (dynamic + grand[3] + partitions) * 1e3
        print(f"sign-off power_mw {signed:.6f}, split total {mine:.6f}")
        if abs(signed - mine) > 1e-6 * signed:
            raise ParseError("the split does not add up to the sign-off figure")

    if arguments.instances:
        with open(arguments.instances, "w") as handle:
            handle.write("instance\tcell\tclass\tclock\tinternal_w\tswitching_w\tleakage_w\n")
            for name in sorted(classes):
                cell_name, internal, switching, leakage = rows[name]
                handle.write(f"{name}\t{cell_name}\t{classes[name][0]}\t{classes[name][1] or ''}\t{internal!r}\t{switching!r}\t{leakage!r}\n")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, KeyError, OSError) as error:
        print(f"split.py: error: {error}", file=sys.stderr)
        sys.exit(1)
