#!/usr/bin/env python3
# =============================================================================
# check_ranges.py : saturation of the program's intermediates inside the rows
# =============================================================================
"""Sweep of the lane program over splats inside the ranges of Specification 3.3.

Each splat has a random camera rotation, fx from 376 to 1400, a view depth
where fx / Z is 0.3 to 8, and a positive definite covariance entry with
random axes and axis ratios up to 100, scaled so that the largest of the
stated terms lies between 0.3 and 1 times 65504. The stated terms are the
Jacobian terms T_ai, the products T_ai s_jk, the entries of T S, c00, c01
and c11, and the partial sums of c00, c01 and c11. A splat is kept when
every stated term, in double precision on its FP16 inputs, stays below
65504 (1 - 2^-8); the margin leaves room for the program's own rounding of
the Jacobian terms. For each kept splat the reference model runs the
program, and the check fails when

  - a result of w, c00, c01, c11 or their inner and partial sums saturates,
  - inside the conic row, a result of the determinant chain saturates,
  - inside the radius row, an eigenvalue term other than the lower range's
    saturates.

Inside the radius row it also counts the radii that differ from
ceil(3 sqrt(lambda)) of the exact lambda by more than one pixel, and lists
the first five. They are reported and not judged here: the FP16 rounding of
the Jacobian terms and of c00, c01 and c11 moves lambda by more than the
rounding of lambda alone where the terms of c00, c01 and c11 cancel, so a
few radii near the top of the row are two pixels off without any
saturation.

--scale OP=K replaces the scale of one operation, so that a program with a
known fault can be swept (make check-bad-inputs). The check also fails when
fewer splats than asked for were kept.

Usage: check_ranges.py [--count N] [--seed S] [--scale OP=K ...]
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fp16          # noqa: E402
import lane_math     # noqa: E402
import program       # noqa: E402

LIMIT = 65504.0
KEEP_BELOW = LIMIT * (1 - 2 ** -8)

CHAINS = ["w0a", "w0b", "w0", "w1a", "w1b", "w1", "w2a", "w2b", "w2",
          "c00a", "c00b", "c00", "c01a", "c01b", "c01",
          "i2", "i1a", "i1", "i0a", "i0b", "i0", "c11a", "c11b", "c11"]
DETERMINANT = ["c00s", "rs", "re", "r00", "g", "h", "det", "ds", "de", "rdet"]
EIGENVALUE = ["diff", "mid", "m01u", "qu", "qus", "qua", "qud", "rootu", "gap", "gain",
              "lamlo"]


def rotation(rng):
    q = [rng.gauss(0.0, 1.0) for _ in range(4)]
    n = math.sqrt(sum(v * v for v in q))
    w, x, y, z = (v / n for v in q)
    return [[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
            [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
            [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]]


def mul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) for j in range(len(b[0]))]
            for i in range(len(a))]


def transpose(a):
    return [list(row) for row in zip(*a)]


def half(value):
    return fp16.to_float(fp16.from_float(value))


def stated_terms(t, s):
    """Largest stated term, and c00, c01, c11 and the determinant, exactly."""
    ts = mul(t, s)
    c = mul(ts, transpose(t))
    x0, x1 = t
    w = [sum(s[i][k] * x0[k] for k in range(3)) for i in range(3)]
    partial = [x0[0] * w[0], x0[0] * w[0] + x0[1] * w[1],
               x1[0] * w[0], x1[0] * w[0] + x1[1] * w[1],
               s[2][2] * x1[2] ** 2,
               s[1][1] * x1[1] ** 2 + 2 * s[1][2] * x1[1] * x1[2] + s[2][2] * x1[2] ** 2]
    terms = [abs(v) for row in t for v in row]
    terms += [abs(a * b) for row in t for a in row for srow in s for b in srow]
    terms += [abs(v) for row in ts for v in row]
    terms += [abs(v) for row in c for v in row]
    terms += [abs(v + 0.3) for v in partial]
    c00, c01, c11 = c[0][0] + 0.3, c[0][1], c[1][1] + 0.3
    return max(terms), c00, c01, c11


def splat(rng):
    """One random splat: camera words, record and covariance words, and exact figures."""
    r = [[half(v) for v in row] for row in rotation(rng)]
    fx = half(rng.uniform(376.0, 1400.0))
    z = fx / math.exp(rng.uniform(math.log(0.3), math.log(8.0)))
    view = [rng.uniform(-0.5, 0.5) * z, rng.uniform(-0.3, 0.3) * z, z]
    p = [half(sum(r[k][i] * view[k] for k in range(3))) for i in range(3)]
    x, y, z = (sum(r[i][k] * p[k] for k in range(3)) for i in range(3))
    j = fx / z
    jac = [[j, 0.0, -j * x / z], [0.0, j, -j * y / z]]
    t = mul(jac, r)
    axes = rotation(rng)
    scales = [1.0, math.exp(rng.uniform(math.log(1e-2), 0.0)),
              math.exp(rng.uniform(math.log(1e-4), 0.0))]
    s = mul(mul(axes, [[scales[i] if i == k else 0.0 for k in range(3)] for i in range(3)]),
            transpose(axes))
    largest = stated_terms(t, s)[0]
    factor = rng.uniform(0.3, 1.0) * LIMIT / largest
    entry = [half(s[0][0] * factor), half(s[0][1] * factor), half(s[0][2] * factor),
             half(s[1][1] * factor), half(s[1][2] * factor), half(s[2][2] * factor)]
    s = [[entry[0], entry[1], entry[2]], [entry[1], entry[3], entry[4]],
         [entry[2], entry[4], entry[5]]]
    largest, c00, c01, c11 = stated_terms(t, s)
    words = [fp16.from_float(v) for row in r for v in row]
    words += [0, 0, 0, fp16.from_float(fx), fp16.from_float(fx), fp16.from_float(960.0),
              fp16.from_float(540.0), 0, 0, 0, fp16.from_float(0.5), fp16.from_float(8.0),
              fp16.from_float(8.0), fp16.from_float(1920.0), fp16.from_float(1080.0), 0]
    words += [0] * 7
    record = (fp16.from_float(p[0]) | fp16.from_float(p[1]) << 16
              | fp16.from_float(p[2]) << 32 | fp16.from_float(0.75) << 48)
    cov_word = sum(fp16.from_float(v) << (16 * i) for i, v in enumerate(entry))
    det = c00 * c11 - c01 * c01
    lam = (c00 + c11) / 2 + math.sqrt(((c00 - c11) / 2) ** 2 + c01 * c01)
    positive = (s[0][0] > 0 and s[0][0] * s[1][1] - s[0][1] ** 2 > 0
                and s[0][0] * (s[1][1] * s[2][2] - s[1][2] ** 2)
                - s[0][1] * (s[0][1] * s[2][2] - s[1][2] * s[0][2])
                + s[0][2] * (s[0][1] * s[1][2] - s[1][1] * s[0][2]) > 0)
    return {"words": words, "record": record, "cov": cov_word, "largest": largest,
            "positive": positive, "c00": c00, "det": det, "lam": lam}


def saturated(bits):
    return (bits & 0x7FFF) == fp16.MAX_BITS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=36)
    parser.add_argument("--scale", action="append", default=[], metavar="OP=K")
    args = parser.parse_args()

    ops = {op.results[0]: op for op in program.PROGRAM.ops}
    for item in args.scale:
        name, _, value = item.partition("=")
        if name not in ops or ops[name].kind != "fma":
            raise SystemExit(f"RANGES FAIL: no multiply-add named {name}")
        ops[name].scale = int(value)
        print(f"scale of {name} set to {value}")

    rng = random.Random(args.seed)
    kept = 0
    drawn = 0
    faults = {}
    radius_faults = 0
    worst = {}
    while kept < args.count and drawn < 50 * args.count:
        drawn += 1
        case = splat(rng)
        if not case["positive"] or case["largest"] >= KEEP_BELOW:
            continue
        kept += 1
        result = lane_math.project(case["record"], case["cov"], [0, 0, 0], case["words"])
        env = result["values"]
        if "lam" not in env:
            raise SystemExit(f"RANGES FAIL: splat {kept} culled as {result['cull']} before its radius")
        names = list(CHAINS)
        if 0.0625 <= case["det"] <= 2 ** 24 - 2 ** 12 and case["c00"] >= 0.0625:
            names += DETERMINANT
        in_radius_row = case["lam"] <= LIMIT
        if in_radius_row:
            names += EIGENVALUE
        for name in names:
            worst[name] = max(worst.get(name, 0.0), abs(fp16.to_float(env[name])))
            if saturated(env[name]):
                faults[name] = faults.get(name, 0) + 1
        if in_radius_row:
            expected = math.ceil(3 * math.sqrt(case["lam"]))
            if abs(env["radius"] - expected) > 1:
                radius_faults += 1
                if radius_faults <= 5:
                    print(f"splat {kept}: radius {env['radius']}, expected {expected}, lambda {case['lam']:.1f} det {case['det']:.4g} c00 {case['c00']:.1f}")

    for name in CHAINS + DETERMINANT + EIGENVALUE:
        print(f"{name:6s} largest {worst.get(name, 0.0):9.1f}  saturated {faults.get(name, 0)}")
    print(f"{kept} splats kept of {drawn} drawn, {sum(faults.values())} saturated results, "
          f"{radius_faults} radii off by more than one pixel (reported)")
    if kept < args.count:
        print(f"RANGES FAIL: only {kept} of {args.count} splats kept")
        return 1
    if faults:
        print("RANGES FAIL")
        return 1
    print("RANGES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
