# =============================================================================
# bosham_pcu_shift.sdc : top constraints, scan shift at 100 MHz
# =============================================================================
set pcu_mode shift
set top_constraints [file dirname [info script]]
source [file join $top_constraints bosham_pcu_clocks.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every chain shifts, so the scan flops take SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is static and high while the tester drives the chains.
set_case_analysis 1 [get_ports test_mode]

source [file join $top_constraints bosham_pcu_ports.sdc]
