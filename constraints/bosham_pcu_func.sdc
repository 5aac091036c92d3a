# =============================================================================
# bosham_pcu_func.sdc : top constraints, functional mode
# =============================================================================
set pcu_mode func
set top_constraints [file dirname [info script]]
source [file join $top_constraints bosham_pcu_clocks.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan is off in functional operation, so shift paths and the clock gates'
# test enables are held inactive.
set_case_analysis 0 [get_ports scan_en]

# Test mode is static and low in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join $top_constraints bosham_pcu_ports.sdc]
