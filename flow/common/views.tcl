# =============================================================================
# views.tcl : timing view, abstract and constraints of a routed block
# =============================================================================
# One corner is loaded a session, because with several the view of the fast
# corner gets the slow clock-to-output.
source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# Early views for a top that starts before the block is routed are written
# from placement or global-route parasitics.
if {$::env(SPEF) eq "placement"} {
  estimate_parasitics -placement
} elseif {$::env(SPEF) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SPEF)
}

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(LEVEL) $::env(OUT_LIB)

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  write_sdc -no_timestamp $::env(OUT_SDC)
}
