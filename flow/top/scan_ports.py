# =============================================================================
# scan_ports.py : scan outputs taken off functional nets
# =============================================================================
# Run with openroad -python ahead of flow/common/scan_stitch.py. The chains
# stitched at the floorplan end on a flop chosen by name, and once the
# floorplan's buffer removal has run, that flop's output net can be the
# port's own net, shared with its functional loads. The stitcher would
# then cut the flop off its loads and hand them the chain's new end. Each
# such port is moved to a net of its own, so the stitcher gives it a buffer.
import sys

import odb
from openroad import Design, Tech

source = sys.argv[1]
output = sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

moved = 0
for term in block.getBTerms():
    name = term.getName()
    if not name.startswith("scan_out["):
        continue
    net = term.getNet()
    if net is None:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and all(iterm.getInst().getMaster().getName().startswith(("BUF", "TIE")) for iterm in drivers):
        continue
    port_net = odb.dbNet_create(block, name.replace("[", "_").replace("]", "") + "_port")
    if port_net is None:
        sys.exit(f"scan_ports: cannot create a net for {name}")
    term.disconnect()
    term.connect(port_net)
    moved += 1
    print(f"scan_ports: {name} left net {net.getName()} ({len(drivers)} drivers, {len(loads)} loads)")

print(f"scan_ports: {moved} scan outputs moved to nets of their own")
design.writeDb(output)
