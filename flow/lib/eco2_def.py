#!/usr/bin/env python3
"""Metal-only ECO on a routed DEF: cut, scratch design and splice.

prepare: applies the edit's pin changes to the DEF's nets, cuts each removed
connection at its Via1 and takes off the Metal1, Via1, Metal2 and Via2
pieces that it leaves dangling, and writes two DEFs: the patched DEF, and a
scratch DEF for the router in which every net is special (held as it lies)
except one net for each piece to be routed. A piece net joins the new pins of
a changed net to one standing pin of each of its wired parts; the changed
net's own standing wires stay in it as special wires of its own name.

splice: adds the routed piece nets' wiring to their nets in the patched DEF
and writes the ECO's final DEF.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires  # noqa: E402

PRUNED = {"Metal1", "Metal2", "Metal3"}
PRUNED_CUTS = {"Via1", "Via2"}
SCRATCH_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3"}


def def_name(name):
    name = name.replace("\\", "").strip()
    return re.sub(r"([\[\]])", r"\\\1", name)


# CELL PINS
def read_pins(lef_paths, units=1000):
    """Metal rectangles of each macro pin, in the macro's frame, with its size."""
    macros = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", macro.group(2), re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                        rects.append((layer, (x0, y0, x1, y1)))
                    elif words[:1] == ["POLYGON"] and layer:
                        values = [round(float(value) * units) for value in words[1:]]
                        xs, ys = values[0::2], values[1::2]
                        rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pins[pin.group(1)] = rects
            macros[macro.group(1)] = ((round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins)
    return macros


def placed_rects(macros, component, pin):
    master, x, y, orient = component
    (width, height), pins = macros[master]
    found = []
    for layer, (a, b, c, d) in pins.get(pin, []):
        if orient == "N":
            rect = (x + a, y + b, x + c, y + d)
        elif orient == "S":
            rect = (x + width - c, y + height - d, x + width - a, y + height - b)
        elif orient == "FN":
            rect = (x + width - c, y + b, x + width - a, y + d)
        elif orient == "FS":
            rect = (x + a, y + height - d, x + c, y + height - b)
        else:
            raise ValueError("orientation %s of a cell is not handled" % orient)
        found.append((layer, rect))
    return found


# NET TEXT
def split_nets(text):
    """The NETS section's statements, as (name, pins, rest, raw)."""
    match = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    statements = []
    for raw in re.split(r"(?<=;)\s*\n(?=\s*- )", match.group(2)):
        raw = raw.rstrip()
        if not raw.strip():
            continue
        body = raw.strip().rstrip(";").strip()
        name_match = re.match(r"-\s+(\S+)(.*)", body, re.S)
        name, rest = name_match.groups()
        head = rest.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        statements.append([name, pins, rest, raw])
    return match, statements


def piece_text(piece):
    layer, points, via, rect = piece
    words = [layer]
    if rect and len(points) == 1:
        x, y, _ = points[0]
        words.append("( %d %d ) RECT ( %d %d %d %d )" % ((x, y) + rect))
        return " ".join(words)
    for x, y, extension in points:
        words.append("( %d %d%s )" % (x, y, "" if extension is None else " %d" % extension))
    if via:
        words.append(via)
    return " ".join(words)


def regular_statement(name, pins, pieces, use="SIGNAL"):
    lines = ["    - %s %s + USE %s" % (name, " ".join("( %s %s )" % pin for pin in pins), use)]
    for index, piece in enumerate(pieces):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", piece_text(piece)))
    return "\n".join(lines) + " ;"


def special_pieces(piece):
    """A regular wiring piece as special wiring: explicit widths and extensions."""
    layer, points, via, rect = piece
    half = def_wires.ROUTING_WIDTH.get(layer, 200) // 2
    found = []
    if rect and points:
        x, y, _ = points[0]
        x0, y0, x1, y1 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) // 2
            found.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, (y1 - y0) // 2 * 2, x0, middle, x1, middle))
        else:
            middle = (x0 + x1) // 2
            found.append("%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, (x1 - x0) // 2 * 2, middle, y0, middle, y1))
        return found
    if len(points) >= 2:
        words = ["%s %d" % (layer, 2 * half)]
        for x, y, extension in points:
            words.append("( %d %d %d )" % (x, y, half if extension is None else extension))
        found.append(" ".join(words))
    if via:
        x, y, _ = points[-1]
        found.append("%s %d ( %d %d ) %s" % (layer, 2 * half, x, y, via))
    return found


def special_statement(name, pins, pieces, use="SIGNAL"):
    paths = []
    for piece in pieces:
        paths.extend(special_pieces(piece))
    lines = ["    - %s %s + USE %s" % (name, " ".join("( %s %s )" % pin for pin in pins), use)]
    for index, path in enumerate(paths):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", path))
    return "\n".join(lines) + " ;"


def use_of(rest):
    match = re.search(r"\+ USE (\w+)", rest)
    return match.group(1) if match else "SIGNAL"


# CUTTING
def groups_of(items, touching):
    """Connected groups of items under a touching relation (union-find)."""
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if touching(items[first], items[second]):
                parent[root(first)] = root(second)
    grouped = {}
    for index in range(len(items)):
        grouped.setdefault(root(index), []).append(index)
    return list(grouped.values())


def touch(shapes_a, shapes_b):
    for layer_a, rect_a in shapes_a:
        for layer_b, rect_b in shapes_b:
            if layer_a == layer_b and layer_a.startswith("Metal") and \
                    rect_a[0] <= rect_b[2] and rect_b[0] <= rect_a[2] and rect_a[1] <= rect_b[3] and rect_b[1] <= rect_a[3]:
                return True
    return False


def cut(pieces, vias, removed_pins, kept_pins, log, name):
    """Takes off the pieces that reach the removed pins, then the Metal1/Metal2
    pieces left dangling. Pins are lists of (layer, rect)."""
    shaped = [(piece, def_wires.shapes(piece, vias)) for piece in pieces]
    kept = []
    for piece, shapes in shaped:
        layers = {layer for layer, rect in shapes}
        low = layers <= {"Metal1", "Via1", "Metal2"}
        # Metal1 or Metal2 over a removed pin goes too, so that the pin is
        # free for its new net; the router joins any part that this leaves.
        over = any(layer in ("Metal1", "Metal2") and pin_layer == "Metal1" and def_wires.overlaps(rect, pin_rect)
                   for layer, rect in shapes for pin in removed_pins for pin_layer, pin_rect in pin)
        if low and over:
            log.append("%s: cut %s" % (name, piece_text(piece)))
            continue
        kept.append((piece, shapes))
    changed = True
    while changed:
        changed = False
        for index, (piece, shapes) in enumerate(kept):
            layers = {layer for layer, rect in shapes}
            if not layers <= (PRUNED | PRUNED_CUTS):
                continue
            neighbours = [other for other, (_, other_shapes) in enumerate(kept) if other != index and touch(shapes, other_shapes)]
            # A via with one of its pads on nothing goes, though the other
            # pad lies on a wire or a pin.
            if piece[2] and len(piece[1]) == 1:
                pads = [(layer, rect) for layer, rect in shapes if layer.startswith("Metal")]
                bare = False
                for pad in pads:
                    on_pin = any(touch([pad], pin) for pin in kept_pins)
                    on_wire = any(touch([pad], kept[other][1]) for other in neighbours)
                    if not on_pin and not on_wire:
                        bare = True
                if bare:
                    log.append("%s: dangling %s" % (name, piece_text(piece)))
                    del kept[index]
                    changed = True
                    break
            # A wire with a bare end goes when all that it touches lies at its
            # other end.
            if not piece[2] and len(piece[1]) == 2 and not piece[3]:
                ends = []
                for x, y, extension in piece[1]:
                    half = def_wires.ROUTING_WIDTH.get(piece[0], 200) // 2
                    ends.append([(piece[0], (x - half, y - half, x + half, y + half))])
                touched = [[other for other in neighbours if touch(end, kept[other][1])] for end in ends]
                for side in (0, 1):
                    if not touched[side] and set(touched[1 - side]) == set(neighbours) and \
                            not any(touch(ends[side], pin) for pin in kept_pins):
                        held_end = any(not {layer for layer, rect in kept[other][1]} <= (PRUNED | PRUNED_CUTS) for other in neighbours)
                        if not held_end or not neighbours:
                            log.append("%s: dangling %s" % (name, piece_text(piece)))
                            del kept[index]
                            changed = True
                            break
                if changed:
                    break
            if any(touch(shapes, pin) for pin in kept_pins):
                continue
            # A piece that a Via3 or anything above holds stays, so that
            # Metal4 and up keep their shapes.
            held = any(not {layer for layer, rect in kept[other][1]} <= (PRUNED | PRUNED_CUTS) for other in neighbours)
            if len(neighbours) <= 1 and not held:
                log.append("%s: dangling %s" % (name, piece_text(piece)))
                del kept[index]
                changed = True
                break
    return [piece for piece, shapes in kept]


def prepare(args):
    text = open(args.def_path).read()
    edit = json.load(open(args.edit))
    vias = def_wires.read_vias(args.tech_lef)
    vias.update(def_wires.read_def_vias(text))
    macros = read_pins(args.lef)
    cells = def_wires.components(text)
    match, statements = split_nets(text)
    nets = {name: statement for statement in statements for name in [statement[0]]}

    changes = {}
    for item in edit["edits"]:
        instance = def_name(item["instance"])
        old = def_name(item["old"]) if item["old"] else None
        new = def_name(item["new"])
        if old:
            changes.setdefault(old, {"lose": [], "gain": []})["lose"].append((instance, item["pin"]))
        changes.setdefault(new, {"lose": [], "gain": []})["gain"].append((instance, item["pin"]))
    for name in edit["new_nets"]:
        name = def_name(name)
        if name in nets:
            raise SystemExit("error: new net %s already in the DEF" % name)
        nets[name] = [name, [], " + USE SIGNAL", None]
        statements.append(nets[name])

    log = []
    pieces_to_route = []
    patched_pieces = {}
    held_out = set()
    blocked_cuts = []
    for name, change in sorted(changes.items()):
        if name not in nets:
            raise SystemExit("error: no net %s in the DEF" % name)
        statement = nets[name]
        pins = [pin for pin in statement[1] if pin not in change["lose"]]
        missing = [pin for pin in change["lose"] if pin not in statement[1]]
        if missing:
            raise SystemExit("error: %s has no pin %s" % (name, missing))
        if any(pin[0] == "PIN" for pin in pins):
            raise SystemExit("error: %s reaches a port; the ECO does not cut port nets" % name)
        pins_after = pins + change["gain"]
        removed = [placed_rects(macros, cells[instance], pin) for instance, pin in change["lose"]]
        kept = [placed_rects(macros, cells[instance], pin) for instance, pin in pins]
        standing = cut(def_wires.wiring(statement[2]), vias, removed, kept, log, name)
        patched_pieces[name] = standing
        statement[1] = pins_after

        # Wired parts: the standing pins that the remaining wiring joins. The
        # piece ends on one wire of each part, the one nearest the new pins.
        items = [("pin", pin, shapes) for pin, shapes in zip(pins, kept)] + \
                [("piece", piece, def_wires.shapes(piece, vias)) for piece in standing]
        new_pins = change["gain"]
        targets = [placed_rects(macros, cells[instance], pin)[0][1] for instance, pin in new_pins]
        parts = []
        for group in groups_of(items, lambda a, b: touch(a[2], b[2])):
            if any(items[index][0] == "pin" for index in group):
                parts.append(group)
        if not new_pins and len(parts) <= 1:
            continue
        if not targets:
            first = [items[index] for index in parts[0] if items[index][0] == "pin"][0]
            targets = [first[2][0][1]]

        def gap(rect):
            return min(max(target[0] - rect[2], rect[0] - target[2], 0) + max(target[1] - rect[3], rect[1] - target[3], 0)
                       for target in targets)

        ends = []
        for group in parts:
            wires = []
            for index in group:
                kind, thing, shapes = items[index]
                if kind == "piece" and len(thing[1]) == 2 and thing[0] in ("Metal2", "Metal3") and not thing[2]:
                    layer, rect = shapes[0]
                    if max(rect[2] - rect[0], rect[3] - rect[1]) >= 1000:
                        wires.append((gap(rect), layer, rect, thing))
            if wires:
                distance, layer, rect, thing = min(wires)
                held_out.add(id(thing))
                # The vias on the chosen wire stay blockages, so that every
                # piece keeps its distance from them; a gap that this leaves
                # between a piece and its own net is filled after the check.
                ends.append(("wire", [(layer, rect)]))
            else:
                pin = min((items[index] for index in group if items[index][0] == "pin"), key=lambda item: gap(item[2][0][1]))
                ends.append(("pin", pin[1], None))
        pieces_to_route.append({"net": name, "pins": new_pins, "ends": ends})
        log.append("%s: route %s to %s" % (name, " ".join("%s/%s" % pin for pin in new_pins),
                                             " ".join("%s %s" % end[1][0] if end[0] == "wire" else "%s/%s" % end[1] for end in ends)))

    # PATCHED DEF
    patched = []
    for name, pins, rest, raw in statements:
        if name in patched_pieces or raw is None:
            patched.append(regular_statement(name, pins, patched_pieces.get(name, []), use_of(rest)))
        else:
            patched.append(raw)
    patched_text = text[:match.start()] + "\nNETS %d ;\n" % len(statements) + "\n".join(patched) + "\nEND NETS" + text[match.end():]
    open(args.patched, "w").write(patched_text)

    # SCRATCH DEF
    # Only the piece nets are nets. Every standing shape on Metal1 to Metal3
    # and their cuts, within reach of the pieces, is a blockage, but for the
    # wires that the pieces end on, which become pins of the piece nets.
    window = None
    for piece in pieces_to_route:
        for instance, pin in piece["pins"]:
            for layer, rect in placed_rects(macros, cells[instance], pin):
                window = rect if window is None else (min(window[0], rect[0]), min(window[1], rect[1]),
                                                      max(window[2], rect[2]), max(window[3], rect[3]))
        for end in piece["ends"]:
            rect = end[1][0][1] if end[0] == "wire" else placed_rects(macros, cells[end[1][0]], end[1][1])[0][1]
            window = (min(window[0], rect[0]), min(window[1], rect[1]), max(window[2], rect[2]), max(window[3], rect[3]))
    margin = args.margin * 1000
    window = (window[0] - margin, window[1] - margin, window[2] + margin, window[3] + margin)
    blockages = []
    rules = def_wires.nondefault_rules(text)
    for name, pins, rest, raw in statements:
        pieces = patched_pieces[name] if name in patched_pieces else def_wires.wiring(rest)
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", rest)
        rule = rules.get(rule_name.group(1)) if rule_name else None
        for piece in pieces:
            if id(piece) in held_out:
                continue
            for layer, rect in def_wires.shapes(piece, vias, rule, grow=True):
                if layer in SCRATCH_LAYERS and def_wires.overlaps(rect, window):
                    blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % ((layer,) + rect))
    for layer, rect in blocked_cuts:
        blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;" % ((layer,) + rect))
    routed = []
    ports = []
    for index, piece in enumerate(pieces_to_route):
        piece["scratch"] = "eco_piece_%d" % index
        terminals = list(piece["pins"])
        for number, end in enumerate(piece["ends"]):
            if end[0] == "pin":
                terminals.append(end[1])
                continue
            kind, pads = end
            port = "eco_end_%d_%d" % (index, number)
            rect = pads[0][1]
            cx, cy = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
            layers = "".join("\n      + LAYER %s ( %d %d ) ( %d %d )" % (layer, a - cx, b - cy, c - cx, d - cy)
                             for layer, (a, b, c, d) in pads)
            ports.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL%s\n      + FIXED ( %d %d ) N ;"
                         % (port, piece["scratch"], layers, cx, cy))
            terminals.append(("PIN", port))
        routed.append(regular_statement(piece["scratch"], terminals, []))
    scratch = patched_text
    nets_match = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", scratch, re.S)
    scratch = scratch[:nets_match.start()] + "\nNETS %d ;\n" % len(routed) + "\n".join(routed) + "\nEND NETS" + scratch[nets_match.end():]
    blockage_match = re.search(r"\nBLOCKAGES (\d+) ;\n(.*?)\nEND BLOCKAGES", scratch, re.S)
    scratch = scratch[:blockage_match.start()] + "\nBLOCKAGES %d ;\n" % (int(blockage_match.group(1)) + len(blockages)) + \
        blockage_match.group(2) + "\n" + "\n".join(blockages) + "\nEND BLOCKAGES" + scratch[blockage_match.end():]
    pins_match = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", scratch, re.S)
    scratch = scratch[:pins_match.start()] + "\nPINS %d ;\n" % (int(pins_match.group(1)) + len(ports)) + \
        pins_match.group(2) + "\n" + "\n".join(ports) + "\nEND PINS" + scratch[pins_match.end():]
    open(args.scratch, "w").write(scratch)
    log.append("scratch: %d blockages within %.0f um of the pieces' pins" % (len(blockages), args.margin))
    json.dump(pieces_to_route, open(args.pieces, "w"), indent=1)
    open(args.log, "w").write("\n".join(log) + "\n")
    print("\n".join(log))


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    pieces = json.load(open(args.pieces))
    _, routed_statements = split_nets(routed)
    wiring_of = {name: def_wires.wiring(rest) for name, pins, rest, raw in routed_statements}
    match, statements = split_nets(text)
    by_name = {statement[0]: statement for statement in statements}
    added = {}
    for piece in pieces:
        new = wiring_of.get(piece["scratch"])
        if not new:
            raise SystemExit("error: the router left %s (%s) without wires" % (piece["scratch"], piece["net"]))
        added[piece["net"]] = new
    out = []
    for name, pins, rest, raw in statements:
        if name in added:
            out.append(regular_statement(name, pins, def_wires.wiring(rest) + added[name], use_of(rest)))
        else:
            out.append(raw)
    final = text[:match.start()] + "\nNETS %d ;\n" % len(statements) + "\n".join(out) + "\nEND NETS" + text[match.end():]
    open(args.final, "w").write(final)
    for piece in pieces:
        print("%s: %d pieces added" % (piece["net"], len(added[piece["net"]])))


def fill(args):
    """Fills the gaps that the check finds between two shapes of one net, on
    Metal1 to Metal3, with a patch of that net."""
    text = open(args.def_path).read()
    report = open(args.drc).read()
    patches = {}
    for match in re.finditer(r"violation type: Metal Spacing\s+srcs: net:(\S+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (Metal[123])\b", report):
        name = match.group(1)
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.group(2, 3, 4, 5))
        patches.setdefault(name, []).append(def_wires.Piece(match.group(6), [(x0, y0, None)], None, (0, 0, x1 - x0, y1 - y0)))
    match, statements = split_nets(text)
    out = []
    for name, pins, rest, raw in statements:
        if name in patches:
            out.append(regular_statement(name, pins, def_wires.wiring(rest) + patches[name], use_of(rest)))
            print("%s: %d gaps filled" % (name, len(patches[name])))
        else:
            out.append(raw)
    filled = text[:match.start()] + "\nNETS %d ;\n" % len(statements) + "\n".join(out) + "\nEND NETS" + text[match.end():]
    open(args.out, "w").write(filled)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--def", dest="def_path", required=True)
    first.add_argument("--edit", required=True)
    first.add_argument("--tech-lef", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--patched", required=True)
    first.add_argument("--scratch", required=True)
    first.add_argument("--pieces", required=True)
    first.add_argument("--log", required=True)
    first.add_argument("--margin", type=float, default=60.0, help="reach of the blockages around the pieces' pins (um)")
    second = commands.add_parser("splice")
    second.add_argument("--patched", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--pieces", required=True)
    second.add_argument("--final", required=True)
    third = commands.add_parser("fill")
    third.add_argument("--def", dest="def_path", required=True)
    third.add_argument("--drc", required=True)
    third.add_argument("--out", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "splice": splice, "fill": fill}[args.command](args)


if __name__ == "__main__":
    main()
