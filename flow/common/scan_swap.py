# =============================================================================
# scan_swap.py : link the netlist and swap flops to scan flops
# =============================================================================
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
platform_dir = os.environ["PLATFORM_DIR"]
netlist = sys.argv[1]
output = sys.argv[2]

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------
tech = Tech()
tech.readLef(f"{platform_dir}/lef/asap7_tech_1x_201209.lef")
for vt in os.environ["VT_LIST"].split():
    tag = vt.replace("VT", "")
    tech.readLef(f"{platform_dir}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
for macro in os.environ["MACRO_NAMES"].split():
    tech.readLef(f"{platform_dir}/lef/{macro}.lef")
for lef in os.environ.get("EXTRA_LEFS", "").split():
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(netlist)
design.link(level)
block = design.getBlock()
db = block.getDb()

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# ASAP7 has a scan twin only for the QN flops. Flops with an asynchronous
# reset have none and stay as they are, as do the instances that the level
# keeps out of scan.
plain_flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
excluded = os.environ.get("SCAN_EXCLUDE", "").split()

scan_enable = block.findBTerm(os.environ["SCAN_ENABLE_PORT"]).getNet()

flops = []
for inst in block.getInsts():
    match = plain_flop.match(inst.getMaster().getName())
    if not match:
        continue
    if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded):
        continue
    flops.append((inst, match.group(1), match.group(2)))

swapped = 0
for inst, drive, tag in flops:
    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    scan_master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{tag}")
    if scan_master is None:
        sys.exit(f"scan_swap: no scan twin for {inst.getMaster().getName()}")

    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

kept = sum(1 for inst in block.getInsts()
           if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL")))
print(f"scan_swap: {swapped} flops swapped to SDFH, {kept} sequential cells kept")

design.writeDb(output)
