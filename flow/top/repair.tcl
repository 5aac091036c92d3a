# =============================================================================
# repair.tcl : setup repair and legal placement of the top
# =============================================================================
source [file join $::env(COMMON_DIR) open.tcl]
read_constraints $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------
# The spine's long buses need repeaters and upsizing that repair_design
# alone does not give, so timing is repaired before the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Supplies of the new cells
# -----------------------------------------------------------------------------
# global_connect skips do-not-touch cells, so they are released for it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
