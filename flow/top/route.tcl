# =============================================================================
# route.tcl : top detailed route and antenna check
# =============================================================================
source [file join $::env(COMMON_DIR) open.tcl]
source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The router stops after a set number of iterations, so that a run that is
# not converging still leaves a database whose faults can be read.
detailed_route \
  -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# ASAP7 states no antenna rules and has no diode cell, so there is nothing to
# repair with. A violation found here stops the stage.
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/5_2_antennas.rpt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break antenna rules"
}

write_db $::env(OUT_DB)
