# =============================================================================
# pcu_lane_clock.sdc : lane clock, uncertainty and derates
# =============================================================================
# Sourced by the mode files after they set lane_period (ps).

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register-file macros have a typical view only, so their arcs
# carry twice the standard-cell derate.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
