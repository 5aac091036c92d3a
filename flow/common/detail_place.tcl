# =============================================================================
# detail_place.tcl : repair and legal placement
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
read_constraints $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Each tie cell drives one load, placed beside it.
set tie_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
repair_tie_fanout TIEHIx1_ASAP7_75t_$tie_tag/H
repair_tie_fanout TIELOx1_ASAP7_75t_$tie_tag/L

# The kit bars its weakest cells. Left free, the resizer took HB3xp67 for
# the reset's fanout, at 259 ps a stage.
set_dont_use $::env(DONT_USE_CELLS)

# Every port that switches gets a buffer of its own. Registers drive most
# outputs through the inverter after their QN, and hold chains start at
# most inputs.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$tie_tag

estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Legalization and setup repair
# -----------------------------------------------------------------------------
# Setup is repaired on legal positions, and the resized and new cells are
# legalized again.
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
