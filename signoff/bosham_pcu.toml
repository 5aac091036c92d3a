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
hold   = { scan_en = 0, test_mode = 0, "pcu_lane/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out and the lanes' scan_in low; a lane reads scan_in only with scan_en high"

[[allow]]
what   = "latch"
names  = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3", "scan_lockup_4", "scan_lockup_5", "scan_lockup_6", "scan_lockup_7", "scan_lockup_8", "scan_lockup_9", "scan_lockup_10", "scan_lockup_11", "scan_lockup_12", "scan_lockup_13", "scan_lockup_14", "scan_lockup_15"]
reason = "a lockup latch closes each core chain where it leaves a lane, so the lane's late clock cannot race the next flop"

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["bist_busy", "bist_finished", "bist_start", "u_regs.commit_ack", "u_regs.commit_req", "u_regs.snap_ack", "u_regs.snap_req"]
reason = "level handshakes and BIST status, each into a two-stage pcu_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.core_sync_n", "u_reset.u_core_sync.stage1", "u_dealer.ready_sync_n", "u_dealer.u_ready_sync.stage1", "u_tap.start_rst_n", "u_tap.u_start_rst_sync.stage1"]
reason = "core reset, asserted asynchronously and released through its synchronizer, through the synchronizer's copy at the west pins that gates rs_ready, and through the TAP's synchronizer on tck that clears the MBIST start bit and its capture flag"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_reset.apb_sync_n", "u_reset.u_apb_sync.stage1", "u_regs.ready_sync_n", "u_regs.u_ready_sync.stage1"]
reason = "APB reset, asserted asynchronously and released through its synchronizer, and through the synchronizer's copy by the APB pins that gates apb_pready"

[[crossing]]
scheme = "qualified"
from   = ["bist_fail_all"]
to     = ["u_tap.dr_shift"]
reason = "fail bits are captured only while the synchronized done is high, and the core changes them only at the end of a march and never resets them, so they stay still while the TAP can still see done after rst_n"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snap_survivors", "u_regs.snap_records", "u_regs.snap_lat", "u_regs.snap_frames", "u_regs.snap_commits"]
reason = "the core's snapshot set has no reset and is loaded only before the acknowledge rises, so it stays still while the APB side loads it on the synchronized acknowledge, also after rst_n has cut the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_staging[*].value"]
to     = ["u_regs.committed"]
reason = "staging cannot change while a commit request is high, and the core copies it on the synchronized request"

# -----------------------------------------------------------------------------
# Constant outputs
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["lk_data[195]", "lk_data[196]", "lk_data[197]", "lk_data[198]", "lk_data[199]", "lk_data[200]", "lk_data[201]", "lk_data[202]", "lk_data[203]", "lk_data[204]", "lk_data[205]", "lk_data[206]", "lk_data[207]", "lk_data[208]", "lk_data[209]", "lk_data[210]", "lk_data[211]", "lk_data[212]", "lk_data[213]", "lk_data[214]", "lk_data[215]", "lk_data[216]", "lk_data[217]", "lk_data[218]", "lk_data[219]", "lk_data[220]", "lk_data[221]", "lk_data[222]", "lk_data[223]", "lk_data[224]", "lk_data[225]", "lk_data[226]", "lk_data[227]", "lk_data[228]", "lk_data[229]", "lk_data[230]", "lk_data[231]", "lk_data[232]", "lk_data[233]", "lk_data[234]", "lk_data[235]", "lk_data[236]", "lk_data[237]", "lk_data[238]", "lk_data[239]", "lk_data[240]", "lk_data[241]", "lk_data[242]", "lk_data[243]", "lk_data[244]", "lk_data[245]", "lk_data[246]", "lk_data[247]", "lk_data[248]", "lk_data[249]", "lk_data[250]", "lk_data[251]", "lk_data[252]", "lk_data[253]", "lk_data[254]", "lk_data[255]"]
reason = "bits 127:67 of a survivor's beat 1 are zero in the link format (Bosham-PCU Interface, section 5.6)"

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
