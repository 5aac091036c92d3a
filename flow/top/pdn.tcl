# =============================================================================
# pdn.tcl : top power grid from the bumps to the lanes and spine
# =============================================================================
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Spine and channel cells
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over the whole die, the lanes included, and meets both the spine's
# M6 straps and the lanes' own.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 follow the bump array that the floorplan laid out. Each layer
# carries a VDD and a VSS strap pair every half bump pitch, so every bump,
# of either rail, covers two straps of its own rail on each layer.
set block [ord::get_db_block]
set strap_pitch [expr {[[odb::dbDoubleProperty_find $block bump_pitch] getValue] / 2}]
set bump_origin_x [[odb::dbDoubleProperty_find $block bump_origin_x] getValue]
set bump_origin_y [[odb::dbDoubleProperty_find $block bump_origin_y] getValue]
set bump_strap_width 1.6
foreach {layer origin} [list M8 $bump_origin_y M9 $bump_origin_x] {
  foreach centre {-6.0 2.0} {
    set offset [expr {fmod($origin + $centre + 4 * $strap_pitch, $strap_pitch)}]
    add_pdn_stripe -grid core -layer $layer -width $bump_strap_width -spacing 2.4 -pitch $strap_pitch -offset $offset \
      -extend_to_boundary
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# The lane's supply pins are its M6 straps, reached from the top's M7.
define_pdn_grid -name lanes -macro -cells pcu_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
