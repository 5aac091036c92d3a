# =============================================================================
# report.tcl : placed timing and area in one mode
# =============================================================================
source [file join [file dirname [info script]] open.tcl]
set untimed_allowed [expr {[info exists ::env(MODE)] && $::env(MODE) ne "func"}]
read_constraints $::env(SDC_FILE) $untimed_allowed
estimate_parasitics -placement

set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report

utl::teeFileBegin $report.summary
check_setup -unconstrained_endpoints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
