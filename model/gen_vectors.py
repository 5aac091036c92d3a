#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : top-level testbench vectors from the system model
# =============================================================================
"""Programs and expected results of the top-level testbench runs."""

import argparse
import copy
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp16  # noqa: E402
import lane_math  # noqa: E402

# The large splats under a rotated camera of the lane traffic bench
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "unit", "lane"))
import gen_cases  # noqa: E402
import pcu_model  # noqa: E402
from pcu_model import (KIND_CODEBOOK, KIND_FRAME_END, KIND_ONE_RECORD,  # noqa: E402
                       KIND_TWO_RECORDS, PcuModel)

VERSION = 4
MAGIC   = 0xA5
COMMAND = "make -f tb/tb.mk bench-vectors"

# ---------------------------------------------------------------------------
# Program codes, as in the testbench package
# ---------------------------------------------------------------------------
OP_END          = 0x00
OP_BEATS        = 0x01
OP_WAIT_QUIET   = 0x02
OP_CYCLES       = 0x03
OP_STAGE        = 0x04
OP_COMMIT       = 0x05
OP_LINK         = 0x06
OP_SNAP_CHECK   = 0x07
OP_CALL         = 0x08
OP_SELECT       = 0x09
OP_RST_ASSERT   = 0x0A
OP_RST_RELEASE  = 0x0B
OP_CREDITS_USED = 0x0C
OP_TAP_NOISE    = 0x0D
OP_FAULT        = 0x0E
OP_WINDOW       = 0x0F
OP_MEASURE      = 0x10
OP_LATENCY      = 0x11

RESET_CORE = 1
RESET_APB  = 2
RESET_BOTH = 3

LINK_PROMPT = 0
LINK_HOLD   = 1
LINK_RANDOM = 2

WINDOW_FULLLOAD = 0
WINDOW_QUARTER  = 1
WINDOW_IDLE     = 2

LATENCY_BOUND = 0
LATENCY_KEEP  = 1
LATENCY_SAME  = 2

PROC_APB_ERRORS        = 1
PROC_APB_PENDING       = 2
PROC_APB_RESET_COMMIT  = 3
PROC_CORE_RESET_COMMIT = 4
PROC_APB_FIRST         = 5
PROC_APB_BACKGROUND    = 6
PROC_TAP_BASIC         = 7
PROC_TAP_RESET         = 8
PROC_MBIST_START       = 9
PROC_MBIST_FINISH      = 10
PROC_START_HELD        = 11
PROC_MBIST_IDLE        = 12
PROC_SNAP_TWICE        = 13
PROC_MBIST_HOLD_START  = 14
PROC_MBIST_CLEARED     = 15
PROC_SNAP_RESET        = 16
PROC_START_RESET       = 17
PROC_APB_RESET_HELD    = 18
PROC_MBIST_LOADED      = 22
PROC_RECORDS_JUDGED    = 23
PROC_RESULT_RESET      = 24
PROC_TAP_POWER_UP      = 25
PROC_START_PAUSED      = 26

# PROC_MBIST_START argument bits
START_CREDITS_HELD = 1
START_TAP_RESET    = 2

EXPECT_CODE = {"survive": 1, "cull": 2, "free": 3}

# Reset points in the commit handshake, every clk cycle after the CTRL write
HANDSHAKE_OFFSETS = list(range(33))

CODEBOOK_ENTRIES  = 4096
FULL_LOAD_RECORDS = 1024

# Records queued ahead of an MBIST start at full load. The TAP scans take
# about 2,400 clk cycles at a 10 ns TCK, in which the lanes take about 900
# records and their FIFOs hold 512 more, so some 400 are still queued.
LOADED_RECORDS = 1800

# clk cycles from rst_n to the Capture-DR edge of the MBIST register, after
# the fail bits are cleared and before the TAP's copy of done falls
RESULT_LEAD = 6



def configured_fma_units():
    """FMA_UNITS as the RTL sets it, from pcu_pkg or else the default of pcu_lane."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")
    patterns = [("pcu_pkg.sv", r"localparam\s+int\s+FMA_UNITS\s*=\s*(\d+)"),
                ("pcu_lane.sv", r"parameter\s+int\s+FMA_UNITS\s*=\s*(\d+)")]
    for name, pattern in patterns:
        with open(os.path.join(root, name)) as source:
            found = re.search(pattern, source.read())
        if found:
            return int(found.group(1))
    raise pcu_model.ModelError("FMA_UNITS is not set in rtl/pcu_pkg.sv or rtl/pcu_lane.sv")


FMA_UNITS = configured_fma_units()
INTERVAL  = -(-128 // FMA_UNITS)

# Full rate is 8 / II records a cycle, so a quarter is one two-record beat
# every II cycles
QUARTER_GAP = INTERVAL

f16 = fp16.from_float

# Infinity, -infinity, NaN, smallest subnormal, -0 and the largest finite value
SPECIAL_FP16 = [0x7C00, 0xFC00, 0x7E01, 0x0001, 0x8000, 0x7BFF]

# A camera whose words have at most five significant bits
DYADIC_CAMERA = [f16(v) for v in (0.75, 0.375, -0.5, -0.25, 0.875, 0.3125, 0.5, 0.25, 0.8125,
                                  0.25, -0.5, 4.5, 192.0, 192.0, 160.0, 120.0,
                                  1.25, -0.75, -3.5, 0.5, 1.25, 1.25, 320.0, 240.0, 0.0625)]
DYADIC_CAMERA += [0] * 7

# Covariance words: infinite, subnormal, negative and large diagonals
SPECIAL_COVARIANCE = [0x7C00 | 0x7C00 << 48 | 0x7C00 << 80,
                      0x0001 | 0x0001 << 48 | 0x0001 << 80,
                      0xBC00 | 0xBC00 << 48 | 0xBC00 << 80,
                      0x7800 | 0x3C00 << 16 | 0x7800 << 48 | 0x7800 << 80]


# =============================================================================
# Scene
# =============================================================================

def camera_set(rng, theta=0.0, translation=(0.0, 0.0, 4.0), focal=200.0,
               opacity_min=0.05, lim=1.2, tilt=0.15, screen=(320.0, 240.0)):
    """32 staging words for a camera turned by theta about y and tilted about x."""
    c, s = math.cos(theta), math.sin(theta)
    ct, st = math.cos(tilt), math.sin(tilt)
    turn = [[c, 0.0, s], [0.0, 1.0, 0.0], [-s, 0.0, c]]
    pitch = [[1.0, 0.0, 0.0], [0.0, ct, -st], [0.0, st, ct]]
    rotation = [[sum(pitch[i][k] * turn[k][j] for k in range(3)) for j in range(3)]
                for i in range(3)]
    position = [-sum(rotation[j][i] * translation[j] for j in range(3)) for i in range(3)]
    values = [rotation[i][j] for i in range(3) for j in range(3)]
    values += list(translation)
    values += [focal, focal * 1.05, screen[0] / 2, screen[1] / 2]
    values += position
    values += [0.5, lim, lim, screen[0], screen[1], opacity_min]
    words = [f16(v) | rng.getrandbits(16) << 16 for v in values]
    words += [rng.getrandbits(32) for _ in range(7)]
    return words


def camera_variant(rng, words):
    """The same camera moved a little and zoomed: translation and focal words change."""
    changed = list(words)
    for index in (9, 10, 11):
        value = fp16.to_float(words[index] & 0xFFFF) + rng.uniform(-0.2, 0.2)
        changed[index] = f16(value) | (words[index] & 0xFFFF0000)
    scale = rng.uniform(0.9, 1.1)
    for index in (12, 13):
        value = fp16.to_float(words[index] & 0xFFFF) * scale
        changed[index] = f16(value) | (words[index] & 0xFFFF0000)
    return changed


def covariance_word(rng):
    """Positive definite world covariance, about 0.03 to 0.08 units across."""
    m = [[rng.uniform(-0.05, 0.05) for _ in range(3)] for _ in range(3)]
    for i in range(3):
        m[i][i] += rng.uniform(0.03, 0.06)
    sigma = [[sum(m[i][k] * m[j][k] for k in range(3)) for j in range(3)] for i in range(3)]
    terms = [sigma[0][0], sigma[0][1], sigma[0][2], sigma[1][1], sigma[1][2], sigma[2][2]]
    word = 0
    for index, term in enumerate(terms):
        word |= f16(term) << (16 * index)
    return word | rng.getrandbits(32) << 96


def sh_words(rng):
    whole = 0
    for k in range(45):
        whole |= (rng.randint(-60, 60) & 0xFF) << (8 * k)
    whole |= f16(rng.uniform(0.0005, 0.003)) << 360
    return [(whole >> (128 * w)) & pcu_model.MASK128 for w in range(3)]


def floor_radius(words, cov_word, camera):
    """Radius of a record when the RSQC input is replaced by its floor."""
    clamp_low = fp16.clamp_low
    fp16.clamp_low = lambda value, limit: limit
    try:
        result = lane_math.project(words, cov_word, [0, 0, 0], camera)
    finally:
        fp16.clamp_low = clamp_low
    return result["values"].get("radius")


def spread_indices(rng, count, lanes=range(8), banks=(0, 1), exclude=()):
    chosen = set()
    lanes = list(lanes)
    banks = list(banks)
    while len(chosen) < count:
        lane = lanes[len(chosen) % len(lanes)]
        bank = rng.choice(banks)
        index = lane | rng.randrange(256) << 3 | bank << 11
        if index not in chosen and index not in exclude:
            chosen.add(index)
    return sorted(chosen, key=lambda i: rng.random())


# =============================================================================
# Scenario
# =============================================================================

class Scenario:
    """One testbench run: program, beats, expectations and the model."""

    def __init__(self, name, seed, max_cycles):
        self.name = name
        self.rng = random.Random(f"{name}:{seed}")
        self.max_cycles = max_cycles
        self.model = PcuModel()
        self.ops = []
        self.beats = []
        self.cameras = []
        self.expect = {}
        self.frames = []
        self.deterministic = True
        self.next_tag = 1
        self.staged = None
        self.cov_set = []
        self.sh_set = []
        self.survivors = 0

    # Program
    def op(self, code, a=0, b=0):
        self.ops.append(code << 56 | (a & 0xFFFF) << 40 | (b & ((1 << 40) - 1)))

    def tag(self):
        tag = self.next_tag
        self.next_tag += 1
        if tag > 0xFFFF:
            raise pcu_model.ModelError("run uses more than 65,535 tags")
        return tag

    def send(self, beats, gap=0, model=True):
        """Queue stream beats; the model takes them in the same order."""
        start = len(self.beats) + 1
        for kind, data in beats:
            self.beats.append((kind, data))
            if model:
                self.take(kind, data)
        if beats:
            self.op(OP_BEATS, gap, start << 20 | len(beats))

    def take(self, kind, data):
        results, frame_end = self.model.beat(kind, data)
        for result in results:
            if result.tag in self.expect:
                raise pcu_model.ModelError(f"tag {result.tag} used twice")
            self.expect[result.tag] = (result.kind, result.beat)
            if result.kind == "survive":
                self.survivors += 1
        if frame_end is not None:
            self.frames.append(frame_end)

    def quiet(self, limit=20000):
        self.op(OP_WAIT_QUIET, 0, limit)

    def cycles(self, count):
        self.op(OP_CYCLES, 0, count)

    def stage(self, words, through_thresh=False):
        self.cameras.append(list(words))
        self.staged = list(words)
        self.op(OP_STAGE, 1 if through_thresh else 0, len(self.cameras) - 1)

    def commit(self):
        """Commit once the unit is quiet, so the copy has a defined place."""
        self.quiet()
        self.op(OP_COMMIT, 1)
        self.model.commit(self.staged)

    def call(self, procedure, argument=0):
        self.op(OP_CALL, procedure, argument)

    def link(self, mode, parameter=2):
        self.op(OP_LINK, mode, parameter)

    # Beats
    def frame_end_beat(self):
        return (KIND_FRAME_END, self.rng.getrandbits(256))

    def codebook_beats(self, index, cov=None, sh=None):
        beats = []
        if cov is not None:
            beats.append((KIND_CODEBOOK, pcu_model.codebook_beat(
                index, 0, cov, self.rng.getrandbits(114))))
        if sh is not None:
            for w in range(3):
                beats.append((KIND_CODEBOOK, pcu_model.codebook_beat(
                    index, w + 1, sh[w], self.rng.getrandbits(114))))
        return beats

    def load(self, cov_indices, sh_indices, gap=0):
        beats = []
        for index in cov_indices:
            beats += self.codebook_beats(index, cov=covariance_word(self.rng))
        for index in sh_indices:
            beats += self.codebook_beats(index, sh=sh_words(self.rng))
        self.send(beats, gap)

    def setup(self, cov_count=12, sh_count=12, lanes=range(8), banks=(0, 1), exclude=()):
        self.cov_set = spread_indices(self.rng, cov_count, lanes, banks, exclude)
        self.sh_set = spread_indices(self.rng, sh_count, lanes, banks, exclude)
        self.load(self.cov_set, self.sh_set)
        self.camera_a = camera_set(self.rng)
        self.camera_b = camera_set(self.rng, 0.25, (0.2, -0.1, 4.5), 210.0)
        self.camera_c = camera_set(self.rng, -0.3, (-0.3, 0.2, 3.8), 190.0, 0.1)
        self.camera_d = camera_set(self.rng, 0.1, (0.1, 0.1, 5.0), 230.0, 0.02)
        self.stage(self.camera_a)
        self.commit()

    # Records
    def record(self, want="survive", cov_set=None, sh_set=None, opacity=None, depths=(3.0, 5.5),
               world_span=None, grid=None, rim=False):
        """A record whose outcome under the model's present camera is want.

        Points are drawn in view space and taken back to world space, so each
        kind of cull is reached whatever the camera.
        """
        cov_set = cov_set or self.cov_set
        sh_set = sh_set or self.sh_set
        camera = [fp16.to_float(word & 0xFFFF) for word in self.model.camera[:25]]
        rotation = [camera[3 * i:3 * i + 3] for i in range(3)]
        translation = camera[9:12]
        for _ in range(400):
            colour = [self.rng.randrange(256) for _ in range(3)]
            cov_index = self.rng.choice(cov_set)
            sh_index = self.rng.choice(sh_set)
            depth = self.rng.uniform(*depths)
            slope_x = self.rng.uniform(-0.35, 0.35)
            slope_y = self.rng.uniform(-0.3, 0.3)
            alpha = self.rng.uniform(0.15, 1.0) if opacity is None else opacity
            if want == "opacity":
                alpha = self.rng.uniform(0.0, 0.015)
            elif want == "frustum":
                if self.rng.random() < 0.5:
                    depth = self.rng.uniform(-2.0, 0.3)
                else:
                    slope_x = self.rng.choice((-1, 1)) * self.rng.uniform(1.4, 2.0)
            elif want == "extent":
                focal, centre, width, limit = camera[12], camera[14], camera[22], camera[20]
                low = (width + 30.0 - centre) / focal
                high = min(0.97 * limit, (width + 150.0 - centre) / focal)
                slope_x = self.rng.uniform(low, max(low, high))
                if self.rng.random() < 0.5:
                    slope_x = -self.rng.uniform((centre + 30.0) / focal,
                                                max((centre + 30.0) / focal,
                                                    min(0.97 * limit, (centre + 150.0) / focal)))
            if rim:
                slope_x, slope_y = self.rim_slopes(camera, slope_x, slope_y)
            view = [slope_x * depth, slope_y * depth, depth]
            offset = [view[i] - translation[i] for i in range(3)]
            world = [sum(rotation[j][i] * offset[j] for j in range(3)) for i in range(3)]
            if world_span is not None:
                world = [self.rng.uniform(-world_span, world_span) for _ in range(3)]
            if grid is not None:
                world = [round(value / grid) * grid for value in world]
                alpha = round(alpha / grid) * grid
            if any(abs(value) > 60000 for value in world):
                world = [0.0, 0.0, 0.0]
            words = pcu_model.record_word(f16(world[0]), f16(world[1]), f16(world[2]),
                                          f16(alpha), colour, cov_index, sh_index, 0)
            outcome = self.outcome(words)
            if outcome == want or want == "any":
                return words | self.tag() << 112
        raise pcu_model.ModelError(f"no record found that gives {want}")

    def rim_slopes(self, camera, slope_x, slope_y):
        """Slopes that put the centre near one screen edge, up to 12 pixels outside it.

        A splat whose centre is off screen by less than its radius survives,
        so both sides of each extent test are reached.
        """
        focal_x, focal_y, centre_x, centre_y = camera[12:16]
        width, height = camera[22], camera[23]
        if self.rng.random() < 0.5:
            inside = self.rng.uniform(-12.0, 0.0)
        else:
            inside = self.rng.uniform(0.0, 24.0)
        edge = self.rng.randrange(4)
        if edge == 0:
            slope_x = (inside - centre_x) / focal_x
        elif edge == 1:
            slope_x = (width - inside - centre_x) / focal_x
        elif edge == 2:
            slope_y = (inside - centre_y) / focal_y
        else:
            slope_y = (height - inside - centre_y) / focal_y
        return slope_x, slope_y

    def floor_cases(self, count, trials=20000):
        """Covariance words and records whose eigenvalue term lies within 16
        codes above the RSQC floor, where a clamped input would change the
        radius.

        The 2D covariance is aimed at c00 = c11 = 0.68 and c01 = 0.32, where
        mid^2 - det is close to the floor of 0.1.
        """
        camera = [fp16.to_float(word & 0xFFFF) for word in self.model.camera[:25]]
        rotation = [camera[3 * i:3 * i + 3] for i in range(3)]
        translation = camera[9:12]
        focal_x, focal_y = camera[12], camera[13]
        cases = []
        for _ in range(trials):
            depth = self.rng.uniform(3.0, 5.5)
            jx = focal_x / depth
            jy = focal_y / depth
            diagonal = 0.3836 * self.rng.uniform(0.995, 1.005)
            cross = 0.3165 * self.rng.uniform(1.005, 1.035) * self.rng.choice((-1, 1))
            view_cov = [[diagonal / jx ** 2, cross / (jx * jy), 0.0],
                        [cross / (jx * jy), diagonal / jy ** 2, 0.0],
                        [0.0, 0.0, self.rng.uniform(0.5, 2.0) * diagonal / jx ** 2]]
            world_cov = [[sum(rotation[k][i] * view_cov[k][l] * rotation[l][j]
                              for k in range(3) for l in range(3)) for j in range(3)]
                         for i in range(3)]
            terms = [world_cov[0][0], world_cov[0][1], world_cov[0][2],
                     world_cov[1][1], world_cov[1][2], world_cov[2][2]]
            cov_word = sum(f16(term) << (16 * k) for k, term in enumerate(terms))
            view = [self.rng.uniform(-0.003, 0.003) * depth,
                    self.rng.uniform(-0.003, 0.003) * depth, depth]
            offset = [view[i] - translation[i] for i in range(3)]
            world = [sum(rotation[j][i] * offset[j] for j in range(3)) for i in range(3)]
            colour = [self.rng.randrange(256) for _ in range(3)]
            words = pcu_model.record_word(f16(world[0]), f16(world[1]), f16(world[2]),
                                          f16(self.rng.uniform(0.2, 1.0)), colour, 0,
                                          self.rng.choice(self.sh_set), 0)
            result = lane_math.project(words, cov_word, [0, 0, 0], self.model.camera)
            q = result["values"].get("q")
            if result["cull"] is not None or q is None or not fp16.Q_MIN <= q < fp16.Q_MIN + 16:
                continue
            if floor_radius(words, cov_word, self.model.camera) == result["values"]["radius"]:
                continue
            cases.append((cov_word, words))
            if len(cases) == count:
                return cases
        raise pcu_model.ModelError("no record found with its eigenvalue term at the RSQC floor")

    def outcome(self, words):
        camera = self.model.camera
        early = lane_math.cull_before_lookup(words, camera)
        if early is not None:
            return early
        cov = self.model.codebooks.covariance(pcu_model.record_cov_index(words))
        sh = self.model.codebooks.sh(pcu_model.record_sh_index(words))
        if cov is None or sh is None:
            return "unloaded"
        result = lane_math.project(words, cov, sh, camera)
        return result["cull"] or "survive"

    def record_beats(self, count, mix=("survive",), **options):
        """Beats holding count records, two to a beat."""
        records = [self.record(mix[i % len(mix)], **options) for i in range(count)]
        beats = []
        while records:
            if len(records) == 1:
                beats.append((KIND_ONE_RECORD, records.pop(0) | self.rng.getrandbits(128) << 128))
            else:
                low = records.pop(0)
                high = records.pop(0)
                beats.append((KIND_TWO_RECORDS, low | high << 128))
        return beats

    def records(self, count, mix=("survive",), gap=0, **options):
        self.send(self.record_beats(count, mix, **options), gap)

    def frame_end(self, gap=0):
        self.send([self.frame_end_beat()], gap)

    # Branches on whether a commit was copied
    def select(self, copied, dropped):
        """copied and dropped each add ops to a copy of the scenario state."""
        base_model = copy.deepcopy(self.model)
        start = len(self.ops)
        self.op(OP_SELECT, 0, 0)
        copied(self)
        copied_ops = len(self.ops) - start - 1
        copied_model = self.model
        self.model = base_model
        dropped(self)
        dropped_ops = len(self.ops) - start - 1 - copied_ops
        self.ops[start] = OP_SELECT << 56 | copied_ops << 40 | dropped_ops
        self.model = copied_model
        self.deterministic = False

    # Output
    def write(self, folder):
        self.op(OP_END)
        frames = self.frames if self.deterministic else []
        header = [
            MAGIC << 56 | VERSION << 40 | (len(self.ops) + 3),
            len(self.cameras) << 48 | len(self.expect) << 24 | len(self.beats),
            len(frames) << 48 | FMA_UNITS << 40 | self.max_cycles,
        ]
        base = os.path.join(folder, self.name)
        banner = [f"// {self.name} : testbench vectors, generated by model/gen_vectors.py",
                  f"// Remake with: {COMMAND} (FMA_UNITS {FMA_UNITS})"]

        def emit(suffix, lines):
            with open(f"{base}_{suffix}.hex", "w") as out:
                out.write("\n".join(banner + lines) + "\n")

        emit("ops", [f"{word:016x}" for word in header + self.ops])
        emit("beats", [f"{len(self.beats):065x}"]
             + [f"{kind << 256 | data:065x}" for kind, data in self.beats])
        emit("expect", [f"{len(self.expect):069x}"]
             + [f"{EXPECT_CODE[kind] << 272 | tag << 256 | beat:069x}"
                for tag, (kind, beat) in sorted(self.expect.items())])
        emit("cams", [f"{len(self.cameras):08x}"]
             + [f"{word:08x}" for words in self.cameras for word in words])
        emit("frames", [f"{len(frames):033x}"] + [f"{beat:033x}" for beat in frames])


# =============================================================================
# Runs
# =============================================================================

def run_workload(s):
    # Each record draws both indices over the whole of each codebook, and
    # every entry drawn is loaded before the first record
    pairs = [(s.rng.randrange(CODEBOOK_ENTRIES), s.rng.randrange(CODEBOOK_ENTRIES))
             for _ in range(FULL_LOAD_RECORDS)]
    s.load(sorted({cov for cov, _ in pairs}), sorted({sh for _, sh in pairs}))
    s.stage(camera_set(s.rng))
    s.commit()
    s.link(LINK_PROMPT, 2)
    records = [s.record(cov_set=[cov], sh_set=[sh]) for cov, sh in pairs]
    s.send([(KIND_TWO_RECORDS, records[i] | records[i + 1] << 128)
            for i in range(0, len(records), 2)])
    s.quiet()
    s.op(OP_MEASURE, 0, 400 << 20 | 900)
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


def run_idle(s):
    s.setup(2, 2)
    s.cycles(200)
    s.op(OP_WINDOW, WINDOW_IDLE, 0)
    s.cycles(1500)
    s.op(OP_WINDOW, WINDOW_IDLE, 1)
    s.op(OP_SNAP_CHECK)


def run_quarter(s):
    s.setup(16, 16)
    s.cycles(100)
    s.op(OP_WINDOW, WINDOW_QUARTER, 0)
    for _ in range(2):
        s.records(128, ("survive", "opacity", "survive", "frustum"), QUARTER_GAP)
        s.frame_end()
    s.quiet()
    s.op(OP_WINDOW, WINDOW_QUARTER, 1)
    s.op(OP_SNAP_CHECK)


def run_latency(s):
    # One record at a time, its covariance and SH entries at two owners
    cov_entries = [lane | s.rng.randrange(256) << 3 | (lane & 1) << 11 for lane in range(8)]
    sh_entries = [lane | s.rng.randrange(256) << 3 | (lane >> 2) << 11 for lane in range(8)]
    s.load(cov_entries, sh_entries)
    s.stage(camera_set(s.rng))
    s.commit()
    for lane in (0, 5):
        s.records(1, cov_set=[cov_entries[lane]], sh_set=[sh_entries[(lane + 3) % 8]])
        s.quiet()

    # Then both lookups of a record at one owner: the SH read follows the
    # covariance read with no wait, so its first beat is also 8 cycles out
    for lane in range(8):
        s.records(1, cov_set=[cov_entries[lane]], sh_set=[sh_entries[lane]])
        s.quiet()
    s.op(OP_LATENCY, LATENCY_BOUND)
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # A lookup that waits at owner 2 behind the SH lookups of two or three
    # other records: a covariance lookup, then an SH lookup that reaches the
    # owner in the same cycle, each after a core reset so that LAT_MAX holds
    # its own case alone. The wait does not depend on the kind of lookup, so
    # both latencies must read the same. Behind two lookups the latency is
    # odd and the SH lookup is the fifth record dealt, and behind three it
    # is 14 cycles, one below the top of the field.
    camera = s.staged
    shared = sh_entries[2]
    others = cov_entries + sh_entries
    for ahead, lanes in ((2, (0, 1)), (3, (0, 1, 6))):
        for second_is_cov in (True, False):
            s.op(OP_RST_ASSERT, RESET_CORE, 10)
            s.model.core_reset()
            s.op(OP_RST_RELEASE, RESET_CORE, 0)
            s.stage(camera)
            s.commit()
            culled = [s.record("opacity", cov_set=others, sh_set=others) for _ in range(3)]
            head = [s.record(cov_set=[cov_entries[lane]], sh_set=[shared]) for lane in lanes]
            if ahead == 2:
                head = culled[:2] + head
                filler = culled[2:]
            else:
                filler = culled[:2]
            if second_is_cov:
                tail = filler + [s.record(cov_set=[cov_entries[2]], sh_set=[sh_entries[4]])]
            else:
                second = s.record(cov_set=[cov_entries[3]], sh_set=[shared])
                tail = filler[:ahead - 2] + [second] + filler[ahead - 2:]
            records = head + tail
            s.send([(KIND_TWO_RECORDS, records[i] | records[i + 1] << 128)
                    for i in range(0, len(records), 2)])
            s.quiet()
            s.op(OP_LATENCY, LATENCY_KEEP if second_is_cov else LATENCY_SAME)
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


def run_frames(s):
    s.setup(16, 16)

    # Commit in mid-frame, applied at the frame end
    s.records(32)
    s.stage(camera_variant(s.rng, s.camera_a))
    s.commit()
    s.records(32, ("survive", "extent"))
    s.frame_end()

    # Codebook words inside a frame leave the camera alone
    s.records(24)
    s.stage(camera_variant(s.rng, s.camera_a))
    s.commit()
    changed_cov = s.cov_set[:3]
    changed_sh = s.sh_set[:2]
    s.load(changed_cov, changed_sh)
    s.records(16, cov_set=changed_cov, sh_set=changed_sh)
    s.records(16)
    s.frame_end()

    # Two commits before one frame end: the last one counts
    s.records(24, ("survive", "frustum"))
    s.stage(camera_variant(s.rng, s.camera_a))
    s.commit()
    s.stage(s.camera_a)
    s.commit()
    s.frame_end()

    # Empty frame, then a commit with no frame open
    s.frame_end()
    s.quiet()
    s.stage(s.camera_b)
    s.commit()

    # Quarter load with the last record right before the frame end
    for number in range(3):
        s.records(8 + number, ("survive", "opacity"), QUARTER_GAP)
        s.stage(camera_variant(s.rng, s.camera_a))
        s.commit()
        s.send(s.record_beats(1 + number % 2), QUARTER_GAP)
        s.frame_end()

    # Codebook reload between frames
    s.quiet()
    s.load(s.cov_set, s.sh_set)
    s.records(40, ("survive", "extent", "survive", "opacity"))
    s.frame_end()

    # FP16 infinities, NaN, subnormals, -0 and the largest value in each
    # record field, and covariance entries made of them
    special_cov = spread_indices(s.rng, len(SPECIAL_COVARIANCE), exclude=s.cov_set)
    s.send([beat for index, word in zip(special_cov, SPECIAL_COVARIANCE)
            for beat in s.codebook_beats(index, cov=word)])
    records = []
    for field in range(4):
        for value in SPECIAL_FP16:
            record = s.record("survive")
            records.append(record & ~(0xFFFF << (16 * field)) | value << (16 * field))
    for index in special_cov:
        records.append(s.record("survive", cov_set=[index]))
    s.send([(KIND_TWO_RECORDS, records[i] | records[i + 1] << 128)
            for i in range(0, len(records), 2)])
    s.frame_end()

    # Camera, positions and codebook entries with few significant bits, so
    # that many multiply-adds end exactly half-way between two FP16 values
    dyadic_cov = spread_indices(s.rng, 4, exclude=s.cov_set + special_cov)
    dyadic_sh = spread_indices(s.rng, 4, exclude=s.sh_set)
    beats = []
    for index in dyadic_cov:
        terms = [s.rng.choice((3, 5, 6, 7)) / 1024, s.rng.choice((-1, 1)) / 2048, 0.0,
                 s.rng.choice((3, 5, 6, 7)) / 1024, s.rng.choice((-1, 1)) / 4096,
                 s.rng.choice((3, 5, 6)) / 1024]
        beats += s.codebook_beats(index, cov=sum(f16(t) << (16 * k) for k, t in enumerate(terms)))
    for index in dyadic_sh:
        words = sh_words(s.rng)
        words[2] = words[2] & ~(0xFFFF << 104) | f16(1 / 1024) << 104
        beats += s.codebook_beats(index, sh=words)
    s.send(beats)
    s.stage(DYADIC_CAMERA)
    s.commit()
    s.records(40, ("survive", "survive", "extent"), cov_set=dyadic_cov, sh_set=dyadic_sh,
              grid=1 / 32)
    s.frame_end()

    # A large screen and far records, so that operands reach the top of the
    # FP16 range
    s.stage(camera_set(s.rng, 0.05, (0.1, 0.2, 4.0), 6000.0, screen=(8000.0, 6000.0)))
    s.commit()
    s.records(16)
    s.records(24, ("any",), depths=(16384.0, 40000.0))
    s.frame_end()

    # Splats on and just off each screen edge, and eigenvalue terms just above
    # the RSQC floor, under the first camera
    s.stage(s.camera_a)
    s.commit()
    s.records(64, ("survive", "survive", "extent"), rim=True)
    cases = s.floor_cases(6)
    floor_cov = spread_indices(s.rng, len(cases), exclude=s.cov_set + special_cov + dyadic_cov)
    s.send([beat for index, (word, _) in zip(floor_cov, cases)
            for beat in s.codebook_beats(index, cov=word)])
    records = [words | index << 88 | s.tag() << 112
               for index, (_, words) in zip(floor_cov, cases)]
    s.send([(KIND_TWO_RECORDS, records[i] | records[i + 1] << 128)
            for i in range(0, len(records), 2)])
    s.frame_end()

    # Threshold staged through its alias
    thresh_camera = list(s.staged)
    thresh_camera[24] = f16(0.5) | s.rng.getrandbits(16) << 16
    s.stage(thresh_camera, through_thresh=True)
    s.commit()
    s.records(32, ("survive", "opacity"))
    s.frame_end()

    # Large splats under a rotated camera, whose c11 chain and partial sums
    # reach the top of the FP16 range. Each radius is checked here against
    # ceil(3 sqrt(lambda)) of the exact lambda.
    s.stage([word | s.rng.getrandbits(16) << 16 for word in gen_cases.ROTATED_CAMERA]
            + [s.rng.getrandbits(32) for _ in range(7)])
    s.commit()
    s.quiet()
    rotated_cov = spread_indices(s.rng, len(gen_cases.ROTATED_SPLATS),
                                 exclude=s.cov_set + special_cov + dyadic_cov + floor_cov)
    records = []
    beats = []
    for index, (position, terms) in zip(rotated_cov, gen_cases.ROTATED_SPLATS):
        cov_word = sum(term << (16 * k) for k, term in enumerate(terms))
        beats += s.codebook_beats(index, cov=cov_word)
        words = pcu_model.record_word(*position, f16(0.75), [s.rng.randrange(256) for _ in range(3)],
                                      index, s.rng.choice(s.sh_set), s.tag())
        result = lane_math.project(words, cov_word, [0, 0, 0], s.model.camera)
        radius = gen_cases.rotated_figures(position, terms)[0]
        if result["cull"] is not None or abs(result["values"]["radius"] - radius) > 1:
            raise pcu_model.ModelError(f"rotated splat {len(records)}: radius "
                                       f"{result['values'].get('radius')}, exact {radius}")
        records.append(words)
    s.send(beats)
    records.append(s.record("survive"))
    s.send([(KIND_TWO_RECORDS, records[i] | records[i + 1] << 128)
            for i in range(0, len(records), 2)])
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


def run_link(s):
    owner_cov = spread_indices(s.rng, 8, lanes=[5])
    owner_sh = spread_indices(s.rng, 8, lanes=[5])
    other_cov = spread_indices(s.rng, 4, lanes=[3])
    s.cov_set = owner_cov
    s.sh_set = owner_sh
    s.load(owner_cov + other_cov, owner_sh)
    s.stage(camera_set(s.rng))
    s.commit()

    # Every lane at one owner
    s.records(160)
    s.frame_end()

    # The same at each other owner, so that every requester queue at every
    # station fills
    for owner in (0, 1, 2, 3, 4, 6, 7):
        hot_cov = spread_indices(s.rng, 4, lanes=[owner], exclude=other_cov)
        hot_sh = spread_indices(s.rng, 4, lanes=[owner])
        s.load(hot_cov, hot_sh)
        s.records(43, cov_set=hot_cov, sh_set=hot_sh)
        s.frame_end()

    # Back-to-back SH and covariance lookups at one owner
    for gap in range(1, 9):
        for _ in range(4):
            first = s.record(cov_set=other_cov, sh_set=owner_sh)
            second = s.record(cov_set=owner_cov, sh_set=owner_sh)
            s.send([(KIND_TWO_RECORDS, first | second << 128)], gap)
    s.frame_end()
    s.quiet()

    # Late credits
    s.link(LINK_RANDOM, 40)
    s.records(64)
    s.frame_end()
    s.quiet(40000)

    # No credits at all, then all of them back
    s.link(LINK_HOLD)
    s.records(40)
    s.op(OP_CREDITS_USED, 0, 4000)
    s.cycles(400)
    s.link(LINK_PROMPT, 0)
    s.quiet()

    # A frame end that waits for a credit
    s.link(LINK_HOLD)
    s.records(30)
    s.frame_end()
    s.op(OP_CREDITS_USED, 0, 4000)
    s.cycles(300)
    s.link(LINK_PROMPT, 1)
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # Frame ends back to back behind held credits. Sixteen survivors leave
    # the first end beat waiting for a credit, and fifteen leave the second.
    for survivors in (16, 15):
        s.link(LINK_HOLD)
        s.records(survivors)
        s.frame_end()
        s.frame_end()
        s.frame_end()
        s.op(OP_CREDITS_USED, 0, 4000)
        s.cycles(300)
        s.link(LINK_PROMPT, 1)
        s.quiet()
    s.op(OP_SNAP_CHECK)

    # Lanes out of step at owner 0. Seven records are dealt a cycle apart and
    # the eighth three cycles later, so its covariance lookup meets the SH
    # backlog of the others and waits while its own SH lookup is issued. A
    # culled record after each round moves the late one to the next lane.
    # Each lane is late twice, once with each slot of its queue at the head.
    hot_cov = spread_indices(s.rng, 4, lanes=[0])
    hot_sh = spread_indices(s.rng, 4, lanes=[0])
    s.load(hot_cov, hot_sh)
    for _ in range(16):
        for position in range(8):
            record = s.record(cov_set=hot_cov, sh_set=hot_sh)
            s.send([(KIND_ONE_RECORD, record | s.rng.getrandbits(128) << 128)],
                   3 if position == 7 else 1)
        s.send([(KIND_ONE_RECORD, s.record("opacity") | s.rng.getrandbits(128) << 128)])
        s.quiet()
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


def run_apb(s):
    s.setup(8, 8)
    s.call(PROC_APB_ERRORS)
    s.model.commit(s.staged)
    s.call(PROC_SNAP_TWICE)
    s.records(32, ("survive", "opacity"))
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # APB reset in each cycle of the commit handshake, counted in clk cycles
    # from the end of the CTRL write (the handshake takes about 25)
    for offset in HANDSHAKE_OFFSETS:
        camera = camera_variant(s.rng, s.camera_a)
        s.stage(camera)
        s.quiet()
        s.call(PROC_APB_RESET_COMMIT, offset)

        def copied(branch, camera=camera):
            branch.model.commit(camera)
            branch.records(6, ("survive", "survive", "extent"))
            branch.frame_end()
            branch.quiet()

        def dropped(branch):
            branch.records(6, ("survive", "survive", "extent"))
            branch.frame_end()
            branch.quiet()

        s.select(copied, dropped)
        s.commit()

    # Commit held while the core is in reset
    s.stage(s.camera_b)
    s.quiet()
    s.op(OP_RST_ASSERT, RESET_CORE, 10)
    s.model.core_reset()
    s.call(PROC_APB_PENDING)
    s.op(OP_RST_RELEASE, RESET_CORE, 0)
    s.model.commit(s.staged)
    s.quiet()
    s.records(24, ("survive", "frustum"))
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # APB reset while a commit waits in a frame-end drain that has no link
    # credits, so the core may not have copied the set yet
    s.link(LINK_HOLD)
    s.records(40)
    s.frame_end()
    s.op(OP_CREDITS_USED, 0, 4000)
    s.cycles(100)
    camera = camera_variant(s.rng, s.camera_a)
    s.stage(camera)
    s.call(PROC_APB_RESET_HELD, 150)

    def held_copied(branch, camera=camera):
        branch.model.commit(camera)
        branch.link(LINK_PROMPT, 2)
        branch.records(16, ("survive", "survive", "extent"))
        branch.frame_end()
        branch.quiet()

    def held_dropped(branch):
        branch.link(LINK_PROMPT, 2)
        branch.records(16, ("survive", "survive", "extent"))
        branch.frame_end()
        branch.quiet()

    s.select(held_copied, held_dropped)
    s.op(OP_SNAP_CHECK)


def random_phase(s, count):
    """Records, codebook words and frame ends whose results are not judged."""
    s.model.allow_unloaded = True
    beats = []
    for _ in range(count):
        choice = s.rng.random()
        if choice < 0.08:
            beats.append(s.frame_end_beat())
        elif choice < 0.16:
            index = s.rng.randrange(4096)
            beats += s.codebook_beats(index, cov=covariance_word(s.rng))
        else:
            pair = 0
            for half in range(2):
                words = pcu_model.record_word(
                    f16(s.rng.uniform(-1, 1)), f16(s.rng.uniform(-1, 1)),
                    f16(s.rng.uniform(-1, 1)), f16(s.rng.uniform(0, 1)),
                    [s.rng.randrange(256) for _ in range(3)],
                    s.rng.randrange(4096), s.rng.randrange(4096), s.tag())
                pair |= words << (128 * half)
            beats.append((KIND_TWO_RECORDS, pair))
    for kind, data in beats:
        start = len(s.beats) + 1
        s.beats.append((kind, data))
        results, _ = s.model.beat(kind, data)
        for result in results:
            s.expect[result.tag] = ("free", 0)
        s.op(OP_BEATS, s.rng.choice((0, 0, 1, 3, 9)), start << 20 | 1)
    s.model.allow_unloaded = False
    s.deterministic = False


def run_resets(s, seed):
    s.setup(12, 12)

    # Random state, then both resets at their minimum length
    s.op(OP_TAP_NOISE, 1)
    s.call(PROC_APB_BACKGROUND, 1)
    s.link(LINK_RANDOM, 12)
    random_phase(s, 60)
    s.op(OP_RST_ASSERT, RESET_BOTH, s.rng.randrange(40, 300))
    s.model.core_reset()
    s.model.codebooks.invalidate()
    first_cov = s.cov_set[0]
    s.send(s.codebook_beats(first_cov, cov=covariance_word(s.rng)))
    s.call(PROC_APB_BACKGROUND, 0)
    s.op(OP_TAP_NOISE, 0)
    s.op(OP_RST_RELEASE, RESET_BOTH, 0)
    s.call(PROC_APB_FIRST)
    s.link(LINK_PROMPT, 2)
    s.load(s.cov_set[1:], s.sh_set)
    s.stage(s.camera_a)
    s.commit()
    s.records(40, ("survive", "opacity", "extent"), cov_set=[first_cov])
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # Sixteen credits after the reset
    s.link(LINK_HOLD)
    s.records(40)
    s.op(OP_CREDITS_USED, 0, 3000)
    s.cycles(150)
    s.link(LINK_PROMPT, 2)
    s.frame_end()
    s.quiet()

    # Core reset alone in mid-traffic, with APB traffic going on
    s.call(PROC_APB_BACKGROUND, 1)
    s.records(64)
    s.op(OP_RST_ASSERT, RESET_CORE, s.rng.randrange(60, 160))
    s.model.core_reset()
    changed = s.cov_set[1]
    s.send(s.codebook_beats(changed, cov=covariance_word(s.rng)))
    s.op(OP_RST_RELEASE, RESET_CORE, 0)
    s.call(PROC_APB_BACKGROUND, 0)
    s.op(OP_SNAP_CHECK)
    s.stage(s.camera_b)
    s.commit()
    s.records(32, cov_set=[changed])
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # APB reset alone in mid-traffic
    s.call(PROC_APB_BACKGROUND, 1)
    s.records(64)
    s.op(OP_RST_ASSERT, RESET_APB, s.rng.randrange(40, 120))
    s.call(PROC_APB_BACKGROUND, 0)
    s.op(OP_RST_RELEASE, RESET_APB, 0)
    s.call(PROC_APB_FIRST)
    s.records(32)
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)

    # TAP reset alone in mid-traffic
    s.records(40)
    s.call(PROC_TAP_RESET)
    s.frame_end()
    s.quiet()

    # Core reset in each cycle of the commit handshake
    base = s.staged
    for offset in HANDSHAKE_OFFSETS:
        camera = camera_variant(s.rng, base)
        s.stage(camera)
        s.quiet()
        s.call(PROC_CORE_RESET_COMMIT, offset)
        s.model.core_reset()

        def copied(branch, camera=camera):
            branch.model.commit(camera)
            branch.records(6, ("survive", "opacity"))
            branch.frame_end()
            branch.quiet()

        # Positions are drawn in world space, because the cleared camera maps
        # every view-space point to the origin
        def lost(branch):
            branch.records(16, ("any",), world_span=8.0)
            branch.frame_end()
            branch.quiet()

        s.select(copied, lost)
        s.commit()
    s.records(16)
    s.frame_end()
    s.quiet()

    # Each reset alone in each cycle of the snapshot handshake
    for offset in HANDSHAKE_OFFSETS:
        for reset in (RESET_APB, RESET_CORE):
            s.call(PROC_SNAP_RESET, (reset == RESET_CORE) << 8 | offset)
            if reset == RESET_CORE:
                s.model.core_reset()
    s.stage(s.camera_a)
    s.commit()
    s.records(24, ("survive", "opacity"))
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


def run_mbist(s):
    # The stuck bit is in SH word 2 of bank 1 in every lane, so traffic uses bank 0 alone
    every_lane, fault_macro = 8, 9
    s.setup(12, 12, banks=(0,))

    # Start requested while the link holds no credits, one macro faulty
    s.link(LINK_HOLD)
    s.records(48)
    s.op(OP_FAULT, every_lane, fault_macro << 24 | 37 << 8 | 1)
    s.call(PROC_MBIST_START, START_CREDITS_HELD)
    s.link(LINK_PROMPT, 2)
    s.quiet()
    s.model.march()

    # TAP reset, instructions and scans in the march, then the start bit
    # written 1 while busy
    s.call(PROC_TAP_BASIC)
    s.call(PROC_MBIST_HOLD_START)

    # Beats offered in the march are taken after it
    kept = s.sh_set[0]
    s.send(s.codebook_beats(kept, sh=sh_words(s.rng)))
    s.load(s.cov_set, s.sh_set[1:])
    s.records(48, ("survive", "extent"), sh_set=[kept])
    s.frame_end()
    s.call(PROC_MBIST_FINISH, 1 << 8 | fault_macro + 1)
    s.op(OP_FAULT, 0xFFFF, 0)
    s.quiet()

    # rst_n with the start bit still 1 and TCK stopped starts no march
    s.call(PROC_START_HELD)
    s.model.core_reset()
    s.stage(s.camera_a)
    s.commit()
    s.records(48)
    s.frame_end()
    s.quiet(4000)
    s.call(PROC_MBIST_IDLE)
    s.op(OP_SNAP_CHECK)

    # rst_n in a march abandons it and clears its results, and the next
    # march runs whole
    s.call(PROC_MBIST_START, 0)
    s.cycles(6000)
    s.op(OP_RST_ASSERT, RESET_CORE, 0)
    s.model.core_reset()
    s.model.march()
    s.op(OP_RST_RELEASE, RESET_CORE, 0)
    s.call(PROC_MBIST_CLEARED)

    # rst_n in each cycle of the start bit's crossing and the first cycles
    # of the drain. A march may have begun, so the codebooks count as lost.
    for offset in range(8):
        s.call(PROC_START_RESET, offset)
        s.model.core_reset()

    # TMS high from the Update-DR that sets the start bit until after the
    # results have crossed back, so the TAP is reset through both crossings
    s.call(PROC_MBIST_START, START_TAP_RESET)
    s.call(PROC_MBIST_FINISH, 0)
    s.model.march()
    s.load(s.cov_set, s.sh_set)
    s.stage(s.camera_b)
    s.commit()
    s.records(32, ("survive", "opacity"))
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


def run_mbistload(s):
    # The stuck bit is in SH word 2 of bank 1 in every lane, so traffic uses bank 0 alone
    every_lane, fault_macro = 8, 9
    s.setup(24, 24, banks=(0,))
    s.link(LINK_PROMPT, 2)

    # Start at full load, every lane's FIFO full and beats held at the west
    # port. The march fails on the stuck bit.
    s.op(OP_FAULT, every_lane, fault_macro << 24 | 37 << 8 | 1)
    s.records(LOADED_RECORDS)
    s.call(PROC_MBIST_LOADED)
    s.model.march()
    s.op(OP_FAULT, 0xFFFF, 0)
    s.frame_end()
    s.quiet()

    # rst_n while the failed march's results cross to TCK. Busy and done
    # read 0 after it, and the fail bits are left unjudged, as done is 0.
    s.call(PROC_RESULT_RESET, RESULT_LEAD << 16 | 1 << 8 | fault_macro + 1)
    s.model.core_reset()
    s.call(PROC_MBIST_IDLE)

    # rst_n while a start scan waits in Pause-DR, then in two marches with the
    # start bit at 1. The marches are abandoned, so the codebooks are lost.
    s.call(PROC_START_PAUSED)
    s.model.core_reset()
    s.model.march()

    s.load(s.cov_set, s.sh_set)
    s.stage(s.camera_a)
    s.commit()
    s.call(PROC_RECORDS_JUDGED)
    s.records(64, ("survive", "extent"))
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)
    s.deterministic = False


def run_tapup(s):
    # The TAP is reset while the unit is quiet, with codebooks and camera in
    # place, and the records after it must see both unchanged
    s.setup(12, 12)
    s.link(LINK_PROMPT, 2)
    s.records(96)
    s.frame_end()
    s.quiet()
    s.call(PROC_TAP_POWER_UP)
    s.records(96, ("survive", "extent"))
    s.frame_end()
    s.quiet()
    s.op(OP_SNAP_CHECK)


RUNS = {
    "workload": (run_workload, 30000),
    "idle": (run_idle, 10000),
    "quarter": (run_quarter, 30000),
    "latency": (run_latency, 5000),
    "frames": (run_frames, 60000),
    "link": (run_link, 60000),
    "apb": (run_apb, 250000),
    "resets_seed1": (lambda s: run_resets(s, 1), 300000),
    "mbist": (run_mbist, 160000),
    "mbistload": (run_mbistload, 80000),
    "tapup": (run_tapup, 20000),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases/bench")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        function, max_cycles = RUNS[name]
        scenario = Scenario(name, 1, max_cycles)
        function(scenario)
        scenario.write(args.out)
        print(f"{name}: {len(scenario.ops)} ops, {len(scenario.beats)} beats, "
              f"{len(scenario.expect)} tags, {scenario.survivors} survivors, "
              f"{len(scenario.frames)} frames")


if __name__ == "__main__":
    main()
