# =============================================================================
# scan_lanes.py : lane chains and lockup latches on the core chains
# =============================================================================
# Run with openroad -python right after flow/common/scan_stitch.py. Core
# chain k runs from scan_in[k] through its share of the top's flops to
# scan_out[k]. Chain k % 2 of lane k // 2 is cut into it at the flop nearest
# the lane's scan pins, and it leaves the lane through a lockup latch.
import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

source = sys.argv[1]
output = sys.argv[2]
chain_report = sys.argv[3]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDb()

core_chains = 16
lane_chains = 2
latch_master = db.findMaster(os.environ["SCAN_LOCKUP_CELL"])
if latch_master is None:
    sys.exit(f"scan_lanes: no cell {os.environ['SCAN_LOCKUP_CELL']}")
clock_net = block.findBTerm("clk").getNet()
first_stages = os.environ.get("SCAN_SYNC_FIRST", "").split()


def scan_inputs(net):
    if net is None:
        return []
    return [iterm for iterm in net.getITerms()
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH")]


def fresh_net(name):
    net = block.findNet(name)
    if net is not None:
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        return net
    return odb.dbNet_create(block, name)


def has_loads(net):
    return net is not None and (net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()))


def chain_flops(port_name):
    # The stitcher joins each QN straight to the next SI.
    flops = []
    net = block.findBTerm(port_name).getNet()
    while True:
        loads = scan_inputs(net)
        if not loads:
            return flops
        if len(loads) > 1:
            sys.exit(f"scan_lanes: {net.getName()} feeds {len(loads)} scan inputs")
        flops.append(loads[0].getInst())
        net = flops[-1].findITerm("QN").getNet()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_first_stage(flop):
    return any(fnmatch.fnmatchcase(flop.getName(), pattern) for pattern in first_stages)


# The last flop's output also feeds its functional loads, which pulled the
# route to its port through a far channel (scan_out[8], -126.6 ps). A tap
# buffer beside the flop gives the port a net of its own.
tap_master = db.findMaster(os.environ["SCAN_OUT_BUFFER"])


def tap_net(chain, flop):
    name = f"scan_out_tap_{chain}"
    tap = block.findInst(name)
    if tap is None:
        tap = odb.dbInst_create(block, tap_master, name)
    x, y = flop.getLocation()
    tap.setLocation(x, y)
    tap.setPlacementStatus("PLACED")
    tap.findITerm("A").disconnect()
    tap.findITerm("A").connect(flop.findITerm("QN").getNet())
    net = fresh_net(f"{name}_y")
    tap.findITerm("Y").connect(net)
    return net


# Once placed, the stitcher's chains start and end at the west end of their
# slabs, far from the scan ports in the middle of the south edge. Each chain
# is turned round its own order so that it starts at the flop nearest its
# ports and ends at the one before, and the old ends, which lie side by side,
# are joined. The new last flop is never a synchronizer's first stage.
rotated = 0
for chain in range(core_chains + 1):
    flops = chain_flops(f"scan_in[{chain}]")
    if not flops or not all(flop.isPlaced() for flop in flops):
        break
    scan_in_net = block.findBTerm(f"scan_in[{chain}]").getNet()
    port_x, port_y = centre(block.findBTerm(f"scan_in[{chain}]").getBBox())
    candidates = [index for index in range(1, len(flops)) if not is_first_stage(flops[index - 1])]

    def port_distance(index):
        x, y = centre(flops[index].getBBox())
        return abs(x - port_x) + abs(y - port_y)

    start = min(candidates, key=port_distance)
    out_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    port_buffer = next((iterm.getInst() for iterm in out_net.getITerms() if iterm.isOutputSignal()), None)
    if port_buffer is None or not port_buffer.getMaster().getName().startswith("BUF"):
        sys.exit(f"scan_lanes: scan_out[{chain}] is not driven by a buffer")
    if port_buffer.findITerm("A").getNet() != flops[-1].findITerm("QN").getNet():
        sys.exit(f"scan_lanes: scan_out[{chain}] is not driven from the chain's last flop; run scan_stitch.py first")
    flops[0].findITerm("SI").disconnect()
    flops[0].findITerm("SI").connect(flops[-1].findITerm("QN").getNet())
    port_buffer.findITerm("A").disconnect()
    port_buffer.findITerm("A").connect(tap_net(chain, flops[start - 1]))
    flops[start].findITerm("SI").disconnect()
    flops[start].findITerm("SI").connect(scan_in_net)
    rotated += 1
print(f"scan_lanes: {rotated} chains turned to start and end by their ports")

lines = []
for chain in range(core_chains):
    lane_name = f"u_lane{chain // lane_chains}"
    lane = block.findInst(lane_name)
    if lane is None:
        sys.exit(f"scan_lanes: no instance {lane_name}")
    lane_in = lane.findITerm(f"scan_in[{chain % lane_chains}]")
    lane_out = lane.findITerm(f"scan_out[{chain % lane_chains}]")

    flops = chain_flops(f"scan_in[{chain}]")
    if len(flops) < 2:
        sys.exit(f"scan_lanes: chain {chain} has {len(flops)} flops; run scan_stitch.py first")

    # Before placement the lane goes in the chain's middle. Once placed it
    # follows the flop nearest its scan pins, so both hops stay short. A
    # synchronizer's first stage must feed its second stage alone, so the
    # lane never follows one.
    allowed = [index for index, flop in enumerate(flops[:-1], start=1) if not is_first_stage(flop)]
    if lane.isPlaced():
        pin_x, pin_y = centre(lane_in.getBBox())

        def distance(index):
            x, y = centre(flops[index - 1].getBBox())
            return abs(x - pin_x) + abs(y - pin_y)

        cut = min(allowed, key=distance)
    else:
        cut = min(allowed, key=lambda index: abs(index - len(flops) // 2))
    before = flops[cut - 1]
    after = flops[cut]

    # Lane chain after the flop before the cut
    lane_in.disconnect()
    lane_in.connect(before.findITerm("QN").getNet())

    # Lockup latch from the lane's scan output to the flop after the cut.
    # It is transparent while clk is low, so data that leaves the lane after
    # its clock edge is held for half a cycle against the skew between the
    # lane's tree and the top's.
    latch_name = f"scan_lockup_{chain}"
    latch = block.findInst(latch_name)
    if latch is None:
        latch = odb.dbInst_create(block, latch_master, latch_name)
    lane_net = fresh_net(f"{lane_name}_scan_out_{chain % lane_chains}")
    lane_out.disconnect()
    lane_out.connect(lane_net)
    latch.findITerm("D").disconnect()
    latch.findITerm("D").connect(lane_net)
    latch.findITerm("CLK").disconnect()
    latch.findITerm("CLK").connect(clock_net)
    latch_net = fresh_net(f"{latch_name}_q")
    latch.findITerm("Q").connect(latch_net)
    after.findITerm("SI").disconnect()
    after.findITerm("SI").connect(latch_net)

    # Beside the lane's pin, just into the spine, until legalization
    if lane.isPlaced():
        pin = lane_out.getBBox()
        row_gap = design.micronToDBU(2.0)
        y = pin.yMax() + row_gap if lane.getOrient() == "R0" else pin.yMin() - row_gap
        latch.setLocation(pin.xMin(), y)
        latch.setPlacementStatus("PLACED")

    lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(flops)} flops, {lane_name} chain"
                 f" {chain % lane_chains} after flop {cut} through {latch_name}")
    lines.extend(f"  {flop.getName()}" for flop in flops[:cut])
    lines.append(f"  {lane_name}/scan_in[{chain % lane_chains}]")
    lines.append(f"  {latch_name}")
    lines.extend(f"  {flop.getName()}" for flop in flops[cut:])
    print(f"scan_lanes: chain {chain} passes through {lane_name} chain {chain % lane_chains}"
          f" after flop {cut} of {len(flops)}")

# Repair may have buffered the old path from a lockup latch to its flop,
# and a new stitch leaves those buffers driving nothing, so they go.
removed = 0
while True:
    dangling = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(("BUF", "INV")):
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if outputs and not has_loads(outputs[0].getNet()):
            dangling.append(inst)
    if not dangling:
        break
    for inst in dangling:
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet()
        odb.dbInst_destroy(inst)
        if net is not None and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
        removed += 1
print(f"scan_lanes: {removed} buffers left driving nothing were removed")

# Lane scan ports that the RTL tied to the top's scan inputs are all taken.
for index in range(8):
    lane = block.findInst(f"u_lane{index}")
    for pin in range(lane_chains):
        iterm = lane.findITerm(f"scan_in[{pin}]")
        net = iterm.getNet()
        if net is None or any(bterm.getName().startswith("scan_in") for bterm in net.getBTerms()):
            sys.exit(f"scan_lanes: {lane.getName()}/scan_in[{pin}] is still on a scan input port")

apb_flops = chain_flops(f"scan_in[{core_chains}]")
lines.append(f"chain {core_chains} scan_in[{core_chains}] scan_out[{core_chains}] {len(apb_flops)} flops")
lines.extend(f"  {flop.getName()}" for flop in apb_flops)

# The report is written again in the final order.
with open(chain_report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

design.writeDb(output)
