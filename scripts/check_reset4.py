#!/usr/bin/env python3
# =============================================================================
# check_reset4.py : four-state reset simulation in Icarus
# =============================================================================
import argparse
import glob
import json
import os
import re
import subprocess
import sys

BENCH = "tests/reset4/reset4_tb.v"
MODELS = "tb/models"
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    print(f"FAIL  reset4: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", nargs="+", metavar="NETLIST.v", help="gate-level netlists, partitions first")
parser.add_argument("--dut", default="bosham_pcu", help="module that the testbench instantiates")
parser.add_argument("--sources", nargs="+", metavar="FILE.v", help="RTL in place of design.json's list")
parser.add_argument("--build", default="build/checks/reset4")
arguments = parser.parse_args()
os.makedirs(arguments.build, exist_ok=True)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
flow_home = os.environ.get("FLOW_HOME", "")
kit_models = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS, "asap7sc7p5t_*.v")))
kit_models = [path for path in kit_models if os.path.basename(path).split("_")[1] in CELL_FILES]
if len(kit_models) != len(CELL_FILES):
    fail(f"kit cell models not found under $FLOW_HOME/{CELL_MODELS}")

fault_package = os.path.join(MODELS, "pcu_fault_pkg.sv")
macro_models = [fault_package] + sorted(set(glob.glob(os.path.join(MODELS, "*.sv"))) - {fault_package})

if arguments.netlist:
    # The kit ships Verilog models for its R cells only. The L and SL cells
    # share their function, so copies of the netlists are mapped onto R.
    sources = []
    for index, path in enumerate(arguments.netlist):
        if not os.path.isfile(path):
            fail(f"netlist {path} missing")
        with open(path) as handle:
            text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", handle.read())
        copy = os.path.join(arguments.build, f"netlist_{index}.v")
        with open(copy, "w") as handle:
            handle.write(text)
        sources.append(copy)
    sources.append(os.path.join(flow_home, CELL_MODELS, "empty.v"))
    label = "netlist"
elif arguments.sources:
    sources = arguments.sources
    label = arguments.dut
else:
    with open("design.json") as handle:
        sources = json.load(handle)["files"]
    label = "rtl"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
image = os.path.join(arguments.build, f"{label}.vvp")
command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", "reset4_tb",
           f"-DRESET4_DUT={arguments.dut}", "-o", image]
command += macro_models + sources + kit_models + [BENCH]
if os.path.exists(image):
    os.remove(image)
compiled = subprocess.run(command, capture_output=True, text=True)
errors = [line for line in compiled.stderr.splitlines()
          if re.search(r"error|sorry: (?!constant selects|ifnone)", line)]
for line in errors[:20]:
    print(f"  {line}")
if compiled.returncode != 0 or not os.path.isfile(image):
    fail(f"Icarus could not compile the {label} sources ({len(errors)} errors)")

# The TAP is reset before the core and APB resets, and then after them with
# the core running from the TAP's unknown power-up state
ORDERS = [("TAP reset first", []), ("TAP reset last", ["+tap_last"])]

failures = []
for order, plusargs in ORDERS:
    print(f"  {order}")
    try:
        run = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not finish within 30 minutes ({order})")
    before = []
    after = []
    released = False
    verdict = None
    for line in run.stdout.splitlines():
        if re.match(r"\s*(ERROR|FATAL):", line):
            (after if released else before).append(line.strip())
            continue
        if re.match(r"(resets released|TAP reset at|FAIL|PASS|\d+ unknown)", line):
            print(f"    {line}")
        released = released or line.startswith("resets released")
        if line in ("PASS", "FAIL"):
            verdict = line

    # Assertions that fire while the state is still unknown are expected, so
    # they are only counted. One that fires after the resets fails the check.
    print(f"    {len(before)} assertion messages before the resets ended, {len(after)} after")
    for line in after[:10]:
        print(f"    {line}")
    if run.returncode != 0 or verdict is None:
        failures.append(f"the simulation stopped before its verdict ({order})")
    elif verdict != "PASS":
        failures.append(f"control outputs of {arguments.dut} unknown after reset ({label}, {order})")
    elif after:
        failures.append(f"assertions fired after the resets ended ({order})")

if failures:
    fail("; ".join(failures))
print(f"PASS  reset4: no control output of {arguments.dut} unknown after reset ({label}, both TAP orders)")
