#!/usr/bin/env python3
# ==============================================================================
# check_pins.py    West and east pins of a layout against rev B
# ==============================================================================
"""Hold the west and east pins of a layout DEF to those of rev B's DEF.

usage: check_pins.py REFERENCE.def LAYOUT.def

Exits 0 on a pass, 1 on a miss and 2 if an input cannot be read.
"""

import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
SHOWN = 5

# Pin shapes are turned about the placement point, then moved to it.
ORIENT = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

def integers(tokens, where):
    try:
        return [int(token) for token in tokens]
    except ValueError:
        raise Unreadable("%s: coordinates %s" % (where, " ".join(tokens)))


def point(tokens, where):
    if len(tokens) != 4 or tokens[0] != "(" or tokens[3] != ")":
        raise Unreadable("%s: point %s" % (where, " ".join(tokens)))
    return integers(tokens[1:3], where)


def read_pin(tokens, where):
    name = tokens[1]
    where = "%s, pin %s" % (where, name)
    supply = False
    ports = []
    port = None

    # statements of a pin, each "+ KEYWORD args"
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise Unreadable("%s: unexpected '%s'" % (where, tokens[index]))
        keyword = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        args = tokens[index + 2:end]
        index = end

        if keyword == "SPECIAL":
            supply = True
        elif keyword == "USE":
            supply = supply or (args[:1] in (["POWER"], ["GROUND"]))
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            if keyword != "LAYER" or not args:
                port["shapes"].append((keyword,))
                continue
            layer, rest = args[0], args[1:]
            while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            if len(rest) != 8:
                raise Unreadable("%s: layer shape %s" % (where, " ".join(args)))
            port["shapes"].append((layer, *point(rest[:4], where), *point(rest[4:], where)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            if port["place"] is not None or len(args) != 5 or args[4] not in ORIENT:
                raise Unreadable("%s: placement %s" % (where, " ".join(args)))
            port["place"] = (*point(args[:4], where), args[4])

    # Only one placed rectangle per signal pin can be compared.
    shapes = []
    for port in ports:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        for shape in port["shapes"]:
            if len(shape) == 1:
                shapes.append(shape)
                continue
            layer, x1, y1, x2, y2 = shape
            (ax, ay), (bx, by) = ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if len(shapes) == 1 and len(shapes[0]) == 5:
        shape, problem = shapes[0], None
    elif not shapes:
        shape, problem = None, "unplaced"
    elif len(shapes) == 1:
        shape, problem = None, "a %s shape" % shapes[0][0].lower()
    else:
        shape, problem = None, "%d shapes" % len(shapes)
    return name, {"supply": supply, "shape": shape, "problem": problem}


def read_def(path):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable("%s: %s" % (path, error))

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("%s: no UNITS DISTANCE MICRONS" % path)

    # die as a rectangle, from two corners or four
    area = re.search(r"^\s*DIEAREA\b([^;]*);", text, re.M)
    if not area:
        raise Unreadable("%s: no DIEAREA" % path)
    tokens = TOKEN.findall(area.group(1))
    if len(tokens) % 4 or len(tokens) < 8:
        raise Unreadable("%s: DIEAREA %s" % (path, area.group(1).strip()))
    corners = [point(tokens[i:i + 4], path + ", DIEAREA") for i in range(0, len(tokens), 4)]
    xs = [x for x, y in corners]
    ys = [y for x, y in corners]
    die = (min(xs), min(ys), max(xs), max(ys))
    if any(x not in (die[0], die[2]) or y not in (die[1], die[3]) for x, y in corners) or \
            die[0] == die[2] or die[1] == die[3]:
        raise Unreadable("%s: DIEAREA is not a rectangle" % path)

    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable("%s: no PINS section" % path)
    statements = [[]]
    for token in TOKEN.findall(section.group(2)):
        if token == ";":
            statements.append([])
        else:
            statements[-1].append(token)
    if statements[-1]:
        raise Unreadable("%s: PINS section ends inside a pin" % path)

    pins = {}
    for tokens in statements[:-1]:
        if len(tokens) < 2 or tokens[0] != "-":
            raise Unreadable("%s: pin entry %s" % (path, " ".join(tokens[:6])))
        name, pin = read_pin(tokens, path)
        if name in pins:
            raise Unreadable("%s: pin %s given twice" % (path, name))
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable("%s: %d pins in a section of %s" % (path, len(pins), section.group(1)))

    signals = {name: pin for name, pin in pins.items() if not pin["supply"]}
    return {"units": int(units.group(1)), "die": die, "pins": signals}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def side(shape, die):
    _, x1, y1, x2, y2 = shape
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def result(ok, item, text):
    print("%-4s %-24s %s" % ("pass" if ok else "FAIL", item, text))
    return ok


def main():
    if len(sys.argv) != 3:
        sys.stderr.write(__doc__)
        return 2

    try:
        reference = read_def(sys.argv[1])
        layout = read_def(sys.argv[2])
        if reference["units"] != layout["units"]:
            raise Unreadable("units of %d and %d per um" % (reference["units"], layout["units"]))
        for name, pin in sorted(reference["pins"].items()):
            if pin["shape"] is None:
                raise Unreadable("%s: pin %s has %s" % (sys.argv[1], name, pin["problem"]))
        west = [name for name, pin in reference["pins"].items() if side(pin["shape"], reference["die"]) == "west"]
        east = [name for name, pin in reference["pins"].items() if side(pin["shape"], reference["die"]) == "east"]
        if not west or not east:
            raise Unreadable("%s: %d west and %d east pins" % (sys.argv[1], len(west), len(east)))
    except Unreadable as error:
        result(False, "input", str(error))
        print("FAIL check_pins")
        return 2

    units = reference["units"]
    die = layout["die"]
    old = reference["pins"]
    new = layout["pins"]

    def um(value):
        return "%.3f" % (value / units)

    def where(pins, name):
        if name not in pins:
            return "absent"
        if pins[name]["shape"] is None:
            return pins[name]["problem"]
        layer, *box = pins[name]["shape"]
        return "%s %s" % (layer, " ".join(um(value) for value in box))

    def offenders(names):
        listed = ", ".join("%s (rev B %s, layout %s)" % (name, where(old, name), where(new, name))
                           for name in names[:SHOWN])
        more = " and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else ""
        return ", off: " + listed + more if names else ""

    def placed_on(edge):
        return sorted(name for name, pin in new.items()
                      if pin["shape"] is not None and side(pin["shape"], die) == edge)

    print("%-4s %-24s rev B %s x %s um, layout %s x %s um" % (
        "", "die", um(reference["die"][2] - reference["die"][0]), um(reference["die"][3] - reference["die"][1]),
        um(die[2] - die[0]), um(die[3] - die[1])))
    passed = True

    # West pins
    west_misses = []
    for name in sorted(west):
        shape = new.get(name, {}).get("shape")
        if shape != old[name]["shape"] or side(shape, die) != "west":
            west_misses.append(name)
    west_extra = [name for name in placed_on("west") if name not in west]
    passed &= result(not west_misses and not west_extra, "west_pins",
                     "%d of %d with rev B's shapes, %d more on the west edge%s" % (
                         len(west) - len(west_misses), len(west), len(west_extra),
                         offenders(west_misses + west_extra)))

    # East pins
    east_misses = []
    for name in sorted(east):
        shape = new.get(name, {}).get("shape")
        if shape is None or side(shape, die) != "east":
            east_misses.append(name)
            continue
        layer, x1, y1, x2, y2 = old[name]["shape"]
        new_layer, new_x1, new_y1, new_x2, new_y2 = shape
        if (new_layer, new_y1, new_y2, new_x2 - new_x1, new_x2) != (layer, y1, y2, x2 - x1, die[2]):
            east_misses.append(name)
    east_extra = [name for name in placed_on("east") if name not in east]
    passed &= result(not east_misses and not east_extra, "east_pins",
                     "%d of %d on the east edge at %s um with rev B's layer, y and depth, "
                     "%d more on the east edge%s" % (
                         len(east) - len(east_misses), len(east), um(die[2]), len(east_extra),
                         offenders(east_misses + east_extra)))

    # East pin order
    # Every pair of east pins must keep the sign of its difference in y, so
    # that two pins brought level count as a change of order.
    def centre(pins, name):
        shape = pins[name]["shape"]
        return shape[2] + shape[4]

    def sign(value):
        return (value > 0) - (value < 0)

    order = sorted(east, key=lambda name: (centre(old, name), name))
    placed = [name for name in order if new.get(name, {}).get("shape") is not None]
    swapped = set()
    for i, first in enumerate(placed):
        for second in placed[i + 1:]:
            if sign(centre(old, second) - centre(old, first)) != sign(centre(new, second) - centre(new, first)):
                swapped.update((first, second))
    unplaced = [name for name in order if name not in placed]
    listed = [name for name in order if name in swapped or name in unplaced]
    text = ", ".join("%s (rev B y %s, layout %s)" % (
        name, um(centre(old, name) / 2), "y " + um(centre(new, name) / 2) if name in placed else where(new, name))
        for name in listed[:SHOWN])
    if len(listed) > SHOWN:
        text += " and %d more" % (len(listed) - SHOWN)
    passed &= result(not listed, "east_order",
                     "%d of %d east pins keep rev B's order by y, %d not placed%s" % (
                         len(placed) - len(swapped), len(east), len(unplaced), ", off: " + text if listed else ""))

    print("PASS check_pins" if passed else "FAIL check_pins")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
