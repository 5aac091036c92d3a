# =============================================================================
# lane_math.py : bit-exact reference of one lane's Gaussian
# =============================================================================
"""Reference model of a lane's projection, colour and culls.

project() takes one record, its covariance word, its three SH words and the 32
camera words, and returns the cull reason or the two survivor beats, exactly as
the lane sends them (beat 1 carries lane number 0).
"""

from fractions import Fraction
from math import isqrt

import fp16
import program

MASK16 = 0xFFFF

# -----------------------------------------------------------------------------
# Field access
# -----------------------------------------------------------------------------


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def camera_words(camera):
    return {name: camera[index] & MASK16 for index, name in enumerate(program.CAMERA)}


def record_fields(record):
    return {
        "px": field(record, 0, 16),
        "py": field(record, 16, 16),
        "pz": field(record, 32, 16),
        "opacity": field(record, 48, 16),
        "base": [field(record, 64 + 8 * c, 8) for c in range(3)],
        "cov_index": field(record, 88, 12),
        "sh_index": field(record, 100, 12),
        "tag": field(record, 112, 16),
    }


def sh_entry(sh_words):
    whole = sh_words[0] | (sh_words[1] << 128) | (sh_words[2] << 256)
    coefficients = [signed8(field(whole, 8 * k, 8)) for k in range(45)]
    return coefficients, field(whole, 360, 16)


# -----------------------------------------------------------------------------
# Integer steps
# -----------------------------------------------------------------------------


def sh_sums(basis, coefficients):
    fixed = [fp16.to_fixed(b) for b in basis]
    sums = []
    for channel in range(3):
        total = sum(fixed[j] * coefficients[3 * j + channel] for j in range(15))
        sums.append(total)
    return fixed, sums


def radius(lam):
    """ceil(3 * sqrt(lam)), exact; 0 when lam <= 0."""
    v = fp16.value(lam)
    if v <= 0:
        return 0
    nine = 9 * v
    k = -((-nine.numerator) // nine.denominator)
    return isqrt(k - 1) + 1


def clamp_unit(bits):
    v = fp16.value(bits)
    if v <= 0:
        return fp16.ZERO
    if v > 1:
        return fp16.ONE
    return fp16.canonical(bits)


def extent_culled(u, v, r, width, height):
    left = fp16.floor_int(u)
    top = fp16.floor_int(v)
    return (left + r < 0 or left - r >= fp16.floor_int(width)
            or top + r < 0 or top - r >= fp16.floor_int(height))


# -----------------------------------------------------------------------------
# Program execution
# -----------------------------------------------------------------------------


def run_op(op, env):
    args = [env[name] for name in op.sources]
    if op.kind == "fma":
        env[op.results[0]] = fp16.fma(args[0], args[1], args[2], op.negate_product,
                                      op.negate_addend, op.scale)
    elif op.kind == "rcp":
        env[op.results[0]] = fp16.rcp_seed(args[0])
    elif op.kind == "rsq":
        env[op.results[0]] = fp16.rsq_seed(args[0])
    elif op.kind == "rsqc":
        clamped = fp16.clamp_low(args[0], fp16.Q_MIN)
        env[op.results[0]] = clamped
        env[op.results[1]] = fp16.rsq_seed(clamped)
    elif op.kind == "max0":
        env[op.results[0]] = fp16.max_zero(args[0])
    else:
        raise ValueError(op.kind)


def frustum_culled(env, cam):
    if not fp16.less(cam["near"], env["Z"]):
        return True
    if fp16.less(env["mx"], fp16.absolute(env["X"])):
        return True
    return fp16.less(env["my"], fp16.absolute(env["Y"]))


def cull_before_lookup(record, camera):
    result = project(record, 0, [0, 0, 0], camera)
    return result["cull"] if result["cull"] in ("opacity", "frustum") else None


def project(record, cov_word, sh_words, camera):
    cam = camera_words(camera)
    rec = record_fields(record)
    env = {f"cam.{name}": bits for name, bits in cam.items()}
    env.update({f"k.{name}": bits for name, bits in program.CONSTANTS.items()})
    env.update({"rec.px": rec["px"], "rec.py": rec["py"], "rec.pz": rec["pz"]})
    for index, name in enumerate(program.COVARIANCE):
        env[f"cov.{name}"] = field(cov_word, 16 * index, 16)
    for channel, name in enumerate("RGB"):
        env[f"bc.{name}"] = fp16.unorm8(rec["base"][channel])
    result = {"cull": None, "lookup": False, "beats": [], "values": env}

    # Opacity
    if fp16.less(rec["opacity"], cam["opacity_min"]):
        result["cull"] = "opacity"
        return result

    coefficients, scale = sh_entry(sh_words)
    done_frustum = False
    for op in program.PROGRAM.ops:
        if op.kind == "fma" and op.sources[1].startswith("sh."):
            if "sh.scale" not in env:
                basis = [env[name] for name in program.BASIS]
                fixed, sums = sh_sums(basis, coefficients)
                env["sh.scale"] = scale
                for channel, name in enumerate("RGB"):
                    env[f"sh.{name}"] = fp16.from_fixed(sums[channel])
                env["fixed"] = fixed
                env["sums"] = sums
        run_op(op, env)
        if not done_frustum and all(name in env for name in program.DECIDE_READS):
            done_frustum = True
            if frustum_culled(env, cam):
                result["cull"] = "frustum"
                return result
    result["lookup"] = True

    # Radius and extent
    r = radius(env["lam"])
    env["radius"] = r
    if extent_culled(env["u"], env["v"], r, cam["width"], cam["height"]):
        result["cull"] = "extent"
        return result

    # Survivor beats
    beat0 = (env["u"] | env["v"] << 16 | env["Z"] << 32 | r << 48 | env["ca"] << 64
             | env["cb"] << 80 | env["cc"] << 96 | rec["tag"] << 112)
    colour = [clamp_unit(env[f"col{name}"]) for name in "RGB"]
    beat1 = colour[0] | colour[1] << 16 | colour[2] << 32 | rec["opacity"] << 48
    result["beats"] = [beat0, beat1]
    return result
