"""Gives the data input pins of a partition's timing view the effective load
that a reference buffer meets at each pin, in place of the pin's whole net."""

import argparse
import re
import sys

# LINES OF THE VIEW
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^(\s*)(\w+)\s*:\s*([^;]*?)\s*;\s*$')
COMPLEX = re.compile(r'^(\s*)(\w+)\s*\(([^)]*)\)\s*;\s*$')
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance",
                "rise_capacitance_range", "fall_capacitance_range")

# Lines of the figures file that carry no load, with their field counts.
OTHER_FIGURES = {"clock": 3, "arc": 8, "slew": 5}


def fail(message):
    sys.exit("pin_loads: " + message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail("%s: %r is not a number" % (where, text))
    if value != value or value in (float("inf"), float("-inf")):
        fail("%s: %r is not a finite number" % (where, text))
    return value


def read_loads(path, driver, pin_drivers):
    """The rise and fall load (pF) at each pin behind its driver (the one
    that pin_drivers names for it, else driver), from the lines
    "load DRIVER PIN RISE FALL" of a figures file."""
    loads = {}
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            fields = line.split()
            where = "%s line %d" % (path, index)
            if not fields:
                continue
            kind = fields[0]
            if kind in OTHER_FIGURES:
                if len(fields) != OTHER_FIGURES[kind]:
                    fail("%s: unparsed %s line: %s" % (where, kind, line.strip()))
                continue
            if kind != "load" or len(fields) != 5:
                fail("%s: unparsed line: %s" % (where, line.strip()))
            cell, pin = fields[1], fields[2]
            rise = number(fields[3], where)
            fall = number(fields[4], where)
            if rise <= 0.0 or fall <= 0.0:
                fail("%s: load of %s is not positive" % (where, pin))
            if cell != pin_drivers.get(pin, driver):
                continue
            if pin in loads:
                fail("%s: second load of %s behind %s" % (where, pin, driver))
            loads[pin] = (rise, fall)
    if not loads:
        fail("no load behind %s in %s" % (driver, path))
    missing = sorted(set(pin_drivers) - set(loads))
    if missing:
        fail("no load at %s behind %s in %s" % (missing[0], pin_drivers[missing[0]], path))
    return loads


def depth_change(line):
    """Braces opened less braces closed, outside strings and comments."""
    bare = re.sub(r'"[^"]*"', '""', line)
    bare = re.sub(r'/\*.*?\*/', '', bare)
    if '"' in bare.replace('""', '') or '/*' in bare or '*/' in bare:
        fail("unparsed line of the view: %s" % line.strip())
    return bare.count("{") - bare.count("}")


# MEND
def mend(lines, loads, driver):
    """The view's lines with each loaded pin's capacitances replaced."""
    mended = list(lines)
    found = set()
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        change = depth_change(line)
        if depth + change < 0:
            fail("line %d closes more groups than the view opens" % (index + 1))
        if not match:
            depth += change
            index += 1
            continue
        pin = match.group(1)
        depth += change

        # The pin's own attributes stand before its first group.
        attributes = {}
        first = index + 1
        end = first
        while end < len(lines):
            text = lines[end]
            if "{" in text or "}" in text:
                break
            simple = SIMPLE.match(text)
            complex_ = COMPLEX.match(text)
            if simple:
                name = simple.group(2)
            elif complex_:
                name = complex_.group(2)
            else:
                fail("line %d of pin %s: unparsed attribute: %s" % (end + 1, pin, text.strip()))
            attributes.setdefault(name, []).append(end)
            end += 1
        if end == len(lines):
            fail("pin %s is not closed" % pin)

        if pin in loads:
            if pin in found:
                fail("pin %s stands twice in the view" % pin)
            found.add(pin)
            direction = [SIMPLE.match(lines[at]).group(3) for at in attributes.get("direction", [])]
            if direction != ["input"]:
                fail("pin %s has direction %s, not one input" % (pin, direction or "none"))
            for name in CAPACITANCES:
                if len(attributes.get(name, [])) != 1:
                    fail("pin %s has %d %s attributes, not one" % (pin, len(attributes.get(name, [])), name))
            rise, fall = loads[pin]
            for name, value in (("rise_capacitance_range", rise), ("fall_capacitance_range", fall)):
                at = attributes[name][0]
                bounds = [number(text, "line %d" % (at + 1)) for text in COMPLEX.match(lines[at]).group(3).split(",")]
                if len(bounds) != 2:
                    fail("line %d: %s of %s has %d values" % (at + 1, name, pin, len(bounds)))
                # A driver never meets more than the whole net.
                if value > bounds[1] * 1.01 + 1e-6:
                    fail("pin %s: load %.6f behind %s above its whole capacitance %.6f, so the loads and the view "
                         "come from different layouts" % (pin, value, driver, bounds[1]))
            values = {
                "capacitance": "%.6f" % max(rise, fall),
                "rise_capacitance": "%.6f" % rise,
                "fall_capacitance": "%.6f" % fall,
                "rise_capacitance_range": "%.6f, %.6f" % (rise, rise),
                "fall_capacitance_range": "%.6f, %.6f" % (fall, fall),
            }
            for name, value in values.items():
                at = attributes[name][0]
                indent = re.match(r"\s*", lines[at]).group(0)
                if name.endswith("_range"):
                    mended[at] = "%s%s (%s);" % (indent, name, value)
                else:
                    mended[at] = "%s%s : %s;" % (indent, name, value)
        index += 1

    if depth != 0:
        fail("the view's groups are not closed (depth %d at its end)" % depth)
    missing = sorted(set(loads) - found)
    if missing:
        fail("%d loaded pins are not in the view, first %s" % (len(missing), missing[0]))
    return mended


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view of the partition")
    parser.add_argument("--loads", required=True, help="figures file with the load lines")
    parser.add_argument("--driver", required=True, help="reference buffer whose loads are taken")
    parser.add_argument("--pin-driver", action="append", default=[], metavar="PIN=CELL",
                        help="another cell whose load is taken at that pin, such as a clock pin's tap")
    parser.add_argument("--output", required=True, help="mended view")
    arguments = parser.parse_args()

    pin_drivers = {}
    for entry in arguments.pin_driver:
        pin, _, cell = entry.partition("=")
        if not pin or not cell or pin in pin_drivers:
            fail("--pin-driver %r is not one PIN=CELL" % entry)
        pin_drivers[pin] = cell
    try:
        loads = read_loads(arguments.loads, arguments.driver, pin_drivers)
        with open(arguments.view) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(str(error))
    if not any(re.match(r"^\s*library\s*\(", line) for line in lines):
        fail("%s holds no library" % arguments.view)
    mended = mend(lines, loads, arguments.driver)

    # The view's own first line, when it names its generator, stays first.
    note = "/* input pins: effective loads behind %s, written by flow/lib/pin_loads.py */" % ", ".join(
        [arguments.driver] + ["%s at %s" % (cell, pin) for pin, cell in sorted(pin_drivers.items())])
    at = 1 if lines and lines[0].startswith("/*") else 0
    mended.insert(at, note)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(mended))
    print("%s: %d input pins at their load behind %s" % (arguments.output, len(loads), arguments.driver))


if __name__ == "__main__":
    main()
