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
# Large splats under a rotated camera
# -----------------------------------------------------------------------------

# A rotated camera with fx = fy = 642.5 and splats at view depths where
# fx / Z is 0.91 to 1.0, with positive definite covariance entries whose
# terms reach 34,000 to 64,000, and lambda from 42,000 to 64,000. Position
# and covariance words are FP16 in hex, the covariance as s00, s01, s02, s11,
# s12, s22. Record 0 has c11 54,042, lambda 58,191 and radius 724; records 1
# and 2 have their determinant in the conic's row.
ROTATED_CAMERA = [0x3A45, 0x384A, 0x3504, 0x38A9, 0xB75A, 0xB95D, 0xB2E5, 0x39AB, 0xB961,
                  0, 0, 0, 0x6105, 0x6105, 0x6380, 0x6038, 0, 0, 0,
                  0x3800, 0x3D33, 0x3B33, 0x6780, 0x6438, 0]
ROTATED_SPLATS = [
    ((0xD947, 0x6126, 0xDBFE), (0x7881, 0xF1B4, 0xF6EA, 0x6BEB, 0x7083, 0x755C)),
    ((0xCEDC, 0x5EAF, 0xE06D), (0x79E7, 0xF853, 0x753E, 0x7661, 0xF3B2, 0x70BC)),
    ((0xD8C1, 0x601B, 0xDDBD), (0x7BFF, 0xF414, 0xF274, 0x6C82, 0x6A35, 0x6A47)),
    ((0xDA0E, 0x5D27, 0xE082), (0x7B3B, 0xF801, 0x74A6, 0x7661, 0xF21C, 0x7135)),
    ((0x49FE, 0x601E, 0xDFD5), (0x7AED, 0xF879, 0x71CE, 0x75F4, 0xEEFE, 0x69F9)),
    ((0xDDB4, 0x5EB3, 0xDF41), (0x7B30, 0xEE6D, 0xF5F5, 0x6751, 0x68E7, 0x70F8)),
    ((0xDC8B, 0x5C94, 0xE070), (0x7BCD, 0xF73E, 0x6E9B, 0x73F8, 0xEFAB, 0x70D0)),
    ((0xDA25, 0x5FB7, 0xDED8), (0x7BC5, 0xF307, 0xF419, 0x790F, 0xF73F, 0x7826)),
    ((0xDA19, 0x5D83, 0xE043), (0x7AD5, 0xF7D0, 0x6FB9, 0x74D5, 0xEA45, 0x6874)),
]


def value(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def rotated_figures(position, terms):
    """Radius and conic in double precision on the FP16 words."""
    r = [[value(ROTATED_CAMERA[3 * i + k]) for k in range(3)] for i in range(3)]
    p = [value(w) for w in position]
    x, y, z = (sum(r[i][k] * p[k] for k in range(3)) for i in range(3))
    fx, fy = value(ROTATED_CAMERA[12]), value(ROTATED_CAMERA[13])
    t = [[fx / z * (r[0][k] - x / z * r[2][k]) for k in range(3)],
         [fy / z * (r[1][k] - y / z * r[2][k]) for k in range(3)]]
    e = [value(w) for w in terms]
    m = [[e[0], e[1], e[2]], [e[1], e[3], e[4]], [e[2], e[4], e[5]]]
    c = [[sum(t[a][i] * m[i][k] * t[b][k] for i in range(3) for k in range(3)) for b in range(2)]
         for a in range(2)]
    c00, c01, c11 = c[0][0] + 0.3, c[0][1], c[1][1] + 0.3
    det = c00 * c11 - c01 * c01
    lam = (c00 + c11) / 2 + math.sqrt(((c00 - c11) / 2) ** 2 + c01 * c01)
    in_row = 0.0625 <= det <= 2 ** 24 - 2 ** 12 and c00 >= 0.0625
    return math.ceil(3 * math.sqrt(lam)), (c11 / det, -c01 / det, c00 / det), in_row


def rotated_rows():
    rows = []
    for tag, (position, terms) in enumerate(ROTATED_SPLATS):
        word = (position[0] | position[1] << 16 | position[2] << 32 | half(0.75) << 48
                | 0x804020 << 64 | (8 * tag) << 88 | (8 * tag + 1) << 100 | tag << 112)
        cov_word = sum(t << (16 * i) for i, t in enumerate(terms))
        rows.append((word, cov_word, [0, 0, 0], 0, [0, 0]))
    return rows


# One line a record: tag, ceil(3 sqrt(lambda)), the three conic terms, and 1
# where the determinant lies in the conic's row.
def write_rotated_figures(name):
    lines = [f"// {name} : exact figures of rotated.hex, generated",
             f"// Written by tests/unit/lane/gen_cases.py ({COMMAND})."]
    for tag, (position, terms) in enumerate(ROTATED_SPLATS):
        radius, conic, in_row = rotated_figures(position, terms)
        lines.append(f"{tag} {radius} {conic[0]:.9e} {conic[1]:.9e} {conic[2]:.9e} {int(in_row)}")
    (CASES / name).write_text("\n".join(lines) + "\n")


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
    write("rotated.hex", "large splats under a rotated camera", ROTATED_CAMERA + [0] * 7,
          rotated_rows())
    write_rotated_figures("rotated_figures.txt")
    write("late_small.hex", "small and large splats, small first", words,
          late_rows(["small", "large"] * 4, words, 61))
    write("late_large.hex", "large and small splats, large first", words,
          late_rows(["large", "small"] * 4, words, 62))
    write("late_culled.hex", "small, large, small and an extent cull, twice", words,
          late_rows(["small", "large", "small", "off"] * 2, words, 63))


if __name__ == "__main__":
    main()
