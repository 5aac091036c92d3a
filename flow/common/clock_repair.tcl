# =============================================================================
# clock_repair.tcl : setup and hold repair on the built tree
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

# Port budgets count from the mean clock arrival, so the constraints are read
# once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
size_split_buffers
estimate_parasitics -placement
report_clock_sink_spread "tree"

# -----------------------------------------------------------------------------
# Repair on both corners
# -----------------------------------------------------------------------------
# Hold keeps a margin, because hold inside the lane read 4 to 6 ps worse in
# flat timing than in the lane alone. Hold repair may use up the setup
# margin, because input ports with a zero minimum delay need long delay
# chains that setup at the slow corner only just allows.
# The kit bars its weakest cells (*xp*), and with its delay cells free the
# hold repair stopped at -15 ps on the input ports, because two of them
# overshot the setup window.
set_dont_use $::env(DONT_USE_CELLS)
keep_clock_network
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 40
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_sink_spread "repaired"
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
