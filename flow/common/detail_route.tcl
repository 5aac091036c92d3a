# =============================================================================
# detail_route.tcl : detailed route and antenna repair
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# The faults are written after every pass, so that their places can be read
# while the router runs, and the router stops after ROUTE_ITERATIONS passes,
# so that a run that is not converging still leaves a database whose faults
# can be read.
set drc_report $::env(REPORT_DIR)/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 1 \
                  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Diodes go in only where the technology's rules find a violation, and each
# round is routed again.
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $::env(REPORT_DIR)/5_2_antenna.rpt]} break
  if {$::env(ANTENNA_DIODE) eq ""} {
    error "detail_route: antenna violations and no diode cell to repair them"
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 3
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/5_2_antenna.rpt

if {![design_is_routed]} {
  error "detail_route: unrouted nets remain"
}
report_design_area

write_db $::env(OUT_DB)
