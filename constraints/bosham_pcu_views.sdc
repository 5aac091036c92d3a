# =============================================================================
# bosham_pcu_views.sdc : top constraints for the timing views
# =============================================================================
# Functional mode, read with the clock port left out of the inputs' driving
# cell. The view writer would add that driver's delay to every arc of the
# die, which the chip's own clock tree already accounts for.
rename set_driving_cell top_set_driving_cell
proc set_driving_cell {args} {
  top_set_driving_cell {*}[lreplace $args end end [all_inputs -no_clocks]]
}

source [file join [file dirname [info script]] bosham_pcu_func.sdc]

rename set_driving_cell {}
rename top_set_driving_cell set_driving_cell
