#!/usr/bin/env python3
# =============================================================================
# cell_count.py : cell count of the top's own logic
# =============================================================================
import re
import sys

report = open(sys.argv[1]).read()
section = report.split("=== bosham_pcu ===")
if len(section) < 2:
    sys.exit(f"cell_count: no bosham_pcu section in {sys.argv[1]}")

counts = {}
for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|pcu_lane)\s*$", section[1], re.M):
    counts[cell] = counts.get(cell, 0) + int(count)
if not counts:
    sys.exit(f"cell_count: no cells listed in {sys.argv[1]}")


def total(pattern):
    return sum(count for cell, count in counts.items() if re.match(pattern, cell))


lanes = total(r"pcu_lane$")
buffers = total(r"BUF")
ties = total(r"TIE")
flops = total(r"(DFF|SDF)")
gates = total(r"ICG")
cells = sum(counts.values()) - lanes
rows = [
    ("cells, lanes aside", cells),
    ("logic cells, buffers and ties aside", cells - buffers - ties),
    ("buffers", buffers),
    ("flip-flops", flops),
    ("clock gates", gates),
    ("lane instances", lanes),
]
for label, value in rows:
    print(f"{label:<38}{value:>8}")
