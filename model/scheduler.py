#!/usr/bin/env python3
# =============================================================================
# scheduler.py : modulo schedule and registers of the lane program
# =============================================================================
"""Static modulo schedule of the lane program for 6 to 10 FMA units, and the
SystemVerilog package that holds it (make schedule)."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp16            # noqa: E402
import lane_math       # noqa: E402
import program         # noqa: E402

# -----------------------------------------------------------------------------
# Fixed hardware facts
# -----------------------------------------------------------------------------

SLOTS = 128
UNIT_RANGE = range(6, 11)
FMA_LATENCY = 6          # operand read in cycle t, result readable in t + 6
SFU_LATENCY = 2
MAC_LATENCY = 7          # last step read in t, sums readable in t + 7
RADIUS_LATENCY = 14      # lambda read in t, radius and extent verdict used in t + 14
BEAT_LEAD = 13           # first use of a beat after its lookup is issued
BASIS_COUNT = 15

RECORD_FIELDS = ["px", "py", "pz", "rg", "bb", "tag", "opa", "ci", "si"]
DECIDE_RECORD = ["rec.ci", "rec.si"]
PRODUCER_KINDS = {"fma": 0, "sfu_y": 1, "sfu_x": 2, "mac": 3, "rec": 4, "copy": 5}
SOURCE_KINDS = {"reg": 0, "cam": 1, "const": 2, "cov": 3, "bc_lo": 4, "bc_hi": 5}
SFU_FUNCTIONS = {"rcp": 0, "rsq": 1, "rsqc": 2, "max0": 3}


def initiation_interval(units):
    return -(-SLOTS // units)


def mac_lanes(interval):
    return 1 if interval >= BASIS_COUNT else 2


def sh_word(byte_index):
    return byte_index // 16


# -----------------------------------------------------------------------------
# Schedule records
# -----------------------------------------------------------------------------


@dataclass
class Value:
    name: str
    producer: tuple
    ready: int
    reads: list = field(default_factory=list)
    home: int = -1
    copies: list = field(default_factory=list)


@dataclass
class Schedule:
    units: int
    interval: int
    lanes: int
    times: dict = field(default_factory=dict)        # op index -> issue cycle
    swapped: dict = field(default_factory=dict)      # op index -> a and b exchanged
    unit_of: dict = field(default_factory=dict)      # op index -> FMA unit
    decide: int = 0
    issue: int = 0
    mac_start: int = 0
    mac_steps: int = 0
    radius: int = 0
    output: int = 0
    beat_first: list = field(default_factory=list)
    release: int = 0
    values: dict = field(default_factory=dict)
    registers: list = field(default_factory=list)    # (producer, [(write time)])
    stages: int = 0

    def phase(self, time):
        return time % self.interval

    def stage(self, time):
        return time // self.interval


# -----------------------------------------------------------------------------
# Dependencies
# -----------------------------------------------------------------------------

OPS = program.PROGRAM.ops
PRODUCED = {}
for _index, _op in enumerate(OPS):
    for _name in _op.results:
        PRODUCED[_name] = _index
PRECULL_VALUES = set(program.DECIDE_READS)


def operand_value(name):
    """Map a source name to the value it reads, or None for a fixed input."""
    if name.startswith(("cam.", "k.", "cov.")):
        return None
    if name == "bc.R" or name == "bc.G":
        return "rec.rg"
    if name == "bc.B":
        return "rec.bb"
    return name


def latency(op):
    return FMA_LATENCY if op.kind == "fma" else SFU_LATENCY


def precull_ops():
    needed = set()
    stack = list(PRECULL_VALUES)
    while stack:
        name = stack.pop()
        if name in PRODUCED and PRODUCED[name] not in needed:
            needed.add(PRODUCED[name])
            stack.extend(OPS[PRODUCED[name]].sources)
    return sorted(needed)


def heights():
    """Longest latency path from each op to the end of the program."""
    height = {}
    users = {i: [] for i in range(len(OPS))}
    for i, op in enumerate(OPS):
        for name in op.sources:
            value = operand_value(name)
            if value in PRODUCED:
                users[PRODUCED[value]].append(i)
    for i in reversed(range(len(OPS))):
        tail = max((height[j] for j in users[i]), default=0)
        height[i] = tail + latency(OPS[i])
    return height, users


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------


class Table:
    """Modulo reservation table."""

    def __init__(self, units, interval):
        self.interval = interval
        self.fma = [[None] * units for _ in range(interval)]
        self.sfu = [None] * interval

    def free_unit(self, time):
        row = self.fma[time % self.interval]
        for unit, owner in enumerate(row):
            if owner is None:
                return unit
        return None

    def take(self, op_index, time, unit=None):
        if OPS[op_index].kind == "fma":
            self.fma[time % self.interval][unit] = op_index
        else:
            self.sfu[time % self.interval] = op_index

    def release(self, op_index, time, unit=None):
        if OPS[op_index].kind == "fma":
            self.fma[time % self.interval][unit] = None
        else:
            self.sfu[time % self.interval] = None

    def fits(self, op_index, time):
        if OPS[op_index].kind == "fma":
            return self.free_unit(time)
        return 0 if self.sfu[time % self.interval] is None else None


def ready_time(op_index, times):
    op = OPS[op_index]
    earliest = 0
    for name in op.sources:
        value = operand_value(name)
        if value in PRODUCED:
            producer = PRODUCED[value]
            earliest = max(earliest, times[producer] + latency(OPS[producer]))
    return earliest


def place(table, op_index, earliest, latest=10**6):
    for time in range(earliest, latest + 1):
        unit = table.fits(op_index, time)
        if unit is not None:
            table.take(op_index, time, unit)
            return time, unit
    return None, None


def mac_plan(lanes):
    steps = -(-BASIS_COUNT // lanes)
    basis_step = {j: j // lanes for j in range(BASIS_COUNT)}
    word_step = {}
    for j in range(BASIS_COUNT):
        for channel in range(3):
            word = sh_word(3 * j + channel)
            word_step.setdefault(word, basis_step[j])
    return steps, basis_step, word_step


def try_schedule(units, issue_delay, fixed):
    interval = initiation_interval(units)
    lanes = mac_lanes(interval)
    table = Table(units, interval)
    times, unit_of = {}, {}
    height, _ = heights()

    # Precull part, as soon as possible
    for index in fixed:
        time, unit = place(table, index, ready_time(index, times))
        times[index], unit_of[index] = time, unit
    decide = max(times[PRODUCED[name]] + latency(OPS[PRODUCED[name]]) for name in PRECULL_VALUES)
    issue = decide + 3 + issue_delay
    window_end = issue + 2 * interval - 1
    cov_earliest = issue + BEAT_LEAD

    # Main part by priority, as soon as possible
    steps, basis_step, word_step = mac_plan(lanes)
    mac_ops = [i for i, op in enumerate(OPS) if op.kind == "fma" and op.sources[1].startswith("sh.")]
    rest = [i for i in range(len(OPS)) if i not in times and i not in mac_ops]
    pending = set(rest)
    while pending:
        candidates = [i for i in pending
                      if all(operand_value(n) not in PRODUCED or PRODUCED[operand_value(n)] in times
                             for n in OPS[i].sources)]
        candidates.sort(key=lambda i: (ready_time(i, times), -height[i]))
        index = candidates[0]
        earliest = ready_time(index, times)
        if any(name.startswith("cov.") for name in OPS[index].sources):
            earliest = max(earliest, cov_earliest)
        time, unit = place(table, index, earliest)
        times[index], unit_of[index] = time, unit
        pending.remove(index)

    # Accumulator steps
    mac_start = max(issue + 1 + BEAT_LEAD + word - word_step[word] for word in word_step)
    for j, name in enumerate(program.BASIS):
        producer = PRODUCED[name]
        mac_start = max(mac_start, times[producer] + FMA_LATENCY - basis_step[j])
    mac_last = mac_start + steps - 1
    sums_ready = mac_last + MAC_LATENCY
    for index in mac_ops:
        time, unit = place(table, index, sums_ready)
        times[index], unit_of[index] = time, unit

    # Cov reads and accumulator steps must sit inside the buffer window
    cov_reads = [times[i] for i in times if any(n.startswith("cov.") for n in OPS[i].sources)]
    if max(cov_reads + [mac_last]) > window_end:
        return None

    # Radius and survivor output
    def avail(name):
        if name.startswith("rec."):
            return 0
        producer = PRODUCED[name]
        return times[producer] + latency(OPS[producer])

    radius = max(avail(name) for name in program.RADIUS_READS)
    output = max(radius + RADIUS_LATENCY, max(avail(n) for n in program.OUTPUT_READS[:6]),
                 max(avail(n) for n in program.OUTPUT_READS[6:]) - 1)
    radius = output - RADIUS_LATENCY

    schedule = Schedule(units, interval, lanes, times=times, unit_of=unit_of, decide=decide,
                        issue=issue, mac_start=mac_start, mac_steps=steps, radius=radius,
                        output=output)
    compact(schedule, table, fixed, window_end)
    finish(schedule, window_end)
    return schedule


def read_times(schedule):
    """Every read of every value: name -> list of cycles."""
    reads = {}

    def add(name, time):
        value = operand_value(name)
        if value is not None:
            reads.setdefault(value, []).append(time)

    for index, time in schedule.times.items():
        for name in OPS[index].sources:
            add(name, time)
    for name in program.DECIDE_READS:
        add(name, schedule.decide)
    for name in DECIDE_RECORD:
        add(name, schedule.issue - 1)
    for name in program.RADIUS_READS:
        add(name, schedule.radius)
    for name in program.OUTPUT_READS[:6] + ["rec.tag"]:
        add(name, schedule.output)
    for name in program.OUTPUT_READS[6:] + ["rec.opa"]:
        add(name, schedule.output + 1)
    _, basis_step, _ = mac_plan(schedule.lanes)
    for j, name in enumerate(program.BASIS):
        add(name, schedule.mac_start + basis_step[j])
    return reads


def compact(schedule, table, fixed, window_end):
    """Move ops later where that shortens their results' lives."""
    for _ in range(3):
        reads = read_times(schedule)
        for index in reversed(range(len(OPS))):
            if index in fixed:
                continue
            op = OPS[index]
            if op.kind == "fma" and op.sources[1].startswith("sh."):
                continue
            first_use = min(min(reads.get(name, [10**6])) for name in op.results)
            latest = first_use - latency(op)
            if any(n.startswith("cov.") for n in op.sources):
                latest = min(latest, window_end)
            current = schedule.times[index]
            if latest <= current:
                continue
            table.release(index, current, schedule.unit_of.get(index))
            for time in range(latest, current - 1, -1):
                unit = table.fits(index, time)
                if unit is not None:
                    table.take(index, time, unit)
                    schedule.times[index] = time
                    schedule.unit_of[index] = unit
                    break
            reads = read_times(schedule)


def finish(schedule, window_end):
    times = schedule.times
    cov_reads = [times[i] for i in times if any(n.startswith("cov.") for n in OPS[i].sources)]
    _, _, word_step = mac_plan(schedule.lanes)
    schedule.beat_first = [min(cov_reads)] + [schedule.mac_start + word_step[w] for w in range(3)]
    schedule.release = max(cov_reads + [schedule.mac_start + schedule.mac_steps - 1])
    assert schedule.release <= window_end
    schedule.stages = (schedule.output + 1) // schedule.interval + 1
    # The array's stall logic assumes that no stall point lies in the first
    # period of a Gaussian.
    assert min(schedule.beat_first + [schedule.issue - 1, schedule.output]) >= schedule.interval


def schedule_for(units):
    fixed = precull_ops()
    best = None
    for delay in range(0, 80):
        candidate = try_schedule(units, delay, fixed)
        if candidate is None:
            continue
        assign_units(candidate, rounds=4000)
        allocate(candidate)
        cost = register_bits(candidate)
        if best is None or cost < best[0]:
            best = (cost, candidate)
        elif cost > best[0] + 64:
            break
    if best is None:
        raise RuntimeError(f"no schedule for {units} units")
    schedule = best[1]
    assign_units(schedule)
    allocate(schedule)
    return schedule


# -----------------------------------------------------------------------------
# Unit assignment
# -----------------------------------------------------------------------------


def source_key(schedule, name, time):
    """What a unit port sees for one operand: a value at an age, or an input."""
    value = operand_value(name)
    if value is None:
        if name.startswith("cov."):
            return (name, schedule.stage(time))
        return (name,)
    producer_time = producer_of(schedule, value)[1]
    return (value, (time - producer_time) // schedule.interval, name[:3] == "bc.")


def input_cost(key):
    if key == ("k.zero",):
        return 0.0
    if key[0].startswith("k."):
        return 0.3
    return 1.0


def assign_units(schedule, seed=7, rounds=60000):
    """Permute the ops of each phase over the units and swap a with b, so that
    each unit port reads few distinct sources."""
    rng = random.Random(seed)
    fma = [i for i in schedule.times if OPS[i].kind == "fma"]
    swapped = {i: False for i in fma}
    keys = {}
    for i in fma:
        t = schedule.times[i]
        keys[i] = [source_key(schedule, n, t) for n in OPS[i].sources]
    counts = {}

    def ports(i):
        a, b, c = keys[i]
        if swapped[i]:
            a, b = b, a
        unit = schedule.unit_of[i]
        return ((unit, 0, a), (unit, 1, b), (unit, 2, c))

    def add(i, sign):
        delta = 0.0
        for slot in ports(i):
            before = counts.get(slot, 0)
            counts[slot] = before + sign
            if sign > 0 and before == 0:
                delta += input_cost(slot[2])
            if sign < 0 and before == 1:
                delta -= input_cost(slot[2])
        return delta

    cost = sum(add(i, 1) for i in fma)
    by_phase = {}
    for i in fma:
        by_phase.setdefault(schedule.phase(schedule.times[i]), []).append(i)
    phases = list(by_phase)
    temperature = 2.0
    for round_index in range(rounds):
        temperature = 2.0 * (1 - round_index / rounds) + 0.01
        if rng.random() < 0.3:
            i = rng.choice(fma)
            delta = add(i, -1)
            swapped[i] = not swapped[i]
            delta += add(i, 1)
            if delta > 0 and rng.random() >= math.exp(-delta / temperature):
                add(i, -1)
                swapped[i] = not swapped[i]
                add(i, 1)
            else:
                cost += delta
            continue
        phase = rng.choice(phases)
        group = by_phase[phase]
        i = rng.choice(group)
        target = rng.randrange(schedule.units)
        other = [j for j in group if schedule.unit_of[j] == target]
        moved = [i] + other
        delta = sum(add(j, -1) for j in moved)
        old = {j: schedule.unit_of[j] for j in moved}
        schedule.unit_of[i] = target
        for j in other:
            schedule.unit_of[j] = old[i]
        delta += sum(add(j, 1) for j in moved)
        if delta > 0 and rng.random() >= math.exp(-delta / temperature):
            for j in moved:
                add(j, -1)
            for j in moved:
                schedule.unit_of[j] = old[j]
            for j in moved:
                add(j, 1)
        else:
            cost += delta
    schedule.swapped = swapped
    return cost


# -----------------------------------------------------------------------------
# Register allocation
# -----------------------------------------------------------------------------


def producer_of(schedule, name):
    if name.startswith("rec."):
        return ("rec", RECORD_FIELDS.index(name[4:])), 0
    if name.startswith("sh."):
        channel = "RGB".index(name[3]) if name != "sh.scale" else 3
        return ("mac", channel), schedule.mac_start + schedule.mac_steps - 1 + MAC_LATENCY
    index = PRODUCED[name]
    op = OPS[index]
    time = schedule.times[index]
    if op.kind == "fma":
        return ("fma", schedule.unit_of[index]), time + FMA_LATENCY
    if op.kind in ("rsqc", "max0") and name == op.results[0]:
        return ("sfu_x", 0), time + SFU_LATENCY
    return ("sfu_y", 0), time + SFU_LATENCY


def allocate(schedule):
    interval = schedule.interval
    reads = read_times(schedule)
    values = {}
    for name, times in reads.items():
        producer, ready = producer_of(schedule, name)
        values[name] = Value(name, producer, ready, sorted(times))
        assert min(times) >= ready, (name, times, ready)
    registers = []

    # Long values: own home and a copy for every further interval
    by_producer = {}
    for value in values.values():
        life = max(value.reads) - value.ready
        if life >= interval:
            value.home = len(registers)
            registers.append((value.producer, [value.ready - 1]))
            for k in range(1, life // interval + 1):
                previous = value.home if k == 1 else value.copies[-1]
                value.copies.append(len(registers))
                registers.append((("copy", previous), [value.ready - 1 + k * interval]))
        else:
            by_producer.setdefault(value.producer, []).append(value)

    # Short values of one producer share homes when their lives do not meet
    for producer, group in by_producer.items():
        group.sort(key=lambda v: (v.ready % interval, v.name))
        homes = []          # list of (register, occupied phase set)
        for value in group:
            cycles = {t % interval for t in range(value.ready, max(value.reads) + 1)}
            for register, occupied in homes:
                if not (occupied & cycles):
                    occupied |= cycles
                    registers[register][1].append(value.ready - 1)
                    value.home = register
                    break
            else:
                value.home = len(registers)
                registers.append((producer, [value.ready - 1]))
                homes.append((value.home, set(cycles)))
    schedule.values = values
    schedule.registers = registers


def register_bits(schedule):
    return 16 * len(schedule.registers)


def register_for(schedule, name, time):
    value = schedule.values[operand_value(name)]
    age = time - value.ready
    assert age >= 0
    k = age // schedule.interval
    return value.home if k == 0 else value.copies[k - 1]


# -----------------------------------------------------------------------------
# Cycle model of the scheduled registers
# -----------------------------------------------------------------------------


def expected_values(record, cov_word, sh_words, camera):
    """Every program value of one Gaussian, with no cull applied."""
    cam = lane_math.camera_words(camera)
    rec = lane_math.record_fields(record)
    env = {f"cam.{name}": bits for name, bits in cam.items()}
    env.update({f"k.{name}": bits for name, bits in program.CONSTANTS.items()})
    env.update({"rec.px": rec["px"], "rec.py": rec["py"], "rec.pz": rec["pz"],
                "rec.rg": rec["base"][0] | rec["base"][1] << 8, "rec.bb": rec["base"][2],
                "rec.tag": rec["tag"], "rec.opa": rec["opacity"],
                "rec.ci": rec["cov_index"], "rec.si": rec["sh_index"]})
    for index, name in enumerate(program.COVARIANCE):
        env[f"cov.{name}"] = lane_math.field(cov_word, 16 * index, 16)
    for channel, name in enumerate("RGB"):
        env[f"bc.{name}"] = fp16.unorm8(rec["base"][channel])
    coefficients, scale = lane_math.sh_entry(sh_words)
    for op in OPS:
        if op.kind == "fma" and op.sources[1].startswith("sh.") and "sh.scale" not in env:
            _, sums = lane_math.sh_sums([env[b] for b in program.BASIS], coefficients)
            env["sh.scale"] = scale
            for channel, name in enumerate("RGB"):
                env[f"sh.{name}"] = fp16.from_fixed(sums[channel])
        lane_math.run_op(op, env)
    return env


def simulate(schedule, expected, late=None):
    """Start one Gaussian every interval. Registers change only at their
    scheduled edges; each scheduled read must find the value that the
    reference computes. Returns the number of wrong reads."""
    interval = schedule.interval
    registers = schedule.registers
    regs = [None] * len(registers)
    writes = {}
    for register, (producer, edges) in enumerate(registers):
        for edge in edges:
            writes.setdefault(edge % interval, []).append((register, producer, edge))
    owner = {}
    for value in schedule.values.values():
        owner[(value.home, value.ready - 1)] = value.name
    reads = read_times(schedule)
    read_at = {}
    for name, times in reads.items():
        for time in times:
            read_at.setdefault(time, []).append(name)
    count = len(expected)
    wrong = 0
    deferred = []
    for now in range(-1, (count + schedule.stages + 2) * interval):
        for iteration in range(count):
            flat = now - iteration * interval
            for name in read_at.get(flat, []):
                register = register_for(schedule, name, flat)
                if regs[register] != expected[iteration][name]:
                    wrong += 1
        updates = []
        for register, producer, edge in writes.get(now % interval, []):
            iteration, rest = divmod(now - edge, interval)
            if rest or not 0 <= iteration < count:
                continue
            if producer[0] == "copy":
                updates.append((register, regs[producer[1]]))
            else:
                updates.append((register, expected[iteration][owner[(register, edge)]]))
        for register, data in deferred:
            regs[register] = data
        deferred = [(r, d) for r, d in updates if r == late]
        for register, data in updates:
            if register != late:
                regs[register] = data
    return wrong


def random_gaussians(count, seed):
    """Gaussians with random bits, for the register check only."""
    rng = random.Random(seed)
    gaussians = []
    for _ in range(count):
        record = rng.getrandbits(128)
        cov_word = rng.getrandbits(96)
        sh_words = [rng.getrandbits(128) for _ in range(3)]
        gaussians.append((record, cov_word, sh_words))
    return gaussians


def check(schedule, count, seed=1):
    rng = random.Random(seed)
    camera = [rng.getrandbits(16) for _ in range(32)]
    expected = [expected_values(*g, camera) for g in random_gaussians(count, seed)]
    wrong = simulate(schedule, expected)

    # The check must see a register written one cycle late.
    victim = max(range(len(schedule.registers)), key=lambda r: len(schedule.registers[r][1]))
    detected = simulate(schedule, expected, late=victim) > 0
    return wrong, detected


# -----------------------------------------------------------------------------
# Report and package
# -----------------------------------------------------------------------------


def report(schedule):
    s = schedule
    copies = sum(1 for producer, _ in s.registers if producer[0] == "copy")
    lines = [
        f"units {s.units}  II {s.interval}  mac lanes {s.lanes}  stages {s.stages}",
        f"  decide {s.decide}  issue {s.issue}  beat first use {s.beat_first}  release {s.release}",
        f"  mac {s.mac_start}..{s.mac_start + s.mac_steps - 1}  radius {s.radius}  output {s.output}",
        f"  registers {len(s.registers)} ({copies} copies, {register_bits(s)} bits)",
    ]
    return "\n".join(lines)


def operand_code(schedule, name, time):
    """(kind, index) of one operand as the package encodes it."""
    if name.startswith("cam."):
        return SOURCE_KINDS["cam"], program.CAMERA.index(name[4:])
    if name.startswith("k."):
        return SOURCE_KINDS["const"], program.CONSTANTS[name[2:]]
    if name.startswith("cov."):
        return SOURCE_KINDS["cov"], program.COVARIANCE.index(name[4:])
    register = register_for(schedule, name, time)
    if name == "bc.G":
        return SOURCE_KINDS["bc_hi"], register
    if name.startswith("bc."):
        return SOURCE_KINDS["bc_lo"], register
    return SOURCE_KINDS["reg"], register


def tables(schedule):
    """Flat tables of one variant, keyed as in the package."""
    s = schedule
    interval = s.interval
    t = {}
    zero = lambda: [[0] * MAX_II for _ in range(MAX_UNITS)]
    for key in ["FMA_VALID", "FMA_STAGE", "FMA_A_KIND", "FMA_A_INDEX", "FMA_B_KIND",
                "FMA_B_INDEX", "FMA_C_KIND", "FMA_C_INDEX", "FMA_NEG_P", "FMA_NEG_C",
                "FMA_SCALE"]:
        t[key] = zero()
    for key in ["SFU_VALID", "SFU_STAGE", "SFU_FUNC", "SFU_SRC"]:
        t[key] = [0] * MAX_II
    for index, time in s.times.items():
        op = OPS[index]
        phase, stage = time % interval, time // interval
        if op.kind != "fma":
            t["SFU_VALID"][phase] = 1
            t["SFU_STAGE"][phase] = stage
            t["SFU_FUNC"][phase] = SFU_FUNCTIONS[op.kind]
            t["SFU_SRC"][phase] = register_for(s, op.sources[0], time)
            continue
        unit = s.unit_of[index]
        sources = list(op.sources)
        if s.swapped.get(index):
            sources[0], sources[1] = sources[1], sources[0]
        t["FMA_VALID"][unit][phase] = 1
        t["FMA_STAGE"][unit][phase] = stage
        for port, name in zip("ABC", sources):
            kind, value = operand_code(s, name, time)
            t[f"FMA_{port}_KIND"][unit][phase] = kind
            t[f"FMA_{port}_INDEX"][unit][phase] = value
        t["FMA_NEG_P"][unit][phase] = int(op.negate_product)
        t["FMA_NEG_C"][unit][phase] = int(op.negate_addend)
        t["FMA_SCALE"][unit][phase] = op.scale

    registers = s.registers
    t["REG_KIND"] = [PRODUCER_KINDS[p[0]] for p, _ in registers]
    t["REG_INDEX"] = [p[1] for p, _ in registers]
    t["REG_WRITES"] = [len(edges) for _, edges in registers]
    t["REG_PHASE"] = [[e % interval for e in edges] for _, edges in registers]
    t["REG_STAGE"] = [[e // interval for e in edges] for _, edges in registers]

    _, basis_step, _ = mac_plan(s.lanes)
    t["MAC_SRC"] = [[-1, -1] for _ in range(BASIS_COUNT)]
    for j, name in enumerate(program.BASIS):
        step = basis_step[j]
        t["MAC_SRC"][step][j - step * s.lanes] = register_for(s, name, s.mac_start + step)

    def taps(names, time):
        return [register_for(s, name, time) for name in names]

    t["TAP_DECIDE"] = taps(program.DECIDE_READS, s.decide)
    t["TAP_ISSUE"] = taps(DECIDE_RECORD, s.issue - 1)
    t["TAP_RADIUS"] = taps(program.RADIUS_READS, s.radius)
    t["TAP_OUT0"] = taps(program.OUTPUT_READS[:6] + ["rec.tag"], s.output)
    t["TAP_OUT1"] = taps(program.OUTPUT_READS[6:] + ["rec.opa"], s.output + 1)
    return t


MAX_UNITS = max(UNIT_RANGE)
MAX_II = initiation_interval(min(UNIT_RANGE))


def flatten(value):
    if isinstance(value, list):
        out = []
        for item in value:
            out.extend(flatten(item))
        return out
    return [value]


def pad(value, shape, fill=0):
    if not shape:
        return value
    items = list(value) + [None] * (shape[0] - len(value))
    return [pad(v if v is not None else ([] if len(shape) > 1 else fill), shape[1:], fill)
            for v in items]


def packed(entries, width):
    """Entries as one vector of fields, entry 0 at the low end, in literal
    chunks short enough for every simulator."""
    digits = width // 4
    mask = (1 << width) - 1
    fields = [f"{e & mask:0{digits}x}" for e in reversed(entries)]
    per_chunk = 256 // digits * 4
    chunks = []
    for k in range(0, len(fields), per_chunk):
        part = fields[k:k + per_chunk]
        chunks.append(f"{width * len(part)}'h{''.join(part)}")
    return "{" + ",\n      ".join(chunks) + "}"


def package(schedules):
    variants = [schedules[u] for u in UNIT_RANGE]
    all_tables = [tables(s) for s in variants]
    max_regs = max(len(s.registers) for s in variants)
    max_writes = max(max(t["REG_WRITES"]) for t in all_tables)
    lines = [
        "// " + "=" * 77,
        "// lane_sched_pkg.sv : modulo schedule tables, generated",
        "// " + "=" * 77,
        "// Written by model/scheduler.py (make schedule). Do not edit by hand.",
        "// Each table is a vector of fields for one variant (FMA_UNITS 6 to 10),",
        "// read through its function, whose first argument is FMA_UNITS - 6.",
        "package lane_sched_pkg;",
        "",
    ]

    def rule(title):
        lines.extend(["  // " + "-" * 75, f"  // {title}", "  // " + "-" * 75])

    def table(name, dims_of, values, width=8):
        """values[v] holds the nested entries of variant v, dims_of(v) their shape."""
        for v, value in enumerate(values):
            entries = flatten(value)
            dims = dims_of(v)
            assert len(entries) == max(1, math.prod(dims)), name
            assert all(-(1 << (width - 1)) <= e < (1 << width) for e in entries), name
            lines.append(f"  localparam logic [{width * len(entries) - 1}:0] {name}_{v + 6} =")
            lines.append(f"    {packed(entries, width)};")
        arguments = ["input int v"] + [f"input int i{k}" for k in range(len(dims_of(0)))]
        lines.append(f"  function automatic int {name.lower()}({', '.join(arguments)});")
        lines.append("    case (v)")
        for v in range(len(values)):
            index = "0"
            for k, d in enumerate(dims_of(v)):
                index = f"({index}) * {d} + i{k}" if k else f"i{k}"
            field_expr = f"{name}_{v + 6}[{width} * ({index}) +: {width}]"
            if name.endswith("_INDEX"):
                lines.append(f"      {v}: return int'({field_expr});")
            else:
                lines.append(f"      {v}: return int'($signed({field_expr}));")
        lines.append("      default: return 0;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    rule("Sizes")
    for name, value in [("MAX_UNITS", MAX_UNITS), ("MAX_II", MAX_II), ("MAX_REGS", max_regs),
                        ("BASIS_COUNT", BASIS_COUNT),
                        ("FMA_LATENCY", FMA_LATENCY), ("SFU_LATENCY", SFU_LATENCY),
                        ("MAC_LATENCY", MAC_LATENCY), ("RADIUS_LATENCY", RADIUS_LATENCY)]:
        lines.append(f"  localparam int {name:<14} = {value};")
    lines += ["", "  // Operand kinds"]
    for name, code in SOURCE_KINDS.items():
        lines.append(f"  localparam int SRC_{name.upper():<6} = {code};")
    lines += ["", "  // Register sources"]
    for name, code in PRODUCER_KINDS.items():
        lines.append(f"  localparam int WR_{name.upper():<6} = {code};")
    lines += ["", "  // Record fields"]
    for index, name in enumerate(RECORD_FIELDS):
        lines.append(f"  localparam int REC_{name.upper():<4} = {index};")
    lines += ["", "  // SFU functions"]
    for name, code in SFU_FUNCTIONS.items():
        lines.append(f"  localparam int SFU_{name.upper():<4} = {code};")
    lines.append("")

    rule("Timing of each variant, in cycles from the start of a Gaussian")
    for name, values in [
            ("SCHED_II", [s.interval for s in variants]),
            ("SCHED_LANES", [s.lanes for s in variants]),
            ("SCHED_STAGES", [s.stages for s in variants]),
            ("SCHED_REGS", [len(s.registers) for s in variants]),
            ("T_DECIDE", [s.decide for s in variants]),
            ("T_ISSUE", [s.issue for s in variants]),
            ("T_RELEASE", [s.release for s in variants]),
            ("T_MAC", [s.mac_start for s in variants]),
            ("MAC_STEPS", [s.mac_steps for s in variants]),
            ("T_RADIUS", [s.radius for s in variants]),
            ("T_OUTPUT", [s.output for s in variants])]:
        table(name, lambda v: [], values, 16)
    table("T_BEAT", lambda v: [4], [s.beat_first for s in variants], 16)

    rule("FMA slots (variant, unit, phase)")
    for key in ["FMA_VALID", "FMA_STAGE", "FMA_A_KIND", "FMA_A_INDEX", "FMA_B_KIND",
                "FMA_B_INDEX", "FMA_C_KIND", "FMA_C_INDEX", "FMA_NEG_P", "FMA_NEG_C",
                "FMA_SCALE"]:
        table(key, lambda v: [MAX_UNITS, MAX_II], [t[key] for t in all_tables],
              16 if key.endswith("_INDEX") else 8)
    rule("SFU slots (variant, phase)")
    for key in ["SFU_VALID", "SFU_STAGE", "SFU_FUNC", "SFU_SRC"]:
        table(key, lambda v: [MAX_II], [t[key] for t in all_tables], 16 if key == "SFU_SRC" else 8)
    rule("Registers (variant, register) and their writes (variant, register, write)")
    counts = [len(s.registers) for s in variants]
    writes = [max(t["REG_WRITES"]) for t in all_tables]
    for key in ["REG_KIND", "REG_INDEX", "REG_WRITES"]:
        table(key, lambda v: [counts[v]], [t[key] for t in all_tables], 16 if key == "REG_INDEX" else 8)
    for key in ["REG_PHASE", "REG_STAGE"]:
        table(key, lambda v: [counts[v], writes[v]],
              [pad(t[key], [counts[v], writes[v]]) for v, t in enumerate(all_tables)])
    rule("Accumulator operands (variant, step, lane), -1 for none")
    table("MAC_SRC", lambda v: [BASIS_COUNT, 2], [t["MAC_SRC"] for t in all_tables], 16)
    rule("Registers read by logic outside the array")
    table("TAP_DECIDE", lambda v: [5], [t["TAP_DECIDE"] for t in all_tables], 16)
    table("TAP_ISSUE", lambda v: [2], [t["TAP_ISSUE"] for t in all_tables], 16)
    table("TAP_RADIUS", lambda v: [3], [t["TAP_RADIUS"] for t in all_tables], 16)
    table("TAP_OUT0", lambda v: [7], [t["TAP_OUT0"] for t in all_tables], 16)
    table("TAP_OUT1", lambda v: [4], [t["TAP_OUT1"] for t in all_tables], 16)

    rule("Seed tables: fraction bits of 1/m and 1/sqrt(m * 2^odd) at interval middles")
    rcp = [n - 1024 for n in fp16.RCP_TABLE]
    rsq = [n - 1024 for row in fp16.RSQ_TABLE for n in row]
    lines.append(f"  localparam logic [{16 * len(rcp) - 1}:0] RCP_TABLE_T =")
    lines.append(f"    {packed(rcp, 16)};")
    lines.append(f"  localparam logic [{16 * len(rsq) - 1}:0] RSQ_TABLE_T =")
    lines.append(f"    {packed(rsq, 16)};")
    lines.append(f"  localparam logic [15:0] Q_MIN = 16'h{fp16.Q_MIN:04X};")
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", type=Path)
    parser.add_argument("--check", type=int, default=0)
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--units", type=int, nargs="*", default=list(UNIT_RANGE))
    args = parser.parse_args()

    schedules = {units: schedule_for(units) for units in args.units}
    failed = False
    for units, schedule in schedules.items():
        if args.report:
            print(report(schedule))
        if args.check:
            wrong, detected = check(schedule, args.check)
            print(f"units {units}: {wrong} wrong reads in {args.check} Gaussians, "
                  f"late write {'detected' if detected else 'NOT detected'}")
            failed |= wrong > 0 or not detected
    if args.write:
        args.write.write_text(package(schedules))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
