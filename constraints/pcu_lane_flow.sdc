# =============================================================================
# pcu_lane_flow.sdc : lane constraints for placement, tree and repair
# =============================================================================
# The flow repairs every mode in one pass at the functional period. Scan
# enable and test mode are left free, so the scan enable gets its buffer
# tree and the shift paths get hold repair. Sign-off holds them by case
# analysis in each mode's own file.
set lane_period 937.5
set lane_constraints [file dirname [info script]]
source [file join $lane_constraints pcu_lane_clock.sdc]
source [file join $lane_constraints pcu_lane_ports.sdc]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# Scan enable changes only between shift and capture, which the tester runs
# on the 10 ns shift clock, so its paths get ten core cycles.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]
