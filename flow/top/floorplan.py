# =============================================================================
# floorplan.py : top outline, lane placement, spine and pins
# =============================================================================
# Run with openroad -python from the project's root.
import argparse
import json
import math
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--wire-count", required=True)
parser.add_argument("--tracks", required=True)
parser.add_argument("--tap-cell", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
db = block.getDb()

def dbu(microns):
    return design.micronToDBU(microns)

def microns(value):
    return value / block.getDbUnitsPerMicron()

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
site = None
for library in db.getLibs():
    site = library.findSite("asap7sc7p5t") or site
if site is None:
    sys.exit("floorplan: no site asap7sc7p5t in the libraries")
row_height = microns(site.getHeight())

lane_master = db.findMaster("pcu_lane")
lane_width = microns(lane_master.getWidth())
lane_height = microns(lane_master.getHeight())
lanes = {f"u_lane{index}": block.findInst(f"u_lane{index}") for index in range(8)}
missing = [name for name, inst in lanes.items() if inst is None]
if missing:
    sys.exit(f"floorplan: no instances {missing}")

# The lane's slot is a whole number of rows, so that the spine starts on a
# row boundary.
lane_slot = math.ceil(lane_height / row_height - 1e-6) * row_height

# Columns step by a multiple of both the site width and the M5 pitch, so
# that every lane's pins land on the top's M5 tracks.
column_step = 0.432
channel_target = 10.0
channel_limit = 12.0
column_pitch = math.ceil((lane_width + channel_target) / column_step - 1e-6) * column_step

with open(args.wire_count) as handle:
    wires = json.load(handle)
spine_needed = wires["spine_height_needed_um"]

# The spine takes what the wires need, and at least what keeps the outline
# twice as wide as tall. Where the wires need more, the channels widen to
# their limit first.
while True:
    channel = column_pitch - lane_width
    die_width = 3 * column_pitch + lane_width
    spine_for_ratio = die_width / 2 - 2 * lane_slot
    if spine_needed <= spine_for_ratio or channel + column_step > channel_limit:
        break
    column_pitch += column_step
spine_rows = max(math.ceil(spine_needed / row_height - 1e-6), round(spine_for_ratio / row_height))
spine = spine_rows * row_height
die_height = 2 * lane_slot + spine
ratio = die_width / die_height

print(f"floorplan: lane {lane_width:.3f} x {lane_height:.3f} um, channel {channel:.3f} um")
print(f"floorplan: spine {spine:.3f} um ({spine_rows} rows, wires need {spine_needed:.2f} um)")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.3f}")
if channel > channel_limit:
    sys.exit(f"floorplan: channel {channel:.3f} um is over {channel_limit} um")
if abs(ratio - 2.0) > 0.02:
    sys.exit(f"floorplan: outline ratio {ratio:.3f} is not 2 to 1")

# -----------------------------------------------------------------------------
# Outline, rows and tracks
# -----------------------------------------------------------------------------
# The core stops one row short of the die's north and south edges, so that
# no supply rail straddles the die edge.
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{0 {row_height:.3f} {die_width:.3f} {die_height - row_height:.3f}}} -site {site.getName()}")
design.evalTclString(f"source {args.tracks}")

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Lanes 0 to 3 form the south row with their ports on the north edge. Lanes
# 4 to 7 are mirrored about the x axis, so their ports face the spine too.
north_row = lane_slot + spine
for index in range(8):
    inst = lanes[f"u_lane{index}"]
    column = index % 4
    x = dbu(column * column_pitch)
    if index < 4:
        inst.setOrient("R0")
        inst.setLocation(x, 0)
    else:
        inst.setOrient("MX")
        inst.setLocation(x, dbu(north_row))
        box = inst.getBBox()
        inst.setLocation(x - (box.xMin() - x), dbu(north_row) - (box.yMin() - dbu(north_row)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {inst.getOrient()} at "
          f"({microns(box.xMin()):.3f}, {microns(box.yMin()):.3f})")

# Rows under the lanes go, with a one-micron halo, and taps follow the rows.
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master {args.tap_cell} -endcap_master {args.tap_cell}"
    f" -halo_width_x 1.0 -halo_width_y 1.0")

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# Channels carry wires, buffers and the south pins' route. The blockages are
# soft, so that repair buffers may still go there, and the global placer
# ignores them, so the placement stage moves logic out afterwards.
for column in range(3):
    left = dbu(column * column_pitch + lane_width)
    right = dbu((column + 1) * column_pitch)
    for bottom, top in ((0, lane_slot), (north_row, die_height)):
        blockage = odb.dbBlockage_create(block, left, dbu(bottom), right, dbu(top))
        blockage.setSoft()

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def bits(prefix):
    found = [term.getName() for term in block.getBTerms() if term.getName().split("[")[0] == prefix]
    return sorted(found, key=lambda name: int(name.split("[")[1][:-1]) if "[" in name else -1)

def spread(names, low, high, pitch, offset, clear=lambda coordinate: True):
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    tracks = [offset + pitch * index for index in range(first, last + 1) if clear(offset + pitch * index)]
    if len(tracks) < len(names):
        sys.exit(f"floorplan: {len(names)} pins do not fit between {low:.3f} and {high:.3f}")
    step = (len(tracks) - 1) / max(len(names) - 1, 1)
    return [tracks[round(position * step)] for position in range(len(names))]

def place(names, layer, side, coordinates):
    for name, coordinate in zip(names, coordinates):
        if name is None:
            continue
        # The location is the pin's centre, so it stands half a pin in from
        # the edge to keep the whole shape on the die.
        if side == "west":
            location, size = (0.25, coordinate), (0.5, 0.024)
        elif side == "east":
            location, size = (die_width - 0.25, coordinate), (0.5, 0.024)
        else:
            location, size = (coordinate, 0.25), (0.024, 0.5)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}}"
            f" -pin_size {{{size[0]} {size[1]}}} -placed_status")

# West and east ports sit on M4 across the spine's ends, clear of the lanes.
margin = 2.0
spine_low = lane_slot + margin
spine_high = lane_slot + spine - margin
west = bits("rs_valid") + bits("rs_ready") + bits("rs_kind") + bits("rs_data")
east = bits("lk_valid") + bits("lk_end") + bits("lk_credit") + bits("lk_data")

# The first M5 straps lie under the west pins (x = 0.24 to 0.55 um), and their
# via stacks to each row's rail put supply pads on M4. In R30 the router left
# 20 west pins shorted to them, so the west pins skip every track within
# 0.06 um of a row edge.
def clear_of_rails(coordinate):
    nearest = round(coordinate / row_height) * row_height
    return abs(coordinate - nearest) >= 0.06

place(west, "M4", "west", spread(west, spine_low, spine_high, 0.048, 0.012, clear_of_rails))
place(east, "M4", "east", spread(east, spine_low, spine_high, 0.048, 0.012))

# South ports sit on M5 in the channel between lanes 1 and 2, from which
# they run up to the middle of the spine.
# The clocks are routed with a wider rule, so each clock pin has a free track
# on both sides (R30 left clk and tck too close to rst_n on M5).
south = ([None] + bits("apb_clk") + [None] + bits("apb_rst_n") + bits("apb_paddr") + bits("apb_psel") + bits("apb_penable")
         + bits("apb_pwrite") + bits("apb_pwdata") + bits("apb_prdata") + bits("apb_pready") + bits("apb_pslverr")
         + [None] + bits("clk") + [None] + bits("rst_n")
         + [None] + bits("tck") + [None] + bits("tms") + bits("tdi") + bits("tdo") + bits("tdo_en")
         + bits("scan_en") + bits("test_mode") + bits("scan_in") + bits("scan_out"))
channel_left = column_pitch + lane_width + 1.0
channel_right = 2 * column_pitch - 1.0

# The core's M5 strap pairs reach down to the die's south edge in the channel
# (x = 0.24 to 0.552 um every 5.4 um, from the grid script's offset, width and
# spacing). In R32 the router left apb_prdata[7], [10] and [13] too close to
# them, so south pins skip every track within 0.072 um of a pair.
def clear_of_straps(coordinate):
    position = coordinate % 5.4
    return not (0.24 - 0.072 - 0.012 < position < 0.552 + 0.072 + 0.012)

place(south, "M5", "south", spread(south, channel_left, channel_right, 0.048, 0.012, clear_of_straps))

placed = {name for name in west + east + south if name is not None}
unplaced = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
if unplaced:
    sys.exit(f"floorplan: ports with no side: {unplaced}")

# -----------------------------------------------------------------------------
# Bump array
# -----------------------------------------------------------------------------
# VDD and VSS share one 50 um array, centred on the die with every 16 um
# bump inside it, and alternate in a checkerboard. The grid script and the
# bump list read these properties.
bump_pitch = 50.0
bump_size = 16.0
bump_columns = math.floor((die_width - bump_size) / bump_pitch) + 1
bump_rows = math.floor((die_height - bump_size) / bump_pitch) + 1
bump_origin_x = round((die_width - (bump_columns - 1) * bump_pitch) / 2, 3)
bump_origin_y = round((die_height - (bump_rows - 1) * bump_pitch) / 2, 3)
for name, value in (("bump_pitch", bump_pitch), ("bump_size", bump_size),
                    ("bump_origin_x", bump_origin_x), ("bump_origin_y", bump_origin_y),
                    ("bump_columns", bump_columns), ("bump_rows", bump_rows)):
    odb.dbDoubleProperty_create(block, name, float(value))
print(f"floorplan: bumps in {bump_columns} columns and {bump_rows} rows from ({bump_origin_x}, {bump_origin_y})")

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
core = block.getCoreArea()
core_area = microns(core.dx()) * microns(core.dy())
lane_area = 8 * lane_width * lane_height
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isBlock())
print(f"floorplan: {len(west)} west, {len(east)} east, {len(south)} south pins")
print(f"floorplan: standard cells {cell_area:.0f} um2 in {core_area - lane_area:.0f} um2 outside the lanes"
      f" ({100 * cell_area / (core_area - lane_area):.1f}%)")

design.writeDb(args.out)
