# =============================================================================
# pcu_lane_func.sdc : lane constraints, functional mode
# =============================================================================
set lane_period 937.5
set lane_constraints [file dirname [info script]]
source [file join $lane_constraints pcu_lane_clock.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan is off in functional operation, so shift paths and the clock gates'
# test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]

# Test mode is static and low in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join $lane_constraints pcu_lane_ports.sdc]
