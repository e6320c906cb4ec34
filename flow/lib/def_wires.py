"""Routed nets of a DEF as shapes, for the spare checks and the metal-only ECO."""

import re

ROUTING_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
DEFAULT_SPACING = {"Metal1": 180, "Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}


def read_vias(tech_lef, units=1000):
    """Layer rectangles of each fixed via of the technology LEF, in DBU."""
    vias = {}
    for match in re.finditer(r"\nVia\s+(\S+).*?\n(.*?)\n\s*END \1", open(tech_lef).read(), re.S | re.I):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                shapes.append((layer, (x0, y0, x1, y1)))
        vias[match.group(1)] = shapes
    return vias


def read_def_vias(text):
    """Generated via arrays of a DEF's VIAS section, as layer rectangles."""
    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if not section:
        return vias
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        fields = " ".join(words)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", fields)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", fields)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
        if not (cut and layers and spacing and enclosure):
            raise ValueError("unread via " + words[1])
        cut_x, cut_y = int(cut.group(1)), int(cut.group(2))
        space_x, space_y = int(spacing.group(1)), int(spacing.group(2))
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
        shapes = [
            (layers.group(1), (-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)),
            (layers.group(2), (-width // 2, -height // 2, width // 2, height // 2)),
            (layers.group(3), (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)),
        ]
        vias[words[1]] = shapes
    return vias


def net_statements(text):
    """Each statement of the NETS section: name, pins and the wiring text."""
    section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not section:
        raise ValueError("no NETS section")
    nets = []
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise ValueError("unread net statement: " + statement[:80])
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets.append((name, pins, rest))
    return nets


def wiring(rest):
    """The routed pieces of a net: (layer, points, via, rect) for each path."""
    match = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*)", rest, re.S)
    if not match:
        return []
    pieces = []
    for path in re.split(r"\bNEW\b", match.group(1)):
        path = path.split("+ USE")[0].strip()
        if not path:
            continue
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        via = None
        rect = None
        taper = False
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                points.append(words[index + 1:close])
                index = close + 1
            elif words[index] == "RECT":
                close = words.index(")", index)
                rect = tuple(int(value) for value in words[index + 2:close])
                index = close + 1
            elif words[index] == "TAPER":
                taper = True
                index += 1
            elif words[index] == "VIRTUAL":
                index += 1
            elif words[index] in ("TAPERRULE", "MASK", "STYLE"):
                index += 2
            else:
                via = words[index]
                index += 1
        resolved = []
        last = None
        for point in points:
            x = int(point[0]) if point[0] != "*" else last[0]
            y = int(point[1]) if point[1] != "*" else last[1]
            extension = int(point[2]) if len(point) > 2 else None
            resolved.append((x, y, extension))
            last = (x, y)
        pieces.append(Piece(layer, resolved, via, rect, taper))
    return pieces


class Piece(tuple):
    """One routed path: layer, points (x, y, extension), via, patch, taper."""

    def __new__(cls, layer, points, via, rect, taper=False):
        piece = super().__new__(cls, (layer, points, via, rect))
        piece.taper = taper
        return piece


def nondefault_rules(text):
    """Width and spacing on each layer of every non-default rule of a DEF."""
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            rules[rule.group(1)] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2))}
    return rules


def shapes(piece, vias, rule=None, grow=False):
    """Layer rectangles of one routed piece. Under a non-default rule its
    wires take the rule's width, and with grow they are widened by the rule's
    extra spacing, as a blockage that keeps it."""
    layer, points, via, rect = piece
    found = []
    half = ROUTING_WIDTH.get(layer, 200) // 2
    extra = 0
    if rule and layer in rule and not getattr(piece, "taper", False):
        half = rule[layer][0] // 2
        if grow:
            extra = max(0, rule[layer][1] - DEFAULT_SPACING.get(layer, 210))
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        start = half if e0 is None else e0
        end = half if e1 is None else e1
        if y0 == y1:
            low, high = (x0 - start, x1 + end) if x0 <= x1 else (x1 - end, x0 + start)
            found.append((layer, (low - extra, y0 - half - extra, high + extra, y0 + half + extra)))
        else:
            low, high = (y0 - start, y1 + end) if y0 <= y1 else (y1 - end, y0 + start)
            found.append((layer, (x0 - half - extra, low - extra, x0 + half + extra, high + extra)))
    if rect and points:
        x, y, _ = points[0]
        found.append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
    if via:
        if via not in vias:
            raise ValueError("unknown via " + via)
        x, y, _ = points[-1]
        for via_layer, (a, b, c, d) in vias[via]:
            found.append((via_layer, (x + a, y + b, x + c, y + d)))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def components(text):
    """Instance name to (master, x, y, orientation)."""
    section = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S)
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1)):
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient)
    return found


def macro_sizes(lef_paths, units=1000):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[match.group(1)] = (round(float(match.group(2)) * units), round(float(match.group(3)) * units))
    return sizes
