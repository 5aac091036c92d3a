# =============================================================================
# pdn.tcl : lane power grid, M1 to M6
# =============================================================================
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 and M6 straps cover the whole
# partition, SRAM wall included, and M6 carries the block pins that the top
# reaches from its own M7. M5 runs at half the M6 pitch, because at equal
# pitches the drop at the FIFO macros was 1.23%.
define_pdn_grid -name core -pins $::env(LANE_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width, taken up by
# the M5 straps that pass over them.
define_pdn_grid -name sram -macro -cells $::env(LANE_MACROS) -halo {2.0 2.0 2.0 2.0} -orient {R0 MY MX R180}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
