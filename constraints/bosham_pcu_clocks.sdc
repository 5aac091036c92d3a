# =============================================================================
# bosham_pcu_clocks.sdc : top clocks, uncertainty and derates
# =============================================================================
# Sourced by the mode files after they set pcu_mode. Times are in ps.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Scan shift runs the core and APB clocks at 100 MHz.
set core_period [dict get {func 937.5 bist 937.5 shift 10000.0} $pcu_mode]
set apb_period  [dict get {func 5000.0 bist 5000.0 shift 10000.0} $pcu_mode]
set tap_period  40000.0

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period  [get_ports apb_clk]
create_clock -name tck     -period $tap_period  [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry twice the
# standard-cell derate. The top sees them only when the lanes are timed flat
# with it; the lane's own Liberty is written for each corner.
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
}
