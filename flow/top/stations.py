# =============================================================================
# stations.py : switch registers seeded under their lanes' columns
# =============================================================================
# Run with openroad -python on the floorplan, ahead of global placement. Left
# to the placer, both switches gathered in 250 um of the spine's middle, where
# each requester's select reads all eight owners' beats, and global route
# overflowed there. Each switch register is therefore placed FIRM in the
# spine under the lane pin that it serves, and the placer puts the logic
# around it. The placement stage sets them PLACED again before legalization.
import os
import re
import sys

from openroad import Design, Tech

source = sys.argv[1]
output = sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

gap = design.micronToDBU(float(os.environ["STATION_GAP_UM"]))
edge_rows = int(os.environ["STATION_EDGE_ROWS"])
lanes = [block.findInst(f"u_lane{index}") for index in range(8)]
if None in lanes:
    sys.exit("stations: lane instances missing")

# -----------------------------------------------------------------------------
# Spine rows
# -----------------------------------------------------------------------------
south_edge = max(lanes[index].getBBox().yMax() for index in range(4))
north_edge = min(lanes[index].getBBox().yMin() for index in range(4, 8))
rows = [row for row in block.getRows()
        if row.getBBox().yMin() >= south_edge and row.getBBox().yMax() <= north_edge]
if not rows:
    sys.exit("stations: no rows in the spine")
rows.sort(key=lambda row: row.getBBox().yMin())
site_width = rows[0].getSite().getWidth()
occupied = {id(row): bytearray(row.getSiteCount()) for row in rows}


def pin_x(lane, pin):
    iterm = lanes[lane].findITerm(pin)
    if iterm is None:
        sys.exit(f"stations: u_lane{lane} has no pin {pin}")
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2


def place(inst, lane, target_x, depth):
    """Put inst in the free slot nearest target_x, from depth rows past the lane's edge rows."""
    sites = -(-inst.getMaster().getWidth() // site_width)
    spacing = -(-gap // site_width)
    order = rows if lane < 4 else list(reversed(rows))
    for row in order[edge_rows + depth:]:
        box = row.getBBox()
        taken = occupied[id(row)]
        last = len(taken) - sites
        start = min(max((target_x - box.xMin()) // site_width - sites // 2, 0), last)
        for step in range(0, 400):
            for candidate in (start + step, start - step):
                if candidate < 0 or candidate > last:
                    continue
                if not any(taken[max(candidate - spacing, 0):candidate + sites + spacing]):
                    taken[candidate:candidate + sites] = b"\x01" * sites
                    inst.setOrient(row.getOrient())
                    inst.setLocation(box.xMin() + candidate * site_width, box.yMin())
                    inst.setPlacementStatus("FIRM")
                    return
    sys.exit(f"stations: no room for {inst.getName()}")


# -----------------------------------------------------------------------------
# Registers and their pins
# -----------------------------------------------------------------------------
# Port registers of each requester and their covariance hold sit under the
# requester's rr_data pins, the owners' station registers under their
# rp_data pins, and each owner's request slots beside its ls_index pins.
rules = [
    (re.compile(r"^rr_data\\?\[(\d+)\\?\]\$"), lambda m: (int(m[1]) // 128, f"rr_data[{int(m[1]) % 128}]", 0)),
    (re.compile(r"^u_xbar_rsp\.st_data\\?\[(\d+)\\?\]\$"), lambda m: (int(m[1]) // 128, f"rp_data[{int(m[1]) % 128}]", 0)),
    (re.compile(r"^u_xbar_rsp\.g_requester\\?\[(\d)\\?\]\.hold_data\\?\[(\d+)\\?\]\$"),
     lambda m: (int(m[1]), f"rr_data[{m[2]}]", 3)),
    (re.compile(r"^u_xbar_req\.g_owner\\?\[(\d)\\?\]\.g_source\\?\[(\d)\\?\]\."),
     lambda m: (int(m[1]), f"ls_index[{int(m[2])}]", 0)),
]
counts = [0] * len(rules)
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    if not inst.getMaster().isSequential():
        continue
    for index, (pattern, target) in enumerate(rules):
        match = pattern.match(inst.getName())
        if match:
            lane, pin, depth = target(match)
            place(inst, lane, pin_x(lane, pin), depth)
            counts[index] += 1
            break

names = ["requester port", "owner station", "covariance hold", "request slot"]
for name, count in zip(names, counts):
    print(f"stations: {count} {name} registers seeded")
if 0 in counts:
    sys.exit("stations: a register group matched nothing")

design.writeDb(output)
