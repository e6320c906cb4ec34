#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import traceback

DEFAULT_SHARES = {"Metal1": 0.0, "Metal3": 1.0, "Metal5": 1.0}
GLOBAL_ROUTE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib", "global_route.tcl")

# Placement of a master point, with the bounding box moved back to the origin
TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


class Unreadable(Exception):
    pass


def transform_box(box, orient, width, height):
    if orient not in TRANSFORMS:
        raise Unreadable("unknown orientation " + orient)
    x0, y0 = TRANSFORMS[orient](box[0], box[1], width, height)
    x1, y1 = TRANSFORMS[orient](box[2], box[3], width, height)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))


# TECHNOLOGY
def read_tech(path):
    text = read(path)
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        offset = re.search(r"^\s*OFFSET\s+([\d.]+)(?:\s+([\d.]+))?\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not spacing:
            spacing = re.search(r"SPACINGTABLE.*?^\s*WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S | re.M)
        if not (direction and pitch and width and spacing):
            raise Unreadable("%s: routing layer %s lacks a direction, pitch, width or spacing" % (path, match.group(1)))
        # A pair of pitches or offsets gives x first, then y.
        layers[match.group(1)] = {
            "direction": direction.group(1),
            "pitch": float(pitch.group(2) or pitch.group(1)) if direction.group(1) == "HORIZONTAL" else float(pitch.group(1)),
            "offset": float(offset.group(2) or offset.group(1)) if offset else 0.0,
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)),
        }
    if not layers:
        raise Unreadable(path + ": no routing layers")
    return layers


# MASTERS
def rectangles(body):
    """Layer and box, in um, of every RECT and POLYGON of a PORT or OBS body."""
    found = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if words[1:2] == ["MASK"]:
                values = values[1:]
            if len(values) < 4 or len(values) % 2 or layer is None:
                raise Unreadable("unread shape: " + " ".join(words))
            xs, ys = values[0::2], values[1::2]
            found.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return found


def read_masters(paths, units):
    masters = {}
    for path in paths:
        text = read(path)
        count = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unreadable("%s: macro %s has no size" % (path, name))
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), re.M)
                shapes = []
                for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.S | re.M):
                    shapes += rectangles(port.group(1))
                if not shapes:
                    raise Unreadable("%s: pin %s of %s has no shape" % (path, pin.group(1), name))
                box = (min(s[1][0] for s in shapes), min(s[1][1] for s in shapes),
                       max(s[1][2] for s in shapes), max(s[1][3] for s in shapes))
                pins[pin.group(1)] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "point": (round((box[0] + box[2]) / 2 * units), round((box[1] + box[3]) / 2 * units)),
                }
            obstructions = []
            for obs in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
                for layer, box in rectangles(obs.group(1)):
                    obstructions.append((layer, tuple(round(value * units) for value in box)))
            masters[name] = {
                "size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)),
                "block": bool(kind) and kind.group(1) == "BLOCK",
                "pins": pins,
                "obstructions": obstructions,
                "lef": path,
            }
            count += 1
        if not count:
            raise Unreadable(path + ": no macros")
    return masters


# DESIGN
def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        return None
    statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)) and name in ("COMPONENTS", "NETS", "PINS"):
        raise Unreadable("%s: %s lists %s and holds %d" % (path, name, match.group(1), len(statements)))
    return statements


def read_design(path, text, masters):
    design = {"tracks": {}, "rows": []}

    # ROWS AND TRACKS
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        x, y, across, up = (int(value) for value in match.groups()[:4])
        step_x, step_y = int(match.group(5) or 0), int(match.group(6) or 0)
        design["rows"].append((x, y, x + across * step_x, y + up * step_y))
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(.*?);", text, re.M):
        layers = re.search(r"\bLAYER\s+(.*)", match.group(5))
        if match.group(1) != "Y" or not layers:
            continue
        for layer in layers.group(1).split():
            design["tracks"][layer] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if not design["rows"]:
        raise Unreadable(path + ": no rows")

    # COMPONENTS
    statements = section(text, "COMPONENTS", path)
    if statements is None:
        raise Unreadable(path + ": no COMPONENTS")
    components = {}
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable("%s: unread component: %s" % (path, statement[:80]))
        name, master = match.groups()
        if master not in masters:
            raise Unreadable("%s: component %s of master %s, which no LEF holds" % (path, name, master))
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[name] = (master, (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
    design["components"] = components

    # PINS
    pins = {}
    for statement in section(text, "PINS", path) or []:
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            raise Unreadable("%s: unread pin: %s" % (path, statement[:80]))
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shape = re.search(r"\+\s+LAYER\s+\S+(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        point = None
        if place:
            x, y = int(place.group(1)), int(place.group(2))
            if shape:
                box = transform_box(tuple(int(value) for value in shape.groups()), place.group(3), 0, 0)
                x, y = x + (box[0] + box[2]) // 2, y + (box[1] + box[3]) // 2
            point = (x, y)
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "point": point}
    design["pins"] = pins

    # BLOCKAGES
    # Placement blockages leave the tracks free.
    blockages = []
    for statement in section(text, "BLOCKAGES", path) or []:
        layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
        if not layer:
            continue
        spacing = re.search(r"\+\s+SPACING\s+(\d+)", statement)
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append((layer.group(1), tuple(int(value) for value in box),
                              int(spacing.group(1)) if spacing else None))
        for polygon in re.findall(r"POLYGON((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
            values = [int(value) for value in re.findall(r"-?\d+", polygon)]
            xs, ys = values[0::2], values[1::2]
            blockages.append((layer.group(1), (min(xs), min(ys), max(xs), max(ys)),
                              int(spacing.group(1)) if spacing else None))
    design["blockages"] = blockages

    # SUPPLY WIRES
    # Straps, rings and rails of the grid; vias and fill patches are left
    # out, since a route steps around them within a track or two.
    wires = []
    for statement in section(text, "SPECIALNETS", path) or []:
        for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            match = re.match(r"(\S+)\s+(\d+)\s*(?:\+\s+SHAPE\s+(\w+))?(.*)", piece, re.S)
            if not match:
                raise Unreadable("%s: unread supply wire: %s" % (path, piece[:80]))
            layer, width, shape, rest = match.groups()
            if shape == "DRCFILL":
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest.split("+")[0])
            half = int(width) // 2
            last = None
            for point in points:
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                if last:
                    wires.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                          max(x, last[0]) + half, max(y, last[1]) + half)))
                last = (x, y)
        for layer, box in re.findall(r"\+\s+RECT\s+(\S+)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\))", statement):
            values = [int(value) for value in re.findall(r"-?\d+", box)]
            wires.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3]))))
    design["wires"] = wires

    # NETS
    statements = section(text, "NETS", path)
    if statements is None:
        raise Unreadable(path + ": no NETS")
    nets = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable("%s: unread net: %s" % (path, statement[:80]))
        head = re.split(r"\s\+\s", " " + match.group(2) + " ", maxsplit=1)[0]
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", head)
        nets.append((match.group(1), use.group(1) if use else "SIGNAL", connections))
    design["nets"] = nets
    return design


def pin_point(design, masters, instance, pin, path):
    """Position of an instance pin or a port, and the pin's use."""
    if instance == "PIN":
        if pin not in design["pins"]:
            raise Unreadable("%s: net names port %s, which PINS lacks" % (path, pin))
        port = design["pins"][pin]
        if port["point"] is None:
            raise Unreadable("%s: port %s is not placed" % (path, pin))
        return port["point"], port["use"]
    if instance not in design["components"]:
        raise Unreadable("%s: net names component %s, which COMPONENTS lacks" % (path, instance))
    master_name, place = design["components"][instance]
    master = masters[master_name]
    if pin not in master["pins"]:
        raise Unreadable("%s: %s has no pin %s in %s" % (path, master_name, pin, master["lef"]))
    if place is None:
        raise Unreadable("%s: component %s is not placed" % (path, instance))
    x, y = TRANSFORMS[place[2]](*master["pins"][pin]["point"], *master["size"])
    return (place[0] + x, place[1] + y), master["pins"][pin]["use"]


# TRACKS
def tracks_in(grid, low, high, strict=False):
    """Number of tracks of a grid with low <= y <= high, or low < y < high."""
    start, count, step = grid
    first = math.floor((low - start) / step) + 1 if strict else math.ceil((low - start) / step)
    last = math.ceil((high - start) / step) - 1 if strict else math.floor((high - start) / step)
    first, last = max(first, 0), min(last, count - 1)
    return max(0, last - first + 1)


def free_tracks(grid, low, high, blocked):
    """Tracks between low and high that no blocked span (open interval) reaches."""
    total = tracks_in(grid, low, high)
    spans = sorted((max(a, low - 1), min(b, high + 1)) for a, b in blocked if b > low - 1 and a < high + 1)
    merged = []
    for a, b in spans:
        if merged and a < merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], b))
        else:
            merged.append((a, b))
    return total - sum(tracks_in(grid, a, b, strict=True) for a, b in merged)


def parse_pairs(values, option):
    pairs = {}
    for value in values:
        match = re.fullmatch(r"(\w+)=([\d.]+)", value)
        if not match:
            raise Unreadable("%s %s: expected LAYER=NUMBER" % (option, value))
        pairs[match.group(1)] = float(match.group(2))
    return pairs


def flow_adjustments():
    text = read(GLOBAL_ROUTE)
    match = re.search(r"^set adjustments \{([^}]*)\}", text, re.M)
    if not match:
        raise Unreadable(GLOBAL_ROUTE + ": no layer adjustments")
    words = match.group(1).split()
    return {layer: float(share) for layer, share in zip(words[0::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser(
        description="Nets crossing vertical cuts of the top's strip against the horizontal tracks of each cut.",
        epilog="Exit 0 when every cut is within the limit, 1 when one is over, 2 when an input cannot be read.")
    parser.add_argument("def_path", metavar="DEF", help="placed DEF of the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and SRAM LEFs")
    parser.add_argument("--partition-lef", nargs="+", required=True,
                        help="LEFs of the hardened partitions, whose lowest bottom edge is the strip's top")
    parser.add_argument("--step", type=float, default=20.0, help="distance between cuts, um (default 20)")
    parser.add_argument("--limit", type=float, default=0.80, help="highest ratio of nets to usable tracks (default 0.80)")
    parser.add_argument("--share", action="append", default=[], metavar="LAYER=SHARE",
                        help="share of a horizontal layer's tracks that signals may take (defaults Metal1=0, "
                             "since the cells' pins and rails use it, Metal3=1, Metal5=1; other layers 0)")
    parser.add_argument("--adjustment", action="append", default=[], metavar="LAYER=SHARE",
                        help="share of a layer's tracks that global routing keeps back (default: the flow's "
                             "set_global_routing_layer_adjustment values)")
    parser.add_argument("--clock-pin", default=r"(?i)clk\d*$",
                        help="regular expression of the pin names that make a net a clock net")
    parser.add_argument("--csv", help="also write the table to this CSV file")
    args = parser.parse_args()

    try:
        shares = dict(DEFAULT_SHARES)
        shares.update(parse_pairs(args.share, "--share"))
        adjustments = flow_adjustments()
        adjustments.update(parse_pairs(args.adjustment, "--adjustment"))
        layers = read_tech(args.tech_lef)
        counted = [layer for layer, share in shares.items() if share > 0]
        for layer in shares:
            if layer not in layers or layers[layer]["direction"] != "HORIZONTAL":
                raise Unreadable("%s is no horizontal routing layer of %s" % (layer, args.tech_lef))
        if not counted:
            raise Unreadable("every layer's share is 0")
        text = read(args.def_path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unreadable(args.def_path + ": no UNITS")
        units = int(units.group(1))
        masters = read_masters(args.lef, units)
        partition_masters = read_masters(args.partition_lef, units)
        masters.update(partition_masters)
        design = read_design(args.def_path, text, masters)
        clock_pin = re.compile(args.clock_pin)

        # STRIP
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
        partitions = [place for master, place in design["components"].values() if master in partition_masters]
        if not partitions or any(place is None for place in partitions):
            raise Unreadable("%s: no placed partition of %s" % (args.def_path, " ".join(sorted(partition_masters))))
        strip_top = min(place[1] for place in partitions)
        bottom = core[1]
        # The partitions' own pins sit on their south edges, just above the strip.
        edge = round(1.0 * units)

        # TRACK GRIDS
        notes = []
        grids = {}
        for layer in counted:
            pitch = round(layers[layer]["pitch"] * units)
            if layer in design["tracks"]:
                grids[layer] = design["tracks"][layer]
                if grids[layer][2] != pitch:
                    notes.append("%s: the DEF's tracks step %g um, the LEF's pitch is %g um" %
                                 (layer, grids[layer][2] / units, pitch / units))
            else:
                start = round(layers[layer]["offset"] * units)
                grids[layer] = (start, (strip_top - start) // pitch + 1, pitch)
                notes.append("%s: no TRACKS in the DEF, LEF pitch %g um used" % (layer, pitch / units))

        # OBSTRUCTIONS
        # A track is lost where a wire on it would come within the layer's
        # spacing of an obstruction.
        spans = {layer: [] for layer in counted}

        def obstruct(layer, box, spacing=None):
            if layer in spans:
                reach = round(layers[layer]["width"] / 2 * units) + \
                    (round(layers[layer]["spacing"] * units) if spacing is None else spacing)
                spans[layer].append((box[0], box[2], box[1] - reach, box[3] + reach))

        for master_name, place in design["components"].values():
            master = masters[master_name]
            if not master["block"]:
                continue
            if place is None:
                raise Unreadable("%s: block %s is not placed" % (args.def_path, master_name))
            for layer, box in master["obstructions"]:
                box = transform_box(box, place[2], *master["size"])
                obstruct(layer, (place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3]))
        for layer, box, spacing in design["blockages"]:
            obstruct(layer, box, spacing)
        for layer, box in design["wires"]:
            obstruct(layer, box)

        # NET SPANS
        signal_spans = []
        clock_spans = []
        raised = 0
        for name, use, connections in design["nets"]:
            if use in ("POWER", "GROUND"):
                continue
            points = []
            supply = False
            clock = use == "CLOCK"
            for instance, pin in connections:
                if instance == "*":
                    continue
                point, pin_use = pin_point(design, masters, instance, pin, args.def_path)
                if pin_use in ("POWER", "GROUND"):
                    supply = True
                if clock_pin.search(pin) or (instance == "PIN" and pin_use == "CLOCK"):
                    clock = True
                points.append(point)
            if supply or not points:
                continue
            inside = [x for x, y in points if y <= strip_top + edge]
            if not inside:
                continue
            # A pin above the strip, such as a buffer in a channel, joins the
            # strip where it stands.
            above = [x for x, y in points if y > strip_top + edge]
            raised += bool(above)
            xs = inside + above
            (clock_spans if clock else signal_spans).append((min(xs), max(xs)))

        # CUTS
        step = round(args.step * units)
        if step <= 0:
            raise Unreadable("--step must be positive")
        rows = []
        x = core[0] + step
        while x < core[2]:
            signals = sum(1 for low, high in signal_spans if low < x < high)
            clocks = sum(1 for low, high in clock_spans if low < x < high)
            free = {}
            usable = 0.0
            for layer in counted:
                blocked = [(low, high) for x0, x1, low, high in spans[layer] if x0 <= x <= x1]
                free[layer] = free_tracks(grids[layer], bottom, strip_top, blocked)
                usable += free[layer] * shares[layer] * (1.0 - adjustments.get(layer, 0.0))
            nets = signals + clocks
            ratio = nets / usable if usable > 0 else math.inf
            rows.append((x / units, nets, clocks, free, usable, ratio))
            x += step
        if not rows:
            raise Unreadable("the strip is narrower than one step")
    except (Unreadable, re.error) as error:
        print("strip_cuts.py: cannot run: %s" % error)
        return 2
    except Exception as error:
        traceback.print_exc()
        print("strip_cuts.py: cannot run: %s: %s" % (type(error).__name__, error))
        return 2

    # REPORT
    print("Strip of %s: x %.2f to %.2f um, y %.2f to %.2f um, cuts every %g um" %
          (args.def_path, core[0] / units, core[2] / units, bottom / units, strip_top / units, args.step))
    for layer in counted:
        print("  %s: tracks every %g um, share %g, adjustment %g" %
              (layer, grids[layer][2] / units, shares[layer], adjustments.get(layer, 0.0)))
    print("  %d signal and %d clock nets with pins in the strip, %d of them with pins above it" %
          (len(signal_spans), len(clock_spans), raised))
    for note in notes:
        print("  note: " + note)
    print("%9s %6s %6s %s %8s %6s" % ("x_um", "nets", "clock", " ".join("%7s" % layer for layer in counted), "usable", "ratio"))
    for x, nets, clocks, free, usable, ratio in rows:
        print("%9.2f %6d %6d %s %8.1f %6.2f%s" % (x, nets, clocks, " ".join("%7d" % free[layer] for layer in counted),
                                                  usable, ratio, "  over" if ratio > args.limit else ""))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["x_um", "nets", "clock_nets"] + ["free_%s" % layer for layer in counted] + ["usable", "ratio"])
            for x, nets, clocks, free, usable, ratio in rows:
                writer.writerow(["%.2f" % x, nets, clocks] + [free[layer] for layer in counted] +
                                ["%.1f" % usable, "%.4f" % ratio])
    worst = max(rows, key=lambda row: row[5])
    over = sum(1 for row in rows if row[5] > args.limit)
    verdict = "FAIL" if worst[5] > args.limit else "PASS"
    print("worst cut x %.2f um: %d nets (%d clock) on %.1f usable tracks, ratio %.2f, limit %.2f, %d of %d cuts over: %s" %
          (worst[0], worst[1], worst[2], worst[4], worst[5], args.limit, over, len(rows), verdict))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
