#!/usr/bin/env python3
# =============================================================================
# check_gating.py : clock-gated share of flip-flops per level
# =============================================================================
import datetime
import os
import re
import sys
from collections import Counter

LIMIT_PCT = 92.0

FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF[HL]")
GATE = re.compile(r"^ICG\w*_ASAP7")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|supply0|supply1|tri)\b\s*(\[[^\]]*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)")


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


def split_list(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path):
    """Return the single module of a flat netlist and the statements not understood."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    modules = []
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module "):
            name = net_name(statement[7:].split("(")[0])
            modules.append({"name": name, "inputs": set(), "aliases": {}, "instances": []})
            continue
        if not modules:
            unparsed.append(statement)
            continue
        module = modules[-1]

        match = DECLARATION.match(statement)
        if match:
            if match.group(1) == "input":
                module["inputs"].update(net_name(name) for name in match.group(3).split(","))
            continue

        match = ASSIGN.match(statement)
        if match:
            # Only whole single-bit aliases are followed. A clock that passes
            # through any other assignment is reported as untraced.
            pairs = zip(split_list(match.group(1)), split_list(match.group(2)))
            for target, source in pairs:
                if not re.search(r"[:'{]", target + source):
                    module["aliases"][target] = source
            continue

        match = INSTANCE.match(statement)
        if match:
            body = match.group(3).strip()
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            if body and not pins:
                unparsed.append(statement)
                continue
            module["instances"].append((net_name(match.group(1)), net_name(match.group(2)), pins))
            continue

        unparsed.append(statement)

    if len(modules) != 1:
        unparsed.append(f"expected one flat module, found {len(modules)}")
    return (modules[0] if modules else None), unparsed


def netlist_date(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path))
    return stamp.strftime("%Y-%m-%d %H:%M")


# -----------------------------------------------------------------------------
# Clock tracing
# -----------------------------------------------------------------------------
def group_name(instance):
    if re.fullmatch(r"_\d+_", instance):
        return "(unnamed)"
    instance = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "", instance)


def trace_clock(net, drivers, module):
    """Follow a clock net back through repeaters and aliases to a gate or a port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in drivers:
            cell, instance, pins = drivers[net]
            if GATE.match(cell):
                return True, instance
            if not REPEATER.match(cell):
                return False, f"{cell} {instance}"
            net = pins.get("A", "")
            continue
        base = net.split("[")[0]
        if net in module["inputs"] or base in module["inputs"]:
            return False, net
        if net in module["aliases"]:
            net = module["aliases"][net]
            continue
        if base in module["aliases"] and base != net:
            net = module["aliases"][base] + net[len(base):]
            continue
        break
    return None, net


def check_level(path):
    if not os.path.isfile(path):
        print(f"FAIL  {path}: netlist missing")
        return False
    module, unparsed = read_netlist(path)
    for statement in unparsed[:10]:
        print(f"  unparsed: {' '.join(statement.split())[:160]}")
    if module is None:
        print(f"FAIL  {path}: no module")
        return False

    drivers = {}
    for cell, instance, pins in module["instances"]:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, instance, pins)

    flops = 0
    gated = 0
    ungated = Counter()
    untraced = Counter()
    for cell, instance, pins in module["instances"]:
        if not FLOP.match(cell):
            continue
        flops += 1
        behind_gate, root = trace_clock(pins.get("CLK", ""), drivers, module)
        if behind_gate:
            gated += 1
        elif behind_gate is None:
            untraced[root] += 1
        else:
            ungated[(root, group_name(instance))] += 1

    share = 100.0 * gated / flops if flops else 0.0
    passed = flops > 0 and share >= LIMIT_PCT and not unparsed and not untraced
    print(f"{module['name']:<12} {path}  ({netlist_date(path)})")
    print(f"  {'flops':<12} {flops:>8}")
    print(f"  {'gated':<12} {gated:>8}")
    print(f"  {'share':<12} {share:>8.2f} %  (at least {LIMIT_PCT:.0f} %)")

    if ungated:
        print(f"  {'not gated':>10}  {'clock':<28} group")
        for (root, group), count in sorted(ungated.items(), key=lambda item: -item[1]):
            print(f"  {count:>10}  {root:<28} {group}")
    for net, count in untraced.items():
        print(f"  {count:>10}  flops on clock net {net}, which reaches no port or gate")
    if unparsed:
        print(f"  {len(unparsed)} statements not understood")
    if flops == 0:
        print("  no flip-flop found")
    print(f"{'PASS' if passed else 'FAIL'}  {module['name']} clock gating {share:.2f} %")
    return passed


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: check_gating.py NETLIST.v [NETLIST.v ...]")
    results = [check_level(path) for path in sys.argv[1:]]
    sys.exit(0 if all(results) else 1)
