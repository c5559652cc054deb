#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py    Global-route overflow picture and band figures
# ==============================================================================

import argparse
import math
import re
import struct
import sys
import zlib

# SRAM masters of the levels, with their sizes in um
SRAM_SIZES = {
    "sky130_sram_1kbyte_1rw1r_8x1024_8": (455.3, 446.46),
    "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
}
TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}

BACKGROUND = (16, 18, 22)
CORE_FILL = (26, 29, 35)
SRAM_FILL = (62, 64, 70)
SRAM_EDGE = (150, 152, 158)
DIE_EDGE = (255, 255, 255)

# lowest ratio, colour, name, meaning
SCALE = [
    (0.00, (150, 130, 40), "olive", "up to 100% (a layer over, the sum within capacity)"),
    (1.00, (240, 220, 60), "yellow", "over 100%, under 110%"),
    (1.10, (245, 170, 40), "amber", "110% to under 125%"),
    (1.25, (235, 100, 30), "orange", "125% to under 150%"),
    (1.50, (220, 30, 30), "red", "150% and above, or usage on no capacity"),
]

BANDS = ["west", "comparator", "sequencer", "east", "channels", "margin"]


class Unreadable(Exception):
    pass


def line(name, text):
    print("%-16s %s" % (name, text))


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable("cannot read %s (%s)" % (path, error))


def read_def(path):
    text = read_text(path)

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("%s has no UNITS DISTANCE MICRONS" % path)
    dbu = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise Unreadable("%s has no DIEAREA" % path)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise Unreadable("%s has a DIEAREA of one point" % path)
    die = (min(p[0] for p in points) / dbu, min(p[1] for p in points) / dbu,
           max(p[0] for p in points) / dbu, max(p[1] for p in points) / dbu)

    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if not rows:
        raise Unreadable("%s has no ROW lines" % path)
    rows = [tuple(int(v) for v in row) for row in rows]
    bottoms = sorted({row[1] + index * row[5] for row in rows for index in range(row[3])})
    if len(bottoms) < 2:
        raise Unreadable("%s has rows at one height, so the core top is unknown" % path)
    pitch = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
    core = (min(row[0] for row in rows) / dbu, bottoms[0] / dbu,
            max(row[0] + row[2] * row[4] for row in rows) / dbu, (bottoms[-1] + pitch) / dbu)

    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("%s has no COMPONENTS section" % path)
    srams = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in SRAM_SIZES:
            continue
        sram_width, sram_height = SRAM_SIZES[words[2]]
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise Unreadable("SRAM %s is not placed in %s" % (words[1], path))
        x, y, orient = int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)
        width, height = (sram_height, sram_width) if orient in TURNED else (sram_width, sram_height)
        srams.append((words[1], x, y, x + width, y + height))
    if len(srams) != 6:
        raise Unreadable("%s holds %d SRAMs (%s), expected 6" % (path, len(srams), " or ".join(SRAM_SIZES)))

    lefts = sorted({round(sram[1], 3) for sram in srams})
    if len(lefts) != 3 or any(sum(1 for s in srams if round(s[1], 3) == left) != 2 for left in lefts):
        raise Unreadable("the SRAMs in %s do not stand in three columns of two" % path)
    columns = []
    for left in lefts:
        members = [s for s in srams if round(s[1], 3) == left]
        columns.append((left, max(s[3] for s in members)))

    return {"die": die, "core": core, "srams": srams, "columns": columns}


# ------------------------------------------------------------------------------
# Congestion report
# ------------------------------------------------------------------------------

HEADER = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^srcs:")
COMMENT = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
NUMBER = r"(-?\d+(?:\.\d*)?)"
BBOX = re.compile(r"^bbox = \(%s, %s\) - \(%s, %s\) on Layer \S+$" % (NUMBER, NUMBER, NUMBER, NUMBER))


def read_report(path, die):
    gcells = {}
    entry = None
    for number, text in enumerate(read_text(path).splitlines(), 1):
        text = text.strip()
        if not text:
            continue
        where = "%s line %d" % (path, number)

        header = HEADER.match(text)
        if header:
            if entry is not None:
                raise Unreadable("%s: entry before it has no bbox" % where)
            entry = {"direction": header.group(1), "line": number}
            continue
        if entry is None:
            raise Unreadable("%s: no violation type before '%s'" % (where, text[:60]))

        if SOURCES.match(text) and "sources" not in entry and "comment" not in entry:
            entry["sources"] = True
            continue
        comment = COMMENT.match(text)
        if comment and "comment" not in entry:
            entry["comment"] = tuple(int(v) for v in comment.groups())
            continue
        bbox = BBOX.match(text)
        if not bbox or "comment" not in entry:
            raise Unreadable("%s: cannot parse '%s'" % (where, text[:60]))

        x0, y0, x1, y1 = (float(v) for v in bbox.groups())
        if not (x0 < x1 and y0 < y1):
            raise Unreadable("%s: empty gcell" % where)
        if x0 < die[0] - 0.001 or y0 < die[1] - 0.001 or x1 > die[2] + 0.001 or y1 > die[3] + 0.001:
            raise Unreadable("%s: gcell lies outside the die, so the report and layout differ" % where)
        key = (round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))
        cell = gcells.setdefault(key, {"capacity": 0, "usage": 0, "overflow": 0, "directions": set()})
        if entry["direction"] in cell["directions"]:
            raise Unreadable("%s: second %s entry for one gcell" % (where, entry["direction"].lower()))
        cell["directions"].add(entry["direction"])

        # The router counts overflow per layer and reports its sum as
        # congestion, so that figure is taken as the overflow. Usage less
        # capacity, both summed over the layers, can be zero or negative
        # where one layer is over and another has tracks to spare.
        capacity, usage, overflow = entry["comment"]
        cell["capacity"] += capacity
        cell["usage"] += usage
        cell["overflow"] += overflow
        entry = None

    if entry is not None:
        raise Unreadable("%s: entry at line %d ends without a bbox" % (path, entry["line"]))
    return gcells


def ratio(cell):
    return cell["usage"] / cell["capacity"] if cell["capacity"] else math.inf


def step(value):
    if value <= 1.0:
        return 0
    return max(index for index, (lowest, _, _, _) in enumerate(SCALE) if value >= lowest)


def band_of(box, layout):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    core = layout["core"]
    if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
        return "margin"
    for name, (left, right) in zip(["west", "comparator", "sequencer"], layout["columns"]):
        if x < left:
            return name
        if x < right:
            return "channels"
    return "east"


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

class Picture:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = max(1, math.ceil((die[3] - die[1]) * self.scale))
        self.pixels = bytearray(bytes(BACKGROUND) * (self.width * self.height))

    def span(self, box):
        left = math.floor((box[0] - self.die[0]) * self.scale)
        right = math.floor((box[2] - self.die[0]) * self.scale)
        top = math.floor((self.die[3] - box[3]) * self.scale)
        bottom = math.floor((self.die[3] - box[1]) * self.scale)
        left, top = max(0, left), max(0, top)
        right = min(self.width, max(right, left + 1))
        bottom = min(self.height, max(bottom, top + 1))
        return left, top, right, bottom

    def fill(self, box, colour):
        left, top, right, bottom = self.span(box)
        run = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(run)] = run

    def outline(self, box, colour):
        left, top, right, bottom = self.span(box)
        run = bytes(colour) * (right - left)
        for row in (top, bottom - 1):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(run)] = run
        for row in range(top, bottom):
            for column in (left, right - 1):
                start = 3 * (row * self.width + column)
                self.pixels[start:start + 3] = bytes(colour)

    def write(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride])
                       for row in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def pixels(text):
    value = int(text)
    if not 100 <= value <= 20000:
        raise argparse.ArgumentTypeError("width must lie between 100 and 20000 pixels")
    return value


def main():
    parser = argparse.ArgumentParser(description="Congestion picture and band figures after global routing.")
    parser.add_argument("layout", metavar="LAYOUT.def")
    parser.add_argument("report", metavar="congestion.rpt")
    parser.add_argument("picture", metavar="OUT.png")
    parser.add_argument("--width", type=pixels, default=1200)
    args = parser.parse_args()

    try:
        layout = read_def(args.layout)
        gcells = read_report(args.report, layout["die"])
    except Unreadable as error:
        print("congestion_map: %s" % error, file=sys.stderr)
        return 2

    die, core = layout["die"], layout["core"]
    line("die", "%.2f x %.2f um, core (%.2f, %.2f) - (%.2f, %.2f) um"
         % (die[2] - die[0], die[3] - die[1], *core))
    line("columns", ", ".join("%s %.2f to %.2f um" % (name, left, right)
                              for name, (left, right) in zip("ABC", layout["columns"])))
    for _, colour, name, text in SCALE:
        line("scale_" + name, "#%02x%02x%02x %s" % (*colour, text))

    # Band figures
    count = {band: 0 for band in BANDS}
    overflow = {band: 0 for band in BANDS}
    for box, cell in gcells.items():
        band = band_of(box, layout)
        count[band] += 1
        overflow[band] += cell["overflow"]
    for band in BANDS:
        name = band if band in ("channels", "margin") else "band_" + band
        note = " (centre outside the core)" if band == "margin" else ""
        line(name, "%d gcells, overflow %d%s" % (count[band], overflow[band], note))
    line("total", "%d gcells, overflow %d" % (len(gcells), sum(overflow.values())))

    if gcells:
        box, cell = max(gcells.items(), key=lambda item: (item[1]["overflow"], ratio(item[1])))
        share = "%.0f%%" % (100 * ratio(cell)) if cell["capacity"] else "no capacity"
        line("worst", "gcell (%.2f, %.2f) - (%.2f, %.2f) um in %s, overflow %d, usage %d of %d (%s)"
             % (*box, band_of(box, layout), cell["overflow"], cell["usage"], cell["capacity"], share))
    else:
        line("worst", "none, the report holds no congested gcell")

    # Drawing
    picture = Picture(die, args.width)
    picture.fill(core, CORE_FILL)
    for sram in layout["srams"]:
        picture.fill(sram[1:], SRAM_FILL)
    for box, cell in sorted(gcells.items(), key=lambda item: ratio(item[1])):
        picture.fill(box, SCALE[step(ratio(cell))][1])
    for sram in layout["srams"]:
        picture.outline(sram[1:], SRAM_EDGE)
    picture.outline(die, DIE_EDGE)
    try:
        picture.write(args.picture)
    except OSError as error:
        print("congestion_map: cannot write %s (%s)" % (args.picture, error), file=sys.stderr)
        return 1
    line("picture", "%s, %d x %d px, %.3f px/um" % (args.picture, picture.width, picture.height, picture.scale))
    return 0


if __name__ == "__main__":
    sys.exit(main())
