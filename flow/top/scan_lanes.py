# =============================================================================
# scan_lanes.py : lane chains and lockup latches on the core chains
# =============================================================================
# Run with openroad -python after flow/common/scan_stitch.py. Core chain k
# runs through its share of the top's flops, then through chain k % 2 of
# lane k // 2, and leaves the lane through a lockup latch on its way to
# scan_out[k]. The script may run again after a new stitch.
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


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def fresh_net(name):
    net = block.findNet(name)
    if net is not None:
        for iterm in list(net.getITerms()):
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
        return net
    return odb.dbNet_create(block, name)


def has_loads(net):
    return net is not None and (net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()))


lines = []
for chain in range(core_chains):
    lane_name = f"u_lane{chain // lane_chains}"
    lane = block.findInst(lane_name)
    if lane is None:
        sys.exit(f"scan_lanes: no instance {lane_name}")
    lane_in = lane.findITerm(f"scan_in[{chain % lane_chains}]")
    lane_out = lane.findITerm(f"scan_out[{chain % lane_chains}]")

    # The stitcher ends each chain on a do-not-touch buffer at the port.
    port_net = block.findBTerm(f"scan_out[{chain}]").getNet()
    port_buffer = driver_of(port_net)
    if port_buffer is None or not port_buffer.getInst().getMaster().getName().startswith("BUF"):
        sys.exit(f"scan_lanes: scan_out[{chain}] has no port buffer; run scan_stitch.py first")
    port_buffer = port_buffer.getInst()
    port_buffer.setDoNotTouch(False)

    # Find the top's last flop, whether this chain was spliced before or not.
    latch_name = f"scan_lockup_{chain}"
    latch = block.findInst(latch_name)
    tail = port_buffer.findITerm("A").getNet()
    tail_driver = driver_of(tail) if tail is not None else None
    if tail_driver is not None and tail_driver.getInst().getName() == latch_name:
        tail = lane_in.getNet()
    if tail is None:
        sys.exit(f"scan_lanes: chain {chain} has no last flop")

    # Lane chain after the top's flops
    lane_in.disconnect()
    lane_in.connect(tail)

    # Lockup latch from the lane's scan output to the port buffer. It is
    # transparent while clk is low, so data that leaves the lane after its
    # clock edge is held for half a cycle against the top's skew.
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
    port_buffer.findITerm("A").disconnect()
    port_buffer.findITerm("A").connect(latch_net)

    # Before placement the port buffer is held, so that buffer removal keeps
    # the chain's end. Once placed it is released, because repair must be
    # able to buffer the long wire from the latch to it.
    port_buffer.setDoNotTouch(not lane.isPlaced())

    # Beside the lane's pin, just into the spine, until legalization
    if lane.isPlaced():
        pin = lane_out.getBBox()
        row_gap = design.micronToDBU(2.0)
        y = pin.yMax() + row_gap if lane.getOrient() == "R0" else pin.yMin() - row_gap
        latch.setLocation(pin.xMin(), y)
        latch.setPlacementStatus("PLACED")

    lines.append(f"chain {chain} {lane_name}/scan_in[{chain % lane_chains}] {lane_name}/scan_out[{chain % lane_chains}] {latch_name}")
    print(f"scan_lanes: chain {chain} ends in {lane_name} chain {chain % lane_chains} through {latch_name}")

# Repair may have buffered the old path from a lockup latch to its port, and
# a new stitch leaves those buffers driving nothing, so they go.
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
        inst.setDoNotTouch(False)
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

with open(chain_report, "a") as handle:
    handle.write("\n".join(lines) + "\n")

design.writeDb(output)
