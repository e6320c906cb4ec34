#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(REPOSITORY, "scripts", "check_floorplan.py")
WORK = os.path.join(REPOSITORY, "build", "checks")
sys.path.insert(0, os.path.dirname(SCRIPT))
import check_floorplan as check  # noqa: E402


def run(def_file, *options):
    result = subprocess.run([sys.executable, SCRIPT, def_file, *options], capture_output=True, text=True)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL|NOT CHECKED)\s+([^:]+):", line)
        if match:
            lines[match.group(2)] = line
    return result.returncode, lines, result.stdout + result.stderr


def section(text, name):
    match = re.search(rf"^{name} \d+ ;.*?^END {name}\n", text, re.M | re.S)
    return match.start(), match.end()


def edit_section(text, name, change):
    start, end = section(text, name)
    return text[:start] + change(text[start:end]) + text[end:]


# DAMAGE
def rotate_partition(text, design):
    return re.sub(r"(- u_lane1 larch_lane \+ \w+ \( -?\d+ -?\d+ \) )\w+", r"\1FS", text)


def cell_in_channel(text, design):
    west = design["components"]["u_lane0"]["box"]
    steps = round((west.x1 + 12.0 - design["rows"][0].x0) / design["site"][0])
    x = round((design["rows"][0].x0 + steps * design["site"][0]) * 1000)
    row = next(r for r in design["rows"] if r.y0 > west.y0 + 20)
    name = check.flops_of(design)[0]
    return re.sub(rf"(- {re.escape(name)} \S+ \+ PLACED \( )-?\d+ -?\d+", rf"\g<1>{x} {round(row.y0 * 1000)}", text)


def rotate_sram(text, design):
    name = sorted(n for n, c in design["components"].items() if c["master"].startswith("RM_IHPSG13_1P_"))[0]
    return re.sub(rf"(- {re.escape(name)} \S+ \+ \w+ \( -?\d+ -?\d+ \) )\w+", r"\1E", text)


def misplace_pin(text, design):
    if design["name"] == "larch_lane":
        return edit_section(text, "PINS", lambda pins: re.sub(
            r"(- lane_clk \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+", r"\g<1>360", pins, flags=re.S))
    x = round((design["components"]["u_lane3"]["box"].x0 + 300.0) * 1000)
    return edit_section(text, "PINS", lambda pins: re.sub(
        r"(- lane0_data\[0\] \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+", rf"\g<1>{x}", pins, flags=re.S))


def shrink_core(text, design, cut=48000):
    limit = round(design["core"].x1 * 1000) - cut
    lines = []
    for line in text.splitlines(keepends=True):
        row = re.match(r"(ROW \S+ \S+ (-?\d+) -?\d+ \w+ DO )(\d+)( BY 1 STEP (\d+).*)", line, re.S)
        if row:
            x, count, step = int(row.group(2)), int(row.group(3)), int(row.group(5))
            line = f"{row.group(1)}{max(1, min(count, (limit - x) // step))}{row.group(4)}"
        die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if die:
            line = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) - cut} {die.group(4)} ) ;\n"
        lines.append(line)
    return "".join(lines)


def one_site_narrower(text, design):
    return shrink_core(text, design, round(design["site"][0] * 1000))


def die_one_site_east(text, design):
    step = round(design["site"][0] * 1000)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    moved = f"DIEAREA ( {int(die.group(1)) + step} {die.group(2)} ) ( {int(die.group(3)) + step} {die.group(4)} ) ;"
    return text.replace(die.group(0), moved)


# The level's output net loses its wires, as if the router had left it open.
def open_net(text, design):
    return edit_section(text, "NETS", lambda nets: re.sub(
        rf"(- {re.escape(OUTPUT[design['name']])} \([^;]*?\+ USE SIGNAL)\s*\+ ROUTED[^;]*;", r"\1 ;", nets, count=1))


# One row more at the top of the die and of the rows. Where rows stop short
# of an SRAM at the top, the die's north margin grows instead of the core.
def grow_outline(text, design):
    step = round(design["site"][1] * 1000)
    top = max(round(row.y0 * 1000) for row in design["rows"])
    lines = []
    for line in text.splitlines(keepends=True):
        die = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if die:
            line = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {int(die.group(4)) + step} ) ;\n"
        lines.append(line)
        row = re.match(r"ROW (\S+)( \S+ -?\d+ )(-?\d+)( .*)", line, re.S)
        if row and int(row.group(3)) == top:
            lines.append(f"ROW {row.group(1)}_grown{row.group(2)}{top + step}{row.group(4)}")
    return "".join(lines)


def cell_in_halo(text, design):
    bank = sorted((c["box"] for c in design["components"].values() if c["master"].startswith("RM_IHPSG13_1P_")), key=lambda b: (b.y0, b.x0))[0]
    row = next(r for r in design["rows"] if r.y0 > bank.y0 + 10)
    steps = round((bank.x1 + 2.0 - design["rows"][0].x0) / design["site"][0])
    x = round((design["rows"][0].x0 + steps * design["site"][0]) * 1000)
    name = next(n for n, c in sorted(design["components"].items()) if c["master"] == "sg13g2_inv_1")
    return re.sub(rf"(- {re.escape(name)} sg13g2_inv_1 \+ PLACED \( )-?\d+ -?\d+", rf"\g<1>{x} {round(row.y0 * 1000)}", text)


# An inverter that ends, or starts, exactly on an SRAM's halo edge, which is
# no fault. The top's block buffers have such an edge on the site grid.
def cell_on_halo_edge(text, design):
    site, origin = design["site"][0], design["rows"][0].x0
    width = LIBRARY["macros"]["sg13g2_inv_1"]["size"][0]
    name = next(n for n, c in sorted(design["components"].items()) if c["master"] == "sg13g2_inv_1")
    for sram, component in sorted(design["components"].items()):
        box = component["box"]
        if not component["master"].startswith("RM_IHPSG13_"):
            continue
        for x in (box.x0 - check.HALO - width, box.x1 + check.HALO):
            steps = (x - origin) / site
            if abs(steps - round(steps)) < 1e-6:
                row = next(r for r in design["rows"] if box.y0 < r.y0 < box.y1)
                return re.sub(rf"(- {re.escape(name)} sg13g2_inv_1 \+ PLACED \( )-?\d+ -?\d+",
                              rf"\g<1>{round(x * 1000)} {round(row.y0 * 1000)}", text)
    raise SystemExit("no SRAM halo edge on the site grid")


def plain_flop(text, design):
    name = check.flops_of(design)[0]
    return re.sub(rf"(- {re.escape(name)} )sg13g2_sdfrbpq_(\d)", r"\1sg13g2_dfrbpq_\2", text)


def enable_from_test_mode(text, design):
    pin = f"( {check.flops_of(design)[0]} SCE )"
    return edit_section(text, "NETS", lambda nets: re.sub(
        r"- test_mode \( PIN test_mode \)", lambda net: f"{net.group(0)} {pin}", nets.replace(" " + pin, ""), count=1))


def larger_cells(text, design):
    text = re.sub(r"(\S+) sg13g2_inv_1 \+", r"\1 sg13g2_inv_16 +", text)
    return re.sub(r"(\S+) sg13g2_buf_1 \+", r"\1 sg13g2_buf_16 +", text)


def wire_on(layer):
    def damage(text, design):
        return edit_section(text, "NETS", lambda nets: re.sub(
            rf"(- {OUTPUT[design['name']]} \(.*?)\+ USE SIGNAL",
            rf"\1+ USE SIGNAL + ROUTED {layer} ( 400000 100000 ) ( 400000 200000 )", nets, count=1, flags=re.S))
    return damage


def miscount(text, design):
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    return text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;")


# Each pin of the moves, "( INSTANCE PIN )", taken off its net and put on the
# named one.
def move_pins(text, moves):
    def rewire(nets):
        items = nets.split(";")
        for index, item in enumerate(items):
            name = re.match(r"\s*- (\S+)", item)
            for pin in moves:
                item = item.replace(" " + pin, "")
            if name:
                added = " ".join(pin for pin, net in moves.items() if net == name.group(1))
                item = item.replace(" + USE", f" {added} + USE", 1) if added else item
            items[index] = item
        return ";".join(items)
    return edit_section(text, "NETS", rewire)


# Scan chains stitched into the DEF's nets: SCD of each flop on the output of
# the one before it, the first on a scan_in bit, and the same scan_out bit
# moved to the output of the last. A port of the level's own chains that gets
# no flops is tied to its scan input, so that it ends no chain, whatever the
# DEF held before.
def stitch(text, design, chains, empty=()):
    netlist = check.Netlist(design, LIBRARY)
    moves = {}
    for port, flops in chains.items():
        sources = [netlist.port_net[f"scan_in[{port}]"]] + [netlist.pins_of[flop]["Q"] for flop in flops]
        for flop, source in zip(flops, sources):
            moves[f"( {flop} SCD )"] = source
        moves[f"( PIN scan_out[{port}] )"] = sources[-1]
    for port in empty:
        moves[f"( PIN scan_out[{port}] )"] = netlist.port_net[f"scan_in[{port}]"]

    return move_pins(text, moves)


def by_domain(design):
    netlist = check.Netlist(design, LIBRARY)
    domains = {"lane_clk": [], "core_clk": []}
    for flop in check.flops_of(design):
        domains.setdefault(check.clock_domain(netlist, flop), []).append(flop)
    if len(domains) > 2:
        raise SystemExit(f"flops of no known clock: {list(domains)[2:]}")
    return domains["lane_clk"], domains["core_clk"]


def stitched(text, design):
    lane, core = by_domain(design)
    half = len(core) // 2
    if design["name"] == "larch_lane":
        return stitch(text, design, {0: lane, 1: core[:half], 2: core[half:]})
    return stitch(text, design, {12: core[:half], 13: core[half:]})


def stitched_wrong(text, design):
    lane, core = by_domain(design)
    half = len(core) // 2
    if design["name"] == "larch_lane":
        return stitch(text, design, {0: lane[1:], 1: [lane[0]] + core[:half], 2: core[half:]})
    return stitch(text, design, {12: core}, empty=[13])


# Every flop's scan input back on its own output, as before stitching.
def unstitched(text, design):
    netlist = check.Netlist(design, LIBRARY)
    moves = {f"( {flop} SCD )": netlist.pins_of[flop]["Q"] for flop in check.flops_of(design)}

    return move_pins(text, moves)


def settings_copy(level, name, old, new, flow="flow"):
    folder = os.path.join(WORK, level if flow == "flow" else f"{level}_{os.path.basename(flow)}", name)
    os.makedirs(folder, exist_ok=True)
    paths = []
    for path in check.flow_scripts(level, flow):
        with open(path) as script:
            text = script.read()
        target = os.path.join(folder, os.path.relpath(path, REPOSITORY).replace("/", "_"))
        with open(target, "w") as copy:
            copy.write(text.replace(old, new))
        paths.append(target)
    return paths


REFERENCE = {"signal wire on TopMetal1": "signal wire on Metal3", "chains wrong": "chains by domain"}
OUTPUT = {"larch_lane": "dsk_ready", "larch_bf": "m_axis_tvalid"}
LIBRARY = {"macros": {}, "sites": {}, "layers": [], "vias": {}}
RELEASE_LEF = os.path.join(REPOSITORY, "build", "larch_lane", "views", "larch_lane.lef")


def cases(design):
    level = design["name"]
    lane = level == "larch_lane"
    # name, damage (None: the good DEF), options, check, expected status, expected text. A damage
    # is shown against the good DEF's line, or against the case named in REFERENCE where the good
    # DEF has no wires or chains.
    found = [
        ("good DEF", None, [], "scan chains", "PASS",
         r"3 chains: scan_out\[0\] \d+ lane_clk" if lane else r"2 chains: scan_out\[12\] \d+ core_clk"),
        ("unstitched, stitching not expected", unstitched, ["--unstitched"], "scan chains", "NOT CHECKED", r"not stitched yet"),
        ("unstitched", unstitched, [], "scan chains", "FAIL", r"chains not stitched yet"),
        ("SRAM rotated to R90", rotate_sram, ["--unstitched"], "macro orientation", "FAIL", r"u_macro E\b"),
        ("pin misplaced", misplace_pin, ["--unstitched"], "pin sides", "FAIL",
         r"lane_clk south" if lane else r"lane0_data\[0\] north at \(2[0-9.]+, [0-9.]+\), wanted north above u_lane0"),
        ("outline 48 um narrower", shrink_core, ["--unstitched"], "size", "FAIL", r"core (?!718\.08)" if lane else r"die (?!3059\.52)"),
        ("cell in an SRAM's halo", cell_in_halo, ["--unstitched"], "keep-outs", "FAIL", r"1 cells inside a halo"),
        ("flop without scan", plain_flop, ["--unstitched"], "scan flops", "FAIL", r"1 not scan flops"),
        ("scan enable from test_mode", enable_from_test_mode, ["--unstitched"], "scan flops", "FAIL", r"scan enable from PIN test_mode"),
        ("larger cells", larger_cells, ["--unstitched"], "utilization placed", "FAIL", r"target 50-60%"),
        ("signal wire on Metal3", wire_on("Metal3"), ["--unstitched"], "routing layers of wires", "PASS", r"1 routed signal nets"),
        ("signal wire on TopMetal1", wire_on("TopMetal1"), ["--unstitched"], "routing layers of wires", "FAIL",
         rf"above Metal5: {OUTPUT[level]}"),
        ("component count off", miscount, ["--unstitched"], "read", "FAIL", r"COMPONENTS: \d+ items read"),
        ("chains by domain", stitched, [], "scan chains", "PASS",
         r"3 chains: scan_out\[0\] \d+ lane_clk" if lane else r"2 chains: scan_out\[12\] \d+ core_clk"),
        ("chains wrong", stitched_wrong, [], "scan chains", "FAIL",
         r"clocks core_clk, lane_clk" if lane else r"1 chains, 2 expected"),
        ("outline one row taller", grow_outline, ["--unstitched"], "size", "FAIL",
         r"margins 3\.36/3\.78/3\.36/7\.56" if lane else r"die 3059\.04 x 1503\.18"),
        ("outline setting one row more", None,
         ["--unstitched", "--settings", *(settings_copy(level, "outline", "set core_rows 327", "set core_rows 328") if lane
                                          else settings_copy(level, "outline", "set strip_rows 54", "set strip_rows 55"))],
         "outline setting", "FAIL", r"flow core_rows 328" if lane else r"flow strip_rows 55"),
        ("signal layers to TopMetal1", None,
         ["--unstitched", "--settings", *settings_copy(level, "layers", "-signal Metal1-Metal5", "-signal Metal1-TopMetal1")],
         "routing layer setting", "FAIL", r"signal Metal1-TopMetal1"),
    ]
    if not lane:
        found += [
            ("partition mirrored", rotate_partition, ["--unstitched"], "macro orientation", "FAIL", r"u_lane1 FS"),
            ("cell on an SRAM's halo edge", cell_on_halo_edge, ["--unstitched"], "keep-outs", "PASS", r"no standard cell inside"),
            ("flop in a channel", cell_in_channel, ["--unstitched"], "channels", "FAIL", r"1 cells other than buffers in a channel"),
            ("channel setting 60", None, ["--unstitched", "--settings", *settings_copy(level, "channel", "set channel 39.84", "set channel 60.0")],
             "channels", "FAIL", r"flow setting 60\.0 um"),
        ]
    found.append(("release outline under --outline b5", None, ["--unstitched", "--outline", "b5", *([] if lane else ["--lef", RELEASE_LEF])],
                  "size", "FAIL", r"core 718\.08 x 1236\.06 um, plan 814\.08 x 1383\.48" if lane
                  else r"die 3059\.04 x 1499\.40 um, aspect 2\.04; plan 3443\.04 x 1684\.62"))
    return found


# 5-BEAM OUTLINE
def cases_b5(design, base, final):
    level = design["name"]
    lane = level == "larch_lane"

    def settings(name, old, new):
        return ["--settings", *settings_copy(level, name, old, new, flow="flow/b5")]
    found = [
        ("5-beam good DEF", None, base, "size", "PASS",
         r"core 814\.08 x 1383\.48 um, plan 814\.08 x 1383\.48" if lane else r"die 3443\.04 x 1684\.62 um, aspect 2\.04; plan 3443\.04"),
        ("5-beam outline one site narrower", one_site_narrower, base, "size", "FAIL",
         r"core 813\.60 x 1383\.48 um" if lane else r"die 3442\.56 x 1684\.62 um"),
    ]
    if lane:
        found += [
            ("5-beam die one site east", die_one_site_east, base, "size", "FAIL", r"margins 2\.88/3\.78/3\.84/3\.78 um"),
            ("5-beam core setting one row more", None, base + settings("rows", "set core_rows 366", "set core_rows 367"),
             "outline setting", "FAIL", r"flow core_rows 367, plan 366"),
            ("5-beam core setting one site more", None, base + settings("sites", "set core_sites 1696", "set core_sites 1697"),
             "outline setting", "FAIL", r"flow core_sites 1697, plan 1696"),
        ]
    else:
        found += [
            ("5-beam strip setting one row more", None, base + settings("rows", "set frozen_strip_rows 64", "set frozen_strip_rows 65"),
             "outline setting", "FAIL", r"flow frozen_strip_rows 65 over strip_rows 54, plan 64"),
            ("5-beam frozen strip taken by no script", None, base + settings("taken", "set strip_rows $frozen_strip_rows", ""),
             "outline setting", "FAIL", r"flow strip_rows 54 \(frozen_strip_rows 64 is set, but no script takes it\), plan 64"),
        ]
    if final:
        found += [
            ("5-beam final DEF read as placed", None, [option for option in base if option not in ("--stage", "final")],
             "utilization placed", "FAIL", r"the DEF is past placement \(\d+ clock tree buffers, \d+ fill and decap cells\), read it with --stage final"),
            ("5-beam net without wires", open_net, base, "routing layers of wires", "FAIL",
             rf"stage final: 1 nets of two or more pins without wires: {OUTPUT[level]}$"),
        ]
    else:
        found.append(("5-beam placed DEF read as final", None, base + ["--stage", "final"], "routing layers of wires", "FAIL",
                      r"stage final: no routed signal net"))
    return found


# The check's own copy in a copy of the flow scripts, first as they are, then
# with a release script that a 5-beam script sources taken away, and with a
# source line that the check cannot resolve.
def sourced_scripts(good, base, level):
    tree = os.path.join(WORK, f"{level}_b5_tree")
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(REPOSITORY, "flow"), os.path.join(tree, "flow"), symlinks=True)
    os.makedirs(os.path.join(tree, "scripts"))
    shutil.copy(SCRIPT, os.path.join(tree, "scripts"))
    setup = os.path.join(tree, "flow", "b5", level, "setup.tcl")

    def unresolved():
        with open(setup, "a") as script:
            script.write("source $platform/extra.tcl\n")

    steps = [
        ("5-beam flow scripts copied", None, "PASS", r"\d+ flow scripts, outline b5"),
        ("5-beam sourced script missing", lambda: os.remove(os.path.join(tree, "flow", level, "setup.tcl")), "FAIL",
         rf"flow/b5/{level}/setup\.tcl sources flow/{level}/setup\.tcl, which is missing"),
        ("5-beam source line not read", unresolved, "FAIL", r"source \$platform/extra\.tcl not read"),
    ]
    failures = 0
    for name, change, status, pattern in steps:
        if change:
            shutil.rmtree(os.path.join(tree, "flow"))
            shutil.copytree(os.path.join(REPOSITORY, "flow"), os.path.join(tree, "flow"), symlinks=True)
            change()
        result = subprocess.run([sys.executable, os.path.join(tree, "scripts", "check_floorplan.py"), good, *base], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if re.match(r"(PASS|FAIL|NOT CHECKED)\s", line)]
        read = next((line for line in lines if line.split(":")[0].split()[-1] == "read"), "(no line)")
        ok = read.startswith(status) and re.search(pattern, read)
        if status == "FAIL":
            others = [line for line in lines if line is not read]
            ok = ok and result.returncode != 0 and len(others) == 11 and all(line.startswith("FAIL") for line in others)
            read += f" (and {sum(line.startswith('FAIL') for line in others)} of {len(others)} other items FAIL)"
        print(f"{'ok  ' if ok else 'BAD '} {name}: exit {result.returncode}: {read}")
        failures += not ok
    return failures, len(steps)


# A 5-beam DEF (b5_lef given) is held to the 5-beam outline, at the final
# stage where it is routed.
def test(good, b5_lef=None):
    level_work = os.path.join(WORK, os.path.basename(os.path.dirname(good)))
    if b5_lef:
        level_work += "_" + os.path.splitext(os.path.basename(good))[0]
    os.makedirs(level_work, exist_ok=True)
    with open(good) as def_file:
        text = def_file.read()
    partitions = re.search(r"^\s*- u_lane0 larch_lane", text, re.M)
    for key, empty in (("macros", {}), ("sites", {}), ("layers", []), ("vias", {})):
        LIBRARY[key] = empty
    for path in [f"{check.KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{check.KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + \
            [f"{check.KIT}/sg13g2_sram/lef/{sram}.lef" for sram in sorted(set(re.findall(r"\bRM_IHPSG13_\w+", text)))] + \
            ([b5_lef or RELEASE_LEF] if partitions else []):
        check.read_lef(path, LIBRARY)
    design = check.read_def(good, LIBRARY)

    failures = 0
    passed = {}
    if b5_lef:
        final = bool(design["routed_layers"])
        base = ["--outline", "b5", *(["--lef", b5_lef] if partitions else []), *(["--stage", "final"] if final else [])]
        found = cases_b5(design, base, final)
    else:
        base = ["--unstitched"]
        found = cases(design)
    baseline_code, baseline, output = run(good, *base)
    print(f"good DEF {os.path.relpath(good, REPOSITORY)} with {' '.join(base)}, exit {baseline_code}:\n{output}")
    for name, damage, options, check_name, status, pattern in found:
        path = good
        if damage:
            path = os.path.join(level_work, re.sub(r"\W+", "_", name) + ".def")
            with open(path, "w") as damaged:
                damaged.write(damage(text, design))
        code, lines, output = run(path, *options)
        line = lines.get(check_name, "(no line)")
        failed = any(other.startswith("FAIL") for other in lines.values())
        ok = line.startswith(status) and re.search(pattern, line) and (code != 0) == failed
        reference = passed.get(REFERENCE.get(name), baseline.get(check_name, ""))
        if damage and status == "FAIL" and not reference.startswith("PASS"):
            ok = False
            line += f"  [the undamaged input does not pass this check: {reference}]"
        if status == "PASS":
            passed[name] = line
        print(f"{'ok  ' if ok else 'BAD '} {name}: exit {code}: {line}")
        failures += not ok
    if b5_lef:
        wrong, count = sourced_scripts(good, base, design["name"])
        return failures + wrong, len(found) + count
    return failures, len(found)


# The area-recovered revision's starting utilization, read from its floorplan
# DEF: the revision's own passes, and fails when grown past the bound, when
# scan flops are already in, when no floorplan DEF is given and when it is the
# low-power revision's netlist.
def test_start(placed, start, other):
    os.makedirs(WORK, exist_ok=True)
    with open(start) as def_file:
        text = def_file.read()
    base = ["--outline", "ar"]
    code, lines, output = run(placed, *base, "--start", start)
    good = lines.get("utilization start", "(no line)")
    match = re.search(r"allows ([\d,]+) um2 of cells", good)
    figure = re.search(r"cells with scan twins ([\d,]+)", good)
    steps = [("floorplan DEF of the revision", [], "PASS", r"bound 52\.0%")]
    grown = os.path.join(WORK, "start_grown.def")
    scanned = os.path.join(WORK, "start_scanned.def")
    if match and figure:
        # Enough inverters become sg13g2_inv_16 to pass the bound by 100 um2.
        needed = float(match.group(1).replace(",", "")) - float(figure.group(1).replace(",", "")) + 100.0
        count = max(1, int(needed / (34.4736 - 5.4432)) + 1)
        state = {"left": count}

        def widen(found):
            if state["left"] <= 0:
                return found.group(0)
            state["left"] -= 1
            return found.group(1) + "sg13g2_inv_16"
        with open(grown, "w") as handle:
            handle.write(re.sub(r"^(\s*- \S+ )sg13g2_inv_1\b", widen, text, flags=re.M))
        with open(scanned, "w") as handle:
            handle.write(re.sub(r"^(\s*- \S+ )sg13g2_dfrbpq_1\b", r"\1sg13g2_sdfrbpq_1", text, count=1, flags=re.M))
        steps += [("cells grown past the bound", ["--start", grown], "FAIL", r"bound 52\.0%"),
                  ("scan flops already inserted", ["--start", scanned], "FAIL", r"before scan insertion")]
    steps += [("no floorplan DEF", None, "FAIL", r"no --start DEF"),
              ("the low-power revision's netlist", ["--start", other], "FAIL", r"bound 52\.0%")]
    failures = 0 if good.startswith("PASS") else 1
    print(f"{'ok  ' if good.startswith('PASS') else 'BAD '} floorplan DEF of the revision: exit {code}: {good}")
    for name, options, status, pattern in steps[1:]:
        code, lines, _ = run(placed, *base, *(options or []))
        line = lines.get("utilization start", "(no line)")
        ok = line.startswith(status) and re.search(pattern, line) and code != 0
        print(f"{'ok  ' if ok else 'BAD '} {name}: exit {code}: {line}")
        failures += not ok
    return failures, len(steps)


def main():
    global WORK
    parser = argparse.ArgumentParser(description="Damages DEFs and flow settings and expects the floorplan check to fail on each.")
    parser.add_argument("defs", nargs="*", help="placed DEFs of the release outline; default build/larch_lane/placed.def")
    parser.add_argument("--b5", action="append", default=[], metavar="DEF", help="placed or final DEF of the 5-beam derivative")
    parser.add_argument("--b5-lef", default=os.path.join(REPOSITORY, "build", "larch_lane_b5", "views", "larch_lane.lef"),
                        help="abstract LEF of the 5-beam partition, for a 5-beam top")
    parser.add_argument("--ar", nargs=3, metavar=("PLACED", "START", "OTHER"),
                        help="the area-recovered partition's placed DEF and floorplan DEF, and another revision's floorplan DEF that starts above the bound")
    parser.add_argument("--work", default=WORK, help="folder for the damaged copies; default build/checks")
    arguments = parser.parse_args()
    WORK = os.path.abspath(arguments.work)
    goods = arguments.defs or ([] if arguments.b5 or arguments.ar else [os.path.join(REPOSITORY, "build", "larch_lane", "placed.def")])
    failures = total = 0
    for good in goods:
        wrong, count = test(good)
        failures, total = failures + wrong, total + count
    for good in arguments.b5:
        wrong, count = test(good, os.path.abspath(arguments.b5_lef))
        failures, total = failures + wrong, total + count
    if arguments.ar:
        wrong, count = test_start(*[os.path.abspath(path) for path in arguments.ar])
        failures, total = failures + wrong, total + count
    missing_code, lines, _ = run(os.path.join(WORK, "no_such.def"))
    ok = missing_code != 0 and lines.get("read", "").startswith("FAIL")
    print(f"{'ok  ' if ok else 'BAD '} missing DEF: exit {missing_code}: {lines.get('read')}")
    failures, total = failures + (not ok), total + 1
    print(f"{failures} of {total} cases wrong")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
