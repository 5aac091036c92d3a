# =============================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy in sta
# =============================================================================
set corner  $::env(CORNER)
set mode    $::env(MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The sequential cells come from a run-time copy in which the clock gates'
# rising CLK to GCLK arc carries the enable condition. Without it, OpenSTA
# disables that arc when ENA or SE is held at 1 and leaves every register
# behind the gate without a clock in shift and bist.
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {family date} $lib_dates {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
  }
  read_liberty $::env(SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

proc read_parasitics {} {
  foreach {instance spef} $::env(SPEFS) {
    if {$instance eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}

# The SDC's loads come after the first read, and OpenSTA times a load set
# after the parasitics wrongly until they are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_parasitics
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# A driver whose net has no load, such as a clock tree's dummy load cell or
# a buffer whose loads a later repair took away, has no net in the SPEF and
# times nothing. Such drivers are listed apart from those with loads.
puts "== annotation"
report_parasitic_annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set loaded {}
set unloaded {}
# The listing gives each driver after one space, and under a partially
# annotated driver the load pins without parasitics after two.
foreach line [split $listing "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    # The pins of the whole flat net, across the partitions' edges
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
puts "unannotated_with_loads [llength $loaded]"
puts "unannotated_without_loads [llength $unloaded]"
foreach name [lrange $unloaded 0 4] {
  puts "  no load: $name"
}
foreach name [lrange $loaded 0 19] {
  puts "  no parasitics: $name"
}
puts "== setup"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "== figures"
puts "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
puts "== paths"
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts "== end"
