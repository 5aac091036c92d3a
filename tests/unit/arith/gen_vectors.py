#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : vectors for the arithmetic unit benches
# =============================================================================
"""Expected values come from model/fp16.py and model/lane_math.py (make
arith-vectors)."""

import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fp16          # noqa: E402
import lane_math     # noqa: E402

CASES = ROOT / "tests" / "cases" / "arith"

# -----------------------------------------------------------------------------
# FMA operand sets
# -----------------------------------------------------------------------------

EDGES = [0x0000, 0x8000, 0x0001, 0x83FF, 0x0400, 0x8400, 0x3C00, 0xBC00, 0x3BFF,
         0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7E00, 0x0666, 0x2E66, 0x4000, 0x0800]


def operand(rng):
    if rng.random() < 0.15:
        return rng.choice(EDGES)
    return rng.getrandbits(16)


def fma_vectors(count, seed=11):
    rng = random.Random(seed)
    lines = []
    for index in range(count):
        a, b = operand(rng), operand(rng)
        negate_product = rng.randrange(2)
        negate_addend = rng.randrange(2)
        scale = rng.randrange(-16, 16) if rng.random() < 0.5 else 0
        mode = index % 4
        if mode == 0:
            c = operand(rng)
        elif mode == 1:
            product = fp16.fma(a, b, 0, scale=scale)
            c = (product + rng.randrange(-4, 5)) & 0xFFFF
            c ^= (negate_product ^ negate_addend ^ 1) << 15
        elif mode == 2:
            exponent = ((a >> 10) & 0x1F) + ((b >> 10) & 0x1F) - 15 + scale + rng.randrange(-14, 15)
            c = (rng.getrandbits(1) << 15) | (max(0, min(31, exponent)) << 10) | rng.getrandbits(10)
        else:
            c = rng.getrandbits(16)
        expected = fp16.fma(a, b, c, bool(negate_product), bool(negate_addend), scale)
        flags = negate_product << 7 | negate_addend << 6 | (scale & 0x1F)
        lines.append(f"{a:04x}{b:04x}{c:04x}{flags:02x}{expected:04x}")
    return lines


# -----------------------------------------------------------------------------
# Gaussians for the lane core bench
# -----------------------------------------------------------------------------


def rotation(rng):
    q = [rng.gauss(0, 1) for _ in range(4)]
    norm = math.sqrt(sum(v * v for v in q))
    w, x, y, z = [v / norm for v in q]
    return [[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]]


FOCAL_X = 500.0
FOCAL_Y = 480.0

# Screen covariances before the 0.3 dilation (c00, c01, c11): a small splat
# with c01 below 0.25, an elongated one and a correlated one.
SCREEN_CASES = [(0.25, 0.24, 0.25), (20000.0, 0.0, 0.5), (5000.0, 10100.0, 22000.0)]


def camera(rng):
    r = rotation(rng)
    t = [rng.uniform(-1, 1) for _ in range(3)]
    position = [-sum(r[i][j] * t[i] for i in range(3)) for j in range(3)]
    f = fp16.from_float
    words = [f(r[i][j]) for i in range(3) for j in range(3)] + [f(v) for v in t]
    words += [f(FOCAL_X), f(FOCAL_Y), f(320.0), f(240.0)] + [f(v) for v in position]
    words += [f(0.2), f(0.7), f(0.55), f(640.0), f(480.0), f(0.05)]
    return words + [0] * 7, r, t


def gaussian(rng, r, t, index):
    f = fp16.from_float
    depth = rng.uniform(0.3, 40.0)
    view = [rng.uniform(-0.85, 0.85) * depth, rng.uniform(-0.65, 0.65) * depth, depth]
    if rng.random() < 0.08:
        view[2] = -view[2]
    local = [view[i] - t[i] for i in range(3)]
    world = [sum(r[i][j] * local[i] for i in range(3)) for j in range(3)]
    q = rotation(rng)
    scales = [math.exp(rng.uniform(math.log(0.003), math.log(0.4))) for _ in range(3)]
    s = [[sum(q[i][k] * scales[k] ** 2 * q[j][k] for k in range(3)) for j in range(3)]
         for i in range(3)]
    terms = [s[0][0], s[0][1], s[0][2], s[1][1], s[1][2], s[2][2]]
    cov_word = sum(f(v) << (16 * i) for i, v in enumerate(terms))
    opacity = rng.uniform(0.0, 1.0)
    record = (f(world[0]) | f(world[1]) << 16 | f(world[2]) << 32 | f(opacity) << 48
              | rng.getrandbits(24) << 64 | rng.getrandbits(12) << 88
              | rng.getrandbits(12) << 100 | (index & 0xFFFF) << 112)
    whole = rng.getrandbits(360) | f(rng.uniform(0.5, 4.0) / 256) << 360
    sh_words = [(whole >> (128 * w)) & ((1 << 128) - 1) for w in range(3)]
    return record, cov_word, sh_words


def screen_covariance(rng):
    """Eigenvalues from 0.001 to 30,000 at any angle, det below 2^23."""
    while True:
        low, high = math.log(0.001), math.log(30000.0)
        first = math.exp(rng.uniform(low, high))
        second = math.exp(rng.uniform(low, high))
        if (first + 0.3) * (second + 0.3) < 2.0 ** 23:
            break
    angle = rng.uniform(0.0, math.pi)
    cosine, sine = math.cos(angle), math.sin(angle)
    return (first * cosine ** 2 + second * sine ** 2, (first - second) * cosine * sine,
            first * sine ** 2 + second * cosine ** 2)


def screen_gaussian(rng, r, t, index, target):
    """A Gaussian near the optical axis whose screen covariance is close to target."""
    f = fp16.from_float
    depth = rng.uniform(2.0, 20.0)
    view = [rng.uniform(-0.02, 0.02) * depth, rng.uniform(-0.02, 0.02) * depth, depth]
    local = [view[i] - t[i] for i in range(3)]
    world = [sum(r[i][j] * local[i] for i in range(3)) for j in range(3)]
    jx, jy = FOCAL_X / depth, FOCAL_Y / depth
    c00, c01, c11 = target
    view_cov = [[c00 / jx ** 2, c01 / (jx * jy), 0.0],
                [c01 / (jx * jy), c11 / jy ** 2, 0.0],
                [0.0, 0.0, rng.uniform(0.1, 1.0) * min(c00 / jx ** 2, c11 / jy ** 2)]]
    s = [[sum(r[k][i] * view_cov[k][l] * r[l][j] for k in range(3) for l in range(3))
          for j in range(3)] for i in range(3)]
    terms = [s[0][0], s[0][1], s[0][2], s[1][1], s[1][2], s[2][2]]
    cov_word = sum(f(v) << (16 * i) for i, v in enumerate(terms))
    record = (f(world[0]) | f(world[1]) << 16 | f(world[2]) << 32 | f(rng.uniform(0.2, 1.0)) << 48
              | rng.getrandbits(24) << 64 | rng.getrandbits(12) << 88
              | rng.getrandbits(12) << 100 | (index & 0xFFFF) << 112)
    whole = rng.getrandbits(360) | f(rng.uniform(0.5, 4.0) / 256) << 360
    sh_words = [(whole >> (128 * w)) & ((1 << 128) - 1) for w in range(3)]
    return record, cov_word, sh_words


def lane_vectors(count, seed=21):
    """One camera line, then one line per Gaussian:
    record, covariance word, SH words 0..2, kind (0 survivor, 1 culled before
    lookup, 2 extent), beat 0, beat 1."""
    rng = random.Random(seed)
    words, r, t = camera(rng)
    lines = ["".join(f"{w:04x}" for w in reversed(words))]
    for index in range(count):
        if index % 4 == 3:
            case = index // 4
            target = SCREEN_CASES[case] if case < len(SCREEN_CASES) else screen_covariance(rng)
            record, cov_word, sh_words = screen_gaussian(rng, r, t, index, target)
        else:
            record, cov_word, sh_words = gaussian(rng, r, t, index)
        result = lane_math.project(record, cov_word, sh_words, words)
        kind = {None: 0, "opacity": 1, "frustum": 1, "extent": 2}[result["cull"]]
        beats = result["beats"] or [0, 0]
        fields = [record, cov_word] + sh_words[::-1] + [kind] + beats
        lines.append(" ".join(f"{v:032x}" for v in fields))
    return lines


def banner(name, what):
    return [f"// {name} : {what}, generated",
            "// Written by tests/unit/arith/gen_vectors.py (make arith-vectors)."]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    what = sys.argv[1]
    count = int(sys.argv[2])
    if what == "fma":
        lines = banner("fma_vectors.hex", "FMA operand sets and results") + fma_vectors(count)
        (CASES / "fma_vectors.hex").write_text("\n".join(lines) + "\n")
    else:
        lines = banner("lane_vectors.hex", "Gaussians and survivor beats") + lane_vectors(count)
        (CASES / "lane_vectors.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
