# =============================================================================
# scan_stitch.py : stitch scan chains by clock domain and location
# =============================================================================
import fnmatch
import math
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
dbu = block.getDbUnitsPerMicron()

# -----------------------------------------------------------------------------
# Chains and domains
# -----------------------------------------------------------------------------
# SCAN_CHAINS lists each clock port with its number of chains, for example
# "clk:16 apb_clk:1". Chains are numbered in that order.
domains = []
for entry in os.environ["SCAN_CHAINS"].split():
    clock, count = entry.split(":")
    domains.append((clock, int(count)))
scan_in_format = os.environ.get("SCAN_IN_FORMAT", "scan_in[{}]")
scan_out_format = os.environ.get("SCAN_OUT_FORMAT", "scan_out[{}]")
first_stages = os.environ.get("SCAN_SYNC_FIRST", "").split()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal()]
            net = inputs[0].getNet()
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
by_domain = {clock: [] for clock, _ in domains}
for flop in flops:
    root = clock_root(flop)
    if root not in by_domain:
        sys.exit(f"scan_stitch: {flop.getName()} is clocked from {root}, which has no chain")
    by_domain[root].append(flop)

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# Before placement a chain follows the register names. After it, a domain
# is cut into horizontal slabs, one a chain, and each slab is walked in an
# even number of bands that alternate east and west, so that every chain
# starts and ends at the west side of its slab.


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def order_by_location(members, count):
    members = sorted(members, key=lambda inst: -centre(inst)[1])
    size = math.ceil(len(members) / count)
    chains = []
    for index in range(count):
        slab = members[index * size:(index + 1) * size]
        if not slab:
            chains.append([])
            continue
        top = centre(slab[0])[1]
        bottom = centre(slab[-1])[1]
        bands = max(2, 2 * round((top - bottom) / dbu / 8.0))
        band_height = (top - bottom) / bands + 1
        ordered = []
        for band in range(bands):
            row = [inst for inst in slab if band <= (top - centre(inst)[1]) / band_height < band + 1]
            row.sort(key=lambda inst: centre(inst)[0], reverse=bool(band % 2))
            ordered.extend(row)
        chains.append(ordered)
    return chains


def order_by_name(members, count):
    members = sorted(members, key=lambda inst: inst.getName())
    size = math.ceil(len(members) / count)
    return [members[index * size:(index + 1) * size] for index in range(count)]


placed = all(inst.isPlaced() for inst in flops)
chains = []
for clock, count in domains:
    if placed:
        chains.extend(order_by_location(by_domain[clock], count))
    else:
        chains.extend(order_by_name(by_domain[clock], count))

# A synchronizer's first stage goes right before the flop that it feeds,
# in that flop's chain, so no chain ends on one and its output reaches only
# the second stage. The two may be joined by a buffer or an inverter.


def flop_loads(flop):
    loads = []
    nets = [flop.findITerm("QN").getNet()]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("BUF", "INV")):
                nets.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet())
            else:
                loads.append(inst)
    return loads


for chain in chains:
    for flop in [f for f in chain if any(fnmatch.fnmatchcase(f.getName(), p) for p in first_stages)]:
        loads = flop_loads(flop)
        homes = [other for other in chains if any(inst in other and inst is not flop for inst in loads)]
        if not homes:
            sys.exit(f"scan_stitch: first stage {flop.getName()} feeds no flop of any chain")
        follower = next(inst for inst in homes[0] if inst in loads and inst is not flop)
        chain.remove(flop)
        homes[0].insert(homes[0].index(follower), flop)

# -----------------------------------------------------------------------------
# Connect
# -----------------------------------------------------------------------------
buffer_master = block.getDb().findMaster(os.environ.get("SCAN_OUT_BUFFER", "BUFx2_ASAP7_75t_R"))


def output_net(flop):
    pin = flop.findITerm("QN")
    if pin.getNet() is None:
        pin.connect(odb.dbNet_create(block, flop.getName() + "_scan_qn"))
    return pin.getNet()


def unused_name(name, find):
    candidate = name
    index = 1
    while find(candidate) is not None:
        candidate = f"{name}_{index}"
        index += 1
    return candidate


def drive_port(port_name, net):
    # A buffer that drives only the port is reused. Placement removes the
    # buffer put in before it and may buffer the chain's last net so that
    # one buffer drives the port and logic, so a port on a shared net moves
    # to a new net and the logic keeps its driver. The tie cell that held
    # the port low in the RTL goes.
    port = block.findBTerm(port_name)
    port_net = port.getNet()
    driver = driver_of(port_net)
    shared = any(iterm.isInputSignal() for iterm in port_net.getITerms())
    stem = port_name.replace("[", "_").replace("]", "")
    if driver is not None and not shared and driver.getInst().getMaster().getName().startswith("BUF"):
        buffer = driver.getInst()
        old_input = buffer.findITerm("A").getNet()
        buffer.findITerm("A").disconnect()
    else:
        old_input = None
        if shared:
            port.disconnect()
            port_net = odb.dbNet_create(block, unused_name(stem, block.findNet))
            port.connect(port_net)
        elif driver is not None:
            driver.disconnect()
            if driver.getInst().getMaster().getName().startswith("TIE"):
                odb.dbInst_destroy(driver.getInst())
        buffer = odb.dbInst_create(block, buffer_master, unused_name(stem + "_buffer", block.findInst))
        buffer.findITerm("Y").connect(port_net)
        if placed:
            buffer.setLocation(*driver_of(net).getInst().getLocation())
            buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    if old_input is not None and old_input != net and not any(i.isInputSignal() for i in old_input.getITerms()):
        tie = driver_of(old_input)
        if tie is not None and tie.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(tie.getInst())
            odb.dbNet_destroy(old_input)


for flop in flops:
    flop.findITerm("SI").disconnect()

lines = []
for index, chain in enumerate(chains):
    if not chain:
        sys.exit(f"scan_stitch: chain {index} has no flops")
    scan_in = block.findBTerm(scan_in_format.format(index))
    if scan_in is None or block.findBTerm(scan_out_format.format(index)) is None:
        sys.exit(f"scan_stitch: chain {index} has no scan ports")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, scan_in.getName()))

    previous = scan_in.getNet()
    for flop in chain:
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop)
    drive_port(scan_out_format.format(index), previous)

    lines.append(f"chain {index} {scan_in_format.format(index)} {scan_out_format.format(index)} {len(chain)}")
    lines.extend(f"  {flop.getName()}" for flop in chain)
    print(f"scan_stitch: chain {index}: {len(chain)} flops, ordered by {'location' if placed else 'name'}")

with open(chain_report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

design.writeDb(output)
