# =============================================================================
# bosham_pcu_bist.sdc : top constraints, at-speed memory BIST
# =============================================================================
set pcu_mode bist
set top_constraints [file dirname [info script]]
source [file join $top_constraints bosham_pcu_clocks.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The march runs with scan off, as in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is static and low during the march.
set_case_analysis 0 [get_ports test_mode]

# The lanes' BIST engines own every SRAM wrapper for the whole march, so
# bist_run is held high at every lane, as each lane holds its wrapper selects.
set_case_analysis 1 [get_pins {u_lane*/bist_run}]

source [file join $top_constraints bosham_pcu_ports.sdc]
