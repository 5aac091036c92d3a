#!/usr/bin/env python3
# =============================================================================
# check_flat_timing.py : flat timing of the top with every lane copy
# =============================================================================
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
LIBERTY_DIR = "platforms/asap7/lib/NLDM"
ROLES = {"SS": "slow", "FF": "fast", "TT": "typical"}

# Nets with loads that extraction leaves without parasitics, such as those
# between two ports, may stand up to this count in a session. Drivers of nets
# without loads (dummy loads of the clock trees) are not counted.
UNANNOTATED_LIMIT = 4

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, metavar="NETLIST.v")
parser.add_argument("--top-spef", required=True, metavar="PATTERN", help="with {corner} (SS) or {role} (slow)")
parser.add_argument("--partition", metavar="NETLIST.v")
parser.add_argument("--partition-spef", metavar="PATTERN", help="with {corner} (SS) or {role} (slow)")
parser.add_argument("--sdc", default="constraints/bosham_pcu_{mode}.sdc", metavar="PATTERN")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--build", default="build/checks/flat_timing")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()
os.makedirs(arguments.build, exist_ok=True)


def fail(message):
    print(f"FAIL  flat timing: {message}")
    sys.exit(1)


def module_name(path):
    with open(path) as handle:
        match = re.search(r"^\s*module\s+(\w+)", handle.read(), re.M)
    if match is None:
        fail(f"{path} holds no module")
    return match.group(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
netlists = ([arguments.partition] if arguments.partition else []) + [arguments.top]
for path in netlists:
    if not os.path.isfile(path):
        fail(f"netlist {path} missing")
design = module_name(arguments.top)

copies = []
if arguments.partition:
    partition = module_name(arguments.partition)
    with open(arguments.top) as handle:
        copies = sorted(set(re.findall(rf"^\s*{partition}\s+\\?(\S+)\s*\(", handle.read(), re.M)))
    if not copies or not arguments.partition_spef:
        fail(f"no instance of {partition} in {arguments.top}, or no SPEF named for it")
    print(f"{design}: {len(copies)} copies of {partition} ({', '.join(copies)})")

missing = []
sessions = []
for corner in arguments.corners:
    # The top's SPEF goes first. Read after the partitions', it leaves every
    # net that crosses a partition edge without its top part.
    names = {"corner": corner, "role": ROLES.get(corner, corner)}
    spefs = ["-", arguments.top_spef.format(**names)]
    for instance in copies:
        spefs += [instance, arguments.partition_spef.format(**names)]
    missing += [path for path in spefs[1::2] if not os.path.isfile(path)]
    for mode in arguments.modes:
        sdc = arguments.sdc.format(mode=mode)
        if not os.path.isfile(sdc):
            missing.append(sdc)
        sessions.append((mode, corner, sdc, spefs))
if missing:
    fail(f"missing {', '.join(sorted(set(missing)))}")

# Sequential Liberty with the clock gates' enable condition on the rising arc
sequential = os.path.join(arguments.build, "liberty")
os.makedirs(sequential, exist_ok=True)
root = os.path.join(os.environ.get("FLOW_HOME", ""), LIBERTY_DIR)
for corner in arguments.corners:
    for vt in ["RVT", "LVT", "SLVT"]:
        name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        if not os.path.isfile(os.path.join(root, name)):
            fail(f"{name} not found under $FLOW_HOME/{LIBERTY_DIR}")
        with open(os.path.join(root, name)) as handle:
            text, count = re.subn(r'(timing \(\) \{\s*related_pin : "CLK";)(\s*timing_sense : positive_unate;\s*cell_rise)',
                                  r'\1\n        when : "(ENA) + (!ENA * SE)";\2', handle.read())
        if count != 10:
            fail(f"{name}: {count} clock-gate arcs found for the enable condition, expected 10")
        with open(os.path.join(sequential, name), "w") as handle:
            handle.write(text)


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def run(session):
    mode, corner, sdc, spefs = session
    log = os.path.join(arguments.build, f"{mode}_{corner}.log")
    environment = dict(os.environ, CORNER=corner, MODE=mode, SDC=sdc, DESIGN=design,
                       NETLISTS=" ".join(netlists), SPEFS=" ".join(spefs), SEQ_DIR=sequential)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return session, log, code


def judge(session, log, code):
    mode, corner = session[:2]
    with open(log) as handle:
        text = handle.read()
    problems = []
    if code != 0 or "== end" not in text:
        problems.append(f"sta stopped ({code})")
    for line in re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)[:5]:
        problems.append(line)
    figures = dict(re.findall(r"^(setup_wns|setup_tns|hold_wns|hold_tns) (\S+)$", text, re.M))
    annotation = re.search(r"== annotation\n(.*?)== setup", text, re.S)
    counts = dict(re.findall(r"^unannotated_(with|without)_loads (\d+)$", annotation.group(1) if annotation else "", re.M))
    unannotated = int(counts.get("with", 0))
    if annotation is None or "unannotated drivers" not in annotation.group(1) or len(counts) != 2:
        problems.append("no annotation report")
    elif unannotated > UNANNOTATED_LIMIT:
        problems.append(f"{unannotated} nets without parasitics (at most {UNANNOTATED_LIMIT})")
    setup = re.search(r"== setup\n(.*?)== figures", text, re.S)
    for line in (setup.group(1).strip().splitlines() if setup else ["no check_setup report"])[:5]:
        problems.append(f"check_setup: {line.strip()}")
    values = {}
    for name in ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]:
        try:
            values[name] = float(figures[name])
        except (KeyError, ValueError):
            problems.append(f"{name} not reported")
    for name in ["setup_wns", "hold_wns"]:
        if values.get(name, 0.0) < 0.0:
            problems.append(f"{name} {values[name]:.1f} ps")
    shown = "  ".join(f"{values[name]:>9.1f}" if name in values else f"{'-':>9}"
                      for name in ["setup_wns", "setup_tns", "hold_wns", "hold_tns"])
    print(f"{'FAIL' if problems else 'PASS'}  {mode:<6} {corner:<3} {shown}  {unannotated:>6}")
    for problem in problems:
        print(f"        {problem}")
    return not problems


print(f"      {'mode':<6} {'cor':<3} {'setup WNS':>9}  {'setup TNS':>9}  {'hold WNS':>9}  {'hold TNS':>9}  "
      f"{'no RC':>6}   (ps, nets)")
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = [judge(*outcome) for outcome in pool.map(run, sessions)]
verdict = all(results)
print(f"{'PASS' if verdict else 'FAIL'}  flat timing: {sum(results)} of {len(results)} sessions pass")
sys.exit(0 if verdict else 1)
