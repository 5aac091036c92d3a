# =============================================================================
# eco.tcl : timing repair on a routed database
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every instance's master and place are noted first, so that only the nets
# of new, resized or moved cells lose their wires.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The kit bars its weakest cells (*xp*), and with its delay cells free the
# hold repair stopped at -15 ps on the input ports, because two of them
# overshot the setup window.
set_dont_use $::env(DONT_USE_CELLS)

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 10
detailed_placement
global_route -end_incremental

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets rerouted"

# -----------------------------------------------------------------------------
# Route and fill
# -----------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORT_DIR)/6_1_eco_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORT_DIR)/6_1_eco_antenna.rpt]} {
  error "eco: antenna violations after rerouting"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_VERILOG)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUT_SPEF)
}
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_design_area
