# =============================================================================
# bosham_pcu_flow.sdc : top constraints for placement, tree and repair
# =============================================================================
# The flow repairs every mode in one pass at the functional periods. Scan
# enable is left free, so it gets its buffer tree and the shift paths get
# hold repair. Sign-off holds it by case analysis in each mode's own file.
set pcu_mode func
set top_constraints [file dirname [info script]]
source [file join $top_constraints bosham_pcu_clocks.sdc]

# Test mode is static in every mode and only passes through the top to the
# lanes, so the flow holds it as functional operation does.
set_case_analysis 0 [get_ports test_mode]

source [file join $top_constraints bosham_pcu_ports.sdc]

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# Scan enable changes only between shift and capture, which the tester runs
# on the 10 ns shift clock, so its paths into every clock domain get ten
# core cycles.
set_max_delay [expr {10 * $core_period}] -from [get_ports scan_en]
