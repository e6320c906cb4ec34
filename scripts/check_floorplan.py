#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# PLAN TARGETS
# Figures of the plan's Floorplan and Modes and scan sections. The release
# outlines are release 1.0's for every grade, so that either grade takes the
# same place in the chip: the partition's core height and the top's strip are
# set in whole rows, and the sizes must match to 0.01 um. The 5-beam
# derivative has its own outline (plan, section 5-beam derivative), frozen at
# its RTL freeze in whole sites and rows. Its layout scripts stand in their
# own folder and source the release scripts that they share.
OUTLINES = {
    "release": {
        "settings": {"larch_lane": (("core_rows", 327),), "larch_bf": (("strip_rows", 54),)},
        "lane_core": (718.08, 1236.06),
        "top_die": (3059.04, 1499.40),
        "flow": "flow",
        "views": "build/larch_lane/views",
    },
    "b5": {
        "settings": {"larch_lane": (("core_sites", 1696), ("core_rows", 366)), "larch_bf": (("strip_rows", 64),)},
        "lane_core": (814.08, 1383.48),
        "top_die": (3443.04, 1684.62),
        "flow": "flow/b5",
        "views": "build/larch_lane_b5/views",
    },
    "lp": {
        "settings": {"larch_lane": (("core_rows", 327),), "larch_bf": (("strip_rows", 54),)},
        "lane_core": (718.08, 1236.06),
        "top_die": (3059.04, 1499.40),
        "flow": "flow/lp",
        "views": "build/larch_lane_lp/views",
        "placed_utilization": {"larch_lane": (0.55, 0.65)},
    },
    "ar": {
        "settings": {"larch_lane": (("core_rows", 327),), "larch_bf": (("strip_rows", 54),)},
        "lane_core": (718.08, 1236.06),
        "top_die": (3059.04, 1499.40),
        "flow": "flow/ar",
        "views": "build/larch_lane_ar/views",
        "start_utilization": {"larch_lane": 0.520},
        "placed_utilization": {"larch_lane": (0.50, 0.60)},
    },
}
# The low-power revision's partition keeps release 1.1's outline with about
# 48,000 um2 of hold registers more, so it starts at 57.2% and not 52%; its
# placed bounds move with it. The area-recovered revision is held to a fixed
# starting utilization of 52.0% in that outline, read from its floorplan DEF
# with every flop counted as its scan twin, so that no flow saving can hide
# a netlist that starts above it; its placed bounds are release 1.1's, which
# started at 52%.
PLACED_UTILIZATION = (0.50, 0.60)
SIZE_TOLERANCE = 0.01
LANE_MARGIN = (3.36, 3.78)
TOP_ASPECT = (1.8, 2.2)
HALO = 10.0
CHANNEL_MAX = 40.0
CHAINS = {"larch_lane": 3, "larch_bf": 2}
SIGNAL_LAYERS = ("Metal1", "Metal5")
SRAM_ORIENTATIONS = {"N", "FS"}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Cells that a trace passes through: master pattern, input, output, inverting.
BUFFERS = [(r"sg13g2_(buf_\d+|dlygate\w+)$", "A", "X", False), (r"sg13g2_inv_\d+$", "A", "Y", True)]
LATCHES = [(r"sg13g2_dl[hl]\w*$", "D", "Q", False)]
CLOCK_GATES = [(r"sg13g2_s?lgcp_\d+$", "CLK", "GCLK", False)]


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def grown(self, margin):
        return Rect(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    # Boxes that only touch, or overlap by no more than the tolerance, do not
    # overlap. Coordinates are whole database units, so half a unit separates
    # the rounding of microns from a real overlap.
    def overlaps(self, other, tolerance=0.0):
        return (min(self.x1, other.x1) - max(self.x0, other.x0) > tolerance
                and min(self.y1, other.y1) - max(self.y0, other.y0) > tolerance)

    def width(self):
        return self.x1 - self.x0

    def height(self):
        return self.y1 - self.y0


class ParseError(Exception):
    pass


# LEF
def read_lef(path, library):
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
        if not size or not kind:
            raise ParseError(f"{path}: macro {name} without SIZE or CLASS")
        pins = {pin: direction for pin, direction in re.findall(r"PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", body, re.S)}
        library["macros"][name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1), "pins": pins}
    for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        library["sites"][name] = (float(size.group(1)), float(size.group(2)))
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s+TYPE\s+(\w+)", text, re.M):
        if kind == "ROUTING":
            library["layers"].append(name)
    for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        library["vias"][name] = re.findall(r"LAYER\s+(\S+)\s*;", body)


# DEF
def items(text, name, required=True):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise ParseError(f"no {name} section")
        return []
    found = [item.strip() for item in match.group(2).split(";") if item.strip()]
    if len(found) != int(match.group(1)) or any(not item.startswith("-") for item in found):
        raise ParseError(f"{name}: {len(found)} items read, the section declares {match.group(1)}")
    return found


def read_def(path, library, placed=True):
    with open(path) as def_file:
        text = def_file.read()
    design = {"name": re.search(r"^DESIGN\s+(\S+)", text, re.M)}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not design["name"] or not units or not die:
        raise ParseError("DESIGN, UNITS or DIEAREA missing")
    design["name"] = design["name"].group(1)
    scale = float(units.group(1))
    design["unit"] = 1.0 / scale
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", die.group(1))]
    design["die"] = Rect(min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not rows or any(site not in library["sites"] for site, *_ in rows):
        raise ParseError("no ROW statements, or a row on a site that no LEF defines")
    design["site"] = library["sites"][rows[0][0]]
    design["rows"] = [Rect(int(x) / scale, int(y) / scale, (int(x) + (int(count) - 1) * int(step)) / scale + design["site"][0],
                           int(y) / scale + design["site"][1]) for _, x, y, count, step in rows]

    design["components"] = {}
    for item in items(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if not match and not placed:
            match = re.fullmatch(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s*", item)
            if match:
                name, master = match.groups()
                if master not in library["macros"]:
                    raise ParseError(f"no LEF for master {master} of {name}")
                design["components"][name] = {"master": master, "orientation": None, "box": None}
                continue
        if not match:
            raise ParseError(f"component not placed: {item[:80]}")
        name, master, x, y, orientation = match.groups()
        if master not in library["macros"]:
            raise ParseError(f"no LEF for master {master} of {name}")
        width, height = library["macros"][master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        design["components"][name] = {"master": master, "orientation": orientation, "box": Rect(x, y, x + width, y + height)}

    # Rows stop short of the macros, so the core is the extent of rows and macros.
    boxes = design["rows"] + [c["box"] for c in design["components"].values() if c["box"] and library["macros"][c["master"]]["class"] == "BLOCK"]
    design["core"] = Rect(min(b.x0 for b in boxes), min(b.y0 for b in boxes), max(b.x1 for b in boxes), max(b.y1 for b in boxes))

    design["pins"] = {}
    for item in items(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not (direction and net and place):
            raise ParseError(f"pin {name} without NET, DIRECTION or placement")
        design["pins"][name] = {"net": net.group(1), "direction": direction.group(1),
                                "at": (int(place.group(1)) / scale, int(place.group(2)) / scale)}

    via_layers = dict(library["vias"])
    for item in items(text, "VIAS", required=False):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", item)
        via_layers[item.split()[1]] = list(layers.groups()) if layers else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", item)
    design["nets"], design["routed_layers"] = {}, {}
    for item in items(text, "NETS"):
        head, _, routing = item.partition("+")
        name = head.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if re.search(r"\b(ROUTED|FIXED|COVER)\b", routing):
            layers = set()
            for token in routing.split():
                if token in library["layers"]:
                    layers.add(token)
                layers.update(layer for layer in via_layers.get(token, []) if layer in library["layers"])
            if not layers:
                raise ParseError(f"net {name}: wiring without a known layer")
            design["routed_layers"][name] = layers
    design["scan_chains"] = items(text, "SCANCHAINS", required=False)
    return design


# CONNECTIVITY
class Netlist:
    def __init__(self, design, library):
        self.design, self.library = design, library
        self.pins_of, self.driver, self.port_net = {}, {}, {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pins_of.setdefault(component, {})[pin] = net
                master = design["components"][component]["master"]
                if library["macros"][master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (component, pin)

    def master(self, component):
        return self.design["components"][component]["master"]

    # Follows a net back through the given cells to the first other driver.
    def source(self, net, cells):
        inverted = False
        for _ in range(1000):
            component, pin = self.driver.get(net, (None, None))
            if component in (None, "PIN"):
                return component, pin, inverted
            step = [cell for cell in cells if re.match(cell[0], self.master(component)) and cell[2] == pin]
            if not step or step[0][1] not in self.pins_of[component]:
                return component, pin, inverted
            net = self.pins_of[component][step[0][1]]
            inverted ^= step[0][3]
        return None, None, inverted


# FLOW SCRIPTS
# A level's own scripts and the library's, and for an outline whose scripts
# stand in their own folder, the release scripts that they source. Only the
# forms of path that the flow uses are read; any other source line fails.
def flow_scripts(level, flow):
    own = glob.glob(f"{REPOSITORY}/{flow}/{level}/*.tcl")
    paths = sorted(glob.glob(f"{REPOSITORY}/flow/lib/*.tcl") + own)
    if flow == "flow":
        return paths
    if not own:
        raise ParseError(f"no flow scripts in {flow}/{level}")
    known = {os.path.realpath(path) for path in paths}
    # A derived outline's script may source another derived outline's
    # script of the same level (ar from lp), which is read in turn.
    pending = sorted(own)
    while pending:
        script = pending.pop(0)
        with open(script) as source:
            text = source.read()
        for line in re.findall(r"^\s*source\s+(.*?)\s*$", text, re.M):
            path = line.replace("[file dirname [info script]]", os.path.dirname(script))
            path = re.sub(r"\$(::env\(FLOW_DIR\)|flow\b)", f"{REPOSITORY}/{flow}", path)
            path = re.sub(r"\$level\b", level, path)
            if re.search(r"[$\[\]{}\"]", path):
                raise ParseError(f"{os.path.relpath(script, REPOSITORY)}: source {line} not read")
            if not os.path.isfile(path):
                raise ParseError(f"{os.path.relpath(script, REPOSITORY)} sources {os.path.relpath(os.path.normpath(path), REPOSITORY)}, which is missing")
            if os.path.realpath(path) not in known:
                known.add(os.path.realpath(path))
                paths.append(os.path.normpath(path))
                folder = os.path.dirname(os.path.realpath(path))
                if os.path.basename(folder) == level and os.path.dirname(os.path.dirname(folder)) == os.path.realpath(f"{REPOSITORY}/flow"):
                    pending.append(path)
    return paths


# CHECKS
def check_settings(paths):
    values = {"taken": set()}
    for path in paths:
        with open(path) as script:
            text = script.read()
        for name, value in re.findall(r"^\s*set\s+(core_sites|core_rows|strip_rows|frozen_strip_rows|macro_halo|channel)\s+([\d.]+)", text, re.M):
            values.setdefault(name, set()).add(float(value))
        for name, source in re.findall(r"^\s*set\s+(\w+)\s+\$(frozen_\w+)\s*$", text, re.M):
            values["taken"].add((name, source))
        for line in re.findall(r"^\s*set_routing_layers\b.*", text, re.M):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                values.setdefault(kind + "_layers", set()).add((low, high))
    return values


def one_setting(values, name):
    found = values.get(name, set())
    if len(found) != 1:
        raise ParseError(f"flow setting {name}: {'not found' if not found else 'set to ' + str(sorted(found))}")
    return next(iter(found))


# A floorplan that takes frozen_NAME for NAME where the level's setup gives
# it keeps that value whatever its own default says.
def outline_setting(values, name):
    frozen = "frozen_" + name
    if frozen not in values:
        return name, one_setting(values, name), ""
    if (name, frozen) not in values["taken"]:
        return name, one_setting(values, name), f" ({frozen} {one_setting(values, frozen):.0f} is set, but no script takes it)"
    default = f" over {name} {one_setting(values, name):.0f}" if name in values else ""
    return frozen, one_setting(values, frozen), default


def utilization(design, library):
    cells = macros = 0.0
    for component in design["components"].values():
        master = library["macros"][component["master"]]
        area = master["size"][0] * master["size"][1]
        if component["master"].startswith("RM_IHPSG13_"):
            macros += area
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cells += area
    core = design["core"].width() * design["core"].height()
    partitions = partition_boxes(design, library)
    for box in partitions:
        core -= box.width() * box.height()
    for west, east in zip(partitions, partitions[1:]):
        core -= max(0.0, east.x0 - west.x1) * (min(west.y1, east.y1) - max(west.y0, east.y0))
    return cells, macros, core


# Buffers and inverters between a clock input and the clock pins of flops,
# clock gates, SRAMs and partitions, as clock tree synthesis adds them.
def clock_tree(design, netlist):
    cells, seen = set(), set()
    for name, pins in netlist.pins_of.items():
        for pin, net in pins.items():
            if not re.search(r"clk", pin, re.I) or pin == "GCLK":
                continue
            while net not in seen:
                seen.add(net)
                component, output = netlist.driver.get(net, (None, None))
                if component in (None, "PIN"):
                    break
                step = [cell for cell in BUFFERS + CLOCK_GATES if re.match(cell[0], netlist.master(component)) and cell[2] == output]
                if not step:
                    break
                if step[0] not in CLOCK_GATES:
                    cells.add(component)
                net = netlist.pins_of[component].get(step[0][1])
    return cells


def cell_area(design, library, names):
    return sum(library["macros"][design["components"][name]["master"]]["size"][0]
               * library["macros"][design["components"][name]["master"]]["size"][1] for name in names)


def partition_boxes(design, library):
    boxes = [c["box"] for c in design["components"].values()
             if library["macros"][c["master"]]["class"] == "BLOCK" and not c["master"].startswith("RM_IHPSG13_")]
    return sorted(boxes, key=lambda box: box.x0)


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die.x0, "east": die.x1 - x, "south": y - die.y0, "north": die.y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 1.0 else "inside"


def pin_rules(design, level):
    components = design["components"]
    if level == "larch_lane":
        buffer = [c["box"] for c in components.values() if c["master"].startswith("RM_IHPSG13_2P_")]
        banks = [c["box"] for c in components.values() if c["master"].startswith("RM_IHPSG13_1P_")]
        if len(buffer) != 1 or not banks:
            raise ParseError(f"partition has {len(buffer)} two-port and {len(banks)} single-port SRAMs")
        slot = (buffer[0].x1, design["core"].x1)
        south = max(box.x1 for box in banks) + HALO
        return [
            (r"lane_(data|k)\[|lane_clk$|lane_rst_n$", "north", lambda x, y, m: slot[0] <= x <= slot[1],
             f"in the lane slot x {slot[0]:.1f}-{slot[1]:.1f}"),
            (r".", "south", lambda x, y, m: x >= south, f"east of x {south:.1f}"),
        ]
    lanes = {name: components[name]["box"] for name in components if re.fullmatch(r"u_lane\d", name)}
    strip_top = min((box.y0 for box in lanes.values()), default=design["die"].y1)
    middle = (design["die"].x0 + design["die"].x1) / 2

    def above_partition(x, y, match):
        box = lanes.get("u_lane" + (match.group(1) or match.group(2)))
        return box is not None and box.x0 <= x <= box.x1
    return [
        (r"lane(\d)_|lane_clk(\d)$", "north", above_partition, "above u_lane{}"),
        (r"core_clk$|core_rst_n$", "west", lambda x, y, m: y <= strip_top, f"below y {strip_top:.1f}"),
        (r"s_axil_", "south", lambda x, y, m: x < middle, f"west of x {middle:.1f}"),
        (r"m_axis_|slot_|scan_|cfg_phase$|test_mode$", "south", lambda x, y, m: True, "anywhere"),
    ]


def check_pins(design, level):
    rules = pin_rules(design, level)
    wrong, counts = [], {}
    for name, pin in sorted(design["pins"].items()):
        side = edge_of(pin["at"], design["die"])
        rule = next(((pattern, want, test, text) for pattern, want, test, text in rules if re.match(pattern, name)), None)
        if rule is None:
            wrong.append(f"{name} has no rule")
            continue
        match = re.match(rule[0], name)
        if side != rule[1] or not rule[2](*pin["at"], match):
            wanted = rule[3].format(*[group for group in match.groups() if group])
            wrong.append(f"{name} {side} at ({pin['at'][0]:.1f}, {pin['at'][1]:.1f}), wanted {rule[1]} {wanted}")
        counts[rule[1]] = counts.get(rule[1], 0) + 1
    if not design["pins"]:
        return False, "no signal pins"
    summary = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    if wrong:
        return False, f"{len(wrong)} of {len(design['pins'])} pins misplaced: " + "; ".join(wrong[:4])
    return True, f"{len(design['pins'])} signal pins, {summary}"


# Cells off the sites of the rows, as after global placement, where a cell may
# still lie over a macro; keep-outs are held only on a legalized placement.
def unlegalized(design, library):
    rows = {round(row.y0, 3) for row in design["rows"]}
    origin, site = design["rows"][0].x0, design["site"][0]
    count = 0
    for component in design["components"].values():
        if library["macros"][component["master"]]["class"].startswith("CORE"):
            steps = (component["box"].x0 - origin) / site
            count += round(component["box"].y0, 3) not in rows or abs(steps - round(steps)) > 1e-3
    if count:
        raise ParseError(f"{count} standard cells off the rows' sites, the DEF is not legalized")


def check_keepouts(design, library, halo_setting):
    unlegalized(design, library)
    macros = {name: c["box"] for name, c in design["components"].items() if library["macros"][c["master"]]["class"] == "BLOCK"}
    if not macros:
        return False, "no macros found"
    inside = []
    for name, component in design["components"].items():
        if library["macros"][component["master"]]["class"] == "BLOCK":
            continue
        for macro, box in macros.items():
            if component["box"].overlaps(box.grown(HALO), design["unit"] / 2):
                inside.append(f"{name} in the halo of {macro}")
    text = f"{len(macros)} macros, halo {HALO} um, flow setting {halo_setting} um"
    if inside:
        return False, f"{len(inside)} cells inside a halo ({text}): " + "; ".join(inside[:3])
    if abs(halo_setting - HALO) > 1e-6:
        return False, text
    return True, f"no standard cell inside the halo of {text}"


def check_channels(design, library, channel_setting):
    unlegalized(design, library)
    partitions = partition_boxes(design, library)
    if len(partitions) != 4:
        return False, f"{len(partitions)} partitions found, 4 expected"
    widths = [east.x0 - west.x1 for west, east in zip(partitions, partitions[1:])]
    logic, buffers, fill = [], 0, 0
    for west, east in zip(partitions, partitions[1:]):
        channel = Rect(west.x1, max(west.y0, east.y0), east.x0, min(west.y1, east.y1))
        for name, component in design["components"].items():
            master = component["master"]
            if not component["box"].overlaps(channel):
                continue
            if re.match(r"sg13g2_(buf_|inv_|antenna)", master):
                buffers += 1
            elif re.match(r"sg13g2_(fill_|decap_)", master):
                fill += 1
            else:
                logic.append(f"{name} ({master})")
    text = f"widths {', '.join(f'{w:.2f}' for w in widths)} um (at most {CHANNEL_MAX}), flow setting {channel_setting} um"
    if any(w > CHANNEL_MAX + 1e-6 or w < 0 for w in widths) or channel_setting > CHANNEL_MAX:
        return False, text
    if logic:
        return False, f"{len(logic)} cells other than buffers in a channel: " + "; ".join(logic[:3])
    if fill:
        return True, text + f", {buffers} buffers, {fill} fill and decap cells and no other cell in them"
    return True, text + f", {buffers} buffers and no other cell in them"


def check_orientation(design, library, level):
    srams = {name: c["orientation"] for name, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_")}
    wrong = [f"{name} {orient}" for name, orient in sorted(srams.items()) if orient not in SRAM_ORIENTATIONS]
    text = f"{len(srams)} SRAMs (" + ", ".join(f"{orient} {sum(1 for o in srams.values() if o == orient)}" for orient in sorted(set(srams.values()))) + ")"
    if level == "larch_bf":
        lanes = {name: c for name, c in design["components"].items() if re.fullmatch(r"u_lane\d", name)}
        wrong += [f"{name} {c['orientation']}" for name, c in sorted(lanes.items()) if c["orientation"] != "N"]
        order = [name for name, _ in sorted(lanes.items(), key=lambda item: item[1]["box"].x0)]
        if order != [f"u_lane{n}" for n in range(4)]:
            wrong.append("partitions west to east: " + " ".join(order))
        text += f", {len(lanes)} partitions N"
    if not srams:
        return False, "no SRAMs found"
    if wrong:
        return False, "wrong: " + "; ".join(wrong)
    return True, text


def flops_of(design):
    return sorted(name for name, c in design["components"].items() if re.match(r"sg13g2_s?df", c["master"]))


def check_scan_flops(design, library, netlist):
    flops = flops_of(design)
    if not flops:
        return False, "no flip-flops found"
    plain = [name for name in flops if "SCE" not in library["macros"][netlist.master(name)]["pins"]]
    enables = {}
    for name in flops + sorted(n for n, c in design["components"].items() if re.match(CLOCK_GATES[0][0], c["master"])):
        net = netlist.pins_of.get(name, {}).get("SCE")
        if net is None:
            enables.setdefault("no SCE net", []).append(name)
            continue
        component, pin, inverted = netlist.source(net, BUFFERS)
        source = "scan_en" if (component, pin, inverted) == ("PIN", "scan_en", False) else f"{component} {pin}{' inverted' if inverted else ''}"
        enables.setdefault(source, []).append(name)
    others = {source: names for source, names in enables.items() if source != "scan_en"}
    text = f"{len(flops)} flops, {len(flops) - len(plain)} scan flops; scan enable of flops and clock gates from scan_en: {len(enables.get('scan_en', []))}"
    if plain or others:
        details = [f"{len(plain)} not scan flops (e.g. {plain[0]})"] if plain else []
        details += [f"{len(names)} with scan enable from {source} (e.g. {names[0]})" for source, names in others.items()]
        return False, text + "; " + "; ".join(details)
    return True, text


def clock_domain(netlist, flop):
    net = netlist.pins_of.get(flop, {}).get("CLK")
    component, pin, _ = netlist.source(net, BUFFERS + CLOCK_GATES) if net else (None, None, False)
    if component == "PIN":
        for domain in ("lane_clk", "core_clk"):
            if pin.startswith(domain):
                return domain
    return f"untraced ({component} {pin})"


def chains_from_nets(design, netlist):
    flops = set(flops_of(design))
    previous, unstitched, bad = {}, [], []
    for flop in sorted(flops):
        net = netlist.pins_of.get(flop, {}).get("SCD")
        component, pin, inverted = netlist.source(net, BUFFERS + LATCHES) if net else (None, None, False)
        if component == flop:
            unstitched.append(flop)
        elif component in flops or (component == "PIN" and pin.startswith("scan_in")):
            previous[flop] = component if component in flops else None
        else:
            bad.append(f"{flop} SCD from {component} {pin}")
    if not previous:
        return None, len(unstitched), bad
    chains = []
    for port, pin in design["pins"].items():
        if not port.startswith("scan_out") or pin["direction"] != "OUTPUT":
            continue
        component, _, _ = netlist.source(netlist.port_net.get(port), BUFFERS + LATCHES)
        chain = []
        while component in flops and component not in chain:
            chain.append(component)
            component = previous.get(component)
        if chain:
            chains.append((port, chain))
    return chains, len(unstitched), bad


def chains_from_section(design):
    flops = set(flops_of(design))
    chains = []
    for item in design["scan_chains"]:
        chains.append((item.split()[1], [token for token in item.split() if token in flops]))
    return chains


def check_chains(design, netlist, level, unstitched_expected):
    if design["scan_chains"]:
        chains, unstitched, bad = chains_from_section(design), 0, []
    else:
        chains, unstitched, bad = chains_from_nets(design, netlist)
    if chains is None:
        text = f"chains not stitched yet ({unstitched} flops with SCD on their own output, {len(bad)} on other drivers)"
        if unstitched_expected:
            return None, text + "; --unstitched says stitching is not expected yet, chains NOT checked"
        return False, text
    flops = flops_of(design)
    on_chain = [flop for _, chain in chains for flop in chain]
    problems = list(bad)
    if len(chains) != CHAINS[level]:
        problems.append(f"{len(chains)} chains, {CHAINS[level]} expected")
    if len(on_chain) != len(set(on_chain)) or len(set(on_chain)) != len(flops):
        problems.append(f"{len(set(on_chain))} of {len(flops)} flops on a chain, {len(on_chain) - len(set(on_chain))} on two")
    lengths = []
    for name, chain in chains:
        domains = sorted({clock_domain(netlist, flop) for flop in chain})
        lengths.append(f"{name} {len(chain)} {'/'.join(domains)}")
        if len(domains) != 1 or domains[0].startswith("untraced"):
            problems.append(f"{name} clocks {', '.join(domains)}")
    text = f"{len(chains)} chains: " + ", ".join(lengths)
    if problems:
        return False, text + "; " + "; ".join(problems[:4])
    return True, text


def check_routing_settings(values):
    signal, clock = one_setting(values, "signal_layers"), one_setting(values, "clock_layers")
    text = f"flow: signal {signal[0]}-{signal[1]}, clock {clock[0]}-{clock[1]}; plan: signals {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}"
    return signal == SIGNAL_LAYERS and clock[1] in ("Metal2", "Metal3", "Metal4", "Metal5"), text


def check_routing_wires(design, library, final=False):
    routed = design["routed_layers"]
    if not routed and not final:
        return None, "no routed signal net in the DEF, wire layers NOT checked"
    if not routed:
        return False, "stage final: no routed signal net in the DEF"
    allowed = library["layers"][:library["layers"].index(SIGNAL_LAYERS[1]) + 1]
    above = sorted(name for name, layers in routed.items() if layers - set(allowed))
    text = f"{len(routed)} routed signal nets"
    if above:
        return False, f"{len(above)} of {text} use layers above {SIGNAL_LAYERS[1]}: " + ", ".join(above[:4])
    if not final:
        return True, text + f", all within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}"
    open_nets = sorted(name for name, connections in design["nets"].items() if len(connections) > 1 and name not in routed)
    text += f", all within {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}; stage final: {len(open_nets)} nets of two or more pins without wires"
    if open_nets:
        return False, text + ": " + ", ".join(open_nets[:4])
    return True, text


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the plan's floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF of larch_lane or larch_bf, or with --stage final its final DEF")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="release",
                        help="outline to hold the DEF and the flow to: release (the 4-beam products), b5 (the 5-beam derivative) "
                             "lp (the low-power revision, in release 1.1's outline) "
                             "or ar (the area-recovered revision, in the same outline)")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="final: a DEF after clock tree, repair, routing and fill; the placed utilization target is not held on it, "
                             "and every net of two or more pins must be routed")
    parser.add_argument("--lef", action="append",
                        help="abstract LEF of a partition; default for the top build/larch_lane/views/larch_lane.lef, "
                             "with --outline b5 build/larch_lane_b5/views/larch_lane.lef")
    parser.add_argument("--settings", nargs="+",
                        help="flow scripts that set core_rows (partition) or strip_rows (top), macro_halo, channel (top) and set_routing_layers; "
                             "default flow/lib/*.tcl and flow/LEVEL/*.tcl, with --outline b5 flow/lib/*.tcl, flow/b5/LEVEL/*.tcl "
                             "and the scripts that these source")
    parser.add_argument("--start", metavar="DEF",
                        help="floorplan DEF of the same level, before scan insertion, for the starting utilization of an outline that bounds it (ar)")
    parser.add_argument("--unstitched", action="store_true", help="scan chains are not expected to be stitched yet")
    arguments = parser.parse_args()
    if arguments.unstitched and arguments.stage == "final":
        parser.error("--unstitched does not go with --stage final")
    outline = OUTLINES[arguments.outline]
    final = arguments.stage == "final"

    results = []

    def report(name, check, *args):
        try:
            status, text = check(*args)
        except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
            status, text = False, f"could not run: {type(error).__name__}: {error}"
        word = {True: "PASS", False: "FAIL", None: "NOT CHECKED"}[status]
        print(f"{word:<4} {name}: {text}")
        results.append(status)

    library = {"macros": {}, "sites": {}, "layers": [], "vias": {}}
    state = {}

    def read_inputs():
        for path in [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]:
            read_lef(path, library)
        with open(arguments.def_file) as def_file:
            text = def_file.read()
        for sram in sorted(set(re.findall(r"\bRM_IHPSG13_\w+", text))):
            read_lef(f"{KIT}/sg13g2_sram/lef/{sram}.lef", library)
        partitions = re.search(r"^\s*-\s+\S+\s+larch_lane\b", text, re.M)
        for path in arguments.lef or ([f"{REPOSITORY}/{outline['views']}/larch_lane.lef"] if partitions else []):
            read_lef(path, library)
        design = read_def(arguments.def_file, library)
        if design["name"] not in CHAINS:
            raise ParseError(f"design {design['name']} is neither larch_lane nor larch_bf")
        level = design["name"]
        settings = arguments.settings or flow_scripts(level, outline["flow"])
        state.update(design=design, level=level, values=check_settings(settings), netlist=Netlist(design, library))
        text = f"{level}, {len(design['components'])} components, {len(design['pins'])} signal pins, {len(design['nets'])} nets, {len(settings)} flow scripts"
        if arguments.outline != "release":
            text += f", outline {arguments.outline}"
        return True, text + (", stage final" if final else "")

    report("read", read_inputs)
    if "design" not in state:
        for name in ("outline setting", "utilization placed", "size", "keep-outs", "channels", "pin sides", "macro orientation",
                     "scan flops", "scan chains", "routing layer setting", "routing layers of wires"):
            print(f"FAIL {name}: could not run, inputs not read")
        sys.exit(1)
    design, level, values, netlist = state["design"], state["level"], state["values"], state["netlist"]

    def outline_settings():
        ok, texts = True, []
        for name, plan in outline["settings"][level]:
            source, setting, note = outline_setting(values, name)
            ok = ok and setting == plan
            texts.append(f"flow {source} {setting:.0f}{note}, plan {plan}")
        return ok, "; ".join(texts)

    # Clock tree synthesis, hold and antenna repair and fill add cells after
    # placement, so a later DEF does not give the placed figure.
    def utilization_placed():
        cells, macros, core = utilization(design, library)
        figure = (cells + macros) / core
        bounds = outline.get("placed_utilization", {}).get(level, PLACED_UTILIZATION)
        ok = cells > 0 and macros > 0 and bounds[0] <= figure <= bounds[1]
        text = (f"{100 * figure:.1f}% = (cells {cells:,.0f} + SRAMs {macros:,.0f}) / available core {core:,.0f} um2, "
                f"target {100 * bounds[0]:.0f}-{100 * bounds[1]:.0f}%")
        groups = {"clock tree buffers": clock_tree(design, netlist), "delay cells": set(), "antenna diodes": set(), "fill and decap cells": set()}
        for name, component in design["components"].items():
            kind = library["macros"][component["master"]]["class"]
            if component["master"].startswith("sg13g2_dlygate"):
                groups["delay cells"].add(name)
            elif kind == "CORE ANTENNACELL":
                groups["antenna diodes"].add(name)
            elif kind == "CORE SPACER":
                groups["fill and decap cells"].add(name)
        if final:
            counted = [f"{len(names)} {group} ({cell_area(design, library, names):,.0f} um2)"
                       for group, names in groups.items() if group != "fill and decap cells"]
            return None, f"stage final: {text}, which holds for the placed DEF; counted here with {', '.join(counted)}, NOT checked"
        later = [f"{len(groups[group])} {group}" for group in ("clock tree buffers", "fill and decap cells") if groups[group]]
        if later:
            return False, f"{text}; the DEF is past placement ({', '.join(later)}), read it with --stage final"
        return ok, text

    # The netlist as synthesized, each flop counted as its scan twin, beside
    # the SRAMs in the core: the figure that the outline was sized by.
    def utilization_start():
        bound = outline["start_utilization"][level]
        if not arguments.start:
            return False, f"could not run: the outline bounds the starting utilization at {100 * bound:.1f}%, and no --start DEF was given"
        start = read_def(arguments.start, library, placed=False)
        if start["name"] != level:
            raise ParseError(f"{arguments.start} holds {start['name']}, not {level}")
        scan = [name for name, component in start["components"].items() if re.match(r"sg13g2_sdf", component["master"])]
        if scan:
            raise ParseError(f"{arguments.start} already holds {len(scan)} scan flops (e.g. {scan[0]}): give the DEF before scan insertion")
        cells = macros = 0.0
        twins = 0
        for component in start["components"].values():
            master = component["master"]
            twin = re.sub(r"^sg13g2_(dfrbpq?_\d)$", r"sg13g2_s\1", master)
            if twin != master:
                twins += 1
            size = library["macros"][twin]["size"]
            if master.startswith("RM_IHPSG13_"):
                macros += size[0] * size[1]
            elif library["macros"][master]["class"].startswith("CORE"):
                cells += size[0] * size[1]
        core = start["core"].width() * start["core"].height()
        figure = (cells + macros) / core
        allowed = bound * core - macros
        ok = cells > 0 and macros > 0 and twins > 0 and round(figure, 6) <= bound
        return ok, (f"{100 * figure:.2f}% = (cells with scan twins {cells:,.0f} + SRAMs {macros:,.0f}) / core {core:,.0f} um2 "
                    f"({twins} flops counted as their scan twins), bound {100 * bound:.1f}%, which allows {allowed:,.0f} um2 of cells")

    def size():
        core, die = design["core"], design["die"]
        lane_core, top_die = outline["lane_core"], outline["top_die"]
        if level == "larch_lane":
            margin = (core.x0 - die.x0, core.y0 - die.y0, die.x1 - core.x1, die.y1 - core.y1)
            ok = (abs(core.width() - lane_core[0]) <= SIZE_TOLERANCE and abs(core.height() - lane_core[1]) <= SIZE_TOLERANCE
                  and all(abs(m - t) < 0.01 for m, t in zip(margin, LANE_MARGIN * 2)))
            return ok, (f"core {core.width():.2f} x {core.height():.2f} um, plan {lane_core[0]} x {lane_core[1]} +/- {SIZE_TOLERANCE}; "
                        f"margins {margin[0]:.2f}/{margin[1]:.2f}/{margin[2]:.2f}/{margin[3]:.2f} um (west/south/east/north), "
                        f"plan {LANE_MARGIN[0]}/{LANE_MARGIN[1]}")
        aspect = die.width() / die.height()
        ok = (abs(die.width() - top_die[0]) <= SIZE_TOLERANCE and abs(die.height() - top_die[1]) <= SIZE_TOLERANCE
              and TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1])
        return ok, (f"die {die.width():.2f} x {die.height():.2f} um, aspect {aspect:.2f}; plan {top_die[0]} x {top_die[1]} "
                    f"+/- {SIZE_TOLERANCE}, aspect {TOP_ASPECT[0]}-{TOP_ASPECT[1]}")

    report("outline setting", outline_settings)
    report("utilization placed", utilization_placed)
    if level in outline.get("start_utilization", {}):
        report("utilization start", utilization_start)
    elif arguments.start:
        report("utilization start", lambda: (False, f"outline {arguments.outline} bounds no starting utilization of {level}"))
    report("size", size)
    report("keep-outs", lambda: check_keepouts(design, library, one_setting(values, "macro_halo")))
    if level == "larch_bf":
        report("channels", lambda: check_channels(design, library, one_setting(values, "channel")))
    report("pin sides", check_pins, design, level)
    report("macro orientation", check_orientation, design, library, level)
    report("scan flops", check_scan_flops, design, library, netlist)
    report("scan chains", check_chains, design, netlist, level, arguments.unstitched)
    report("routing layer setting", check_routing_settings, values)
    report("routing layers of wires", check_routing_wires, design, library, final)
    sys.exit(1 if False in results else 0)


if __name__ == "__main__":
    main()
