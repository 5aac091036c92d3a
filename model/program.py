# =============================================================================
# program.py : per-Gaussian operation list of the lane
# =============================================================================
"""The lane's program as data.

Each operation names its result and its sources. A source is the result of an
earlier operation or one of the inputs below. The reference model executes the
list in order, and the scheduler places it on the array.

  rec.px rec.py rec.pz   record position (FP16)
  cam.NAME               camera word (FP16)
  cov.NAME               covariance term from response beat 0
  k.NAME                 constant
  bc.R bc.G bc.B         base colour / 255 (integer logic on the record)
"""

from dataclasses import dataclass, field

import fp16

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

SH_C1 = 0.4886025119029199
SH_C2 = [1.0925484305920792, -1.0925484305920792, 0.31539156525252005,
         -1.0925484305920792, 0.5462742152960396]
SH_C3 = [-0.5900435899266435, 2.890611442640554, -0.4570457994644658,
         0.3731763325901154, -0.4570457994644658, 1.445305721320277,
         -0.5900435899266435]

# The determinant carries 2^-10 and 1 / c00 carries 2^10, which keeps det
# from 0.0625 to just below 2^24, its reciprocal and 1 / c00 for c00 up to
# 65504 in the FP16 normal range.
DET_SHIFT = -10
# The eigenvalue term is formed twice, unscaled for roots up to 256 and times
# 2^-14 for roots from 1 up.
UPPER_SHIFT = -14
# The squared distance carries 2^-4, for distances from 2^-5 to 2^10.
DISTANCE_SHIFT = -4
# w = S T0' carries 2^-1, and the inner sums of c11 carry 2^-2, so that while
# the products T_ai s_jk and the entries of T S stay below 65504, no partial
# sum of w, of the inner sums or of the entries of T S passes it.
W_SHIFT = -1
I_SHIFT = -1

CONSTANTS = {
    "zero":   0x0000,
    "one":    0x3C00,
    "half":   0x3800,
    "three":  0x4200,
    "dilate": fp16.from_float(0.3),
    "c1":     fp16.from_float(SH_C1),
    "c2a":    fp16.from_float(SH_C2[0]),
    "c2c":    fp16.from_float(SH_C2[2]),
    "c2c3":   fp16.from_float(3 * SH_C2[2]),
    "c3a":    fp16.from_float(SH_C3[0]),
    "c3b":    fp16.from_float(SH_C3[1]),
    "c3c":    fp16.from_float(SH_C3[2]),
    "c3c5":   fp16.from_float(5 * SH_C3[2]),
    "c3d3":   fp16.from_float(3 * SH_C3[3]),
    "c3d5":   fp16.from_float(5 * SH_C3[3]),
}

CAMERA = ["r00", "r01", "r02", "r10", "r11", "r12", "r20", "r21", "r22",
          "t0", "t1", "t2", "fx", "fy", "cx", "cy", "px", "py", "pz",
          "near", "lim_x", "lim_y", "width", "height", "opacity_min"]

COVARIANCE = ["s00", "s01", "s02", "s11", "s12", "s22"]

# -----------------------------------------------------------------------------
# Operation records
# -----------------------------------------------------------------------------


@dataclass
class Op:
    kind: str                  # fma, rcp, rsq, rsqc, max0
    results: tuple
    sources: tuple
    negate_product: bool = False
    negate_addend: bool = False
    scale: int = 0


@dataclass
class Program:
    ops: list = field(default_factory=list)

    def fma(self, result, a, b, c="k.zero", np=False, nc=False, k=0):
        self.ops.append(Op("fma", (result,), (a, b, c), np, nc, k))

    def sfu(self, kind, results, source):
        self.ops.append(Op(kind, tuple(results), (source,)))


def build():
    p = Program()

    # View transform
    for row, axis in enumerate("XYZ"):
        r = [f"cam.r{row}{column}" for column in range(3)]
        p.fma(f"{axis}0", r[0], "rec.px", f"cam.t{row}")
        p.fma(f"{axis}1", r[1], "rec.py", f"{axis}0")
        p.fma(axis, r[2], "rec.pz", f"{axis}1")

    # Frustum limits
    p.fma("mx", "cam.lim_x", "Z")
    p.fma("my", "cam.lim_y", "Z")

    # Depth reciprocal and screen position
    p.sfu("rcp", ["zs"], "Z")
    p.fma("ze", "Z", "zs", "k.one", np=True)
    p.fma("rz", "zs", "ze", "zs")
    p.fma("a", "X", "rz")
    p.fma("b", "Y", "rz")
    p.fma("u", "cam.fx", "a", "cam.cx")
    p.fma("v", "cam.fy", "b", "cam.cy")
    p.fma("j00", "cam.fx", "rz")
    p.fma("j11", "cam.fy", "rz")

    # T = J W
    for k in range(3):
        p.fma(f"p0{k}", "a", f"cam.r2{k}", f"cam.r0{k}", np=True)
        p.fma(f"p1{k}", "b", f"cam.r2{k}", f"cam.r1{k}", np=True)
    for k in range(3):
        p.fma(f"T0{k}", "j00", f"p0{k}")
        p.fma(f"T1{k}", "j11", f"p1{k}")

    # w = S T0 2^-1, so that a sum of two products stays below 65504
    rows = [["s00", "s01", "s02"], ["s01", "s11", "s12"], ["s02", "s12", "s22"]]
    for i, row in enumerate(rows):
        p.fma(f"w{i}a", f"cov.{row[0]}", "T00", k=W_SHIFT)
        p.fma(f"w{i}b", f"cov.{row[1]}", "T01", f"w{i}a", k=W_SHIFT)
        p.fma(f"w{i}", f"cov.{row[2]}", "T02", f"w{i}b", k=W_SHIFT)

    # c00 = T0 w + 0.3, c01 = T1 w
    p.fma("c00a", "T00", "w0", "k.dilate", k=-W_SHIFT)
    p.fma("c00b", "T01", "w1", "c00a", k=-W_SHIFT)
    p.fma("c00", "T02", "w2", "c00b", k=-W_SHIFT)
    p.fma("c01a", "T10", "w0", k=-W_SHIFT)
    p.fma("c01b", "T11", "w1", "c01a", k=-W_SHIFT)
    p.fma("c01", "T12", "w2", "c01b", k=-W_SHIFT)

    # c11 = T1 S T1 + 0.3 by Horner, with the inner sums times 2^-2:
    # i0 = ((S T1)_0 - s00 T10 / 2) / 2, i1 = (s11 T11 / 2 + s12 T12) / 2 and
    # i2 = s22 T12 / 4, and the factor 4 taken in the c11 chain.
    p.fma("i2", "cov.s22", "T12", k=2 * I_SHIFT)
    p.fma("i1a", "cov.s11", "T11", k=2 * I_SHIFT)
    p.fma("i1", "cov.s12", "T12", "i1a", k=I_SHIFT)
    p.fma("i0a", "cov.s00", "T10", k=2 * I_SHIFT)
    p.fma("i0b", "cov.s01", "T11", "i0a", k=I_SHIFT)
    p.fma("i0", "cov.s02", "T12", "i0b", k=I_SHIFT)
    p.fma("c11a", "i2", "T12", "k.dilate", k=-2 * I_SHIFT)
    p.fma("c11b", "i1", "T11", "c11a", k=-2 * I_SHIFT)
    p.fma("c11", "i0", "T10", "c11b", k=-2 * I_SHIFT)

    # Determinant and conic, with h = c11 - c01^2 / c00 = det / c00
    # The reciprocal is taken of c00 2^-10, because 1 / c00 flushes to zero
    # for c00 above 2^14.
    p.fma("c00s", "c00", "k.one", k=DET_SHIFT)
    p.sfu("rcp", ["rs"], "c00s")
    p.fma("re", "c00s", "rs", "k.one", np=True)
    p.fma("r00", "rs", "re", "rs")
    p.fma("g", "c01", "r00", k=DET_SHIFT)
    p.fma("h", "c01", "g", "c11", np=True)
    p.fma("det", "c00", "h", k=DET_SHIFT)
    p.sfu("rcp", ["ds"], "det")
    p.fma("de", "det", "ds", "k.one", np=True)
    p.fma("rdet", "ds", "de", "ds")
    p.fma("ca", "c11", "rdet", k=DET_SHIFT)
    p.fma("cb", "c01", "rdet", np=True, k=DET_SHIFT)
    p.fma("cc", "c00", "rdet", k=DET_SHIFT)

    # Largest eigenvalue, mid^2 - det = (c00 - c11)^2 / 4 + c01^2
    p.fma("diff", "c00", "k.one", "c11", nc=True)
    p.fma("mid", "diff", "k.half", "c00", np=True)
    p.fma("m01", "c01", "c01")
    p.fma("q", "diff", "diff", "m01", k=-2)
    p.sfu("rsqc", ["qc", "qs"], "q")
    p.fma("qa", "qc", "qs")
    p.fma("qd", "qa", "qa", "qc", np=True)
    p.fma("root", "qd", "qs", "qa", k=-1)

    # Same term in the upper range
    p.fma("m01u", "c01", "c01", k=UPPER_SHIFT)
    p.fma("qu", "diff", "diff", "m01u", k=UPPER_SHIFT - 2)
    p.sfu("rsq", ["qus"], "qu")
    p.fma("qua", "qu", "qus", k=-UPPER_SHIFT // 2)
    p.fma("qud", "qua", "qua", "qu", np=True, k=UPPER_SHIFT)
    p.fma("rootu", "qud", "qus", "qua", k=-UPPER_SHIFT // 2 - 1)

    # Keep the larger root. Outside its own range a root can only come out low.
    p.fma("gap", "rootu", "k.one", "root", nc=True)
    p.sfu("max0", ["gain"], "gap")
    p.fma("lamlo", "mid", "k.one", "root")
    p.fma("lam", "gain", "k.one", "lamlo")

    # View direction
    for axis, name in zip("xyz", ["px", "py", "pz"]):
        p.fma(f"d{axis}", f"rec.{name}", "k.one", f"cam.{name}", nc=True)
    p.fma("n2a", "dx", "dx", k=DISTANCE_SHIFT)
    p.fma("n2b", "dy", "dy", "n2a", k=DISTANCE_SHIFT)
    p.fma("n2", "dz", "dz", "n2b", k=DISTANCE_SHIFT)
    p.sfu("rsq", ["ns"], "n2")
    p.fma("nh", "n2", "ns")
    p.fma("ne", "nh", "ns", "k.one", np=True)
    p.fma("rho", "ns", "ne", "ns", k=-1)
    for axis in "xyz":
        p.fma(axis, f"d{axis}", "rho", k=DISTANCE_SHIFT // 2)

    # Real SH basis, degrees 1 to 3
    p.fma("b1", "y", "k.c1", np=True)
    p.fma("b2", "z", "k.c1")
    p.fma("b3", "x", "k.c1", np=True)
    p.fma("xx", "x", "x")
    p.fma("yy", "y", "y")
    p.fma("zz", "z", "z")
    p.fma("xy", "x", "y")
    p.fma("yz", "y", "z")
    p.fma("xz", "x", "z")
    p.fma("b4", "xy", "k.c2a")
    p.fma("b5", "yz", "k.c2a", np=True)
    p.fma("b6", "zz", "k.c2c3", "k.c2c", nc=True)
    p.fma("b7", "xz", "k.c2a", np=True)
    p.fma("e8", "x", "x", "yy", nc=True)
    p.fma("b8", "e8", "k.c2a", k=-1)
    p.fma("e9", "xx", "k.three", "yy", nc=True)
    p.fma("f9", "y", "k.c3a")
    p.fma("b9", "f9", "e9")
    p.fma("f10", "z", "k.c3b")
    p.fma("b10", "f10", "xy")
    p.fma("e11", "zz", "k.c3c5", "k.c3c", nc=True)
    p.fma("b11", "e11", "y")
    p.fma("e12", "zz", "k.c3d5", "k.c3d3", nc=True)
    p.fma("b12", "e12", "z")
    p.fma("b13", "e11", "x")
    p.fma("b14", "f10", "e8", k=-1)
    p.fma("e15", "yy", "k.three", "xx", np=True)
    p.fma("f15", "x", "k.c3a")
    p.fma("b15", "f15", "e15")

    # Colour after the SH sums (sh.* come from the integer accumulator)
    for channel in "RGB":
        p.fma(f"col{channel}", "sh.scale", f"sh.{channel}", f"bc.{channel}")

    return p


PROGRAM = build()
BASIS = [f"b{j}" for j in range(1, 16)]

# Values read by logic outside the array
DECIDE_READS = ["X", "Y", "Z", "mx", "my"]
RADIUS_READS = ["lam", "u", "v"]
OUTPUT_READS = ["u", "v", "Z", "ca", "cb", "cc", "colR", "colG", "colB"]


def count(kind=None):
    return sum(1 for op in PROGRAM.ops if kind is None or op.kind == kind)


if __name__ == "__main__":
    print("fma", count("fma"), "sfu", len(PROGRAM.ops) - count("fma"))
