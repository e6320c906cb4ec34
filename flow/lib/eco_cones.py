#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist.

Compares two flat gate-level netlists of one level, the released one and one
synthesized from the changed RTL. Registers keep their names in both, so the
combinational logic between them can be compared endpoint by endpoint: every
input of a register, clock gate, memory or partition, and every output port,
as a function of register outputs, input ports and macro outputs. An endpoint
that exists only in the new netlist has changed. For the others, both
netlists are first simulated with the same 4,096 random patterns: values that
differ show a change. Cones of the same structure (buffers aside) are equal.
Every other endpoint is proved equal or shown changed by an SMT solver (z3)
on the two cones; an answer other than sat or unsat stops the script, since
an undecided endpoint can be neither copied nor left out.

For the changed endpoints it writes a Tcl file that the layout ECO reads:
the new netlist's cells of their fan-in cones (back to registers, ports and
macro outputs), the new registers, and where each cone meets the standing
design. It also prints the figures that the ECO may reach: cells added and
nets that it has to route.

    eco_cones.py --liberty LIB... --old OLD.v --new NEW.v --tcl PATCH.tcl --report PATCH.rpt

Exit status 1 if the netlists cannot be compared (a register of the old
netlist missing from the new one, a cell without a function, a loop).
"""

import argparse
import hashlib
import random
import re
import subprocess
import sys

PATTERN_BITS = 4096


# LIBERTY
def read_liberty(paths):
    """Cell name -> {pin: (direction, function or None)}, and the sequential cells."""
    cells = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = match.group(1)
                cells[cell] = {}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)\s*\{", stripped)
                if match and pin is None and depth == cell_depth + 1:
                    pin = match.group(2)
                    pin_depth = depth
                    cells[cell][pin] = ["", None]
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    sequential.add(cell)
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r"function\s*:\s*\"(.*)\"\s*;", stripped)
                    if match:
                        cells[cell][pin][1] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells, sequential


def compile_function(function):
    """A Liberty function as a Python expression over a dict of pin values."""
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "ALL", expression)
    return compile(expression.strip(), function, "eval")


# NETLIST
def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    """Ports {name: direction} (bit names) and instances {name: (master, {pin: [nets]})}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("wire") or statement.startswith("reg"):
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"eco_cones: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: cannot read: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = [normal(n) for n in split_connection(net) if n]
        instances[normal(name)] = (master, pins)
    return ports, instances


def normal(name):
    """A net or instance name without Verilog's escape and its closing space."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def pin_bits(pin, nets):
    """Bit names of a pin's connection: a bus given as a concatenation, MSB first."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - i}]", net) for i, net in enumerate(nets)]


class Design:
    def __init__(self, path, cells, sequential):
        self.ports, instances = read_netlist(path)
        self.masters = {}
        self.inputs = {}      # instance -> [(pin bit, net)]
        self.outputs = {}     # instance -> [(pin bit, net)]
        self.driver = {}      # net -> (instance, pin bit) or ("port", name) or ("const", value)
        self.combinational = set()
        for name, (master, pins) in instances.items():
            if master not in cells:
                raise SystemExit(f"eco_cones: no Liberty for {master} ({name})")
            self.masters[name] = master
            self.inputs[name] = []
            self.outputs[name] = []
            library_pins = cells[master]
            for pin, nets in pins.items():
                base = pin
                if base not in library_pins:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                direction = library_pins[base][0]
                for bit, net in pin_bits(pin, nets):
                    if direction == "output":
                        self.outputs[name].append((bit, net))
                        if net in self.driver:
                            raise SystemExit(f"eco_cones: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.inputs[name].append((bit, net))
            is_sequential = master in sequential
            has_functions = all(library_pins[p][1] is not None for p, _ in [(b.split("[")[0], n) for b, n in self.outputs[name]])
            if not is_sequential and has_functions and self.outputs[name] and not master.startswith("larch_"):
                self.combinational.add(name)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for constant in ("1'b0", "1'b1", "1'h0", "1'h1"):
            self.driver[constant] = ("const", constant[-1])

    def endpoints(self):
        """Data inputs of every non-combinational instance, and output ports."""
        found = {}
        for name, master in self.masters.items():
            if name in self.combinational:
                continue
            for bit, net in self.inputs[name]:
                found[("pin", name, bit)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def leaf_key(self, net):
        """The key of a cone's leaf, the same in both netlists."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] in ("port", "const"):
            return source
        instance, bit = source
        if instance in self.combinational:
            return None
        return ("pin", instance, bit)

    def simulate(self, cells, values_for):
        """Net values: leaves from values_for(key), cells in topological order."""
        values = {}
        state = {}

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = values_for(key)
                    stack.pop()
                    continue
                instance, _ = self.driver[current]
                pending = [n for _, n in self.inputs[instance] if n not in values]
                if pending:
                    if state.get(instance) == "open":
                        raise SystemExit(f"eco_cones: combinational loop through {instance}")
                    state[instance] = "open"
                    stack.extend(pending)
                    continue
                state[instance] = "done"
                pins = {bit: values[n] for bit, n in self.inputs[instance]}
                pins["ALL"] = ALL
                master = self.masters[instance]
                for bit, out_net in self.outputs[instance]:
                    values[out_net] = eval(cells[master][bit][2], {"ALL": ALL}, {"v": pins}) & ALL
                stack.pop()
            return values[net]

        return value

    def cone(self, nets):
        """Combinational instances in the fan-in of the nets, and their leaf nets."""
        instances = []
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf_key(net) is not None:
                leaves.add(net)
                continue
            instance, _ = self.driver[net]
            if instance not in instances:
                instances.append(instance)
            stack.extend(n for _, n in self.inputs[instance])
        return sorted(instances), leaves


ALL = (1 << PATTERN_BITS) - 1


def smt_function(function, operand):
    """A Liberty function as an SMT-LIB Boolean term; operand(pin) names a pin's term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def parse_unary():
        token = take()
        if token == "!":
            return f"(not {parse_unary()})"
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise SystemExit(f"eco_cones: cannot read the function {function}")
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operand(token)

    term = parse_or()
    if peek() is not None:
        raise SystemExit(f"eco_cones: cannot read the function {function}")
    return term


def structure(design):
    """A memoized signature of a net's cone, buffers aside."""
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                memo[current] = repr(key)
                stack.pop()
                continue
            instance, bit = design.driver[current]
            pending = [n for _, n in design.inputs[instance] if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            master = design.masters[instance]
            if master.startswith("sg13g2_buf_"):
                memo[current] = memo[design.inputs[instance][0][1]]
            else:
                text = master + "/" + bit + "(" + ",".join(p + "=" + memo[n] for p, n in sorted(design.inputs[instance])) + ")"
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


def smt_prove(cells, old, new, pairs, timeout_s):
    """For each (old net, new net) pair: True if equal, False if not; stops if undecided."""
    names = {}

    def leaf_name(key):
        if key not in names:
            names[key] = f"leaf{len(names)}"
        return names[key]

    lines = ["(set-logic QF_UF)", f"(set-option :timeout {int(timeout_s * 1000)})"]
    declared = set()
    defined = {}

    def define(design, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in defined:
                stack.pop()
                continue
            key = design.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    defined[(tag, current)] = "true" if key[1] == "1" else "false"
                else:
                    name = leaf_name(key)
                    if name not in declared:
                        declared.add(name)
                        lines.append(f"(declare-const {name} Bool)")
                    defined[(tag, current)] = name
                stack.pop()
                continue
            instance, bit = design.driver[current]
            pending = [n for _, n in design.inputs[instance] if (tag, n) not in defined]
            if pending:
                stack.extend(pending)
                continue
            pins = dict(design.inputs[instance])
            term = smt_function(cells[design.masters[instance]][bit][1], lambda pin: defined[(tag, pins[pin])])
            name = f"{tag}{len(defined)}"
            lines.append(f"(define-fun {name} () Bool {term})")
            defined[(tag, current)] = name
            stack.pop()
        return defined[(tag, net)]

    for old_net, new_net in pairs:
        a = define(old, "o", old_net)
        b = define(new, "n", new_net)
        lines += ["(push 1)", f"(assert (not (= {a} {b})))", "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True, text=True,
                            timeout=timeout_s * (len(pairs) + 10))
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"eco_cones: the solver left endpoints undecided: {result.stdout[:200]} {result.stderr[:200]}")
    return [a == "unsat" for a in answers]


def old_endpoints_instances(changed):
    return {key[1] for key, _ in changed if key[0] == "pin"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    cells, sequential = read_liberty(args.liberty)
    for master, pins in cells.items():
        for pin, entry in pins.items():
            entry.append(compile_function(entry[1]) if entry[1] and entry[0] == "output" and master not in sequential else None)
            if entry[1] and entry[0] == "output" and master not in sequential:
                pass
    old = Design(args.old, cells, sequential)
    new = Design(args.new, cells, sequential)

    old_registers = {n for n in old.masters if n not in old.combinational}
    new_registers = {n for n in new.masters if n not in new.combinational}
    missing = sorted(old_registers - new_registers)
    if missing:
        print(f"eco_cones: instances of the released netlist missing from the new one: {missing[:10]}", file=sys.stderr)
        return 1
    added_registers = sorted(new_registers - old_registers)
    for name in added_registers:
        if not re.match(r"sg13g2_dfrbpq?_\d$", new.masters[name]):
            print(f"eco_cones: only flops may be added, not {new.masters[name]} ({name})", file=sys.stderr)
            return 1

    # Random values on the leaves, the same for a key in both netlists.
    cache = {}

    def values_for(key):
        if key not in cache:
            if key[0] == "const":
                cache[key] = ALL if key[1] == "1" else 0
            else:
                cache[key] = random.Random(repr(key)).getrandbits(PATTERN_BITS)
        return cache[key]

    old_value = old.simulate(cells, values_for)
    new_value = new.simulate(cells, values_for)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    old_structure = structure(old)
    new_structure = structure(new)
    changed = []
    to_prove = []
    counts = {"simulated": 0, "structure": 0, "proved": 0, "shown": 0}
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            changed.append((key, net))
        elif new_value(net) != old_value(old_endpoints[key]):
            changed.append((key, net))
            counts["simulated"] += 1
        elif new_structure(net) == old_structure(old_endpoints[key]):
            counts["structure"] += 1
        else:
            to_prove.append((key, net))
    if to_prove:
        equal = smt_prove(cells, old, new, [(old_endpoints[k], n) for k, n in to_prove], 60)
        for (key, net), same in zip(to_prove, equal):
            if same:
                counts["proved"] += 1
            else:
                changed.append((key, net))
                counts["shown"] += 1
    changed.sort()
    for key in old_endpoints:
        if key not in new_endpoints:
            print(f"eco_cones: endpoint {key} of the released netlist is gone", file=sys.stderr)
            return 1

    # The changed endpoints' cones in the new netlist. A new register's clock
    # and reset come from a standing register's nets, not from a cone.
    changed = [(key, net) for key, net in changed
               if not (key[0] == "pin" and key[1] in added_registers and key[2] in ("CLK", "RESET_B"))]
    cone_cells, leaves = new.cone([net for _, net in changed])
    internal = set()
    for instance in cone_cells:
        for _, net in new.outputs[instance]:
            internal.add(net)
    for name in added_registers:
        for _, net in new.outputs[name]:
            internal.add(net)

    def reference(net):
        if net in internal:
            return f"new {args.prefix}{net}"
        key = new.leaf_key(net)
        if key[0] == "port":
            return f"port {key[1]}"
        if key[0] == "const":
            return f"const {key[1]}"
        if key[0] == "undriven":
            raise SystemExit(f"eco_cones: undriven net {net} in a cone")
        return f"pin {{{key[1]}}} {key[2]}"

    lines = [
        "# Functional ECO patch, written by flow/lib/eco_cones.py. Do not edit.",
        f"# released netlist: {args.old}",
        f"# new netlist: {args.new}",
        "",
        "# Changed endpoints: {kind name pin} and the reference of their new net.",
        "set eco_endpoints {",
    ]
    for key, net in changed:
        if key[0] == "pin" and key[1] in added_registers:
            continue
        if key[0] == "port":
            lines.append(f"  {{port {{{key[1]}}} {{}} {{{reference(net)}}}}}")
        else:
            lines.append(f"  {{pin {{{key[1]}}} {key[2]} {{{reference(net)}}}}}")
    lines += ["}", "", "# New combinational cells: {name master {pin reference ...}}.", "set eco_cells {"]
    for instance in cone_cells:
        pins = []
        for bit, net in new.inputs[instance] + new.outputs[instance]:
            pins.append(f"{bit} {{{reference(net)}}}")
        lines.append(f"  {{{args.prefix}{instance} {new.masters[instance]} {{{' '.join(pins)}}}}}")
    lines += ["}", "", "# New registers: {name master {pin reference ...} {registers that share its clock and reset}}.",
              "set eco_registers {"]
    for name in added_registers:
        pins = []
        data_pins = []
        for bit, net in new.inputs[name] + new.outputs[name]:
            if bit in ("CLK", "RESET_B"):
                continue
            data_pins.append(f"{bit} {{{reference(net)}}}")
        clock = dict(new.inputs[name])["CLK"]
        reset = dict(new.inputs[name]).get("RESET_B")
        siblings = sorted(n for n in new_registers if n != name and n not in added_registers
                          and dict(new.inputs[n]).get("CLK") == clock
                          and dict(new.inputs[n]).get("RESET_B") == reset)
        if not siblings:
            raise SystemExit(f"eco_cones: no standing register shares the clock and reset of {name}")
        lines.append(f"  {{{{{name}}} {new.masters[name]} {{{' '.join(data_pins)}}} {{{' '.join('{' + s + '}' for s in siblings)}}}}}")
    lines += ["}", ""]
    with open(args.tcl, "w") as channel:
        channel.write("\n".join(lines))

    # What the released netlist loses: the cells of the changed endpoints'
    # old cones that then drive nothing else.
    loads = {}
    for instance, pins in old.inputs.items():
        for _, net in pins:
            loads.setdefault(net, []).append(instance)
    old_cone, old_leaves = old.cone([old_endpoints[key] for key, _ in changed if key in old_endpoints])
    dead = set(old_cone)
    while True:
        alive = {instance for instance in dead
                 if any(load not in dead and not (load in old_endpoints_instances(changed))
                        for _, net in old.outputs[instance] for load in loads.get(net, []))}
        if not alive:
            break
        dead -= alive
    gone = {net for instance in dead for _, net in old.outputs[instance]}
    losing = {net for instance in dead for _, net in old.inputs[instance]} - gone

    # Figures that the ECO may reach. Each new register also takes a clock
    # leaf (one more leaf buffer where the tree's leaves are full), a reset
    # net, the scan enable and a place in a chain (5 nets). Repair and
    # antenna diodes may add a tenth to the cells. The router may move up to
    # two neighbouring nets' wires for each new cell, to reach its pins in a
    # routed layout.
    added = len(cone_cells) + 2 * len(added_registers)
    touched = len(internal) + len(set(leaves) | losing) + len(gone) + 5 * len(added_registers)
    added_bound = added + -(-added // 10)
    rerouted_bound = touched + 2 * added
    report = [
        "Functional ECO patch (flow/lib/eco_cones.py)",
        f"released netlist        {args.old}",
        f"new netlist             {args.new}",
        f"patterns                {PATTERN_BITS}",
        f"endpoints compared      {len(new_endpoints)}",
        f"changed endpoints       {len(changed)}",
        f"  by simulation         {counts['simulated']}",
        f"  by the solver         {counts['shown']}",
        f"equal endpoints",
        f"  same structure        {counts['structure']}",
        f"  proved by the solver  {counts['proved']}",
        f"new registers           {len(added_registers)}",
        f"cone cells              {len(cone_cells)}",
        f"cone leaves             {len(leaves)}",
        f"released cells freed    {len(dead)}",
        f"cells to add            {added}  (cone cells, and each new register with a clock leaf buffer)",
        f"nets touched            {touched}  (new nets, nets that gain or lose a pin, nets removed)",
        f"cells_added bound       {added_bound}  (cells to add and a tenth for repair)",
        f"nets_rerouted bound     {rerouted_bound}  (nets touched and two neighbours a new cell)",
        "",
        "changed endpoints:",
    ] + [f"  {' '.join(str(k) for k in key[1:])}" for key, _ in changed] + [
        "",
        "new registers:",
    ] + [f"  {name} ({new.masters[name]})" for name in added_registers] + [""]
    with open(args.report, "w") as channel:
        channel.write("\n".join(report))
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
