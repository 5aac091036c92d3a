#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : record sets for the lane traffic bench
# =============================================================================
"""Record sets of tests/cases/lane (make -f tests/unit/lane/lane.mk lane-cases).

The late_* files carry survivor beats from model/lane_math.py, so they must be
written again whenever the model changes.
"""

import math
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import lane_math     # noqa: E402

CASES = ROOT / "tests" / "cases" / "lane"
COMMAND = "make -f tests/unit/lane/lane.mk lane-cases"


def half(number):
    return struct.unpack("<H", struct.pack("<e", number))[0]


# -----------------------------------------------------------------------------
# Camera and records
# -----------------------------------------------------------------------------

def camera():
    rotation = [1.0, 0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0, 1.0]
    translation = [0.0, 0.0, 0.0]
    focal = [1000.0, 1000.0, 960.0, 540.0]
    position = [0.0, 0.0, 0.0]
    limits = [0.5, 1.2, 0.8, 1920.0, 1080.0, 0.0]
    words = [half(v) for v in rotation + translation + focal + position + limits]
    return words + [0] * 7


def record(tag, x, y, z, opacity, base, cov_index, sh_index):
    return (half(x) | half(y) << 16 | half(z) << 32 | half(opacity) << 48
            | base << 64 | cov_index << 88 | sh_index << 100 | tag << 112)


def covariance(s00, s01, s02, s11, s12, s22):
    return sum(half(v) << (16 * i) for i, v in enumerate([s00, s01, s02, s11, s12, s22]))


def sh_entry(rng, scale):
    whole = rng.getrandbits(360) | half(scale) << 360
    return [(whole >> (128 * w)) & ((1 << 128) - 1) for w in range(3)]


def line(fields):
    record_word, cov_word, sh_words, kind, beats = fields
    values = [record_word, cov_word] + sh_words[::-1] + [kind] + beats
    return " ".join(f"{v:032x}" for v in values)


# The camera is one line of 32 words, word 31 first. Each record line holds
# the record, its covariance word, SH words 2, 1 and 0, its kind (0 survivor,
# 2 culled by extent) and its two survivor beats, which are zero where the
# bench checks no beats. Tags equal record numbers, which the bench relies on.
def write(name, what, words, rows):
    lines = [f"// {name} : {what}, generated",
             f"// Written by tests/unit/lane/gen_cases.py ({COMMAND}).",
             "".join(f"{w:04x}" for w in reversed(words))]
    lines += [line(row) for row in rows]
    (CASES / name).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Conic figures
# -----------------------------------------------------------------------------

# Cases a, b and c: a small splat with |c01| below 0.25, an elongated splat
# and a correlated splat, all at (0, 0, 20) in front of the camera.
CONIC_TERMS = [
    (1e-4, 9.6e-5, 0.0, 1e-4, 0.0, 1e-4),
    (8.0, 0.0, 0.0, 2e-4, 0.0, 1e-4),
    (2.0, 4.04, 0.0, 8.8, 0.0, 1e-4),
]


def conic_rows():
    rows = []
    for tag, terms in enumerate(CONIC_TERMS):
        rows.append((record(tag, 0.0, 0.0, 20.0, 0.75, 0x804020, 8 * tag, 8 * tag + 1),
                     covariance(*terms), [0, 0, 0], 0, [0, 0]))
    return rows


# -----------------------------------------------------------------------------
# Sustained rate
# -----------------------------------------------------------------------------

def rate_rows(count, seed=51):
    rng = random.Random(seed)
    rows = []
    for tag in range(count):
        z = rng.uniform(2.0, 40.0)
        x = rng.uniform(-0.9, 0.9) * z
        y = rng.uniform(-0.5, 0.5) * z
        scales = [math.exp(rng.uniform(math.log(0.003), math.log(0.3))) for _ in range(3)]
        terms = (scales[0] ** 2, 0.0, 0.0, scales[1] ** 2, 0.0, scales[2] ** 2)
        rows.append((record(tag, x, y, z, rng.uniform(0.05, 1.0), rng.getrandbits(24),
                            rng.getrandbits(12), rng.getrandbits(12)),
                     covariance(*terms), sh_entry(rng, rng.uniform(0.5, 4.0) / 256), 0, [0, 0]))
    return rows


# -----------------------------------------------------------------------------
# Late survivor credits
# -----------------------------------------------------------------------------

# Small: radius 4 at the middle of the screen. Large: radius 61 with u about
# -20, kept only by its own radius. Off: the small splat moved to u about -20,
# where its radius is 5 and the extent cull drops it.
SPLATS = {
    "small": ((0.0, 0.0, 20.0), (3.6e-4, 0.0, 0.0, 3.6e-4, 0.0, 3.6e-4), 4),
    "large": ((-19.6, 0.0, 20.0), (0.0828, 0.0, 0.0, 0.0828, 0.0, 0.0828), 61),
    "off":   ((-19.6, 0.0, 20.0), (3.6e-4, 0.0, 0.0, 3.6e-4, 0.0, 3.6e-4), 5),
}


def late_rows(order, words, seed):
    rng = random.Random(seed)
    rows = []
    for tag, kind in enumerate(order):
        position, terms, radius = SPLATS[kind]
        record_word = record(tag, *position, 0.75, rng.getrandbits(24), rng.getrandbits(12),
                             rng.getrandbits(12))
        cov_word = covariance(*terms)
        sh_words = sh_entry(rng, 1.0 / 256)
        result = lane_math.project(record_word, cov_word, sh_words, words)
        if result["values"].get("radius") != radius:
            raise SystemExit(f"{kind} splat has radius {result['values'].get('radius')}, not {radius}")
        expected = "extent" if kind == "off" else None
        if result["cull"] != expected:
            raise SystemExit(f"{kind} splat has verdict {result['cull']}, not {expected}")
        beats = result["beats"] or [0, 0]
        rows.append((record_word, cov_word, sh_words, 2 if kind == "off" else 0, beats))
    return rows


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    words = camera()
    write("conic.hex", "conic and radius cases a, b and c", words, conic_rows())
    write("rate.hex", "160 records, none culled", words, rate_rows(160))
    write("late_small.hex", "small and large splats, small first", words,
          late_rows(["small", "large"] * 4, words, 61))
    write("late_large.hex", "large and small splats, large first", words,
          late_rows(["large", "small"] * 4, words, 62))
    write("late_culled.hex", "small, large, small and an extent cull, twice", words,
          late_rows(["small", "large", "small", "off"] * 2, words, 63))


if __name__ == "__main__":
    main()
