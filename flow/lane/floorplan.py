# =============================================================================
# floorplan.py : lane outline, SRAM wall, FIFO pair, pins and taps
# =============================================================================
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

source = sys.argv[1]
output = sys.argv[2]
platform_dir = os.environ["PLATFORM_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return float(os.environ[name])


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros) / dbu**2
cell_area = sum(c.getMaster().getWidth() * c.getMaster().getHeight() for c in cells) / dbu**2

utilization = setting("LANE_UTILIZATION")
core_area = (macro_area + cell_area * setting("LANE_CELL_GROWTH")) / utilization

# Four lanes and three channels span the die's width, two lanes and the
# spine its height, and the die is twice as wide as it is tall.
excess = (2 * setting("LANE_SPINE_HEIGHT") - 3 * setting("LANE_COLUMN_CHANNEL")) / 4
height = (-excess + math.sqrt(excess**2 + 4 * core_area)) / 2
width = height + excess

site = next(lib.findSite("asap7sc7p5t") for lib in block.getDb().getLibs() if lib.findSite("asap7sc7p5t"))
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
height = snap_up(height, row_height)
width = snap_up(width, site_width)

# Once the top is floorplanned on it, the core keeps its size, and a netlist
# that no longer fits it at the utilization stops the flow.
if os.environ.get("LANE_CORE_SIZE"):
    fixed_width, fixed_height = (float(value) for value in os.environ["LANE_CORE_SIZE"].split())
    if fixed_width * fixed_height < core_area:
        sys.exit(f"floorplan: the netlist needs {core_area:.1f} um2 of core at {utilization}, "
                 f"the fixed core gives {fixed_width * fixed_height:.1f} um2")
    print(f"floorplan: derived core {width:.3f} x {height:.3f} um, fixed core kept")
    width, height = fixed_width, fixed_height

# The core sits a margin inside the die, so that no rail or strap ends on the
# partition's edge, where it would become a supply pin.
margin = setting("LANE_CORE_MARGIN")
die_width = width + 2 * margin
die_height = height + 2 * margin
print(f"floorplan: macros {macro_area:.1f} um2, cells {cell_area:.1f} um2, "
      f"core {core_area:.1f} um2 ({width:.3f} x {height:.3f} um), "
      f"outline {die_width:.3f} x {die_height:.3f} um")

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin} {margin} {margin + width:.3f} {margin + height:.3f}}} -site asap7sc7p5t")
design.evalTclString(f"source {platform_dir}/openRoad/make_tracks.tcl")

# -----------------------------------------------------------------------------
# Macro groups
# -----------------------------------------------------------------------------
# Every macro has its pins on the left edge. A facing pair puts the left one
# at MY and the right one at R0, so both pin edges meet a shared channel.


def macros_of(master, pattern):
    found = {}
    for inst in macros:
        if inst.getMaster().getName() != master:
            continue
        match = re.search(pattern, inst.getName())
        if not match:
            sys.exit(f"floorplan: {inst.getName()} does not name its bank or word")
        found[match.groups()] = inst
    return found


sh_macros = macros_of("fakeram_256x128", r"_b(\d)_w(\d)\b")
cov_wide = macros_of("fakeram_256x64", r"_b(\d)\b")
cov_narrow = macros_of("fakeram7_256x32", r"_b(\d)\b")
fifo = macros_of("fakeregfile_64x64", r"_(lo|hi)\b")

placed = set()
for group in (sh_macros, cov_wide, cov_narrow, fifo):
    placed.update(group.values())
if len(placed) != len(macros):
    strays = sorted(m.getName() for m in macros if m not in placed)
    sys.exit(f"floorplan: macros without a place: {strays}")


def size(inst):
    return inst.getMaster().getWidth() / dbu, inst.getMaster().getHeight() / dbu


def place(inst, x, y, orientation):
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x + margin:.3f} {y + margin:.3f}}} "
        f"-orientation {orientation}")
    inst.setPlacementStatus("FIRM")


channel = setting("LANE_PIN_CHANNEL")
words = sorted({word for _, word in sh_macros})
banks = sorted({bank for bank, _ in sh_macros})
if banks != ["0", "1"] or set(cov_wide) != {("0",), ("1",)} or set(cov_narrow) != {("0",), ("1",)}:
    sys.exit("floorplan: expected banks 0 and 1 of every codebook macro")

# The wall runs along the south edge: one pair for each SH word (bank 0
# left, bank 1 right), then the covariance group with the 64-bit macros
# stacked on the left and the 32-bit macros stacked on the right.
sh_width, sh_height = size(sh_macros[("0", words[0])])
wide_width, wide_height = size(cov_wide[("0",)])
narrow_width, narrow_height = size(cov_narrow[("0",)])
group_widths = [2 * sh_width + channel] * len(words) + [wide_width + channel + narrow_width]
spare = width - sum(group_widths)
if spare < 0:
    sys.exit(f"floorplan: the SRAM wall needs {sum(group_widths):.2f} um, the outline gives {width:.3f}")
gap = spare / (len(group_widths) - 1)

x = 0.0
channels = []
for word in words:
    place(sh_macros[("0", word)], x, 0.0, "MY")
    place(sh_macros[("1", word)], x + sh_width + channel, 0.0, "R0")
    channels.append((x + sh_width, 0.0, x + sh_width + channel, sh_height))
    x += 2 * sh_width + channel + gap

# Abutted, the upper macro's lowest pins sit too close to the lower one's
# top edge for M4 spacing, so the stacks are parted.
stack_gap = setting("LANE_STACK_GAP")
place(cov_wide[("0",)], x, 0.0, "MY")
place(cov_wide[("1",)], x, wide_height + stack_gap, "MY")
place(cov_narrow[("0",)], x + wide_width + channel, 0.0, "R0")
place(cov_narrow[("1",)], x + wide_width + channel, narrow_height + stack_gap, "R0")
channels.append((x + wide_width, 0.0, x + wide_width + channel, 2 * wide_height + stack_gap))
wall_top = max(sh_height, 2 * wide_height + stack_gap, 2 * narrow_height + stack_gap)

# The record FIFO pair faces across its own channel at the west end of the
# spine edge, under the record ports, with a strip of rows above it for the
# capture registers.
fifo_width, fifo_height = size(fifo[("lo",)])
fifo_bottom = height - setting("LANE_FIFO_EDGE_GAP") - fifo_height
place(fifo[("lo",)], 0.0, fifo_bottom, "MY")
place(fifo[("hi",)], fifo_width + channel, fifo_bottom, "R0")
channels.append((fifo_width, fifo_bottom, fifo_width + channel, fifo_bottom + fifo_height))

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# Pin channels and the gaps between groups are narrower than a tapped row,
# so they carry wires only.
halo = to_dbu(setting("LANE_MACRO_HALO"))
for inst in macros:
    odb.dbBox_create(inst, halo, halo, halo, halo)

keep_outs = list(channels)
x = 0.0
for group_width in group_widths[:-1]:
    x += group_width
    keep_outs.append((x, 0.0, x + gap, wall_top))
    x += gap
for x_low, y_low, x_high, y_high in keep_outs:
    if x_high - x_low > 0:
        odb.dbBlockage_create(block, to_dbu(x_low + margin), to_dbu(y_low + margin),
                              to_dbu(x_high + margin), to_dbu(y_high + margin))

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every port sits on the spine edge in interface order from west to east,
# bits in ascending order, on the vertical pin layer's tracks.
order = os.environ["LANE_PIN_ORDER"].split()
if os.environ["LANE_PIN_EDGE"] != "north":
    sys.exit("floorplan: the lane's ports belong on its north edge")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


ports = []
remaining = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
for base in order:
    bits = [name for name in remaining if re.fullmatch(re.escape(base) + r"(\[\d+\])?", name)]
    if not bits:
        sys.exit(f"floorplan: no port named {base}")
    for name in sorted(bits, key=bit_index):
        ports.append(remaining.pop(name))
if remaining:
    sys.exit(f"floorplan: ports missing from the pin order: {sorted(remaining)}")

pin_layer = block.getTech().findLayer(os.environ["LANE_PIN_LAYER"])
track_grid = block.findTrackGrid(pin_layer)
tracks = track_grid.getGridX()
pin_half_width = pin_layer.getWidth() // 2
pin_length = 8 * pin_layer.getWidth()
die_top = block.getDieArea().yMax()

edge_margin = to_dbu(2.0)
usable = [x for x in tracks if edge_margin <= x <= block.getDieArea().xMax() - edge_margin]
step = len(usable) / len(ports)
if step < 2:
    sys.exit(f"floorplan: {len(ports)} pins do not fit on {len(usable)} tracks")
for index, bterm in enumerate(ports):
    x = usable[int(index * step + step / 2)]
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, pin_layer, x - pin_half_width, die_top - pin_length, x + pin_half_width, die_top)
    pin.setPlacementStatus("FIRM")

print(f"floorplan: {len(ports)} pins on {pin_layer.getName()}, one every {step:.1f} tracks")

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows that the halos leave shorter than a tapped row are cut away.
tap_cell = "TAPCELL_ASAP7_75t_" + os.environ["VT_LIST"].split()[0].replace("VT", "")
design.evalTclString(
    f"tapcell -distance {os.environ['LANE_TAP_DISTANCE']} "
    f"-tapcell_master {tap_cell} -endcap_master {tap_cell} "
    f"-halo_width_x {setting('LANE_MACRO_HALO')} -halo_width_y {setting('LANE_MACRO_HALO')} "
    f"-row_min_width {setting('LANE_ROW_MIN_WIDTH')}")

design.writeDb(output)
