# =============================================================================
# pcu_lane_shift.sdc : lane constraints, scan shift at 100 MHz
# =============================================================================
set lane_period 10000.0
set lane_constraints [file dirname [info script]]
source [file join $lane_constraints pcu_lane_clock.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every chain shifts, so the scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is static and high while the tester drives the chains.
set_case_analysis 1 [get_ports test_mode]

source [file join $lane_constraints pcu_lane_ports.sdc]
