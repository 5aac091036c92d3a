# =============================================================================
# place.tcl : top repair and legal placement
# =============================================================================
source [file join $::env(COMMON_DIR) open.tcl]
read_constraints $::env(SDC_FILE)
set tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_tie_fanout TIEHIx1_ASAP7_75t_$tag/H
repair_tie_fanout TIELOx1_ASAP7_75t_$tag/L
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$tag

# Spine and channel wires run for hundreds of microns. Buffered for slew
# alone, the route from a scan chain's last flop down a channel to its port
# had two repeaters of 214 ps each, so wires are also cut to a length.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_UM)

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_DB)
