# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
read_constraints $::env(SDC_FILE)

# Synthesis buffers are dropped, because repair after placement buffers by
# real distances.
remove_buffers

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_DB)
