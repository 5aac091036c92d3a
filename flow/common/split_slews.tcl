# =============================================================================
# split_slews.tcl : worst clock slew behind each split buffer
# =============================================================================
# Reads the database as written and prints, for each split buffer of the
# tree (clksplit_*), the worst slew at its clock pins at the loaded corners
# on placement estimates: one line "split_slew NAME PS" a buffer. The repair
# stage sizes the buffers from these lines (size_split_buffers).
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
dict for {name slew} [split_buffer_slews] {
  puts [format "split_slew %s %.3f" $name $slew]
}
