# =============================================================================
# scan_repeaters.py : repeaters from each chain's last flop to its port
# =============================================================================
# Run with openroad -python after flow/top/scan_lanes.py on a placed
# database. The scan outputs leave the spine down the channel to the south
# edge, over 200 um. Left to repair, the repeaters of scan_out[8] were
# legalized 200 um east into another channel, and the port missed its budget
# by 127.3 ps, so each chain gets its repeaters here, evenly along the route
# from its tap buffer across the spine to the port's x and down the channel,
# ending at the port's own buffer beside the pin.
import math
import os
import sys

import odb
from openroad import Design, Tech

source = sys.argv[1]
output = sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDb()

master = db.findMaster(os.environ["SCAN_REPEATER_CELL"])
if master is None:
    sys.exit(f"scan_repeaters: no cell {os.environ['SCAN_REPEATER_CELL']}")
step = design.micronToDBU(float(os.environ["SCAN_REPEATER_STEP_UM"]))
chains = int(os.environ["SCAN_OUT_CHAINS"])


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


added = 0
for chain in range(chains):
    port = block.findBTerm(f"scan_out[{chain}]")
    port_driver = driver_of(port.getNet())
    if port_driver is None:
        sys.exit(f"scan_repeaters: scan_out[{chain}] has no driver")
    port_buffer = port_driver.getInst()
    tap = block.findInst(f"scan_out_tap_{chain}")
    if tap is None or port_buffer.findITerm("A").getNet() != tap.findITerm("Y").getNet():
        sys.exit(f"scan_repeaters: scan_out[{chain}] is not fed by its tap buffer; run scan_lanes.py first")

    # Placed before the chains existed, the port's buffer can sit in the
    # next channel, 200 um from its pin, so it goes back beside the pin.
    pin = port.getBBox()
    end_x = (pin.xMin() + pin.xMax()) // 2
    end_y = block.getCoreArea().yMin()
    port_buffer.setLocation(end_x, end_y)
    port_buffer.setPlacementStatus("PLACED")
    tap_x, tap_y = centre(tap)
    across = abs(end_x - tap_x)
    down = abs(end_y - tap_y)
    count = max(0, math.ceil((across + down) / step) - 1)

    net = tap.findITerm("Y").getNet()
    for index in range(count):
        travelled = (index + 1) * (across + down) / (count + 1)
        if travelled <= across:
            x = tap_x + math.copysign(travelled, end_x - tap_x)
            y = tap_y
        else:
            x = end_x
            y = tap_y + math.copysign(travelled - across, end_y - tap_y)
        repeater = odb.dbInst_create(block, master, f"scan_out_repeater_{chain}_{index}")
        repeater.setLocation(int(x), int(y))
        repeater.setPlacementStatus("PLACED")
        next_net = odb.dbNet_create(block, f"scan_out_repeater_{chain}_{index}_y")
        port_buffer.findITerm("A").disconnect()
        repeater.findITerm("A").connect(net)
        repeater.findITerm("Y").connect(next_net)
        port_buffer.findITerm("A").connect(next_net)
        net = next_net
        added += 1
print(f"scan_repeaters: {added} repeaters on {chains} scan outputs")

design.writeDb(output)
