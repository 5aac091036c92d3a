#!/usr/bin/env python3
# =============================================================================
# ir_map.py : static IR drop and bump map pictures
# =============================================================================
# The bump map reads its database through odb, so with --db it must run
# under openroad -python. The drop maps run under plain python3.
import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# picture layout, pixels
MARGIN   = 16
BIN_PX   = 5
BAR_PX   = 24
TEXT_PX  = 2
MAP_PX   = 760

WHITE   = (255, 255, 255)
BLACK   = (0, 0, 0)
EMPTY   = (205, 205, 205)
MARK    = (255, 32, 32)
LANE    = (236, 236, 236)
OUTLINE = (120, 120, 120)
RAIL    = {"VDD": (214, 39, 40), "VSS": (31, 119, 180)}

# viridis, low to high
ANCHORS = ["440154", "482878", "3e4989", "31688e", "26828e", "1f9e89", "35b779", "6ece58", "b5de2b", "fde725"]

# 5 x 7 glyphs, one hex byte a row, bit 4 leftmost
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", ".": "00000000000c0c", "%": "18190204081303",
    "m": "00001a15151111", "V": "11111111110a04", "D": "1c12111111121c",
    "S": "0f10100e01011e", " ": "00000000000000",
}


def fail(what, message):
    print(f"FAIL  {what}: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def canvas(width, height):
    return numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def box(image, left, top, right, bottom, colour):
    image[max(top, 0):bottom, max(left, 0):right] = colour


def frame(image, left, top, right, bottom, colour):
    box(image, left, top, right, top + 1, colour)
    box(image, left, bottom - 1, right, bottom, colour)
    box(image, left, top, left + 1, bottom, colour)
    box(image, right - 1, top, right, bottom, colour)


def disc(image, x, y, outer, colour, inner=0.0):
    rows, columns = numpy.ogrid[:image.shape[0], :image.shape[1]]
    distance = numpy.hypot(columns + 0.5 - x, rows + 0.5 - y)
    image[(distance <= outer) & (distance >= inner)] = colour


def text(image, left, top, string, colour=BLACK):
    for character in string:
        rows = bytes.fromhex(GLYPHS[character])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * TEXT_PX
                    x = left + column * TEXT_PX
                    image[y:y + TEXT_PX, x:x + TEXT_PX] = colour
        left += 6 * TEXT_PX


def write_png(path, image):
    height, width, _ = image.shape

    # Up filter on every row, which keeps flat areas small
    previous = numpy.vstack([numpy.zeros((1, width, 3), numpy.uint8), image[:-1]])
    rows = (image.astype(numpy.int16) - previous).astype(numpy.uint8).reshape(height, width * 3)
    raw = numpy.hstack([numpy.full((height, 1), 2, numpy.uint8), rows]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"wrote {path} ({width} x {height} px, {len(data) / 1024:.0f} kB)")


def palette():
    anchors = numpy.array([[int(code[i:i + 2], 16) for i in (0, 2, 4)] for code in ANCHORS], float)
    steps = numpy.linspace(0, len(anchors) - 1, 256)
    return numpy.stack([numpy.interp(steps, range(len(anchors)), anchors[:, channel]) for channel in range(3)], 1).astype(numpy.uint8)


# -----------------------------------------------------------------------------
# Drop map
# -----------------------------------------------------------------------------
def read_rail(path, supply, ground):
    if not os.path.isfile(path):
        fail("ir map", f"{path} missing")
    names, points, drops = [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail("ir map", f"{path} is empty")
        if header != COLUMNS:
            fail("ir map", f"{path} has the columns {header}, not {','.join(COLUMNS)}")
        for row in rows:
            if len(row) != len(COLUMNS):
                fail("ir map", f"{path} line {rows.line_num} has {len(row)} fields, not {len(COLUMNS)}")
            values = []
            for name, field in zip(COLUMNS[3:], row[3:]):
                try:
                    values.append(float(field))
                except ValueError:
                    values.append(math.nan)
                if not math.isfinite(values[-1]):
                    fail("ir map", f"{path} line {rows.line_num} has the {name} '{field}', not a number")
            x, y, volts = values
            names.append(f"{row[0]}/{row[1]}")
            points.append((x, y))
            drops.append(volts if ground else supply - volts)
    if not drops:
        fail("ir map", f"{path} has no nodes")
    return names, numpy.array(points), numpy.array(drops)


def supply_of(folder, net, given):
    if given is not None:
        return given
    script = os.path.join(folder, f"{net}.tcl")
    if not os.path.isfile(script):
        fail("ir map", f"no supply voltage, since {script} is missing and --supply is not given")
    with open(script) as handle:
        found = re.search(r'^set ::so::volts "([^"]+)"', handle.read(), re.M)
    if not found:
        fail("ir map", f"{script} gives no supply voltage")
    return float(found.group(1))


def die_of_def(path):
    if not os.path.isfile(path):
        fail("ir map", f"no die outline, since {path} is missing and --die is not given")
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(corners) < 4:
                    break
                xs, ys = corners[0::2], corners[1::2]
                return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    fail("ir map", f"{path} gives no UNITS and DIEAREA ahead of its components")


def drop_map(arguments):
    if not os.path.isdir(arguments.run):
        fail("ir map", f"{arguments.run} missing")

    # rails
    rails = [(net, False) for net in arguments.power] + [(net, True) for net in arguments.ground]
    if not rails:
        fail("ir map", "no rail given")
    found = {}
    for net, ground in rails:
        supply = supply_of(arguments.run, net, arguments.supply)
        path = os.path.join(arguments.run, f"{net}.voltage.csv")
        found[net] = (supply, *read_rail(path, supply, ground))

    # die
    if arguments.die:
        left, low, right, high = 0.0, 0.0, *arguments.die
    else:
        left, low, right, high = die_of_def(arguments.definition or os.path.join(arguments.run, "..", "layout", "final.def"))
    for net, (_, names, points, _) in found.items():
        outside = (points[:, 0] < left) | (points[:, 0] > right) | (points[:, 1] < low) | (points[:, 1] > high)
        if outside.any():
            where = points[outside.argmax()]
            fail("ir map", f"{net} node {names[outside.argmax()]} at ({where[0]:g}, {where[1]:g}) lies outside the die")

    # grid
    columns = arguments.columns
    bin_width = (right - left) / columns
    rows = max(1, round((high - low) / bin_width))
    bin_height = (high - low) / rows
    map_width, map_height = columns * BIN_PX, rows * BIN_PX
    colours = palette()

    print(f"{'rail':<5} {'supply V':>8} {'nodes':>8} {'min mV':>7} {'mean mV':>8} {'max mV':>7} {'max %':>6}  worst node")
    for net, (supply, names, points, drops) in found.items():
        column = numpy.minimum(((points[:, 0] - left) / bin_width).astype(int), columns - 1)
        row = numpy.minimum(((points[:, 1] - low) / bin_height).astype(int), rows - 1)
        binned = numpy.full((rows, columns), -numpy.inf)
        numpy.maximum.at(binned, (row, column), drops)
        filled = numpy.isfinite(binned)

        peak = int(drops.argmax())
        full_scale = arguments.scale_mv / 1e3 if arguments.scale_mv else drops[peak]
        percent = 100 * drops[peak] / supply
        x, y = points[peak]
        print(f"{net:<5} {supply:>8.3f} {len(drops):>8} {1e3 * drops.min():>7.2f} {1e3 * drops.mean():>8.3f} "
              f"{1e3 * drops[peak]:>7.2f} {percent:>6.3f}  {names[peak]} at ({x:.3f}, {y:.3f}) um")

        # bins, north up
        level = numpy.clip(numpy.where(filled, binned, 0) / (full_scale if full_scale > 0 else 1), 0, 1)
        shade = (255 * level).astype(int)
        cells = numpy.where(filled[..., None], colours[shade], EMPTY)
        cells = numpy.repeat(numpy.repeat(cells[::-1], BIN_PX, 0), BIN_PX, 1).astype(numpy.uint8)

        top = MARGIN + 7 * TEXT_PX + 10
        bar = MARGIN + map_width + 20
        image = canvas(bar + BAR_PX + 8 + 7 * 6 * TEXT_PX + MARGIN, top + max(map_height, 120) + MARGIN)
        text(image, MARGIN, MARGIN, net)
        image[top:top + map_height, MARGIN:MARGIN + map_width] = cells
        frame(image, MARGIN - 1, top - 1, MARGIN + map_width + 1, top + map_height + 1, BLACK)

        # A node alone in an empty area, such as the one node that carries a
        # macro's current, is drawn as a disc so that it shows.
        padded = numpy.pad(filled, 1)
        neighbours = sum(numpy.roll(numpy.roll(padded, i, 0), j, 1) for i in (-1, 0, 1) for j in (-1, 0, 1))[1:-1, 1:-1]
        for row_index, column_index in zip(*numpy.nonzero(filled & (neighbours == 1))):
            centre_x = MARGIN + (column_index + 0.5) * BIN_PX
            centre_y = top + (rows - row_index - 0.5) * BIN_PX
            disc(image, centre_x, centre_y, 5, BLACK)
            disc(image, centre_x, centre_y, 4, colours[shade[row_index, column_index]])

        # worst node
        mark_x = MARGIN + (x - left) / (right - left) * map_width
        mark_y = top + (high - y) / (high - low) * map_height
        disc(image, mark_x, mark_y, 9, MARK, 6.5)

        # colour scale
        ramp = colours[numpy.linspace(255, 0, map_height).astype(int)]
        image[top:top + map_height, bar:bar + BAR_PX] = ramp[:, None, :]
        frame(image, bar - 1, top - 1, bar + BAR_PX + 1, top + map_height + 1, BLACK)
        label = bar + BAR_PX + 8
        text(image, label, top, f"{1e3 * full_scale:.2f} mV")
        text(image, label, top + 9 * TEXT_PX, f"{100 * full_scale / supply:.2f}%")
        text(image, label, top + map_height - 7 * TEXT_PX, "0.00 mV")
        for share in (0.25, 0.5, 0.75):
            tick = top + round((1 - share) * (map_height - 1))
            box(image, bar + BAR_PX - 6, tick, bar + BAR_PX, tick + 1, BLACK)
            text(image, label, tick - 7 * TEXT_PX // 2, f"{1e3 * share * full_scale:.2f}")

        write_png(arguments.out.format(net=net), image)


# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------
# Feed points closer than this belong to one bump. A bump's points lie
# within its 16 um footprint, and bumps of one rail stand 70.7 um apart.
BUMP_GAP = 20.0


def bump_sources(path):
    if not os.path.isfile(path):
        fail("bump map", f"{path} missing")
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle).get("power", {}).get("sources")
    except tomllib.TOMLDecodeError as error:
        fail("bump map", f"{path} does not parse ({error})")
    if not isinstance(sources, dict) or not sources:
        fail("bump map", f"{path} has no [power.sources]")
    points = {}
    for net, entries in sources.items():
        if net not in RAIL:
            fail("bump map", f"{path} feeds the net {net}, which has no colour")
        if not isinstance(entries, list) or not entries:
            fail("bump map", f"{path} gives {net} no feed point")
        for entry in entries:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) for value in entry[1:])):
                fail("bump map", f"{path} has the {net} entry {entry}, not [layer, x, y]")
        points[net] = numpy.array([entry[1:] for entry in entries], float)
    return points


def group(points):
    owner = list(range(len(points)))

    def root(i):
        while owner[i] != i:
            owner[i] = owner[owner[i]]
            i = owner[i]
        return i

    near = numpy.hypot(*(points[:, None, :] - points[None, :, :]).transpose(2, 0, 1)) < BUMP_GAP
    for i, j in zip(*numpy.nonzero(numpy.triu(near, 1))):
        owner[root(i)] = root(j)
    bumps = {}
    for i in range(len(points)):
        bumps.setdefault(root(i), []).append(points[i])
    return [numpy.array(members) for members in bumps.values()]


def layout_of(path):
    try:
        import odb
    except ImportError:
        fail("bump map", "--db needs openroad -python")
    if not os.path.isfile(path):
        fail("bump map", f"{path} missing")
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / scale, area.yMin() / scale, area.xMax() / scale, area.yMax() / scale)
    lanes = []
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            outline = instance.getBBox()
            lanes.append((instance.getName(), outline.xMin() / scale, outline.yMin() / scale,
                          outline.xMax() / scale, outline.yMax() / scale))
    found = odb.dbDoubleProperty_find(block, "bump_size")
    return die, sorted(lanes), found.getValue() if found else None


def bump_map(arguments):
    points = bump_sources(arguments.bumps)
    if arguments.db:
        die, lanes, size = layout_of(arguments.db)
    elif arguments.die:
        die, lanes, size = (0.0, 0.0, *arguments.die), [], None
    else:
        fail("bump map", "no die outline, since neither --db nor --die is given")
    left, low, right, high = die
    if right <= left or high <= low:
        fail("bump map", f"the die ({left:g}, {low:g}) to ({right:g}, {high:g}) is empty")

    scale = MAP_PX / (right - left)
    map_width, map_height = MAP_PX, round((high - low) * scale)
    legend = MARGIN + map_height + 14
    image = canvas(map_width + 2 * MARGIN, legend + 7 * TEXT_PX + MARGIN)

    def pixel(x, y):
        return MARGIN + (x - left) * scale, MARGIN + (high - y) * scale

    # lanes
    for name, x1, y1, x2, y2 in lanes:
        (a, b), (c, d) = pixel(x1, y2), pixel(x2, y1)
        box(image, round(a), round(b), round(c), round(d), LANE)
        frame(image, round(a), round(b), round(c), round(d), OUTLINE)
    frame(image, MARGIN - 1, MARGIN - 1, MARGIN + map_width + 1, MARGIN + map_height + 1, BLACK)

    # bumps
    print(f"die {right - left:.3f} x {high - low:.3f} um, {len(lanes)} lane outlines"
          f"{f', bump size {size:g} um' if size else ''}")
    print(f"{'rail':<5} {'bumps':>6} {'points':>7} {'pitch um':>9}")
    for net, feeds in points.items():
        outside = (feeds[:, 0] < left) | (feeds[:, 0] > right) | (feeds[:, 1] < low) | (feeds[:, 1] > high)
        if outside.any():
            x, y = feeds[outside.argmax()]
            fail("bump map", f"the {net} feed point ({x:g}, {y:g}) lies outside the die")
        bumps = group(feeds)
        centres = numpy.array([members.mean(0) for members in bumps])
        for members, (x, y) in zip(bumps, centres):
            radius = size / 2 if size else max(numpy.ptp(members, 0).max() / 2, 4.0)
            disc(image, *pixel(x, y), radius * scale, RAIL[net])
        spacing = numpy.hypot(*(centres[:, None, :] - centres[None, :, :]).transpose(2, 0, 1))
        numpy.fill_diagonal(spacing, numpy.inf)
        pitch = numpy.median(spacing.min(1)) if len(centres) > 1 else float("nan")
        print(f"{net:<5} {len(bumps):>6} {len(feeds):>7} {pitch:>9.1f}")

    # lane numbers over the bumps
    for name, x1, y1, x2, y2 in lanes:
        digits = re.search(r"(\d+)$", name)
        if digits:
            x, y = pixel((x1 + x2) / 2, (y1 + y2) / 2)
            box(image, round(x - 6 * TEXT_PX), round(y - 5 * TEXT_PX), round(x + 6 * TEXT_PX), round(y + 5 * TEXT_PX), WHITE)
            text(image, round(x - 3 * TEXT_PX * len(digits.group(1))), round(y - 3.5 * TEXT_PX), digits.group(1))

    # legend
    x = MARGIN
    for net in points:
        box(image, x, legend, x + 7 * TEXT_PX, legend + 7 * TEXT_PX, RAIL[net])
        text(image, x + 7 * TEXT_PX + 6, legend, net)
        x += 7 * TEXT_PX + 6 + len(net) * 6 * TEXT_PX + 24

    write_png(arguments.out, image)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

drop_parser = commands.add_parser("drop", help="a drop map for each rail of a sign-off ir folder")
drop_parser.add_argument("--run", required=True, help="sign-off ir folder with NET.voltage.csv")
drop_parser.add_argument("--out", required=True, help="picture path, {net} is replaced by the rail")
drop_parser.add_argument("--power", nargs="*", default=["VDD"])
drop_parser.add_argument("--ground", nargs="*", default=["VSS"])
drop_parser.add_argument("--supply", type=float, help="V, instead of the run's NET.tcl")
drop_parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="um, instead of the run's DEF")
drop_parser.add_argument("--def", dest="definition", help="DEF with DIEAREA, by default RUN/../layout/final.def")
drop_parser.add_argument("--columns", type=int, default=128)
drop_parser.add_argument("--scale-mv", type=float, help="top of the colour scale, by default the worst drop")

bump_parser = commands.add_parser("bumps", help="bump map from the feed points of the sign-off configuration")
bump_parser.add_argument("--bumps", required=True)
bump_parser.add_argument("--out", required=True)
bump_parser.add_argument("--db", help="floorplan database for the die and lane outlines")
bump_parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="um, without a database")

arguments = parser.parse_args()
if arguments.command == "drop":
    drop_map(arguments)
else:
    bump_map(arguments)
