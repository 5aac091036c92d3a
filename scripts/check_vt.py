#!/usr/bin/env python3
# =============================================================================
# check_vt.py : SLVT share of standard cells per level
# =============================================================================
import os
import re
import sys
from collections import Counter

from check_gating import netlist_date, read_netlist

LIMIT_PCT = 32.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps are left out of the count, because placed netlists
# hold thousands of them and they would dilute the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# -----------------------------------------------------------------------------
# Count one level
# -----------------------------------------------------------------------------
def count_level(path):
    """Return the level's name, its cells by threshold and the instances of other modules."""
    if not os.path.isfile(path):
        print(f"FAIL  {path}: netlist missing")
        return None
    module, unparsed = read_netlist(path)
    for statement in unparsed[:10]:
        print(f"  unparsed: {' '.join(statement.split())[:160]}")
    if unparsed or module is None:
        print(f"FAIL  {path}: {len(unparsed)} statements not understood")
        return None

    thresholds = Counter()
    children = Counter()
    for cell, _, _ in module["instances"]:
        match = STANDARD_CELL.search(cell)
        if match and not PHYSICAL_ONLY.match(cell):
            thresholds[match.group(1)] += 1
        elif not match:
            children[cell] += 1
    print(f"{module['name']:<12} {path}  ({netlist_date(path)})")
    return module["name"], thresholds, children, report(module["name"], thresholds)


def report(name, thresholds):
    cells = sum(thresholds.values())
    share = 100.0 * thresholds["SL"] / cells if cells else 0.0
    passed = cells > 0 and share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} cells {cells:>9}  "
          f"SLVT {thresholds['SL']:>8}  share {share:6.2f} %  (at most {LIMIT_PCT:.0f} %)")
    return passed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
if len(sys.argv) < 2:
    sys.exit("usage: check_vt.py LEVEL.v [LEVEL.v ...]  (partitions first, top last)")

levels = [count_level(path) for path in sys.argv[1:]]
results = [level is not None and level[3] for level in levels]
levels = [level[:3] for level in levels if level is not None]

# Whole design: the last level is the top, and a partition counts once for
# each of its instances in the levels given after it.
if len(levels) == len(sys.argv) - 1 and len(levels) > 1:
    copies = {name: 0 for name, _, _ in levels}
    copies[levels[-1][0]] = 1
    for name, _, children in reversed(levels):
        for child, count in children.items():
            if child in copies:
                copies[child] += count * copies[name]
    design = Counter()
    for name, thresholds, _ in levels:
        print(f"  {name:<12} x {copies[name]}")
        if not copies[name]:
            print(f"FAIL  {name} is not instantiated by the top")
            results.append(False)
        for threshold, count in thresholds.items():
            design[threshold] += count * copies[name]
    results.append(report("whole design", design))
elif len(sys.argv) > 2:
    print("FAIL  whole design not counted, a level is missing")
    results.append(False)

sys.exit(0 if all(results) else 1)
