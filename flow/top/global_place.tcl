# =============================================================================
# global_place.tcl : top global placement around the seeded switch
# =============================================================================
source [file join $::env(COMMON_DIR) open.tcl]
read_constraints $::env(SDC_FILE)

# Synthesis buffers are dropped, because repair after placement buffers by
# real distances.
remove_buffers

# Placement is driven by wire length alone. With the switch registers seeded
# across the spine, the timing-driven placer's first repair, made at 63%
# overflow with every cell still near the middle, ran for 26 minutes without
# finishing. The placement stage repairs on the spread cells.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_DB)
