# =============================================================================
# pcu_lane_bist.sdc : lane constraints, at-speed memory BIST
# =============================================================================
set lane_period 937.5
set lane_constraints [file dirname [info script]]
source [file join $lane_constraints pcu_lane_clock.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The march runs with scan off, as in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Test mode is static and low during the march.
set_case_analysis 0 [get_ports test_mode]

# The BIST engine owns every SRAM wrapper for the whole march, so the
# wrappers' select is held on the BIST side. The select comes from the only
# register that bist_run reaches, and that flop's QN is low while it is set.
set bist_select_flop [get_cells -of_objects [get_fanout -from [get_ports bist_run] -endpoints_only -flat -trace_arcs all]]
set_case_analysis 0 [get_pins -of_objects $bist_select_flop -filter "lib_pin_name == QN"]

source [file join $lane_constraints pcu_lane_ports.sdc]
