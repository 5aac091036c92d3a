# =============================================================================
# bosham_pcu.toml : sign-off configuration of the top level
# =============================================================================
include  = ["signoff/bosham_pcu.limits.toml", "signoff/bosham_pcu_bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/bosham_pcu/1_synth.v"
odb   = "build/bosham_pcu/6_final.odb"
gds   = "build/bosham_pcu/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bosham_pcu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bosham_pcu_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bosham_pcu_bist.sdc"]

# -----------------------------------------------------------------------------
# Hardened lane and macros
# -----------------------------------------------------------------------------
[[macro]]
name = "pcu_lane"
lef  = "build/pcu_lane/views/pcu_lane.lef"
gds  = "build/pcu_lane/views/pcu_lane.gds"
lib  = { slow = "build/pcu_lane/views/pcu_lane_SS.lib", typical = "build/pcu_lane/views/pcu_lane_TT.lib", fast = "build/pcu_lane/views/pcu_lane_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Power: the full-load window of the workload run, unless
# -D test=idle -D window=idle or test=quarter, window=quarter is given
# -----------------------------------------------------------------------------
# The supplies are fed at the bumps, whose points on the M9 straps stand in
# the generated signoff/bosham_pcu_bumps.toml.
[vars]
test   = "workload"
window = "fullload"

[power]
workload = "test=$test"
from_ns  = "${window}_from_ns"
to_ns    = "${window}_to_ns"
